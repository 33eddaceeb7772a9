// Greedy zero-forcing user selection, extending a Cholesky factor on the MAC lanes.
module csi_selector #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  sel_start,
  input  logic [31:0]           sel_sigma2,
  input  logic [15:0]           sel_sinr_scale,
  input  logic [22:0]           sel_sinr_threshold,
  input  logic [4:0]            sel_layer_limit,
  input  logic [31:0]           sel_user_mask,
  output logic                  sel_busy,

  output logic                  sel_norm_req,
  output logic [7:0]            sel_norm_addr,
  input  logic [31:0]           sel_norm_data,
  output logic [3:0]            sel_gram_req,
  output logic [31:0]           sel_gram_addr,
  input  logic [511:0]          sel_gram_data,

  output logic [LANES-1:0]      sel_lane_valid,
  output logic                  sel_lane_clear,
  output logic [LANES*32-1:0]   sel_lane_a,
  output logic [LANES*32-1:0]   sel_lane_b,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES*40-1:0]   lane_acc_i,
  input  logic [LANES*40-1:0]   lane_acc_q,

  input  logic                  fx_req,
  input  logic [1:0]            fx_macro,
  input  logic [6:0]            fx_addr,
  output logic                  fx_grant,
  output logic [63:0]           fx_data,

  output logic                  rec_we,
  output logic                  rec_bank,
  output logic [3:0]            rec_layer,
  output logic [32:0]           rec_data,     // {user, exponent, SE, SM}
  output logic                  sub_done,
  output logic [2:0]            sub_index,
  output logic [4:0]            sub_layers,
  input  logic [1:0]            bank_free
);

  localparam int GROUPS       = 32 / LANES;
  localparam int GROUP_BITS   = (LANES == 2) ? 4 : 3;
  localparam int LANE_BITS    = (LANES == 2) ? 1 : 2;
  localparam int LANE_LATENCY = 4;              // array input to accumulator output
  localparam int LOOP_LIMIT   = 14;             // last update to the next step's first factor read

  // HELPERS

  function automatic logic [4:0] lead_position(input logic [31:0] value);
    lead_position = '0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        lead_position = 5'(b);
      end
    end
  endfunction

  function automatic logic [4:0] lowest_set(input logic [31:0] value);
    lowest_set = '0;
    for (int b = 31; b >= 0; b--) begin
      if (value[b]) begin
        lowest_set = 5'(b);
      end
    end
  endfunction

  function automatic logic [2:0] count_lanes(input logic [LANES-1:0] lanes);
    count_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      count_lanes = count_lanes + 3'(lanes[l]);
    end
  endfunction

  // The pair of the chosen user and a candidate is kept once, in the row of the user it starts from.
  function automatic logic entry_swapped(input logic [4:0] chosen, input logic [4:0] user);
    logic [4:0] distance;
    distance = user - chosen;
    return distance > 5'd16 || (distance == 5'd16 && user < chosen);
  endfunction

  // Bank and word user of the entry
  function automatic logic [6:0] entry_word(input logic [4:0] chosen, input logic [4:0] user);
    return {2'(chosen + user), entry_swapped(chosen, user) ? user : chosen};
  endfunction

  // Conjugate flag, bank and slot of the entry
  function automatic logic [4:0] entry_select(input logic [4:0] chosen, input logic [4:0] user);
    logic [4:0] stored;
    stored = entry_swapped(chosen, user) ? chosen - user : user - chosen;
    return {entry_swapped(chosen, user), 2'(chosen + user), 2'((stored - 5'd1) >> 2)};
  endfunction

  // Noise S in the scaled domain, 30 fraction bits, saturated at 1.0.
  function automatic logic [30:0] noise_of(input logic [4:0] exponent, input logic [31:0] sigma2);
    logic [5:0] double;
    if (exponent == 5'd0) begin
      return 31'h4000_0000;
    end
    if (exponent == 5'd16) begin
      return 31'(sigma2 >> 2);
    end
    double = {exponent, 1'b0};
    if ((sigma2 >> double) != 32'd0) begin
      return 31'h4000_0000;
    end
    return 31'(sigma2 << (6'd30 - double));
  endfunction

  // CONTROL

  typedef enum logic [2:0] {
    IDLE,
    WAIT_BANK,
    INIT,
    SEARCH,
    DECIDE,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] subband;
  logic [4:0] step;                             // layer being formed
  logic       decide_phase;
  logic [4:0] limit;
  logic       bank;

  assign limit    = (sel_layer_limit > 5'd16) ? 5'd16 : sel_layer_limit;
  assign bank     = subband[0];
  assign sel_busy = (state != IDLE);

  logic init_drain;
  logic step_drain;
  logic pipeline_busy;
  logic more_steps;
  logic argmax_start;
  logic argmax_valid;
  logic argmax_found;
  logic [4:0] argmax_index;
  logic [21:0] argmax_key;
  logic decide_pass;
  logic sequencers_busy;
  logic issue_start;
  logic issue_started;
  logic [4:0] sh_user;                          // downdate stages, declared ahead of the shared units
  logic [4:0] sq_exponent;

  assign more_steps   = (step + 5'd1) < limit;
  assign argmax_start = (init_drain && limit != 5'd0) || (step_drain && more_steps);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      subband      <= '0;
      step         <= '0;
      decide_phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sel_start) begin
            state   <= WAIT_BANK;
            subband <= '0;
          end
        end
        WAIT_BANK: begin
          if (bank_free[bank]) begin
            state <= INIT;
            step  <= '0;
          end
        end
        INIT: begin
          if (init_drain) begin
            if (limit == 5'd0) state <= FINISH;
            else state <= SEARCH;
          end
        end
        SEARCH: begin
          if (argmax_valid) begin
            if (argmax_found) state <= DECIDE;
            else state <= FINISH;
            decide_phase <= 1'b0;
          end
        end
        DECIDE: begin
          decide_phase <= 1'b1;
          if (decide_phase) begin
            if (decide_pass) state <= RUN;
            else state <= FINISH;
          end
        end
        RUN: begin
          if (step_drain) begin
            step  <= step + 5'd1;
            if (more_steps) state <= SEARCH;
            else state <= FINISH;
          end
        end
        FINISH: begin
          if (!sequencers_busy) begin
            subband <= subband + 3'd1;
            if (subband == 3'd7) state <= IDLE;
            else state <= WAIT_BANK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_done <= 1'b0;
    end else begin
      sub_done <= (state == FINISH) && !sequencers_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      sub_index  <= subband;
      sub_layers <= step;
    end
  end

  // NORM READS

  logic [5:0] init_count;
  logic       norm_pending;
  logic [4:0] norm_pending_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count   <= '0;
      sel_norm_req <= 1'b0;
      norm_pending <= 1'b0;
    end else begin
      norm_pending <= sel_norm_req;
      if (state == WAIT_BANK) begin
        init_count <= '0;
      end else if (state == INIT && !init_count[5]) begin
        init_count <= init_count + 6'd1;
      end
      sel_norm_req <= (state == INIT) && !init_count[5];
    end
  end

  always_ff @(posedge clk) begin
    sel_norm_addr     <= {subband, init_count[4:0]};
    norm_pending_user <= sel_norm_addr[4:0];
  end

  // RESIDUAL START

  logic        in0_valid;
  logic [4:0]  in0_user;
  logic [31:0] in0_norm;
  logic        in1_valid;
  logic [4:0]  in1_user;
  logic [31:0] in1_norm;
  logic [4:0]  in1_exponent;
  logic        in1_live;
  logic        in2_valid;
  logic [4:0]  in2_user;
  logic [29:0] in2_diag;
  logic [30:0] noise_d;
  logic [4:0]  in2_exponent;
  logic        in2_live;
  logic        in3_valid;
  logic [4:0]  in3_user;
  logic [30:0] in3_residual;
  logic [30:0] in3_noise;
  logic [31:0] in3_two_noise;
  logic [4:0]  in3_exponent;
  logic        in3_live;

  logic [4:0]  norm_lead;
  logic [5:0]  norm_shift;

  // The start values and the downdate share one noise unit, since a subband starts with no downdate in flight.
  logic [30:0] noise;

  assign noise      = noise_of(in1_valid ? in1_exponent : sq_exponent, sel_sigma2);
  assign norm_lead  = lead_position(in0_norm);
  assign norm_shift = 6'd30 - {in1_exponent, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      in0_valid <= 1'b0;
      in1_valid <= 1'b0;
      in2_valid <= 1'b0;
      in3_valid <= 1'b0;
    end else begin
      in0_valid <= norm_pending;
      in1_valid <= in0_valid;
      in2_valid <= in1_valid;
      in3_valid <= in2_valid;
    end
  end

  always_ff @(posedge clk) begin
    in0_norm <= sel_norm_data;
    in0_user <= norm_pending_user;

    in1_norm     <= in0_norm;
    in1_user     <= in0_user;
    in1_exponent <= (in0_norm == 32'd0) ? 5'd0 : 5'((6'(norm_lead) + 6'd2) >> 1);
    in1_live     <= sel_user_mask[in0_user] && (in0_norm != 32'd0);

    in2_user     <= in1_user;
    in2_exponent <= in1_exponent;
    in2_live     <= in1_live;
    noise_d      <= noise;
    if (in1_exponent == 5'd16) begin
      in2_diag <= in1_norm[31:2];
    end else begin
      in2_diag <= 30'(in1_norm << norm_shift);
    end

    in3_user      <= in2_user;
    in3_exponent  <= in2_exponent;
    in3_live      <= in2_live;
    in3_residual  <= 31'(in2_diag) + noise_d;
    in3_noise     <= noise_d;
  end

  // CANDIDATES

  logic [30:0] residual [32];
  logic [4:0]  exponent [32];
  logic [31:0] above_floor;                     // valid and r > 2 S
  logic [31:0] selected;
  logic [31:0] eligible;
  logic [32*22-1:0] metric_keys;

  logic        u2_valid;
  logic        u2_init;
  logic [4:0]  u2_user;
  logic [30:0] u2_residual;
  logic [4:0]  u2_lead;
  logic [4:0]  u2_exponent;
  logic        u2_floor;
  logic [15:0] u2_mantissa;
  logic [21:0] u2_metric;                       // {E, M}

  assign u2_mantissa = 16'((u2_residual << (5'd30 - u2_lead)) >> 14);
  assign u2_metric   = {6'({u2_exponent, 1'b0}) + 6'(u2_lead), u2_mantissa};

  for (genvar c = 0; c < 32; c++) begin : g_candidate
    logic        write;
    logic        gated_clk;
    logic [30:0] residual_q;
    logic [21:0] metric_q;
    logic [4:0]  exponent_q;
    logic        floor_q;

    assign write = u2_valid && (u2_user == 5'(c));

    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || rst),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        floor_q <= 1'b0;
      end else begin
        floor_q <= u2_floor;
      end
    end

    always_ff @(posedge gated_clk) begin
      residual_q <= u2_residual;
      metric_q   <= u2_metric;
      if (u2_init) begin
        exponent_q <= u2_exponent;
      end
    end

    assign residual[c]    = residual_q;
    assign exponent[c]    = exponent_q;
    assign above_floor[c] = floor_q;
    assign metric_keys[22 * c +: 22] = metric_q;
  end

  assign eligible = above_floor & ~selected;

  // One read port on the candidate state serves the argmax result and the downdate, which never overlap.
  logic [4:0]  read_index;
  logic [30:0] candidate_residual;
  logic [4:0]  candidate_exponent;

  assign read_index         = argmax_valid ? argmax_index : sh_user;
  assign candidate_residual = residual[read_index];
  assign candidate_exponent = exponent[read_index];

  // ARGMAX

  csi_argmax #(
    .KEY_WIDTH (22)
  ) u_argmax (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (argmax_start),
    .in_eligible (eligible),
    .in_keys     (metric_keys),
    .out_valid   (argmax_valid),
    .out_found   (argmax_found),
    .out_index   (argmax_index),
    .out_key     (argmax_key)
  );

  // STEP DECISION

  logic        choose;
  logic [4:0]  chosen;
  logic [4:0]  chosen_exponent;
  logic [5:0]  chosen_metric_exponent;
  logic [31:0] step_mask;                       // eligible in this step, chosen user aside
  logic [30:0] root_input;
  logic        root_go;
  logic [32:0] sinr_product;
  logic [6:0]  sinr_exponent;
  logic [15:0] sinr_mantissa;
  logic        sinr_zero;
  logic [5:0]  sinr_lead;

  assign choose = (state == SEARCH) && argmax_valid && argmax_found;

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen                 <= argmax_index;
      chosen_exponent        <= candidate_exponent;
      chosen_metric_exponent <= argmax_key[21:16];
      step_mask              <= eligible & ~(32'd1 << argmax_index);
      root_input             <= candidate_residual;
      sinr_product           <= 33'({1'b1, argmax_key[15:0]}) * 33'(sel_sinr_scale);
    end
  end

  always_comb begin
    sinr_lead = '0;
    for (int b = 0; b < 33; b++) begin
      if (sinr_product[b]) begin
        sinr_lead = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    sinr_zero     <= (sel_sinr_scale == 16'd0);
    sinr_exponent <= 7'(chosen_metric_exponent) + 7'(sinr_lead) - 7'd16;
    sinr_mantissa <= 16'((sinr_product << (6'd32 - sinr_lead)) >> 16);
  end

  assign decide_pass = (sinr_zero ? 23'd0 : {sinr_exponent, sinr_mantissa}) >= sel_sinr_threshold;

  logic record;

  assign record = (state == DECIDE) && decide_phase && decide_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_we   <= 1'b0;
      selected <= '0;
      root_go  <= 1'b0;
    end else begin
      rec_we  <= record;
      root_go <= choose;
      if (state == WAIT_BANK) begin
        selected <= '0;
      end else if (record) begin
        selected <= selected | (32'd1 << chosen);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      rec_bank  <= bank;
      rec_layer <= step[3:0];
      rec_data  <= {chosen, chosen_exponent, sinr_zero ? 23'd0 : {sinr_exponent, sinr_mantissa}};
    end
  end

  // RECIPROCAL SQUARE ROOT

  logic        root_valid;
  logic [16:0] root_y_out;
  logic [3:0]  root_t_out;
  logic        root_wait;
  logic        root_ready;
  logic [16:0] root_y;
  logic [3:0]  root_t;
  logic        diag_pending;
  logic        diag_take;

  csi_rsqrt u_rsqrt (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (root_go),
    .in_r      (root_input),
    .out_valid (root_valid),
    .out_y     (root_y_out),
    .out_t     (root_t_out)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      root_wait    <= 1'b0;
      root_ready   <= 1'b0;
      diag_pending <= 1'b0;
    end else begin
      if (root_go) begin
        root_wait <= 1'b1;
      end else if (root_valid) begin
        root_wait <= 1'b0;
      end
      if (argmax_start) begin
        root_ready <= 1'b0;
      end else if (root_valid) begin
        root_ready <= 1'b1;
      end
      if (root_valid && (state == RUN || state == DECIDE)) begin
        diag_pending <= 1'b1;
      end else if (diag_take || state == FINISH) begin
        diag_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      root_y <= root_y_out;
      root_t <= root_t_out;
    end
  end

  // FACTOR COLUMN OF THE CHOSEN USER

  logic       column_active;
  logic [2:0] column_word;
  logic [2:0] column_left;
  logic       column_capture;
  logic [2:0] column_capture_word;
  logic       column_next_active;
  logic [2:0] column_next_word;
  logic [2:0] column_next_left;
  logic [3:0] column_words;
  logic [4:0] column_user;
  logic [511:0] column_data;

  assign column_words = 4'((step + 5'd1) >> 1);
  assign column_user  = choose ? argmax_index : chosen;

  always_comb begin
    column_next_active = 1'b0;
    column_next_word   = '0;
    column_next_left   = '0;
    if (choose && step != 5'd0) begin
      column_next_active = 1'b1;
      column_next_left   = 3'(column_words - 4'd1);
    end else if (column_active && column_left != 3'd0) begin
      column_next_active = 1'b1;
      column_next_word   = column_word + 3'd1;
      column_next_left   = column_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_active  <= 1'b0;
      column_capture <= 1'b0;
    end else begin
      column_active  <= column_next_active;
      column_capture <= column_active;
    end
  end

  always_ff @(posedge clk) begin
    column_word         <= column_next_word;
    column_left         <= column_next_left;
    column_capture_word <= column_word;
  end

  logic [255:0] macro_rdata;

  for (genvar w = 0; w < 8; w++) begin : g_column
    logic column_clk;
    logic column_load;

    assign column_load = column_capture && column_capture_word == 3'(w);

    csi_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_load || rst),
      .test_enable (test_mode),
      .gated_clk   (column_clk)
    );

    logic [63:0] word;

    always_ff @(posedge column_clk) begin
      word <= macro_rdata[64 * chosen[1:0] +: 64];
    end

    assign column_data[64 * w +: 64] = word;
  end

  assign sequencers_busy = column_active || column_capture || root_wait;

  // ISSUE

  // Each group of LANES candidates takes max(k, eligible lanes) cycles, so the lane sums of one group
  // are fed to the numerator before the next group's sums arrive.
  logic                  slot_valid;
  logic [GROUP_BITS-1:0] slot_group;
  logic [4:0]            slot_count;
  logic [GROUPS-1:0]     groups_left;
  logic [GROUPS-1:0]     group_any;
  logic [4:0]            products;
  logic [LANES-1:0]      slot_lanes;
  logic [4:0]            slot_needs;
  logic                  slot_product;

  logic                  next_valid;
  logic [GROUP_BITS-1:0] next_group;
  logic [4:0]            next_count;
  logic [GROUPS-1:0]     next_left;
  logic [LANES-1:0]      next_lanes;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |step_mask[g * LANES +: LANES];
    end
  end

  assign products     = (step == 5'd0) ? 5'd1 : step;
  assign slot_lanes   = step_mask[slot_group * LANES +: LANES];
  assign slot_needs   = (5'(count_lanes(slot_lanes)) > products) ? 5'(count_lanes(slot_lanes)) : products;
  assign slot_product = slot_valid && slot_count < products;
  assign issue_start  = (state == RUN) && !issue_started && !(column_active && column_left != 3'd0);

  always_comb begin
    next_valid = slot_valid;
    next_group = slot_group;
    next_count = slot_count;
    next_left  = groups_left;
    if (issue_start) begin
      next_valid = |group_any;
      next_group = GROUP_BITS'(lowest_set(32'(group_any)));
      next_count = '0;
      next_left  = group_any & ~(GROUPS'(1) << next_group);
    end else if (slot_valid) begin
      if (slot_count == slot_needs - 5'd1) begin
        next_count = '0;
        if (groups_left != '0) begin
          next_group = GROUP_BITS'(lowest_set(32'(groups_left)));
          next_left  = groups_left & ~(GROUPS'(1) << next_group);
        end else begin
          next_valid = 1'b0;
        end
      end else begin
        next_count = slot_count + 5'd1;
      end
    end
    next_lanes = step_mask[next_group * LANES +: LANES];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid    <= 1'b0;
      issue_started <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      if (state != RUN) begin
        issue_started <= 1'b0;
      end else if (issue_start) begin
        issue_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_group  <= next_group;
    slot_count  <= next_count;
    groups_left <= next_left;
  end

  // FACTOR READS

  logic [3:0] factor_ren;
  logic [6:0] factor_raddr [4];
  logic [3:0] read_next;
  logic [6:0] raddr_next [4];

  logic [4:0] read_user;

  always_comb begin
    read_next = '0;
    read_user = '0;
    for (int m = 0; m < 4; m++) begin
      raddr_next[m] = '0;
    end
    if (column_next_active) begin
      read_next[column_user[1:0]]  = 1'b1;
      raddr_next[column_user[1:0]] = {bank, column_user[4:2], column_next_word};
    end
    if (next_valid && next_count < products && step != 5'd0 && !next_count[0]) begin
      for (int l = 0; l < LANES; l++) begin
        read_user = 5'(next_group * LANES + l);
        if (next_lanes[l]) begin
          read_next[read_user[1:0]]  = 1'b1;
          raddr_next[read_user[1:0]] = {bank, read_user[4:2], next_count[3:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_ren <= '0;
    end else begin
      factor_ren <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      factor_raddr[m] <= raddr_next[m];
    end
  end

  // LANE OPERANDS

  logic                  p1_valid;
  logic                  p1_read;
  logic                  p1_first;
  logic                  p1_last;
  logic [3:0]            p1_j;
  logic [GROUP_BITS-1:0] p1_group;
  logic [LANES-1:0]      p1_lanes;
  logic                  p2_valid;
  logic                  p2_first;
  logic                  p2_last;
  logic [3:0]            p2_j;
  logic [GROUP_BITS-1:0] p2_group;
  logic [LANES-1:0]      p2_lanes;
  logic [LANES*64-1:0]   lane_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_read  <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= slot_product;
      p1_read  <= slot_product && step != 5'd0 && !slot_count[0];
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_first <= slot_count == 5'd0;
    p1_last  <= slot_count == products - 5'd1;
    p1_j     <= slot_count[3:0];
    p1_group <= slot_group;
    p1_lanes <= slot_lanes;
    p2_first <= p1_first;
    p2_last  <= p1_last;
    p2_j     <= p1_j;
    p2_group <= p1_group;
    p2_lanes <= p1_lanes;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       word_clk;
    logic       word_load;
    logic [1:0] word_macro;

    assign word_macro = 2'(p1_group * LANES + l);
    assign word_load  = p1_read && p1_lanes[l];

    csi_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load || rst),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      word <= macro_rdata[64 * word_macro +: 64];
    end

    assign lane_words[64 * l +: 64] = word;
  end

  // Every lane takes the same column word, so one register feeds them all.
  logic [31:0] lane_a_word;

  always_ff @(posedge clk) begin
    lane_a_word <= column_data[32 * p2_j +: 32];
    for (int l = 0; l < LANES; l++) begin
      sel_lane_b[32 * l +: 32] <= lane_words[64 * l + 32 * p2_j[0] +: 32];
    end
  end

  assign sel_lane_a = {LANES{lane_a_word}};

  logic                  tag_valid [LANE_LATENCY + 1];
  logic [GROUP_BITS-1:0] tag_group [LANE_LATENCY + 1];
  logic [LANES-1:0]      tag_lanes [LANE_LATENCY + 1];
  logic                  tags_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_lane_valid <= '0;
      sel_lane_clear <= 1'b0;
      for (int i = 0; i <= LANE_LATENCY; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      sel_lane_valid <= (p2_valid && step != 5'd0) ? p2_lanes : '0;
      sel_lane_clear <= p2_valid && p2_first;
      tag_valid[0]   <= p2_valid && p2_last;
      for (int i = 1; i <= LANE_LATENCY; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_group[0] <= p2_group;
    tag_lanes[0] <= p2_lanes;
    for (int i = 1; i <= LANE_LATENCY; i++) begin
      tag_group[i] <= tag_group[i - 1];
      tag_lanes[i] <= tag_lanes[i - 1];
    end
  end

  always_comb begin
    tags_busy = 1'b0;
    for (int i = 0; i <= LANE_LATENCY; i++) begin
      tags_busy = tags_busy || tag_valid[i];
    end
  end

  // GRAM ENTRIES

  // Each lane's entry of the chosen user's row is read two cycles ahead of its lane sum. The lanes of a
  // group always fall in distinct banks, because the bank is (s + c) mod 4.
  localparam int READ_TAG = LANE_LATENCY - 2;

  logic [LANES-1:0] entry_conj_next;
  logic [1:0]       entry_bank_next [LANES];
  logic [1:0]       entry_slot_next [LANES];
  logic [LANES-1:0] entry_conj;
  logic [1:0]       entry_bank [LANES];
  logic [1:0]       entry_slot [LANES];
  logic [3:0]       gram_req_next;
  logic [31:0]      gram_addr_next;

  always_comb begin
    gram_req_next  = '0;
    gram_addr_next = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] word;
      word = entry_word(chosen, 5'(tag_group[READ_TAG] * LANES + l));
      if (tag_valid[READ_TAG] && tag_lanes[READ_TAG][l]) begin
        gram_req_next[word[6:5]] = 1'b1;
        // The address byte is written at a constant offset, because Verilator simulates the netlist
        // that Yosys writes for a variable part-select on the left wrongly.
        for (int b = 0; b < 4; b++) begin
          if (word[6:5] == 2'(b)) begin
            gram_addr_next[8 * b +: 8] = {subband, word[4:0]};
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] place;
      place = entry_select(chosen, 5'(tag_group[LANE_LATENCY - 1] * LANES + l));
      entry_conj_next[l] = place[4];
      entry_bank_next[l] = place[3:2];
      entry_slot_next[l] = place[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_gram_req <= '0;
    end else begin
      sel_gram_req <= gram_req_next;
    end
  end

  always_ff @(posedge clk) begin
    sel_gram_addr <= gram_addr_next;
    entry_conj    <= entry_conj_next;
    for (int l = 0; l < LANES; l++) begin
      entry_bank[l] <= entry_bank_next[l];
      entry_slot[l] <= entry_slot_next[l];
    end
  end

  // LANE SUMS

  logic                  capture;
  logic [LANES*80-1:0]   lane_sums;
  logic [LANES*32-1:0]   lane_entries;         // raw {Q, I}
  logic [LANES-1:0]      lane_conj;
  logic [LANES-1:0]      feed_lanes;
  logic [GROUP_BITS-1:0] feed_group;
  logic                  feed_any;
  logic [LANE_BITS-1:0]  feed_lane;
  logic [4:0]            feed_user;

  assign capture = tag_valid[LANE_LATENCY];

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic sum_clk;

    csi_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((capture && step != 5'd0) || rst),
      .test_enable (test_mode),
      .gated_clk   (sum_clk)
    );

    logic [79:0] sum;

    always_ff @(posedge sum_clk) begin
      sum <= {lane_acc_q[40 * l +: 40], lane_acc_i[40 * l +: 40]};
    end

    assign lane_sums[80 * l +: 80] = sum;

    logic entry_clk;
    logic [31:0] entry;

    csi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture || rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= sel_gram_data[128 * entry_bank[l] + 32 * entry_slot[l] +: 32];
    end

    assign lane_entries[32 * l +: 32] = entry;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      lane_conj <= entry_conj;
    end
  end

  assign feed_any  = feed_lanes != '0;
  assign feed_lane = LANE_BITS'(lowest_set(32'(feed_lanes)));
  assign feed_user = 5'(feed_group * LANES + 5'(feed_lane));
  assign diag_take = !feed_any && diag_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_lanes <= '0;
    end else if (capture) begin
      feed_lanes <= tag_lanes[LANE_LATENCY];
    end else if (feed_any) begin
      feed_lanes <= feed_lanes & ~(LANES'(1) << feed_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      feed_group <= tag_group[LANE_LATENCY];
    end
  end

  // NUMERATOR

  logic               f_valid;
  logic               f_diag;
  logic [4:0]         f_user;
  logic signed [36:0] f_acc_i;
  logic signed [36:0] f_acc_q;
  logic signed [15:0] f_g_i;
  logic signed [15:0] f_g_q;
  logic [4:0]         item_user;
  logic [31:0]        item_entry;
  logic               item_conj;

  assign item_user  = feed_any ? feed_user : chosen;
  assign item_entry = lane_entries[32 * feed_lane +: 32];
  assign item_conj  = lane_conj[feed_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= feed_any || diag_take;
    end
  end

  always_ff @(posedge clk) begin
    f_diag <= !feed_any;
    f_user <= item_user;
    f_g_i  <= item_entry[15:0];
    f_g_q  <= item_conj ? -$signed(item_entry[31:16]) : $signed(item_entry[31:16]);
    if (step == 5'd0) begin
      f_acc_i <= '0;
      f_acc_q <= '0;
    end else begin
      f_acc_i <= lane_sums[80 * feed_lane +: 37];
      f_acc_q <= lane_sums[80 * feed_lane + 40 +: 37];
    end
  end

  // The lane sums stay below 2^35 (at most 15 products of entries below 2 in magnitude), so 37 bits
  // hold the numerator exactly.
  logic               n1_valid;
  logic               n1_diag;
  logic [4:0]         n1_user;
  logic signed [36:0] n1_num_i;
  logic signed [36:0] n1_num_q;
  logic signed [36:0] num_i;
  logic signed [36:0] num_q;

  assign num_i = (37'(f_g_i) <<< 13) - f_acc_i;
  assign num_q = (37'(f_g_q) <<< 13) - f_acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    n1_diag  <= f_diag;
    n1_user  <= f_user;
    n1_num_i <= f_diag ? 37'(root_input) : num_i;
    n1_num_q <= f_diag ? 37'sd0 : num_q;
  end

  // TIMES Y, TWO STAGES

  // The numerator is cut into three pieces of 13, 12 and 12 bits, each times all of Y, so the first
  // stage holds three short products and the second one sum.
  logic               m1_valid;
  logic               m1_diag;
  logic [4:0]         m1_user;
  logic [29:0]        m1_low_i;
  logic [29:0]        m1_low_q;
  logic [28:0]        m1_middle_i;
  logic [28:0]        m1_middle_q;
  logic signed [29:0] m1_high_i;
  logic signed [29:0] m1_high_q;
  logic signed [17:0] y_signed;

  assign y_signed = $signed({1'b0, root_y});

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_diag   <= n1_diag;
    m1_user   <= n1_user;
    m1_low_i    <= 30'(n1_num_i[12:0]) * 30'(root_y);
    m1_low_q    <= 30'(n1_num_q[12:0]) * 30'(root_y);
    m1_middle_i <= 29'(n1_num_i[24:13]) * 29'(root_y);
    m1_middle_q <= 29'(n1_num_q[24:13]) * 29'(root_y);
    m1_high_i   <= $signed(n1_num_i[36:25]) * y_signed;
    m1_high_q   <= $signed(n1_num_q[36:25]) * y_signed;
  end

  logic               m2_valid;
  logic               m2_diag;
  logic [4:0]         m2_user;
  logic signed [53:0] m2_p_i;
  logic signed [53:0] m2_p_q;
  logic signed [53:0] rounding;

  assign rounding = m1_diag ? 54'sd0 : (54'sd1 <<< (5'd29 - 5'(root_t)));

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_diag <= m1_diag;
    m2_user <= m1_user;
    m2_p_i  <= $signed(54'(m1_low_i)) + $signed(54'(m1_middle_i) << 13) + (54'(m1_high_i) <<< 25) + rounding;
    m2_p_q  <= $signed(54'(m1_low_q)) + $signed(54'(m1_middle_q) << 13) + (54'(m1_high_q) <<< 25) + rounding;
  end

  // SHIFT AND SATURATE

  logic               sh_valid;
  logic               sh_diag;
  logic signed [15:0] sh_l_i;
  logic signed [15:0] sh_l_q;
  logic [5:0]         shift;
  logic signed [53:0] shifted_i;
  logic signed [53:0] shifted_q;

  assign shift     = (m2_diag ? 6'd32 : 6'd30) - 6'(root_t);
  assign shifted_i = m2_p_i >>> shift;
  assign shifted_q = m2_p_q >>> shift;

  function automatic logic signed [15:0] saturate(input logic signed [53:0] value);
    if (value > 54'sd32767) begin
      return 16'sd32767;
    end
    if (value < -54'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_valid <= 1'b0;
    end else begin
      sh_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    sh_diag <= m2_diag;
    sh_user <= m2_user;
    sh_l_i  <= saturate(shifted_i);
    sh_l_q  <= saturate(shifted_q);
  end

  // DOWNDATE

  logic        sq_valid;
  logic [4:0]  sq_user;
  logic [29:0] sq_i;
  logic [29:0] sq_q;
  logic [30:0] sq_residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= sh_valid && !sh_diag;
    end
  end

  always_ff @(posedge clk) begin
    sq_user     <= sh_user;
    sq_i        <= 30'(sh_l_i * sh_l_i);
    sq_q        <= 30'(sh_l_q * sh_l_q);
    sq_residual <= candidate_residual;
    sq_exponent <= candidate_exponent;
  end

  logic        dn_valid;
  logic [4:0]  dn_user;
  logic [30:0] dn_residual;
  logic [31:0] dn_two_noise;

  // The noise register of the intake serves the down-date too.
  assign in3_two_noise = {in3_noise, 1'b0};
  assign dn_two_noise  = {noise_d, 1'b0};
  logic [4:0]  dn_exponent;
  logic [33:0] energy;

  assign energy = (34'(sq_i) + 34'(sq_q)) << 2;

  always_ff @(posedge clk) begin
    if (rst) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= sq_valid;
    end
  end

  always_ff @(posedge clk) begin
    dn_user      <= sq_user;
    dn_exponent  <= sq_exponent;
    dn_residual  <= (energy > 34'(sq_residual)) ? 31'd0 : 31'(34'(sq_residual) - energy);
  end

  // UPDATE

  logic        u1_valid;
  logic        u1_init;
  logic [4:0]  u1_user;
  logic [30:0] u1_residual;
  logic [4:0]  u1_lead;
  logic [4:0]  u1_exponent;
  logic        u1_floor;
  logic [30:0] update_residual;
  logic [31:0] update_two_noise;
  logic        update_live;

  assign update_residual  = in3_valid ? in3_residual : dn_residual;
  assign update_two_noise = in3_valid ? in3_two_noise : dn_two_noise;
  assign update_live      = in3_valid ? in3_live : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      u1_valid <= in3_valid || dn_valid;
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_init     <= in3_valid;
    u1_user     <= in3_valid ? in3_user : dn_user;
    u1_exponent <= in3_valid ? in3_exponent : dn_exponent;
    u1_residual <= update_residual;
    u1_lead     <= lead_position(32'(update_residual));
    u1_floor    <= update_live && (32'(update_residual) > update_two_noise);

    u2_init     <= u1_init;
    u2_user     <= u1_user;
    u2_exponent <= u1_exponent;
    u2_residual <= u1_residual;
    u2_lead     <= u1_lead;
    u2_floor    <= u1_floor;
  end

  // DRAIN

  assign init_drain = (state == INIT) && init_count[5] && !sel_norm_req && !norm_pending && !in0_valid
                      && !in1_valid && !in2_valid && !in3_valid && !u1_valid && !u2_valid;

  assign pipeline_busy = slot_valid || p1_valid || p2_valid || tags_busy || feed_any || diag_pending
                         || root_wait || f_valid || n1_valid || m1_valid || m2_valid || sh_valid
                         || sq_valid || dn_valid || u1_valid || u2_valid;

  assign step_drain = (state == RUN) && issue_started && !pipeline_busy;

  // FACTOR STORE

  logic [3:0]   macro_ren;
  logic [27:0]  macro_raddr;
  logic [3:0]   macro_wen;
  logic [6:0]   write_addr;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [1:0]   fx_macro_q;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_ren[m]           = factor_ren[m] || (fx_req && fx_macro == 2'(m));
      macro_raddr[7 * m +: 7] = factor_ren[m] ? factor_raddr[m] : fx_addr;
      macro_wen[m]           = sh_valid && sh_user[1:0] == 2'(m);
    end
  end

  assign write_addr = {bank, sh_user[4:2], step[3:1]};
  assign write_data = {sh_l_q, sh_l_i, sh_l_q, sh_l_i};
  assign write_mask = step[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  csi_sram_128x64 u_factor [3:0] (
    .clk   (clk),
    .ren   (macro_ren),
    .raddr (macro_raddr),
    .rdata (macro_rdata),
    .wen   (macro_wen),
    .waddr (write_addr),
    .wdata (write_data),
    .wmask (write_mask)
  );

  assign fx_grant = !factor_ren[fx_macro];

  always_ff @(posedge clk) begin
    fx_macro_q <= fx_macro;
  end

  assign fx_data = macro_rdata[64 * fx_macro_q +: 64];

  // STEP LOOP BOUND

  logic [4:0] loop_count;
  logic       loop_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_armed <= 1'b0;
      loop_count <= '0;
    end else if (u2_valid && !u2_init) begin
      loop_armed <= 1'b1;
      loop_count <= 5'd1;
    end else if (state == FINISH || state == WAIT_BANK) begin
      loop_armed <= 1'b0;
    end else if (loop_armed && loop_count != '1) begin
      loop_count <= loop_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && column_active && column_word == 3'd0 && loop_armed) begin
      assert (loop_count <= 5'(LOOP_LIMIT));
    end
  end

  // SCHEDULE CHECKS

  always_ff @(posedge clk) begin
    if (!rst && capture) begin
      assert ((feed_lanes & ~(LANES'(1) << feed_lane)) == '0);
      assert (step == 5'd0 || (lane_valid & tag_lanes[LANE_LATENCY]) == tag_lanes[LANE_LATENCY]);
    end
    if (!rst && f_valid && !f_diag) begin
      assert (root_ready);
    end
  end

endmodule
