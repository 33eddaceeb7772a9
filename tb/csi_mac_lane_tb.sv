`timescale 1ns/1ps

module csi_mac_lane_tb;

  localparam int LATENCY = 4;                            // input cycle to accumulator output cycle
  localparam int SUM_LIMIT = 200;                        // products a sum may take and stay inside 2^39
  localparam real DRIVE_DELAY_NS = 0.3;                  // inputs change this long after the sampling edge
  localparam real TIME_LIMIT_NS = 1.0e6;
  localparam int ERROR_LIMIT = 20;

  // The workload drives lane 0 of 2, as the top uses it.
  localparam int USERS = 32;
  localparam int SUBBANDS = 8;
  localparam int LANE_ANTENNAS = 16;                     // antennas 0 and 2 of each of the 8 channel words
  localparam int WORKLOAD_ROWS = 48;
  localparam int LAYERS = 16;
  localparam int STEP_GAP = 16;                          // idle cycles between two steps of a selection
  localparam int SUBBAND_GAP = 64;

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
  bit     workload_run = 1'b0;
  int     rows_seen = 0;
  longint row_end_cycle = 0;
  longint row_cycles_least = 0;
  longint row_cycles_most = 0;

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
    if (workload_run) begin
      if (rows_seen < WORKLOAD_ROWS || row_cycles_least != row_cycles_most) begin
        mismatch("out_valid", $sformatf("%0d rows of %0d cycles", WORKLOAD_ROWS, USERS * LANE_ANTENNAS),
                 $sformatf("%0d rows of %0d to %0d cycles", rows_seen, row_cycles_least, row_cycles_most));
      end
      $display("FIGURE row_update_cycles %0d", row_cycles_most);
    end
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

  // WORKLOAD
  // Row updates follow each other with no gap, as with the SRS stream saturated, and a selection of all 8 subbands
  // follows them. Between products the operands hold, as the top's operand registers do. Loops run over flat
  // indices so that Verilator does not unroll them.
  typedef struct packed {
    logic        valid;
    logic        clear;
    logic        row_end;
    logic [31:0] a;
    logic [31:0] b;
  } operation_t;

  operation_t  workload[$];
  logic [31:0] channel[SUBBANDS][USERS][LANE_ANTENNAS];
  logic [31:0] factor[LAYERS][USERS];

  function automatic real uniform();
    return (real'(random_word()) + 1.0) / 4294967296.0;
  endfunction

  function automatic logic [15:0] gaussian_part(real rms);
    real value = rms * $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    if (value > 32767.0) begin
      value = 32767.0;
    end else if (value < -32768.0) begin
      value = -32768.0;
    end
    return 16'(int'(value));
  endfunction

  // Users spread over 6 dB below an rms of 5,000, as in the top's workload.
  function automatic void draw_vector(int subband, int user);
    real rms = 5000.0 * 10.0 ** (-0.3 * uniform());
    for (int antenna = 0; antenna < LANE_ANTENNAS; antenna++) begin
      channel[subband][user][antenna] = {gaussian_part(rms), gaussian_part(rms)};
    end
  endfunction

  function automatic void issue(bit clear, bit row_end, logic [31:0] a, logic [31:0] b);
    operation_t operation;
    operation.valid = 1'b1;
    operation.clear = clear;
    operation.row_end = row_end;
    operation.a = a;
    operation.b = b;
    workload.push_back(operation);
  endfunction

  function automatic void wait_cycles(int count);
    operation_t operation = '0;
    if (workload.size() > 0) begin
      operation = workload[$];
    end
    operation.valid = 1'b0;
    operation.clear = 1'b0;
    operation.row_end = 1'b0;
    for (int i = 0; i < count; i++) begin
      workload.push_back(operation);
    end
  endfunction

  // A row of user u takes sums for v = u to u + 31. Each sum reads the 8 words of h_v in any order, and the lane
  // takes two antennas of each word, one a cycle.
  function automatic void build_rows();
    int order[8];
    int swap;
    int pick;
    int antenna;
    int subband = 0;
    int user = 0;
    int other;
    for (int sum = 0; sum < WORKLOAD_ROWS * USERS; sum++) begin
      if (sum % USERS == 0) begin
        subband = int'(random_word() % SUBBANDS);
        user = int'(random_word() % USERS);
        draw_vector(subband, user);
      end
      other = (user + sum) % USERS;
      for (int word = 0; word < 8; word++) begin
        order[word] = word;
      end
      for (int word = 7; word > 0; word--) begin
        pick = int'(random_word() % (word + 1));
        swap = order[word];
        order[word] = order[pick];
        order[pick] = swap;
      end
      for (int position = 0; position < LANE_ANTENNAS; position++) begin
        antenna = 2 * order[position / 2] + position % 2;
        issue(position == 0, sum % USERS == USERS - 1 && position == LANE_ANTENNAS - 1,
              channel[subband][user][antenna], channel[subband][other][antenna]);
      end
    end
  endfunction

  // Step k of a selection gives each group of two candidates k products, conj(l[j][s_k]) l[j][c], and takes as
  // many cycles as the larger of k and the group's eligible candidates. Lane 0 takes the even candidate. A
  // candidate leaves now and then, as when its residual falls below the floor.
  function automatic void build_selection();
    bit eligible[USERS];
    int step;
    int chosen;
    int left;
    int pick;
    int lanes;
    for (int index = 0; index < SUBBANDS * LAYERS; index++) begin
      step = index % LAYERS;
      if (step == 0) begin
        eligible = '{default: 1'b1};
        wait_cycles(SUBBAND_GAP);
      end
      left = 0;
      for (int candidate = 0; candidate < USERS; candidate++) begin
        left += int'(eligible[candidate]);
      end
      if (left > 0) begin
        pick = int'(random_word() % left);
        chosen = 0;
        for (int candidate = 0; candidate < USERS; candidate++) begin
          if (eligible[candidate]) begin
            if (pick == 0) begin
              chosen = candidate;
            end
            pick--;
          end
        end
        eligible[chosen] = 1'b0;

        for (int group = 0; group < USERS / 2 && step > 0; group++) begin
          lanes = int'(eligible[2 * group]) + int'(eligible[2 * group + 1]);
          if (lanes > 0) begin
            for (int j = 0; j < step; j++) begin
              issue(j == 0, 1'b0, factor[j][chosen], factor[j][2 * group]);
            end
            wait_cycles(lanes - step);
          end
        end

        factor[step][chosen] = {16'h0000, 16'(8000 + random_word() % 24000)};
        for (int candidate = 0; candidate < USERS; candidate++) begin
          if (eligible[candidate]) begin
            factor[step][candidate] = {gaussian_part(3000.0), gaussian_part(3000.0)};
            eligible[candidate] = !chance(60);
          end
        end
        wait_cycles(STEP_GAP);
      end
    end
  endfunction

  // REFERENCE
  // One stage a cycle, as the latency requires: in_valid, in_clear and conj(a) b enter stage 0 at the edge that
  // samples them, the last stage is added into the sum at the edge that starts the output cycle, and the outputs
  // are compared at the edge that ends it.
  typedef struct packed {
    logic               valid;
    logic               clear;
    logic               row_end;                         // last product of a row update, in the workload
    logic signed [39:0] product_i;
    logic signed [39:0] product_q;
  } stage_t;

  stage_t stages[LATENCY - 1];
  logic               model_valid = 1'b0;
  logic               model_row_end = 1'b0;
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
    entry.row_end = 1'b0;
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
    operation_t operation = '0;
    longint row_cycles;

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
      "workload": begin
        workload_run = 1'b1;
        reset_per_mille = 0;
        for (int index = 0; index < SUBBANDS * USERS; index++) begin
          draw_vector(index / USERS, index % USERS);
        end
        factor = '{default: '{default: '0}};
        build_rows();
        build_selection();
        run_cycles = workload.size() + 32;
      end
      default: begin
        mismatch("+test", "workload, random, dense, sparse or fullscale", test_name);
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

        // row-to-row interval, from the cycles that show the last sum of a row
        if (model_row_end && s_valid === 1'b1) begin
          row_cycles = cycle - row_end_cycle;
          if (rows_seen == 1 || row_cycles < row_cycles_least) begin
            row_cycles_least = row_cycles;
          end
          if (rows_seen > 0 && row_cycles > row_cycles_most) begin
            row_cycles_most = row_cycles;
          end
          row_end_cycle = cycle;
          rows_seen++;
        end
      end

      // reference update at this edge
      if (reset_now) begin
        for (int i = 0; i < LATENCY - 1; i++) begin
          stages[i] = '0;
        end
        model_valid = 1'b0;
        model_row_end = 1'b0;
        model_known = 1'b0;
        started = 1'b1;
      end else begin
        entering = product_of(in_valid, in_clear, in_a, in_b);
        entering.row_end = in_valid && operation.row_end;
        leaving = stages[LATENCY - 2];
        for (int i = LATENCY - 2; i > 0; i--) begin
          stages[i] = stages[i - 1];
        end
        stages[0] = entering;
        model_valid = leaving.valid;
        model_row_end = leaving.row_end;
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

      // next operand; the workload starts once the reset has ended
      if (workload_run) begin
        operation.valid = 1'b0;
        operation.clear = 1'b0;
        operation.row_end = 1'b0;
        if (reset_left == 0 && workload.size() > 0) begin
          operation = workload.pop_front();
        end
      end else begin
        // A sum after a reset may go on from whatever the accumulators hold.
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
      end

      cycle++;
      if (cycle >= run_cycles) begin
        finish_run();
      end
      #(DRIVE_DELAY_NS);
      rst = reset_left > 0;
      if (workload_run) begin
        in_valid = operation.valid;
        in_clear = operation.clear;
        in_a = operation.a;
        in_b = operation.b;
      end else begin
        in_valid = next_valid;
        in_clear = next_valid ? next_clear : chance(500);
        next_a = quarter >= 0 ? {full_scale_part(), full_scale_part()} : {operand_part(), operand_part()};
        in_a = next_valid || chance(500) ? next_a : 32'(random_word());
        in_b = quarter >= 0 ? turned(next_a, quarter) : {operand_part(), operand_part()};
      end
      scan_in = random_word() % 2;
    end
  end

endmodule
