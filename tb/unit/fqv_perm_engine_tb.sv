// Unit bench of the permutation engine: digests, fold products beside them and steady-state throughput.
`timescale 1ns/1ps
// Bench processes keep their bookkeeping in blocking assignments and release
// reset with a nonblocking one after a clock edge.
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
module fqv_perm_engine_tb;

  parameter  int LANES          = 3;
  localparam int CONTEXTS       = (LANES == 4) ? 12 : 8;
  localparam int TAG_WIDTH      = 6;
  localparam int FOLD_TAG_WIDTH = 8;
  localparam int CASES          = 64;
  localparam int PRODUCTS       = 2144;
  localparam int STREAM         = 192;     // permutations of the throughput run
  localparam int WARM_UP        = 32;      // squeezes before the throughput window
  localparam int CONVERSION     = 8;       // cycles of one digest conversion

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // DUT
  logic                      scan_en;
  logic                      absorb_valid;
  logic                      absorb_ready;
  logic [15:0][30:0]         absorb_state;
  logic [TAG_WIDTH-1:0]      absorb_tag;
  logic                      squeeze_valid;
  logic [7:0][30:0]          squeeze_digest;
  logic [TAG_WIDTH-1:0]      squeeze_tag;
  logic                      fold_valid;
  logic                      fold_ready;
  logic [30:0]               fold_a;
  logic [30:0]               fold_b;
  logic [FOLD_TAG_WIDTH-1:0] fold_tag;
  logic                      fold_result_valid;
  logic [30:0]               fold_result;
  logic [FOLD_TAG_WIDTH-1:0] fold_result_tag;
  logic                      busy;

  fqv_perm_engine #(
    .LANES          (LANES),
    .CONTEXTS       (CONTEXTS),
    .TAG_WIDTH      (TAG_WIDTH),
    .FOLD_TAG_WIDTH (FOLD_TAG_WIDTH)
  ) u_dut (.*);

  // KNOWN ANSWERS
  logic [31:0] permutation_words [CASES * 24];
  logic [31:0] product_words [PRODUCTS * 3];

  `include "fqv_unit_check.svh"

  // The known answers come from tests/cases/unit unless +cases=DIR names another folder.
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/unit";
    $readmemh({case_dir, "/permutations.hex"}, permutation_words);
    $readmemh({case_dir, "/lane_products.hex"}, product_words);
    if (line_count({case_dir, "/permutations.hex"}) != CASES || line_count({case_dir, "/lane_products.hex"}) != PRODUCTS) begin
      stop_bench($sformatf("cases in %s incomplete", case_dir));
    end
  end

  // BENCH STATE
  int absorbed;          // permutations accepted
  int squeezed;          // digests checked
  int to_absorb;         // permutations the current run sends
  int fold_rate;         // fold requests per 100 cycles
  int folds_checked;
  int fold_issued;
  int squeeze_cycle [$];
  int last_squeeze;
  int held;              // cycles in which the squeeze hold kept a last pass back
  logic [30:0] fold_product;     // expected product of the request on the port

  typedef struct {
    int                        due;
    logic [FOLD_TAG_WIDTH-1:0] tag;
    logic [30:0]               product;
  } fold_expected_t;

  fold_expected_t fold_expected [$];

  function automatic logic [15:0][30:0] case_state(input int k);
    for (int i = 0; i < 16; i++) begin
      case_state[i] = permutation_words[24 * k + i][30:0];
    end
  endfunction

  // ABSORB
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      absorb_valid <= 1'b0;
    end else begin
      if (absorb_valid && absorb_ready) begin
        absorbed = absorbed + 1;
      end
      if (absorbed < to_absorb) begin
        absorb_valid <= 1'b1;
        absorb_state <= case_state(absorbed % CASES);
        absorb_tag   <= TAG_WIDTH'(absorbed % CASES);
      end else begin
        absorb_valid <= 1'b0;
      end
    end
  end

  // SQUEEZE CHECK
  always @(posedge clk) begin
    if (!rst && squeeze_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (squeeze_digest[i] !== permutation_words[24 * int'(squeeze_tag) + 16 + i][30:0]) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d: tag %0d element %0d digest %h, expected %h", cycle, squeeze_tag, i,
                     squeeze_digest[i], permutation_words[24 * int'(squeeze_tag) + 16 + i]);
          end
        end
      end
      squeezed++;
      squeeze_cycle.push_back(cycle);
      if (cycle - last_squeeze < CONVERSION) begin
        errors++;
        $display("cycle %0d: digest %0d cycles after the last one", cycle, cycle - last_squeeze);
      end
      last_squeeze = cycle;
    end
  end

  // SQUEEZE HOLD
  // A context that is ready for its last pass waits while the previous
  // digest is still being converted. The count shows that a run reached it.
  localparam logic [5:0] STEP_LAST = 6'd33;

  always @(posedge clk) begin
    if (!rst && u_dut.final_hold != 0) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (u_dut.step[c] == STEP_LAST && (u_dut.phase[c] == u_dut.PHASE_WAIT
            || (u_dut.phase[c] == u_dut.PHASE_FLIGHT && u_dut.countdown[c] == 0))) begin
          held++;
          break;
        end
      end
    end
  end

  // FOLD TRAFFIC
  always @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      if (fold_valid && fold_ready) begin
        fold_expected.push_back('{cycle + 9, fold_tag, fold_product});
        fold_issued++;
      end
      if ((!fold_valid || fold_ready) && $urandom_range(99) < fold_rate) begin
        int k;
        k = $urandom_range(PRODUCTS - 1);
        fold_product <= product_words[3 * k + 2][30:0];
        fold_valid   <= 1'b1;
        fold_a       <= product_words[3 * k][30:0];
        fold_b       <= product_words[3 * k + 1][30:0];
        fold_tag     <= FOLD_TAG_WIDTH'($urandom);
      end else if (fold_valid && fold_ready) begin
        fold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && fold_result_valid) begin
      if (fold_expected.size() == 0) begin
        errors++;
        $display("cycle %0d: fold result without a request", cycle);
      end else begin
        fold_expected_t head;
        head = fold_expected.pop_front();
        if (head.due != cycle || head.tag !== fold_result_tag || head.product !== fold_result) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d: fold tag %h product %h, expected tag %h product %h at cycle %0d", cycle,
                     fold_result_tag, fold_result, head.tag, head.product, head.due);
          end
        end
        folds_checked++;
      end
    end
  end

  // FIGURES OF THE SPECIFICATION
  // The steady-state cycles per permutation that the plan gives for this
  // bench, in tenths, or 0 where it gives none.
  function automatic int expected_tenths(input int lanes);
    case (lanes)
      2: return 1485;
      3: return 1088;
      default: return 0;
    endcase
  endfunction

  // RUNS
  task automatic run(input int count, input int rate);
    to_absorb = absorbed + count;
    fold_rate = rate;
    wait (squeezed == to_absorb);
    fold_rate = 0;
    repeat (20) @(posedge clk);
    if (busy) begin
      errors++;
      $display("engine still busy after its last digest");
    end
  endtask

  initial begin
    int latency;
    int window;
    real per_permutation;
    scan_en    = 1'b0;
    rst        = 1'b1;
    cycle      = 0;
    errors     = 0;
    absorbed   = 0;
    squeezed   = 0;
    to_absorb  = 0;
    fold_rate  = 0;
    fold_issued   = 0;
    folds_checked = 0;
    fold_valid = 1'b0;
    last_squeeze = -CONVERSION;
    held = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // One permutation alone gives the latency.
    latency = cycle;
    run(1, 0);
    latency = squeeze_cycle[0] - latency;

    // Every context busy, no folds: steady-state throughput.
    squeeze_cycle.delete();
    run(STREAM, 0);
    window = squeeze_cycle[STREAM - 1] - squeeze_cycle[WARM_UP];
    per_permutation = real'(window) / real'(STREAM - 1 - WARM_UP);

    // Folds beside a full engine.
    squeeze_cycle.delete();
    run(CASES, 5);

    $display("permutation latency %0d cycles alone", latency);
    $display("FIGURE cycles_per_permutation %0.1f", per_permutation);
    $display("cycles with a last pass held back: %0d", held);

    // The plan's figure is a measurement of this bench, so any change of the
    // engine's schedule shows here, also one that no port check sees.
    if (expected_tenths(LANES) == 0) begin
      $display("no figure in the specification for %0d lanes, cycles per permutation not compared", LANES);
    end else if ($rtoi(per_permutation * 10.0 + 0.5) != expected_tenths(LANES)) begin
      errors++;
      $display("%0.1f cycles per permutation at %0d lanes, the specification gives %0.1f", per_permutation, LANES,
               expected_tenths(LANES) / 10.0);
    end

    // At two and three lanes last passes never come within one conversion,
    // so only a four-lane run reaches the hold.
    if (LANES == 4 && held == 0) begin
      errors++;
      $display("no last pass was held back, so the run did not reach the squeeze hold");
    end
    $display("digests checked %0d, fold products checked %0d of %0d", squeezed, folds_checked, fold_issued);
    if (fold_expected.size() != 0) begin
      errors++;
      $display("%0d fold results missing", fold_expected.size());
    end
    finish_bench(squeezed == 1 + STREAM + CASES && folds_checked > 0);
  end

  initial begin
    #5000000;
    stop_bench($sformatf("time-out after %0d digests", squeezed));
  end

endmodule
