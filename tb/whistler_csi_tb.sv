`timescale 1ns/1ps

module whistler_csi_tb;

  // RECORDS OF THE CASE FILES
  localparam int CASE_WORDS = 65536;
  localparam logic [7:0] OP_VECTOR = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_RESULTS = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_FRAME = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_SET = 8'h07;
  localparam logic [7:0] OP_RES_HOLD = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_MEASURE = 8'h0B;
  localparam logic [7:0] OP_MARK = 8'h0C;
  localparam logic [7:0] OP_READ_STREAM = 8'h0D;
  localparam logic [7:0] OP_TEST_MODE = 8'h0E;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int WAIT_CORE = 0;
  localparam int WAIT_RING = 1;
  localparam int WAIT_DRAINED = 2;
  localparam int WAIT_SETTLED = 3;
  localparam int WAIT_RESULTS = 4;
  localparam int WAIT_READS = 5;
  localparam int WAIT_QUIET = 6;
  localparam int WAIT_ACCEPTED = 7;
  localparam int WAIT_RESETS = 8;
  localparam int WAIT_RECEIVED = 9;
  localparam int WAIT_TAKEN = 100;                        // a read request handshake, by ticket

  localparam int SETTLE_CYCLES = 64;                     // srs_ready high this long: every accepted vector is committed
  localparam longint WAIT_LIMIT = 400000;                // core cycles for any one wait
  localparam real TIME_LIMIT_NS = 4.0e6;
  localparam real DRIVE_DELAY_NS = 0.3;                  // inputs change this long after the sampling edge
  localparam real RING_PHASE_NS = 3.4;
  localparam int SWEEP_CYCLES = 256;
  localparam int ERROR_LIMIT = 20;

  // CLOCKS
  real core_period_ns = 1.25;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // DUT
  logic         srs_valid = 1'b0;
  logic         srs_ready;
  logic [255:0] srs_data = '0;
  logic [4:0]   srs_user = '0;
  logic [2:0]   srs_subband = '0;
  logic         srs_last = 1'b0;
  logic         srs_select = 1'b0;
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [7:0]   rd_req_addr = '0;
  logic         rd_rsp_valid;
  logic         rd_rsp_last;
  logic [255:0] rd_rsp_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         res_last;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  whistler_csi dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .srs_valid      (srs_valid),
    .srs_ready      (srs_ready),
    .srs_data       (srs_data),
    .srs_user       (srs_user),
    .srs_subband    (srs_subband),
    .srs_last       (srs_last),
    .srs_select     (srs_select),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_last    (rd_rsp_last),
    .rd_rsp_data    (rd_rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CHECKING
  int errors = 0;
  bit trace = 1'b0;
  longint results_checked = 0;
  longint reads_checked = 0;
  longint ring_checked = 0;
  bit stop_requested = 1'b0;
  string label = "power-up";
  string labels[$];                                      // sections of the case, by number
  string first_mismatch = "";
  longint core_edge = 0;                                 // index of the next core_clk rising edge
  longint ring_edge = 0;

  function automatic void mismatch(string port, string expected, string seen, int section = -1);
    string line;
    line = $sformatf("%0.3f ns, core cycle %0d, %s: port %s, expected %s, seen %s", $realtime, core_edge,
                     section >= 0 && section < labels.size() ? labels[section] : label, port, expected, seen);
    errors++;
    if (errors == 1) begin
      first_mismatch = line;
    end
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH %s", line);
    end
    stop_requested = errors >= ERROR_LIMIT;
  endfunction

  task automatic finish_run();
    $display("checked %0d SRS beats accepted, %0d result beats, %0d reads, %0d ring bytes", srs_accepted,
             results_checked, reads_checked, ring_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first mismatch: %s", first_mismatch);
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
    // Wait here, since the caller would otherwise run on past $finish.
    forever @(core_tick);
  endtask

  task automatic give_up(string why);
    mismatch("watchdog", "progress", why);
    finish_run();
  endtask

  // Own generator, so that a run does not depend on the simulator's random seed.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // SETTINGS
  int srs_gap_percent = 0;
  int res_stall_percent = 0;
  longint res_hold_until = 0;

  // SRS STREAM
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   user;
    logic [2:0]   subband;
    logic         last;
    logic         select;
  } beat_t;

  beat_t srs_queue[$];
  longint srs_pushed = 0;
  longint srs_accepted = 0;
  bit srs_junk = 1'b0;                                   // the offered beat is not from the case
  longint srs_ready_run = 0;
  longint vector_end_edge = -1;

  // CHANNEL READS
  typedef struct packed {
    logic [1023:0] new_vector;
    logic [1023:0] old_vector;
    logic [7:0]    addr;
    logic          has_old;
    logic          figure;
    logic          stream;
    logic          junk;
    logic [15:0]   section;
    logic [31:0]   ticket;
  } request_t;

  typedef struct packed {
    request_t     request;
    logic [63:0]  handshake;
    logic [2:0]   beats;
    logic         new_match;
    logic         old_match;
  } response_t;

  request_t read_queue[$];
  response_t responses[$];
  request_t read_offer;
  longint read_tickets = 0;
  longint read_done = 0;                                 // highest ticket accepted or dropped
  bit stream_new_seen = 1'b0;
  longint stream_start = 0;
  int stream_left = 0;

  // RESULT STREAM
  logic [144:0] result_queue[$];                         // section, last, data
  longint results_received = 0;
  bit res_held = 1'b0;
  logic [128:0] res_held_beat = '0;

  // FIGURES
  // The ports show a row update only through srs_ready. Once the work queue and the ingest are full, the last beat
  // of a vector is taken only when a row has written back, so in the workload (distinct users, SRS always offered)
  // the interval between last-beat handshakes of successive vectors is the row-to-row interval. The first 8 vectors
  // fill the queue and are skipped, and row_update_cycles is the mean interval of the rest, rounded up.
  // select_cycles is the longest interval from the select beat's handshake to the summary of subband 0, or between
  // successive summaries, with res_ready held high. The workload sends that select beat only after its queued rows
  // have drained, so the first interval holds no row update.
  // read_latency_cycles counts the edges from a request handshake to the first edge that samples rd_rsp_valid high,
  // for a read of an idle block. Every other read is held to 3 as well.
  bit rows_on = 1'b0;
  longint row_edges[$];
  bit select_armed = 1'b0;
  bit select_timing = 1'b0;
  // A selection can also be timed against itself: the intervals that end at the summaries in equal_mask must all
  // be equal, which holds when those subbands carry the same candidates moved by a multiple of 4 users.
  bit equal_armed = 1'b0;
  bit equal_timing = 1'b0;
  logic [7:0] equal_mask = '0;
  longint equal_last_edge = 0;
  longint equal_reference = -1;
  int equal_reference_summary = 0;
  int equal_summaries = 0;
  longint select_last_edge = 0;
  longint select_worst = 0;
  int select_summaries = 0;

  // RESETS
  // Reset pins change at a drive point, so the next core edge (E1) is the first to see a fall. The synchronizer
  // blocks the ports two cycles later, when E3 loads the cleared handshake flops, and E4 resets the logic behind
  // them, so from E4 on no port may take a transfer. Ring windows are counted the same way on ring edges.
  bit core_reset_pending = 1'b0;
  int core_reset_countdown = 0;
  int core_reset_length = 8;
  bit core_reset_offer = 1'b0;
  bit core_reset_active = 1'b1;
  longint core_fall = 0;                                 // E1 of the latest core reset
  // The power-up reset acts at its fourth edge; until then the outputs show the random start state and are not judged.
  bit core_started = 1'b0;
  longint core_release = 0;                              // first edge that sees core_rst_n high again
  int core_low_edges = 0;
  bit core_ready_seen = 1'b1;
  bit read_ready_seen = 1'b1;

  // With test_mode high a reset pin reaches the logic at once, so the ports are blocked earlier than these windows
  // assume and the checks still hold. The sweep then starts at the release edge itself.
  bit next_test_mode = 1'b0;

  bit ring_reset_pending = 1'b0;
  int ring_reset_countdown = 0;
  int ring_reset_length = 8;
  bit ring_reset_active = 1'b1;
  longint ring_fall = 0;
  longint ring_release = 0;

  event core_tick;
  event ring_tick;

  function automatic string hex(logic [255:0] value);
    return $sformatf("0x%064h", value);
  endfunction

  function automatic bit core_blocked(longint edge_index);
    return edge_index >= core_fall + 3 && (core_reset_active || edge_index < core_release + SWEEP_CYCLES);
  endfunction

  task automatic drop_core_traffic();
    srs_queue.delete();
    srs_accepted = srs_pushed;
    read_queue.delete();
    responses.delete();
    read_done = read_tickets;
    stream_left = 0;
    results_received += result_queue.size();
    result_queue.delete();
    res_held = 1'b0;
    select_timing = 1'b0;
    equal_timing = 1'b0;
  endtask

  // READ RESPONSE CHECK
  task automatic check_response(longint edge_index, bit valid, bit last, logic [255:0] data);
    response_t head;
    bit new_beat;
    bit old_beat;
    int beat;
    int section;

    if (responses.size() == 0) begin
      if (valid) begin
        mismatch("rd_rsp_valid", "0 with no read outstanding", "1");
      end
      return;
    end
    head = responses[0];
    section = head.request.section;

    if (head.beats == 0) begin
      if (!valid) begin
        if (edge_index >= head.handshake + 8) begin
          mismatch("rd_rsp_valid", $sformatf("first beat of the read of 0x%02h", head.request.addr), "none", section);
          void'(responses.pop_front());
        end
        return;
      end
      if (edge_index - head.handshake != 3) begin
        mismatch("rd_rsp_valid", "first beat 3 cycles after the request handshake",
                 $sformatf("%0d cycles", edge_index - head.handshake), section);
      end
      if (head.request.figure) begin
        $display("FIGURE read_latency_cycles %0d", edge_index - head.handshake);
      end
    end else if (!valid) begin
      mismatch("rd_rsp_valid", $sformatf("beat %0d of the read of 0x%02h", head.beats, head.request.addr), "0", section);
      void'(responses.pop_front());
      return;
    end

    beat = head.beats;
    if (last != (beat == 3)) begin
      mismatch("rd_rsp_last", $sformatf("%0d on beat %0d", beat == 3, beat), $sformatf("%0d", last), section);
    end
    new_beat = data == head.request.new_vector[256*beat +: 256];
    old_beat = head.request.has_old && data == head.request.old_vector[256*beat +: 256];
    head.new_match = head.new_match && new_beat;
    head.old_match = head.old_match && old_beat;
    if (trace) begin
      $display("read 0x%02h beat %0d: %s", head.request.addr, beat, hex(data));
    end
    if (!new_beat && !old_beat && !head.request.junk) begin
      mismatch("rd_rsp_data", $sformatf("beat %0d of 0x%02h: %s%s", beat, head.request.addr,
               hex(head.request.new_vector[256*beat +: 256]),
               head.request.has_old ? $sformatf(" or the old %s", hex(head.request.old_vector[256*beat +: 256])) : ""),
               hex(data), section);
    end
    head.beats = head.beats + 1;

    if (beat < 3) begin
      responses[0] = head;
      return;
    end
    void'(responses.pop_front());
    if (head.request.junk) begin
      return;
    end
    reads_checked++;
    if (head.request.has_old && !head.new_match && !head.old_match) begin
      mismatch("rd_rsp_data", $sformatf("the whole old or the whole new vector of 0x%02h", head.request.addr), "a mix",
               section);
    end
    if (head.request.stream) begin
      stream_left--;
      if (head.new_match) begin
        stream_new_seen = 1'b1;
      end else if (stream_new_seen) begin
        mismatch("rd_rsp_data", "the new vector, once it has been read", "the old vector again", section);
      end else if (vector_end_edge > stream_start && head.handshake > vector_end_edge + 32) begin
        mismatch("rd_rsp_data", "the new vector 32 cycles after its last beat", "the old vector (commit starved)",
                 section);
      end
      if (stream_left == 0 && !stream_new_seen) begin
        mismatch("rd_rsp_data", "the waiting commit to go through during the read stream", "only the old vector",
                 section);
      end
    end
  endtask

  // RESULT CHECK
  task automatic check_result(longint edge_index, logic [127:0] data, bit last);
    logic [144:0] expected;
    if (result_queue.size() == 0) begin
      mismatch("res_data", "no result beat", $sformatf("0x%032h last %0d", data, last));
      return;
    end
    expected = result_queue.pop_front();
    results_received++;
    results_checked++;
    if (trace) begin
      $display("result %0d: 0x%032h last %0d", results_received, data, last);
    end
    if (data != expected[127:0] || last != expected[128]) begin
      mismatch("res_data", $sformatf("0x%032h last %0d (beat %0d)", expected[127:0], expected[128], results_received),
               $sformatf("0x%032h last %0d", data, last), expected[144:129]);
    end
    if (last && select_timing) begin
      if (edge_index - select_last_edge > select_worst) begin
        select_worst = edge_index - select_last_edge;
      end
      $display("select interval %0d: %0d cycles", select_summaries, edge_index - select_last_edge);
      select_last_edge = edge_index;
      select_summaries++;
      if (select_summaries == 8) begin
        $display("FIGURE select_cycles %0d", select_worst);
        select_timing = 1'b0;
      end
    end
    if (last && equal_timing) begin
      if (equal_mask[equal_summaries]) begin
        $display("equal interval %0d: %0d cycles", equal_summaries, edge_index - equal_last_edge);
        if (equal_reference < 0) begin
          equal_reference = edge_index - equal_last_edge;
          equal_reference_summary = equal_summaries;
        end else if (edge_index - equal_last_edge != equal_reference) begin
          mismatch("res_last", $sformatf("summary %0d %0d cycles after the one before, as summary %0d", equal_summaries,
                   equal_reference, equal_reference_summary), $sformatf("%0d cycles", edge_index - equal_last_edge),
                   expected[144:129]);
        end
      end
      equal_last_edge = edge_index;
      equal_summaries++;
      if (equal_summaries == 8) begin
        equal_timing = 1'b0;
      end
    end
  endtask

  // CORE DOMAIN
  // Every core-domain input is driven here, DRIVE_DELAY_NS after the edge at which the outputs were sampled, so no
  // gated clock inside the design can see an input change on its own edge.
  initial begin : core_domain
    longint e;
    bit blocked;
    bit s_srs_ready;
    bit s_rd_req_ready;
    bit s_rsp_valid;
    bit s_rsp_last;
    logic [255:0] s_rsp_data;
    bit s_res_valid;
    logic [127:0] s_res_data;
    bit s_res_last;
    beat_t beat;
    response_t response;
    bit next_srs_valid;
    beat_t next_beat;
    bit next_srs_junk;
    bit next_rd_valid;
    request_t next_request;
    bit next_res_ready;
    bit fall_now;
    bit release_now;
    bit ring_fall_now;
    bit ring_release_now;

    read_offer = '0;
    forever begin
      @(posedge core_clk);
      e = core_edge;
      s_srs_ready = srs_ready;
      s_rd_req_ready = rd_req_ready;
      s_rsp_valid = rd_rsp_valid;
      s_rsp_last = rd_rsp_last;
      s_rsp_data = rd_rsp_data;
      s_res_valid = res_valid;
      s_res_data = res_data;
      s_res_last = res_last;
      blocked = core_blocked(e);

      // reset windows
      if (core_reset_active) begin
        core_low_edges++;
      end
      if (e == core_fall + 3) begin
        drop_core_traffic();
        core_started = 1'b1;
      end
      if (blocked) begin
        if (s_srs_ready) begin
          mismatch("srs_ready", "0 while the core is in reset or sweeping", "1");
        end
        if (s_rd_req_ready) begin
          mismatch("rd_req_ready", "0 while the core is in reset or sweeping", "1");
        end
        if (s_res_valid) begin
          mismatch("res_valid", "0 while the core is in reset or sweeping", "1");
        end
      end
      if (!core_reset_active && e >= core_release + SWEEP_CYCLES) begin
        core_ready_seen |= s_srs_ready;
        read_ready_seen |= s_rd_req_ready;
        if (e == core_release + SWEEP_CYCLES + 64 && !(core_ready_seen && read_ready_seen)) begin
          mismatch(core_ready_seen ? "rd_req_ready" : "srs_ready", "1 within 64 cycles of the sweep's end", "0");
        end
      end

      // SRS handshake
      srs_ready_run = (s_srs_ready && !blocked) ? srs_ready_run + 1 : 0;
      if (srs_valid && s_srs_ready && !blocked && !srs_junk && srs_queue.size() > 0) begin
        beat = srs_queue.pop_front();
        srs_accepted++;
        if (trace) begin
          $display("srs %0d at cycle %0d: user %0d subband %0d last %0d select %0d", srs_accepted, e, beat.user,
                   beat.subband, beat.last, beat.select);
        end
        if (beat.last && !beat.select) begin
          vector_end_edge = e;
          if (rows_on) begin
            row_edges.push_back(e);
          end
        end
        if (beat.select && equal_armed) begin
          equal_armed = 1'b0;
          equal_timing = 1'b1;
          equal_last_edge = e;
          equal_reference = -1;
          equal_summaries = 0;
        end
        if (beat.select && select_armed) begin
          select_armed = 1'b0;
          select_timing = 1'b1;
          select_last_edge = e;
          select_worst = 0;
          select_summaries = 0;
        end
      end

      // read request handshake
      if (rd_req_valid && s_rd_req_ready && !blocked) begin
        response = '0;
        response.request = read_offer;
        response.handshake = e;
        response.new_match = 1'b1;
        response.old_match = read_offer.has_old;
        responses.push_back(response);
        if (trace) begin
          $display("read request 0x%02h at cycle %0d", read_offer.addr, e);
        end
        if (!read_offer.junk) begin
          void'(read_queue.pop_front());
          read_done = read_offer.ticket;
        end
      end

      // read responses
      if (e >= core_fall && e < core_fall + 5) begin
        // Beats of a read cut by the reset may still leave in these cycles.
      end else if ((core_reset_active || e < core_release) && e >= core_fall + 5) begin
        if (s_rsp_valid) begin
          mismatch("rd_rsp_valid", "0 while the core is in reset", "1");
        end
      end else begin
        check_response(e, s_rsp_valid, s_rsp_last, s_rsp_data);
      end

      // result stream
      if (res_held && core_started && !blocked && !(e >= core_fall && e < core_fall + 3)) begin
        if (!s_res_valid || {s_res_last, s_res_data} != res_held_beat) begin
          mismatch("res_data", $sformatf("the stalled beat 0x%032h held while res_ready is low", res_held_beat[127:0]),
                   $sformatf("valid %0d data 0x%032h", s_res_valid, s_res_data));
        end
      end
      res_held = s_res_valid && !res_ready && !blocked;
      res_held_beat = {s_res_last, s_res_data};
      if (s_res_valid && res_ready && !blocked && core_started) begin
        check_result(e, s_res_data, s_res_last);
      end

      // reset sequencing
      fall_now = 1'b0;
      release_now = 1'b0;
      if (core_reset_active) begin
        release_now = core_low_edges >= core_reset_length;
      end else if (core_reset_pending) begin
        if (core_reset_countdown == 0) begin
          fall_now = 1'b1;
          core_reset_pending = 1'b0;
        end else begin
          core_reset_countdown--;
        end
      end
      ring_fall_now = 1'b0;
      ring_release_now = 1'b0;
      if (ring_reset_active) begin
        ring_release_now = ring_edge >= ring_fall + ring_reset_length;
      end else if (ring_reset_pending) begin
        if (ring_reset_countdown == 0) begin
          ring_fall_now = 1'b1;
          ring_reset_pending = 1'b0;
        end else begin
          ring_reset_countdown--;
        end
      end

      // next SRS beat
      next_srs_valid = 1'b0;
      next_srs_junk = 1'b0;
      next_beat = '0;
      next_beat.data = random_wide();
      next_beat.user = random_word();
      next_beat.subband = random_word();
      if ((fall_now || core_reset_active) && core_reset_offer && !release_now) begin
        next_srs_valid = 1'b1;
        next_srs_junk = 1'b1;
      end else if (core_reset_active && !release_now && e >= core_fall + 3) begin
        next_srs_valid = 1'b0;
      end else if (srs_valid && !s_srs_ready && !srs_junk && srs_queue.size() > 0) begin
        next_srs_valid = 1'b1;
        next_beat = srs_queue[0];
      end else if (srs_queue.size() > 0 && !chance(srs_gap_percent)) begin
        next_srs_valid = 1'b1;
        next_beat = srs_queue[0];
      end

      // next read request
      next_rd_valid = 1'b0;
      next_request = '0;
      next_request.addr = random_word();
      if ((fall_now || core_reset_active) && core_reset_offer && !release_now) begin
        next_rd_valid = 1'b1;
        next_request.junk = 1'b1;
      end else if (core_reset_active && !release_now && e >= core_fall + 3) begin
        next_rd_valid = 1'b0;
      end else if (read_queue.size() > 0) begin
        next_rd_valid = 1'b1;
        next_request = read_queue[0];
      end

      // next res_ready
      if (core_edge < res_hold_until) begin
        next_res_ready = 1'b0;
      end else begin
        next_res_ready = !chance(res_stall_percent);
      end

      // watchdog
      if ($realtime > TIME_LIMIT_NS) begin
        give_up("the run's time limit");
      end
      if (stop_requested) begin
        finish_run();
      end

      core_edge = core_edge + 1;
      #(DRIVE_DELAY_NS);

      srs_valid = next_srs_valid;
      srs_junk = next_srs_junk;
      srs_data = next_beat.data;
      srs_user = next_beat.user;
      srs_subband = next_beat.subband;
      srs_last = next_srs_valid ? next_beat.last : random_word() % 2;
      srs_select = next_srs_valid ? next_beat.select : random_word() % 2;
      rd_req_valid = next_rd_valid;
      rd_req_addr = next_request.addr;
      read_offer = next_request;
      res_ready = next_res_ready;
      test_mode = next_test_mode;

      if (fall_now) begin
        core_rst_n = 1'b0;
        core_reset_active = 1'b1;
        core_fall = e + 1;
        core_low_edges = 0;
      end
      if (release_now) begin
        core_rst_n = 1'b1;
        core_reset_active = 1'b0;
        core_release = e + 1;
        core_reset_offer = 1'b0;
        core_ready_seen = 1'b0;
        read_ready_seen = 1'b0;
      end
      if (ring_fall_now) begin
        ring_rst_n = 1'b0;
        ring_reset_active = 1'b1;
        ring_fall = ring_edge;
      end
      if (ring_release_now) begin
        ring_rst_n = 1'b1;
        ring_reset_active = 1'b0;
        ring_release = ring_edge;
      end
      ->core_tick;
    end
  end

  // RING DOMAIN
  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic       care;
    logic       expect_valid;
    logic [7:0] expect_data;
  } ring_byte_t;

  ring_byte_t ring_queue[$];
  ring_byte_t ring_sent[4];

  initial begin : ring_domain
    longint r;
    ring_byte_t entry;
    ring_byte_t due;
    bit s_valid;
    logic [7:0] s_data;

    for (int i = 0; i < 4; i++) begin
      ring_sent[i] = '0;
    end
    forever begin
      @(posedge ring_clk);
      r = ring_edge;
      s_valid = ring_out_valid;
      s_data = ring_out_data;

      // The byte sent two edges ago leaves the node in the cycle that ends now.
      due = ring_sent[r % 4];
      if (r >= ring_fall && r < ring_fall + 5) begin
        // The node may still pass bytes until its reset is applied.
      end else if (r >= ring_fall + 5 && (ring_reset_active || r < ring_release + 2)) begin
        if (s_valid) begin
          mismatch("ring_out_valid", "0 during and just after a ring reset", "1");
        end
      end else if (due.care) begin
        ring_checked += due.expect_valid;
        if (s_valid != due.expect_valid) begin
          mismatch("ring_out_valid", $sformatf("%0d", due.expect_valid), $sformatf("%0d", s_valid));
        end else if (s_valid && s_data != due.expect_data) begin
          mismatch("ring_out_data", $sformatf("0x%02h", due.expect_data), $sformatf("0x%02h", s_data));
        end
      end

      if (ring_queue.size() > 0) begin
        entry = ring_queue.pop_front();
      end else begin
        entry = '0;
        entry.care = 1'b1;
      end
      if (!entry.valid) begin
        entry.data = random_word();
      end
      ring_sent[(r + 2) % 4] = entry;
      ring_edge = ring_edge + 1;
      #(DRIVE_DELAY_NS);
      ring_in_valid = entry.valid;
      ring_in_data = entry.data;
      ->ring_tick;
    end
  end

  // CASE INTERPRETER
  logic [255:0] case_words [CASE_WORDS];

  function automatic string text_of(logic [247:0] bits);
    string text = "";
    for (int i = 30; i >= 0; i--) begin
      if (bits[8*i +: 8] != 8'h00) begin
        text = $sformatf("%s%c", text, bits[8*i +: 8]);
      end
    end
    return text;
  endfunction

  function automatic bit quiet();
    return srs_queue.size() == 0 && !srs_valid && result_queue.size() == 0 && read_queue.size() == 0
           && responses.size() == 0 && !rd_req_valid && ring_queue.size() == 0 && !core_reset_active
           && !core_reset_pending && !ring_reset_active && !ring_reset_pending;
  endfunction

  function automatic bit wait_done(int kind, longint count);
    case (kind)
      WAIT_DRAINED: return srs_queue.size() == 0 && !srs_valid;
      WAIT_SETTLED: return srs_queue.size() == 0 && !srs_valid && srs_ready_run >= SETTLE_CYCLES;
      WAIT_RESULTS: return result_queue.size() == 0;
      WAIT_READS: return read_queue.size() == 0 && responses.size() == 0 && !rd_req_valid;
      WAIT_QUIET: return quiet();
      WAIT_ACCEPTED: return srs_accepted >= count;
      WAIT_RESETS: return !core_reset_active && !core_reset_pending && !ring_reset_active && !ring_reset_pending;
      WAIT_RECEIVED: return results_received >= count;
      WAIT_TAKEN: return read_done >= count;
      default: return 1'b1;
    endcase
  endfunction

  task automatic wait_for(int kind, longint count, string what);
    longint start = core_edge;
    while (!wait_done(kind, count)) begin
      @(core_tick);
      if (core_edge - start > WAIT_LIMIT) begin
        give_up($sformatf("no end to the wait for %s", what));
      end
    end
  endtask

  task automatic print_row_figure();
    longint first;
    longint worst = 0;
    longint count;
    if (row_edges.size() < 16) begin
      mismatch("srs_ready", "at least 16 vectors to time the rows", $sformatf("%0d", row_edges.size()));
      return;
    end
    // The first 8 vectors fill the work queue and the ingest, so they are not paced by the rows.
    for (int i = 0; i < 8; i++) begin
      void'(row_edges.pop_front());
    end
    first = row_edges[0];
    count = row_edges.size() - 1;
    for (int i = 1; i < row_edges.size(); i++) begin
      if (row_edges[i] - row_edges[i - 1] > worst) begin
        worst = row_edges[i] - row_edges[i - 1];
      end
    end
    $display("row interval over %0d rows: mean %0.2f, longest %0d cycles", count,
             real'(row_edges[row_edges.size() - 1] - first) / real'(count), worst);
    $display("FIGURE row_update_cycles %0d", (row_edges[row_edges.size() - 1] - first + count - 1) / count);
  endtask

  task automatic run_case();
    int pc = 0;
    logic [255:0] word;
    logic [7:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    beat_t beat;
    request_t request;
    ring_byte_t entry;
    int count;

    forever begin
      if (pc >= CASE_WORDS) begin
        give_up("a case without its end record");
      end
      word = case_words[pc];
      op = word[255:248];
      a = word[31:0];
      b = word[63:32];
      c = word[95:64];
      pc++;
      case (op)
        OP_VECTOR: begin
          for (int i = 0; i < 4; i++) begin
            beat.data = case_words[pc + i];
            beat.user = a[4:0];
            beat.subband = a[7:5];
            beat.last = i == 3;
            beat.select = 1'b0;
            srs_queue.push_back(beat);
          end
          srs_pushed += 4;
          pc += 4;
        end
        OP_BEAT: begin
          beat.data = case_words[pc];
          beat.user = a[4:0];
          beat.subband = a[7:5];
          beat.last = a[8];
          beat.select = a[9];
          srs_queue.push_back(beat);
          srs_pushed++;
          pc++;
        end
        OP_RESULTS: begin
          for (int i = 0; i < a; i++) begin
            result_queue.push_back({16'(labels.size() - 1), case_words[pc + i][128:0]});
          end
          pc += a;
        end
        OP_READ, OP_READ_STREAM: begin
          request = '0;
          request.addr = a[7:0];
          for (int i = 0; i < 4; i++) begin
            request.new_vector[256*i +: 256] = case_words[pc + (op == OP_READ ? i : 4 + i)];
          end
          if (op == OP_READ_STREAM || a[8]) begin
            request.has_old = 1'b1;
            for (int i = 0; i < 4; i++) begin
              request.old_vector[256*i +: 256] = case_words[pc + (op == OP_READ ? 4 + i : i)];
            end
          end
          pc += request.has_old || op == OP_READ_STREAM ? 8 : 4;
          request.figure = a[11];
          request.section = labels.size() - 1;
          if (op == OP_READ_STREAM) begin
            request.stream = 1'b1;
            stream_new_seen = 1'b0;
            stream_start = core_edge;
            stream_left = b;
            count = b;
          end else begin
            count = 1;
          end
          for (int i = 0; i < count; i++) begin
            read_tickets++;
            request.ticket = read_tickets;
            read_queue.push_back(request);
          end
          if (op == OP_READ && !a[9]) begin
            wait_for(WAIT_TAKEN, request.ticket, "a read request to be taken");
          end
        end
        OP_FRAME: begin
          for (int i = 0; i < a[5:0]; i++) begin
            entry.valid = 1'b1;
            entry.data = case_words[pc][8*i +: 8];
            entry.care = b[i];
            entry.expect_valid = c[i];
            entry.expect_data = case_words[pc + 1][8*i +: 8];
            ring_queue.push_back(entry);
          end
          for (int i = 0; i < (a[15:8] == 0 ? 1 : a[15:8]); i++) begin
            entry = '0;
            entry.care = 1'b1;
            ring_queue.push_back(entry);
          end
          pc += 2;
          while (ring_queue.size() > 0) begin
            @(ring_tick);
          end
          @(core_tick);
        end
        OP_WAIT: begin
          if (a == WAIT_CORE) begin
            repeat (b) @(core_tick);
          end else if (a == WAIT_RING) begin
            repeat (b) @(ring_tick);
            @(core_tick);
          end else begin
            wait_for(a, b, $sformatf("condition %0d", a));
          end
        end
        OP_SET: begin
          srs_gap_percent = a[7:0];
          res_stall_percent = a[15:8];
        end
        OP_RES_HOLD: begin
          res_hold_until = core_edge + a;
        end
        OP_CORE_RESET: begin
          core_reset_length = a;
          core_reset_countdown = b;
          core_reset_offer = c[1];
          core_reset_pending = 1'b1;
          if (!c[0]) begin
            while (core_reset_pending || core_reset_active) begin
              @(core_tick);
            end
          end
        end
        OP_RING_RESET: begin
          ring_reset_length = a;
          ring_reset_countdown = b;
          ring_reset_pending = 1'b1;
          if (!c[0]) begin
            while (ring_reset_pending || ring_reset_active) begin
              @(core_tick);
            end
          end
        end
        OP_MEASURE: begin
          case (a)
            0: begin
              rows_on = 1'b1;
              row_edges.delete();
            end
            1: begin
              wait_for(WAIT_DRAINED, 0, "the timed vectors to be accepted");
              rows_on = 1'b0;
              print_row_figure();
            end
            2: select_armed = 1'b1;
            3: begin
              equal_armed = 1'b1;
              equal_mask = b[7:0];
            end
            default: give_up($sformatf("an unknown measurement %0d", a));
          endcase
        end
        OP_TEST_MODE: begin
          next_test_mode = a[0];
          @(core_tick);
        end
        OP_MARK: begin
          label = text_of(word[247:0]);
          labels.push_back(label);
          $display("%0.3f ns: %s", $realtime, label);
        end
        OP_END: begin
          wait_for(WAIT_QUIET, 0, "the end of all traffic");
          repeat (64) @(core_tick);
          if (res_valid || rd_rsp_valid) begin
            mismatch(res_valid ? "res_valid" : "rd_rsp_valid", "0 once every expected beat has arrived", "1");
          end
          if (select_armed || select_timing) begin
            mismatch("res_last", "8 timed summary beats", $sformatf("%0d", select_summaries));
          end
          if (equal_armed || equal_timing) begin
            mismatch("res_last", "8 summary beats of the equally timed selection", $sformatf("%0d", equal_summaries));
          end
          finish_run();
        end
        default: begin
          give_up($sformatf("an unknown record 0x%02h at word %0d", op, pc - 1));
        end
      endcase
    end
  endtask

  initial begin : interpreter
    string test_name;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random_state = 32'h1234_5678;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
    if (case_words[0][255:248] == 8'h00) begin
      give_up({"the case file tests/cases/", test_name, ".hex"});
    end

    // both resets at power-up, longer than their minimum
    core_reset_length = 160;
    ring_reset_length = 16;
    while (core_reset_active || ring_reset_active) begin
      @(core_tick);
    end
    run_case();
  end

endmodule
