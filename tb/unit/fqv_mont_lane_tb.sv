// Unit bench of the field helpers and the Montgomery lane against the model's known answers.
`timescale 1ns/1ps
// Bench processes keep their bookkeeping in blocking assignments and release
// reset with a nonblocking one after a clock edge.
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
module fqv_mont_lane_tb;

  localparam int TAG_WIDTH    = 9;
  localparam int FIELD_CASES  = 2144;
  localparam int PRODUCTS     = 2144;
  localparam int CUBES        = 2012;
  localparam int MIXED_ISSUES = 6000;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // FIELD HELPERS
  logic [30:0] field_a;
  logic [30:0] field_b;
  logic [30:0] sum;
  logic [30:0] difference;
  logic [30:0] half;
  logic [30:0] mont;
  logic [30:0] value;

  fqv_mod_add   u_add  (.a(field_a), .b(field_b), .sum(sum));
  fqv_mod_sub   u_sub  (.a(field_a), .b(field_b), .difference(difference));
  fqv_mod_half  u_half (.a(field_a), .half(half));
  fqv_to_mont   u_to   (.value(field_a), .mont(mont));
  fqv_from_mont u_from (.mont(field_a), .value(value));

  // LANE
  logic                 in_valid;
  logic                 in_cube;
  logic [30:0]          in_a;
  logic [30:0]          in_b;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [30:0]          out_product;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 cube_slot;

  fqv_mont_lane #(.TAG_WIDTH(TAG_WIDTH)) u_dut (.*);

  // KNOWN ANSWERS
  logic [31:0] field_words   [FIELD_CASES * 7];
  logic [31:0] product_words [PRODUCTS * 3];
  logic [31:0] cube_words    [CUBES * 2];

  typedef struct {
    int                   due;
    logic [TAG_WIDTH-1:0] tag;
    logic [30:0]          product;
  } expected_t;

  expected_t   expected [$];
  int          checked;
  int          issued;
  int          mode;                     // 0 idle, 1 products back to back, 2 mixed
  int          next_case;
  bit          blocked [int];
  int          seed;

  `include "fqv_unit_check.svh"

  // The known answers come from tests/cases/unit unless +cases=DIR names another folder.
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/unit";
    $readmemh({case_dir, "/field.hex"}, field_words);
    $readmemh({case_dir, "/lane_products.hex"}, product_words);
    $readmemh({case_dir, "/lane_cubes.hex"}, cube_words);
    if (line_count({case_dir, "/field.hex"}) != FIELD_CASES || line_count({case_dir, "/lane_products.hex"}) != PRODUCTS || line_count({case_dir, "/lane_cubes.hex"}) != CUBES) begin
      stop_bench($sformatf("cases in %s incomplete", case_dir));
    end
  end

  // FIELD CHECK
  task automatic check_field();
    for (int k = 0; k < FIELD_CASES; k++) begin
      field_a = field_words[7 * k][30:0];
      field_b = field_words[7 * k + 1][30:0];
      #1;
      if (sum !== field_words[7 * k + 2][30:0] || difference !== field_words[7 * k + 3][30:0]
          || half !== field_words[7 * k + 4][30:0] || mont !== field_words[7 * k + 5][30:0]
          || value !== field_words[7 * k + 6][30:0]) begin
        errors++;
        if (errors < 10) begin
          $display("field case %0d: a %h b %h got %h %h %h %h %h", k, field_a, field_b,
                   sum, difference, half, mont, value);
        end
      end
    end
  endtask

  // STIMULUS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    in_cube  <= 1'b0;
    in_a     <= 'x;
    in_b     <= 'x;
    in_tag   <= 'x;
    if (mode == 1 && next_case < PRODUCTS) begin
      in_valid <= 1'b1;
      in_a     <= product_words[3 * next_case][30:0];
      in_b     <= product_words[3 * next_case + 1][30:0];
      in_tag   <= TAG_WIDTH'(next_case);
      expected.push_back('{cycle + 10, TAG_WIDTH'(next_case), product_words[3 * next_case + 2][30:0]});
      next_case <= next_case + 1;
    end else if (mode == 2 && issued < MIXED_ISSUES && !blocked.exists(cycle)
                 && $urandom_range(9) != 0) begin
      if ($urandom_range(1) == 1) begin
        automatic int k = $urandom_range(CUBES - 1);
        in_valid <= 1'b1;
        in_cube  <= 1'b1;
        in_a     <= cube_words[2 * k][30:0];
        in_b     <= cube_words[2 * k][30:0];
        in_tag   <= TAG_WIDTH'(issued);
        expected.push_back('{cycle + 18, TAG_WIDTH'(issued), cube_words[2 * k + 1][30:0]});
        blocked[cycle + 8] = 1'b1;
      end else begin
        automatic int k = $urandom_range(PRODUCTS - 1);
        in_valid <= 1'b1;
        in_a     <= product_words[3 * k][30:0];
        in_b     <= product_words[3 * k + 1][30:0];
        in_tag   <= TAG_WIDTH'(issued);
        expected.push_back('{cycle + 10, TAG_WIDTH'(issued), product_words[3 * k + 2][30:0]});
      end
      issued <= issued + 1;
    end
`ifdef FQV_LANE_TB_VIOLATE
    // Issue into a cube slot once, so that the lane's assertion is seen to fire.
    if (mode == 2 && blocked.exists(cycle) && issued > 100) begin
      in_valid <= 1'b1;
      in_a     <= 31'd1;
      in_b     <= 31'd1;
      in_tag   <= '0;
    end
`endif
  end

  // CUBE SLOT CHECK
  // The lane must report a cube slot in exactly the cycle eight after a cube
  // was issued.
  always @(posedge clk) begin
    if (!rst && cube_slot !== blocked.exists(cycle - 1)) begin
      errors++;
      if (errors < 10) $display("cycle %0d: cube_slot %b, expected %b", cycle, cube_slot, blocked.exists(cycle - 1));
    end
  end

  // RESULT CHECK
  // Cubes and products come back in order of their due cycle, which the
  // queue keeps sorted because a cube is due eight cycles later than a
  // product issued in the same cycle.
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      int position;
      position = -1;
      foreach (expected[k]) begin
        if (position < 0 && expected[k].due == cycle) begin
          position = k;
        end
      end
      if (position < 0) begin
        errors++;
        if (errors < 10) $display("cycle %0d: result %h tag %h not expected now", cycle, out_product, out_tag);
      end else begin
        if (out_tag !== expected[position].tag || out_product !== expected[position].product) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d: tag %h product %h, expected tag %h product %h", cycle, out_tag,
                     out_product, expected[position].tag, expected[position].product);
          end
        end
        expected.delete(position);
        checked++;
      end
    end
    foreach (expected[k]) begin
      if (expected[k].due < cycle) begin
        errors++;
        if (errors < 10) $display("cycle %0d: tag %h missing", cycle, expected[k].tag);
        expected.delete(k);
        break;
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst       = 1'b1;
    mode      = 0;
    cycle     = 0;
    errors    = 0;
    checked   = 0;
    issued    = 0;
    next_case = 0;
    check_field();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    mode = 1;
    wait (next_case == PRODUCTS);
    repeat (30) @(posedge clk);
    mode = 2;
    wait (issued == MIXED_ISSUES);
    repeat (30) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d results never came back", expected.size());
    end
    $display("field cases %0d, lane results checked %0d", FIELD_CASES, checked);
    finish_bench(checked == PRODUCTS + MIXED_ISSUES);
  end

  initial begin
    #2000000;
    stop_bench("time-out");
  end

endmodule
