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

  // rd_out follows the kit's models. Every enabled edge reads, so a write
  // puts the old word of the written address on rd_out, and an edge with
  // ce_in low drives X. A write replaces the word. The kit's models OR it
  // into the old word instead, which the design does not rely on, because
  // digests, roots and challenges are rewritten in place. An unknown enable
  // or address spoils the whole array, so that a four-state run shows it.
  // With FQV_SRAM_HOLD, rd_out holds through writes and idle edges.
  always @(posedge clk) begin
    if ((ce_in === 1'bx) || (ce_in && ((we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (word = 0; word < WORDS; word = word + 1) begin
        mem[word] <= {DATA_BITS{1'bx}};
      end
      rd_out <= {DATA_BITS{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
`ifndef FQV_SRAM_HOLD
      rd_out <= mem[addr_in];
`endif
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
`ifndef FQV_SRAM_HOLD
    end else begin
      rd_out <= {DATA_BITS{1'bx}};
`endif
    end
  end

endmodule
