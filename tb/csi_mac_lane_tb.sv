`timescale 1ns/1ps

module csi_mac_lane_tb;

  localparam int LATENCY = 4;                            // input cycle to accumulator output cycle
  localparam int SUM_LIMIT = 200;                        // products a sum may take and stay inside 2^39
  localparam real DRIVE_DELAY_NS = 0.3;                  // inputs change this long after the sampling edge
  localparam real TIME_LIMIT_NS = 1.0e6;
  localparam int ERROR_LIMIT = 20;

  // CLOCK
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic        rst = 1'b1;
  logic        scan_in = 1'b0;
  logic        scan_out;
  logic        in_valid = 1'b0;
  logic        in_clear = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic        out_valid;
  logic [39:0] out_acc_i;
  logic [39:0] out_acc_q;

  csi_mac_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_clear  (in_clear),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_acc_i (out_acc_i),
    .out_acc_q (out_acc_q)
  );

  // CHECKING
  int errors = 0;
  longint cycle = 0;
  longint sums_checked = 0;
  longint idle_checked = 0;
  longint resets_seen = 0;

  function automatic void mismatch(string port, string expected, string seen);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH %0.3f ns, cycle %0d: port %s, expected %s, seen %s", $realtime, cycle, port, expected,
               seen);
    end
  endfunction

  task automatic finish_run();
    $display("checked %0d cycles, %0d accumulator outputs, %0d idle cycles, %0d resets", cycle, sums_checked,
             idle_checked, resets_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(TIME_LIMIT_NS);
    mismatch("watchdog", "the end of the run", "none");
    finish_run();
  end

  // Own generator, so that a run does not depend on the simulator's random seed.
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int per_mille);
    return (random_word() % 1000) < per_mille;
  endfunction

  // SETTINGS
  // Each run is a traffic profile: how often an operand is offered, how long a sum runs, the kind of operand,
  // and how often a reset falls.
  string test_name = "random";
  longint run_cycles = 60000;
  int valid_per_mille = 600;
  int burst_per_mille = 0;                               // chance of a gapless sum of full length
  int reset_per_mille = 2;
  int reset_longest = 10;
  int sum_longest = 40;
  int extreme_per_mille = 100;
  int steered_per_mille = 0;

  function automatic logic [15:0] operand_part();
    int unsigned pick = random_word() % 1000;
    if (pick < extreme_per_mille) begin
      case (random_word() % 4)
        0: return 16'h8000;
        1: return 16'h7FFF;
        2: return 16'h8001;
        default: return 16'h0000;
      endcase
    end
    if (pick < extreme_per_mille + 150) begin
      return 16'(int'(random_word() % 9) - 4);
    end
    return 16'(random_word());
  endfunction

  function automatic logic [15:0] full_scale_part();
    return random_word() % 2 ? 16'h7FFF : 16'h8001;
  endfunction

  // A steered sum takes b as a turned by a quarter turns, so every product lands on one sign of I or Q and long
  // sums reach the top bits of the accumulators.
  function automatic logic [31:0] turned(logic [31:0] a, int quarter);
    logic [15:0] re = a[15:0];
    logic [15:0] im = a[31:16];
    if (re == 16'h8000) begin
      re = 16'h8001;
    end
    if (im == 16'h8000) begin
      im = 16'h8001;
    end
    case (quarter)
      0: return {im, re};
      1: return {re, -im};
      2: return {-im, -re};
      default: return {-re, im};
    endcase
  endfunction

  // REFERENCE
  // One stage a cycle, as the latency requires: in_valid, in_clear and conj(a) b enter stage 0 at the edge that
  // samples them, the last stage is added into the sum at the edge that starts the output cycle, and the outputs
  // are compared at the edge that ends it.
  typedef struct packed {
    logic               valid;
    logic               clear;
    logic signed [39:0] product_i;
    logic signed [39:0] product_q;
  } stage_t;

  stage_t stages[LATENCY - 1];
  logic               model_valid = 1'b0;
  logic signed [39:0] model_i = '0;
  logic signed [39:0] model_q = '0;
  bit                 model_known = 1'b0;               // the sum is unknown from a reset to the first sample after it

  function automatic stage_t product_of(logic valid, logic clear, logic [31:0] a, logic [31:0] b);
    stage_t entry;
    logic signed [15:0] a_i = a[15:0];
    logic signed [15:0] a_q = a[31:16];
    logic signed [15:0] b_i = b[15:0];
    logic signed [15:0] b_q = b[31:16];
    entry.valid = valid;
    entry.clear = valid && clear;
    entry.product_i = valid ? 40'(a_i) * 40'(b_i) + 40'(a_q) * 40'(b_q) : '0;
    entry.product_q = valid ? 40'(a_i) * 40'(b_q) - 40'(a_q) * 40'(b_i) : '0;
    return entry;
  endfunction

  // STIMULUS AND CHECKS
  initial begin : lane
    bit started = 1'b0;
    bit reset_now;
    bit s_valid;
    logic [39:0] s_acc_i;
    logic [39:0] s_acc_q;
    stage_t entering;
    stage_t leaving;
    int reset_left = 6;
    int sum_left = 0;
    int sum_count = 0;
    bit burst = 1'b0;
    int quarter = -1;                                    // the sum's turn, or -1 for free operands
    logic [31:0] next_a;
    bit next_valid;
    bit next_clear;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    case (test_name)
      "random": begin
      end
      "dense": begin
        valid_per_mille = 950;
        reset_per_mille = 1;
        sum_longest = 12;
      end
      "sparse": begin
        valid_per_mille = 150;
        reset_per_mille = 8;
        reset_longest = 3;
      end
      "fullscale": begin
        valid_per_mille = 900;
        burst_per_mille = 300;
        sum_longest = SUM_LIMIT;
        extreme_per_mille = 600;
        steered_per_mille = 600;
        reset_per_mille = 1;
      end
      default: begin
        mismatch("+test", "random, dense, sparse or fullscale", test_name);
        finish_run();
      end
    endcase
    for (int i = 0; i < LATENCY - 1; i++) begin
      stages[i] = '0;
    end

    forever begin
      @(posedge clk);
      reset_now = rst;
      s_valid = out_valid;
      s_acc_i = out_acc_i;
      s_acc_q = out_acc_q;

      // outputs of the cycle that ends now, judged once a reset has acted
      if (started) begin
        if (s_valid !== model_valid) begin
          mismatch("out_valid", $sformatf("%0d", model_valid), $sformatf("%b", s_valid));
        end
        if (!model_known) begin
          // The specification gives no value to the sums after a reset, so the first one seen is taken as is.
          model_i = s_acc_i;
          model_q = s_acc_q;
          model_known = !$isunknown({s_acc_i, s_acc_q});
          if (!model_known) begin
            mismatch("out_acc_i/q", "known values after reset", $sformatf("0x%010h 0x%010h", s_acc_i, s_acc_q));
          end
        end else if (s_acc_i !== model_i || s_acc_q !== model_q) begin
          mismatch("out_acc_i/q", $sformatf("0x%010h 0x%010h", model_i, model_q),
                   $sformatf("0x%010h 0x%010h", s_acc_i, s_acc_q));
        end
        if (model_valid) begin
          sums_checked++;
        end else begin
          idle_checked++;
        end
      end

      // reference update at this edge
      if (reset_now) begin
        for (int i = 0; i < LATENCY - 1; i++) begin
          stages[i] = '0;
        end
        model_valid = 1'b0;
        model_known = 1'b0;
        started = 1'b1;
      end else begin
        entering = product_of(in_valid, in_clear, in_a, in_b);
        leaving = stages[LATENCY - 2];
        for (int i = LATENCY - 2; i > 0; i--) begin
          stages[i] = stages[i - 1];
        end
        stages[0] = entering;
        model_valid = leaving.valid;
        if (leaving.valid) begin
          model_i = leaving.clear ? leaving.product_i : model_i + leaving.product_i;
          model_q = leaving.clear ? leaving.product_q : model_q + leaving.product_q;
        end
      end

      // reset for the next cycle
      if (reset_left > 0) begin
        reset_left--;
      end else if (cycle > 16 && chance(reset_per_mille)) begin
        reset_left = 1 + random_word() % reset_longest;
        resets_seen++;
      end

      // next operand; a sum after a reset may go on from whatever the accumulators hold
      if (reset_left > 0) begin
        sum_count = 0;
        sum_left = chance(500) ? 0 : 1 + random_word() % sum_longest;
      end
      next_valid = burst || chance(valid_per_mille);
      next_clear = 1'b0;
      if (next_valid) begin
        if (sum_left == 0 || sum_count >= SUM_LIMIT) begin
          next_clear = 1'b1;
          burst = chance(burst_per_mille);
          quarter = chance(steered_per_mille) ? int'(random_word() % 4) : -1;
          sum_left = burst ? SUM_LIMIT : 1 + random_word() % sum_longest;
          sum_count = 0;
        end
        sum_left--;
        sum_count++;
        if (sum_left == 0) begin
          burst = 1'b0;
        end
      end

      cycle++;
      if (cycle >= run_cycles) begin
        finish_run();
      end
      #(DRIVE_DELAY_NS);
      rst = reset_left > 0;
      in_valid = next_valid;
      in_clear = next_valid ? next_clear : chance(500);
      next_a = quarter >= 0 ? {full_scale_part(), full_scale_part()} : {operand_part(), operand_part()};
      in_a = next_valid || chance(500) ? next_a : 32'(random_word());
      in_b = quarter >= 0 ? turned(next_a, quarter) : {operand_part(), operand_part()};
      scan_in = random_word() % 2;
    end
  end

endmodule
