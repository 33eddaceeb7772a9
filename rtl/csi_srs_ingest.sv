// SRS beat checks, averaging into the held vector, and channel-store commits.
module csi_srs_ingest (
  input  logic          clk,
  input  logic          rst,
  input  logic          block,
  input  logic          test_mode,
  input  logic          core_ready,

  input  logic          srs_valid,
  output logic          srs_ready,
  input  logic [255:0]  srs_data,
  input  logic [4:0]    srs_user,
  input  logic [2:0]    srs_subband,
  input  logic          srs_last,
  input  logic          srs_select,

  input  logic [2:0]    cfg_forget_shift,

  output logic          select_taken,     // select beat accepted: copy the selection registers
  output logic          q_push,
  output logic          q_select,
  output logic [2:0]    q_subband,
  output logic [4:0]    q_user,
  input  logic          q_full,
  input  logic          barrier,

  output logic          ing_req,
  output logic          ing_we,
  output logic [7:0]    ing_addr,
  output logic [1023:0] ing_wdata,
  input  logic          ing_grant,
  input  logic [1023:0] ing_rdata,

  output logic [15:0]   broken_count
);

  // BEAT REGISTER
  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_addr;              // {subband, user}
  logic         beat_last;
  logic         beat_select;
  logic         consume;

  assign accept = srs_valid & srs_ready;
  assign select_taken = accept & srs_select;

  csi_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= srs_data;
    beat_addr <= {srs_subband, srs_user};
    beat_last <= srs_last;
    beat_select <= srs_select;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~consume);
    end
  end

  // VECTOR STATE
  // A vector reads its old value when beat 0 is taken, so one 1,024-bit
  // register serves as old value, average and write data.
  logic       reading;                  // read of the old vector requested
  logic       capturing;                // old vector on the macro outputs
  logic       filling;                  // beats being averaged in
  logic       full;                     // average complete, commit pending
  logic [1:0] beat_count;
  logic [2:0] shift;
  logic       idle;
  logic       match;
  logic       start_vector;
  logic       drop_single;
  logic       push_select;
  logic       break_vector;
  logic       average;
  logic       drop_vector;
  logic       commit;
  logic       broken;
  logic       filling_next;
  logic       full_next;

  assign idle = ~reading & ~capturing & ~filling & ~full;
  assign match = ~beat_select & (beat_addr == ing_addr);

  assign start_vector = idle & beat_valid & ~beat_select & ~beat_last;
  assign drop_single = idle & beat_valid & ~beat_select & beat_last;
  assign push_select = idle & beat_valid & beat_select & ~q_full & ~barrier;
  assign break_vector = filling & beat_valid & ~match;
  assign average = filling & beat_valid & match & (beat_last == (beat_count == 2'd3));
  assign drop_vector = filling & beat_valid & match & (beat_last != (beat_count == 2'd3));
  assign commit = full & ing_req & ing_grant;

  assign consume = drop_single | push_select | average | drop_vector;
  assign broken = drop_single | break_vector | drop_vector;

  assign filling_next = capturing | (filling & ~break_vector & ~drop_vector & ~(average & (beat_count == 2'd3)));
  assign full_next = (full & ~commit) | (average & (beat_count == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      capturing <= 1'b0;
      filling <= 1'b0;
      full <= 1'b0;
      ing_req <= 1'b0;
    end else begin
      reading <= start_vector | (reading & ~ing_grant);
      capturing <= reading & ing_grant;
      filling <= filling_next;
      full <= full_next;
      ing_req <= start_vector | (reading & ~ing_grant) | (full_next & ~q_full & ~barrier);
    end
  end

  assign ing_we = full;

  always_ff @(posedge clk) begin
    if (start_vector) begin
      ing_addr <= beat_addr;
      shift <= cfg_forget_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_vector) begin
      beat_count <= '0;
    end else if (average) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // READY
  // srs_ready is high only when the beat register is free or certain to be
  // consumed in the next cycle, which holds for a beat continuing the vector.
  // It stays low while a complete vector waits for its commit, while the
  // queue is full and while a select is queued. It also drops for the cycle
  // after a push, because q_full and barrier show that push a cycle late.
  logic       next_valid;
  logic [7:0] next_addr;
  logic       next_select;
  logic       next_free;

  assign next_valid = accept | (beat_valid & ~consume);
  assign next_addr = accept ? {srs_subband, srs_user} : beat_addr;
  assign next_select = accept ? srs_select : beat_select;
  assign next_free = ~next_valid | (filling_next & ~next_select & (next_addr == ing_addr));

  always_ff @(posedge clk) begin
    if (rst || block) begin
      srs_ready <= 1'b0;
    end else begin
      srs_ready <= core_ready & next_free & ~full_next & ~q_full & ~barrier & ~q_push;
    end
  end

  // AVERAGING
  // Sixteen I and Q values of the beat against the oldest slot of the held
  // vector, h + ((d + 2^(k-1)) >>> k) taken as h + (d >>> k) + d[k-1].
  logic [255:0] averaged;

  for (genvar lane = 0; lane < 16; lane++) begin : g_average
    logic signed [15:0] x;
    logic signed [15:0] h;
    logic signed [16:0] d;
    logic signed [17:0] doubled;
    logic        [16:0] scaled;

    assign x = beat_data[16*lane +: 16];
    assign h = ing_wdata[16*lane +: 16];
    assign d = 17'(x) - 17'(h);
    assign doubled = {d, 1'b0};
    assign scaled = 17'(doubled >>> shift);
    assign averaged[16*lane +: 16] = h + scaled[16:1] + 16'(scaled[0]);
  end

  // HELD VECTOR
  // Slot 0 is always the next beat's old value: each average shifts the
  // register down a slot and enters at the top, so after beat 3 the slots
  // are back in beat order. Both selects are low in reset, so the register
  // clears and the initialization sweep writes its zeros from here.
  logic          held_clk;
  logic          take_rdata;
  logic          take_beat;
  logic [1023:0] held_next;

  assign take_rdata = capturing & ~rst;
  assign take_beat = average & ~rst;
  assign held_next = ({1024{take_rdata}} & ing_rdata) | ({1024{take_beat}} & {averaged, ing_wdata[1023:256]});

  csi_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capturing | average | rst),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    ing_wdata <= held_next;
  end

  // WORK QUEUE PUSH
  assign q_push = commit | push_select;
  assign q_select = push_select;
  assign q_subband = ing_addr[7:5];
  assign q_user = ing_addr[4:0];

  // BROKEN VECTORS
  always_ff @(posedge clk) begin
    if (rst) begin
      broken_count <= '0;
    end else if (broken && broken_count != 16'hFFFF) begin
      broken_count <= broken_count + 16'd1;
    end
  end

endmodule
