// Behavioural single-port SRAM shared by the fakeram simulation models.
module fqv_sram_model #(
  parameter WORDS = 256,
  parameter ADDRESS_BITS = 8,
  parameter DATA_BITS = 128
) (
  input  wire                    clk,
  input  wire                    ce_in,
  input  wire                    we_in,
  input  wire [ADDRESS_BITS-1:0] addr_in,
  input  wire [DATA_BITS-1:0]    wd_in,
  output reg  [DATA_BITS-1:0]    rd_out
);

  reg [DATA_BITS-1:0] mem [0:WORDS-1];
  integer             word;

  // An unknown enable or address spoils the whole array, so that a four-state
  // run shows it. A write replaces the word, unlike the kit's models, which OR
  // it into the old one, and rd_out holds between reads. Two defines make
  // rd_out act as in the kit's models, so that a run shows any read register
  // that depends on the hold: FQV_SRAM_IDLE_X drives X at a clock edge with
  // ce_in low, and FQV_SRAM_WRITE_READS gives the old word of the written
  // address at a write.
  always @(posedge clk) begin
    if ((ce_in === 1'bx) || (ce_in && ((we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (word = 0; word < WORDS; word = word + 1) begin
        mem[word] <= {DATA_BITS{1'bx}};
      end
      rd_out <= {DATA_BITS{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
`ifdef FQV_SRAM_WRITE_READS
      rd_out <= mem[addr_in];
`endif
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
`ifdef FQV_SRAM_IDLE_X
    end else begin
      rd_out <= {DATA_BITS{1'bx}};
`endif
    end
  end

endmodule
