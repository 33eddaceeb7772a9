// Gram row updates from the channel store, with the Gram and norm macros.
module csi_gram_tracker #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                init_active,
  input  logic [7:0]          init_addr,

  input  logic                row_valid,
  output logic                row_ready,
  input  logic [2:0]          row_subband,
  input  logic [4:0]          row_user,
  output logic                trk_idle,

  output logic                trk_west_req,
  output logic [1:0]          trk_west_macro,
  output logic                trk_east_req,
  output logic [1:0]          trk_east_macro,
  output logic [7:0]          trk_addr,
  input  logic                trk_west_grant,
  input  logic                trk_east_grant,
  input  logic [127:0]        trk_west_data,
  input  logic [127:0]        trk_east_data,
  output logic                trk_lock,
  output logic [7:0]          trk_lock_addr,

  output logic [LANES-1:0]    trk_lane_valid,
  output logic                trk_lane_clear,
  output logic [LANES*32-1:0] trk_lane_a,
  output logic [LANES*32-1:0] trk_lane_b,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*40-1:0] lane_acc_i,
  input  logic [LANES*40-1:0] lane_acc_q,

  input  logic                sel_norm_req,
  input  logic [7:0]          sel_norm_addr,
  output logic [31:0]         sel_norm_data,
  input  logic [3:0]          sel_gram_req,
  input  logic [31:0]         sel_gram_addr,
  output logic [511:0]        sel_gram_data
);

  localparam int PASSES      = 4 / LANES;     // feed cycles per channel word
  localparam int PAIRS       = LANES / 2;
  localparam int QUEUE_DEPTH = 7;

  function automatic logic [1:0] lowest_clear(input logic [2:0] done);
    if (!done[0]) return 2'd0;
    if (!done[1]) return 2'd1;
    if (!done[2]) return 2'd2;
    return 2'd3;
  endfunction

  // Exponent of a norm: one more than the index of its highest nonzero bit pair.
  function automatic logic [4:0] exponent_of(input logic [31:0] norm);
    logic [4:0] exponent;
    exponent = 5'd0;
    for (int pair = 0; pair < 16; pair++) begin
      if (norm[2*pair +: 2] != 2'b00) begin
        exponent = 5'(pair + 1);
      end
    end
    return exponent;
  endfunction

  // ROW BUFFER
  logic       next_valid;
  logic [2:0] next_subband;
  logic [4:0] next_user;
  logic       row_accept;
  logic       row_start;

  assign row_ready  = !next_valid;
  assign row_accept = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (row_accept) begin
      next_valid <= 1'b1;
    end else if (row_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_accept) begin
      next_subband <= row_subband;
      next_user    <= row_user;
    end
  end

  // FETCH SEQUENCE
  // The grants arrive late in the cycle, so the next fetch state is formed from
  // flops for each of the four grant outcomes, and the grants only pick one.
  typedef struct packed {
    logic       active;
    logic       row_start;
    logic       vector_done;
    logic [7:0] done;
    logic       west_request;
    logic       east_request;
    logic [1:0] west_macro;
    logic [1:0] east_macro;
    logic       lock;
    logic       swap_preference;
  } fetch_next_t;

  logic        fetch_active;
  logic [2:0]  fetch_subband;
  logic [4:0]  fetch_user;
  logic [4:0]  fetch_offset;        // v = u + offset
  logic [7:0]  fetch_done;          // words of the vector already granted
  logic        prefer_east;

  logic [1:0]  west_flight;         // [0] granted last cycle, [1] at the merge register
  logic [1:0]  east_flight;
  // Packed, so that synthesis keeps two named stages and infers no memory.
  logic [1:0][1:0] west_flight_macro;
  logic [1:0][1:0] east_flight_macro;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic [3:0]  owned_base;          // queue credit in use after this edge, grants of this cycle aside

  logic        west_granted;
  logic        east_granted;
  fetch_next_t outcome [4];
  fetch_next_t chosen;
  logic [7:0]  addr_next;

  // A word holds its queue credit from the grant until it leaves the queue,
  // so two reads a cycle can never overrun the queue.
  assign queue_count_next = queue_count + 3'(west_flight[1]) + 3'(east_flight[1]) - 3'(queue_pop);
  assign owned_base = 4'(queue_count_next) + 4'(west_flight[0]) + 4'(east_flight[0]);

  for (genvar combo = 0; combo < 4; combo++) begin : g_outcome
    localparam bit WEST = (combo % 2) == 1;
    localparam bit EAST = combo >= 2;
    localparam int GRANTS = int'(WEST) + int'(EAST);

    fetch_next_t next;
    logic [3:0]  west_done;
    logic [3:0]  east_done;
    logic        row_done;
    logic        west_wanted;
    logic        east_wanted;

    always_comb begin
      west_done = fetch_done[3:0];
      east_done = fetch_done[7:4];
      if (WEST) begin
        west_done = west_done | (4'b0001 << trk_west_macro);
      end
      if (EAST) begin
        east_done = east_done | (4'b0001 << trk_east_macro);
      end

      next.vector_done = fetch_active && (west_done == 4'hf) && (east_done == 4'hf);
      row_done         = next.vector_done && (fetch_offset == 5'd31);
      next.row_start   = next_valid && (!fetch_active || row_done);
      next.active      = next.row_start || (fetch_active && !row_done);
      next.done        = (next.row_start || next.vector_done) ? 8'h00 : {east_done, west_done};

      west_wanted = next.active && (next.done[3:0] != 4'hf);
      east_wanted = next.active && (next.done[7:4] != 4'hf);
      if (owned_base + 4'(GRANTS) + 4'd2 <= 4'(QUEUE_DEPTH)) begin
        next.west_request = west_wanted;
        next.east_request = east_wanted;
      end else if (owned_base + 4'(GRANTS) + 4'd1 <= 4'(QUEUE_DEPTH)) begin
        next.west_request = west_wanted && !(east_wanted && prefer_east);
        next.east_request = east_wanted && !next.west_request;
      end else begin
        next.west_request = 1'b0;
        next.east_request = 1'b0;
      end
      next.swap_preference = west_wanted && east_wanted && !(next.west_request && next.east_request);

      next.west_macro = lowest_clear(next.done[2:0]);
      next.east_macro = lowest_clear(next.done[6:4]);
      next.lock       = next.active && (next.done != 8'h00);
    end

    assign outcome[combo] = next;
  end

  always_comb begin
    west_granted = trk_west_req && trk_west_grant;
    east_granted = trk_east_req && trk_east_grant;
    chosen       = outcome[{east_granted, west_granted}];
    row_start    = chosen.row_start;

    if (chosen.row_start) begin
      addr_next = {next_subband, next_user};
    end else if (chosen.vector_done) begin
      addr_next = {trk_addr[7:5], trk_addr[4:0] + 5'd1};
    end else begin
      addr_next = trk_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active   <= 1'b0;
      fetch_done     <= 8'h00;
      fetch_subband  <= 3'd0;
      fetch_user     <= 5'd0;
      fetch_offset   <= 5'd0;
      prefer_east    <= 1'b0;
      trk_west_req   <= 1'b0;
      trk_east_req   <= 1'b0;
      trk_west_macro <= 2'd0;
      trk_east_macro <= 2'd0;
      trk_addr       <= 8'd0;
      trk_lock       <= 1'b0;
      west_flight    <= 2'b00;
      east_flight    <= 2'b00;
    end else begin
      fetch_active   <= chosen.active;
      fetch_done     <= chosen.done;
      trk_west_req   <= chosen.west_request;
      trk_east_req   <= chosen.east_request;
      trk_west_macro <= chosen.west_macro;
      trk_east_macro <= chosen.east_macro;
      trk_addr       <= addr_next;
      trk_lock       <= chosen.lock;
      west_flight    <= {west_flight[0], west_granted};
      east_flight    <= {east_flight[0], east_granted};
      if (chosen.swap_preference) begin
        prefer_east <= !prefer_east;
      end
      if (chosen.row_start) begin
        fetch_subband <= next_subband;
        fetch_user    <= next_user;
        fetch_offset  <= 5'd0;
      end else if (chosen.vector_done) begin
        fetch_offset <= fetch_offset + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    west_flight_macro[0] <= trk_west_macro;
    west_flight_macro[1] <= west_flight_macro[0];
    east_flight_macro[0] <= trk_east_macro;
    east_flight_macro[1] <= east_flight_macro[0];
  end

  assign trk_lock_addr = trk_addr;

  // WORD QUEUE
  // Head and tail are one-hot, so the head word is a plain AND-OR of the entries.
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [QUEUE_DEPTH-1:0] queue_tail;
  logic [QUEUE_DEPTH-1:0] east_slot;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [127:0]           queue_word  [QUEUE_DEPTH];
  logic [2:0]             queue_macro [QUEUE_DEPTH];
  logic                   queue_ready;
  logic [127:0]           head_word;
  logic [2:0]             head_macro;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] slot);
    return {slot[QUEUE_DEPTH-2:0], slot[QUEUE_DEPTH-1]};
  endfunction

  assign east_slot   = west_flight[1] ? rotate(queue_tail) : queue_tail;
  assign queue_load  = (west_flight[1] ? queue_tail : '0) | (east_flight[1] ? east_slot : '0);
  assign queue_ready = queue_count != 3'd0;

  always_comb begin
    head_word  = '0;
    head_macro = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_word  = head_word | (queue_word[entry] & {128{queue_head[entry]}});
      head_macro = head_macro | (queue_macro[entry] & {3{queue_head[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= QUEUE_DEPTH'(1);
      queue_tail  <= QUEUE_DEPTH'(1);
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      if (west_flight[1] && east_flight[1]) begin
        queue_tail <= rotate(rotate(queue_tail));
      end else if (west_flight[1] || east_flight[1]) begin
        queue_tail <= rotate(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= rotate(queue_head);
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [127:0] word;
    logic [2:0]   macro;

    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry] | rst),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      if (west_flight[1] && queue_tail[entry]) begin
        word  <= trk_west_data;
        macro <= {1'b0, west_flight_macro[1]};
      end else begin
        word  <= trk_east_data;
        macro <= {1'b1, east_flight_macro[1]};
      end
    end

    assign queue_word[entry]  = word;
    assign queue_macro[entry] = macro;
  end

  // OPERAND REGISTER
  // h_u is copied as its words pass the feed stage, at the same edge that feeds
  // them, so the last vector of the previous row still reads the old h_u.
  logic [2:0]   feed_word;          // words of the vector fed so far
  logic [4:0]   feed_offset;
  logic [2:0]   feed_subband;
  logic [4:0]   feed_user;
  logic [127:0] operand [8];
  logic [7:0]   operand_load;
  logic [7:0]   operand_clk;
  logic [127:0] a_word;

  for (genvar word = 0; word < 8; word++) begin : g_operand
    assign operand_load[word] = queue_pop && (feed_offset == 5'd0) && (head_macro == 3'(word));

    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (operand_load[word] | rst),
      .test_enable (test_mode),
      .gated_clk   (operand_clk[word])
    );

    logic [127:0] held;

    always_ff @(posedge operand_clk[word]) begin
      held <= head_word;
    end

    assign operand[word] = held;
  end

  assign a_word = (feed_offset == 5'd0) ? head_word : operand[head_macro];

  // LANE FEED
  logic                feed_first_pass;
  logic                feed_last_pass;
  logic [LANES*32-1:0] pass_a;
  logic [LANES*32-1:0] pass_b;
  logic                feed_clk;
  logic                feed_last;
  // One valid register feeds every lane, since all lanes start together.
  logic                feed_valid;

  assign trk_lane_valid = {LANES{feed_valid}};

  if (PASSES == 1) begin : g_one_pass
    assign feed_first_pass = 1'b1;
    assign feed_last_pass  = 1'b1;
    assign pass_a          = a_word;
    assign pass_b          = head_word;
  end else begin : g_two_pass
    logic second_pass;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass <= 1'b0;
      end else if (queue_ready) begin
        second_pass <= !second_pass;
      end
    end

    assign feed_first_pass = !second_pass;
    assign feed_last_pass  = second_pass;
    assign pass_a          = second_pass ? a_word[127:64] : a_word[63:0];
    assign pass_b          = second_pass ? head_word[127:64] : head_word[63:0];
  end

  assign queue_pop = queue_ready && feed_last_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_word      <= 3'd0;
      feed_offset    <= 5'd0;
      feed_valid     <= 1'b0;
      trk_lane_clear <= 1'b0;
      feed_last      <= 1'b0;
    end else begin
      feed_valid     <= queue_ready;
      trk_lane_clear <= queue_ready && feed_first_pass && (feed_word == 3'd0);
      feed_last      <= queue_pop && (feed_word == 3'd7);
      if (queue_pop) begin
        feed_word <= feed_word + 3'd1;
        if (feed_word == 3'd7) begin
          feed_offset <= feed_offset + 5'd1;
        end
      end
    end
  end

  // The fetch is still on the row when its first word leaves the queue.
  always_ff @(posedge clk) begin
    if (queue_pop && (feed_word == 3'd0) && (feed_offset == 5'd0)) begin
      feed_subband <= fetch_subband;
      feed_user    <= fetch_user;
    end
  end

  csi_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (queue_ready | rst),
    .test_enable (test_mode),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    trk_lane_a <= pass_a;
    trk_lane_b <= pass_b;
  end

  // LANE RESULT TAG
  logic [2:0] lane_subband;
  logic [4:0] lane_user;
  logic [4:0] lane_offset;
  logic [3:0] lane_last;            // last word of a vector, one bit a lane stage
  logic       capture;

  always_ff @(posedge clk) begin
    if (queue_pop && (feed_word == 3'd7)) begin
      lane_subband <= feed_subband;
      lane_user    <= feed_user;
      lane_offset  <= feed_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_last <= 4'b0000;
    end else begin
      lane_last <= {lane_last[2:0], feed_last};
    end
  end

  assign capture = lane_last[3];

  // ENTRY PLACEMENT
  logic [4:0] lane_other;
  logic       place_diagonal;
  logic       place_conjugate;
  logic [4:0] place_distance;
  logic [4:0] place_anchor;
  logic [1:0] place_bank;

  always_comb begin
    lane_other      = lane_user + lane_offset;
    place_diagonal  = lane_offset == 5'd0;
    place_conjugate = (lane_offset > 5'd16) || ((lane_offset == 5'd16) && lane_user[4]);
    place_distance  = place_conjugate ? 5'd0 - lane_offset : lane_offset;
    place_anchor    = place_conjugate ? lane_other : lane_user;
    place_bank      = lane_user[1:0] + lane_other[1:0];
  end

  // WRITE-BACK SEQUENCE
  // Vectors end at least 8 cycles apart and an entry is done in 7, so one set
  // of write-back registers serves every entry in turn.
  logic [5:0] wb_step;
  logic       wb_diagonal;
  logic       wb_conjugate;
  logic [1:0] wb_slot;
  logic [3:0] wb_bank;
  logic [2:0] wb_subband;
  logic [4:0] wb_anchor;
  logic [4:0] wb_norm_user;
  logic [7:0] wb_gram_addr;
  logic [7:0] wb_norm_addr;
  logic       norm_read;
  logic       norm_write;
  logic [3:0] gram_read_bank;
  logic [3:0] gram_write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_step         <= 6'd0;
      norm_read       <= 1'b0;
      norm_write      <= 1'b0;
      gram_read_bank  <= 4'h0;
      gram_write_bank <= 4'h0;
    end else begin
      wb_step         <= {wb_step[4:0], capture};
      norm_read       <= capture && !place_diagonal;
      norm_write      <= wb_step[2] && wb_diagonal;
      gram_read_bank  <= (wb_step[3] && !wb_diagonal) ? wb_bank : 4'h0;
      gram_write_bank <= (wb_step[5] && !wb_diagonal) ? wb_bank : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      wb_diagonal  <= place_diagonal;
      wb_conjugate <= place_conjugate;
      wb_slot      <= 2'((place_distance - 5'd1) >> 2);
      wb_bank      <= 4'b0001 << place_bank;
      wb_subband   <= lane_subband;
      wb_anchor    <= place_anchor;
      wb_norm_user <= place_diagonal ? lane_user : lane_other;
    end
  end

  // The gram and norm addresses share one subband register.
  assign wb_gram_addr = {wb_subband, wb_anchor};
  assign wb_norm_addr = {wb_subband, wb_norm_user};

  // LANE SUM REDUCTION
  logic               capture_clk;
  logic signed [39:0] capture_i [LANES];
  logic signed [39:0] capture_q [LANES];
  logic               pair_clk;
  logic signed [40:0] pair_i [PAIRS];
  logic signed [40:0] pair_q [PAIRS];
  logic               total_clk;
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;
  logic signed [43:0] tree_i;
  logic signed [43:0] tree_q;

  // A lane holds its sum for one cycle only.
  csi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      capture_i[lane] <= lane_acc_i[40*lane +: 40];
      capture_q[lane] <= lane_acc_q[40*lane +: 40];
    end
  end

  csi_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (wb_step[0] | rst),
    .test_enable (test_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_i[pair] <= 41'(capture_i[2*pair]) + 41'(capture_i[2*pair+1]);
      pair_q[pair] <= 41'(capture_q[2*pair]) + 41'(capture_q[2*pair+1]);
    end
  end

  // The sum of 32 products fits 38 bits, so the upper tree bits are dropped.
  always_comb begin
    tree_i = '0;
    tree_q = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      tree_i = tree_i + 44'(pair_i[pair]);
      tree_q = tree_q + 44'(pair_q[pair]);
    end
  end

  csi_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (wb_step[1] | rst),
    .test_enable (test_mode),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= tree_i[37:0];
    total_q <= tree_q[37:0];
  end

  // NORM AND EXPONENTS
  logic [31:0] norm_rdata;
  logic [31:0] other_norm;
  logic [31:0] row_norm;
  logic [4:0]  row_exponent;
  logic [5:0]  shift;               // e_u + e_v, right shift of the mantissa with 11 fraction bits

  logic [5:0]  shift_next;
  logic [31:0] round_half;          // half of the last kept bit

  assign shift_next = 6'(row_exponent) + 6'(exponent_of(other_norm));

  always_ff @(posedge clk) begin
    if (wb_step[1]) begin
      other_norm <= norm_rdata;
    end
    if (wb_step[2]) begin
      shift      <= shift_next;
      round_half <= (shift_next == 6'd0) ? 32'd0 : 32'd1 << (shift_next - 6'd1);
    end
    if (wb_step[2] && wb_diagonal) begin
      row_norm <= total_i[36] ? 32'hffff_ffff : 32'(total_i[35:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_exponent <= 5'd0;
    end else if (norm_write) begin
      row_exponent <= exponent_of(row_norm);
    end
  end

  // MANTISSA SCALING
  // The raw entry is taken with 11 fraction bits, so one rounded right shift by
  // e_u + e_v covers both the left and the right shifts of the format.
  logic               round_clk;
  logic signed [48:0] scaled_i;
  logic signed [48:0] scaled_q;
  logic signed [48:0] sum_i;
  logic signed [48:0] sum_q;
  logic [37:0]        rounded_high_i;
  logic [37:0]        rounded_high_q;
  logic [10:0]        rounded_low;
  logic signed [48:0] rounded_i;
  logic signed [48:0] rounded_q;
  logic signed [48:0] shifted_i;
  logic signed [48:0] shifted_q;
  logic [31:0]        mantissa;

  function automatic logic [15:0] saturate(input logic signed [48:0] value);
    if (value > 49'sd32767) begin
      return 16'sd32767;
    end
    if (value < -49'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  always_comb begin
    scaled_i   = {total_i, 11'd0};
    scaled_q   = {total_q, 11'd0};
    shifted_i  = rounded_i >>> shift;
    shifted_q  = rounded_q >>> shift;
  end

  csi_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (wb_step[3] | rst),
    .test_enable (test_mode),
    .gated_clk   (round_clk)
  );

  // The other orientation is the conjugate of the raw value before rounding.
  // The scaled values' 11 fraction bits are zero, so both sums' low bits are
  // those of round_half and are held once.
  always_comb begin
    sum_i = scaled_i + 49'(round_half);
    sum_q = wb_conjugate ? 49'(round_half) - scaled_q : scaled_q + 49'(round_half);
  end

  always_ff @(posedge round_clk) begin
    rounded_high_i <= sum_i[48:11];
    rounded_high_q <= sum_q[48:11];
    rounded_low    <= round_half[10:0];
  end

  assign rounded_i = {rounded_high_i, rounded_low};
  assign rounded_q = {rounded_high_q, rounded_low};

  always_ff @(posedge clk) begin
    if (wb_step[4]) begin
      mantissa <= {saturate(shifted_q), saturate(shifted_i)};
    end
  end

  // GRAM AND NORM MACROS
  logic [127:0] gram_rdata [4];
  logic [127:0] merged_word;
  logic         merge_clk;
  logic [127:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_word = bank_word | (gram_rdata[bank] & {128{wb_bank[bank]}});
    end
  end

  csi_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (wb_step[5] | rst),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      merged_word[32*slot +: 32] <= (wb_slot == 2'(slot)) ? mantissa : bank_word[32*slot +: 32];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_gram
    logic       access;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign access = gram_read_bank[bank] || gram_write_bank[bank];
    assign ce     = init_active || access || sel_gram_req[bank];
    assign we     = init_active || gram_write_bank[bank];
    assign addr   = init_active ? init_addr : (access ? wb_gram_addr : sel_gram_addr[8*bank +: 8]);

    csi_sram_256x128 u_gram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (init_active ? 128'd0 : merged_word),
      .rdata (gram_rdata[bank])
    );

    assign sel_gram_data[128*bank +: 128] = gram_rdata[bank];
  end

  logic       norm_access;
  logic       norm_ce;
  logic       norm_we;
  logic [7:0] norm_addr;

  assign norm_access = norm_read || norm_write;
  assign norm_ce     = init_active || norm_access || sel_norm_req;
  assign norm_we     = init_active || norm_write;
  assign norm_addr   = init_active ? init_addr : (norm_access ? wb_norm_addr : sel_norm_addr);

  csi_sram_256x32 u_norm (
    .clk   (clk),
    .ce    (norm_ce),
    .we    (norm_we),
    .addr  (norm_addr),
    .wdata (init_active ? 32'd0 : row_norm),
    .rdata (norm_rdata)
  );

  assign sel_norm_data = norm_rdata;

  // IDLE
  logic busy;

  assign busy = fetch_active || next_valid || queue_ready
             || (west_flight != 2'b00) || (east_flight != 2'b00)
             || trk_lane_valid[0] || (lane_last != 4'b0000)
             || (wb_step != 6'd0) || (gram_write_bank != 4'h0);

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_idle <= 1'b1;
    end else begin
      trk_idle <= !busy && !row_accept;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (4'(queue_count) + 4'(west_flight[0]) + 4'(west_flight[1])
              + 4'(east_flight[0]) + 4'(east_flight[1]) <= 4'(QUEUE_DEPTH));
      assert (!capture || ((wb_step == 6'd0) && (gram_write_bank == 4'h0)));
      assert (!capture || (lane_valid == {LANES{1'b1}}));
    end
  end

endmodule
