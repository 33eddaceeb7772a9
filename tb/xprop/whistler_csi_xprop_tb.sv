`timescale 1ns/1ps

module whistler_csi_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.4;
  localparam real DRIVE_DELAY_NS = 0.3;                  // inputs change this long after the sampling edge
  localparam int RESET_CYCLES = 8;                       // minimum length of each reset, in its own clock
  localparam int WAIT_LIMIT = 2000;                      // core cycles for any one handshake
  localparam int REPORT_LIMIT = 20;

  int cycles = 0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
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
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Every control output is sampled at each rising edge of its clock from
  // the first edge after its reset pin has been released.
  int core_edges = 0;
  int ring_edges = 0;
  int unknown = 0;

  task automatic report(string clock_name, int edge_count, string port, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("XPROP UNKNOWN %s edge %0d at %0.3f ns: %s = %b", clock_name, edge_count, $realtime, port, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_released) begin
      core_edges++;
      report("core_clk", core_edges, "srs_ready", srs_ready);
      report("core_clk", core_edges, "rd_req_ready", rd_req_ready);
      report("core_clk", core_edges, "rd_rsp_valid", rd_rsp_valid);
      report("core_clk", core_edges, "rd_rsp_last", rd_rsp_last);
      report("core_clk", core_edges, "res_valid", res_valid);
      report("core_clk", core_edges, "res_last", res_last);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_edges++;
      report("ring_clk", ring_edges, "ring_out_valid", ring_out_valid);
    end
  end

  // TRAFFIC COUNTS
  int srs_beats = 0;
  int read_requests = 0;
  int read_beats = 0;
  int result_beats = 0;
  int ring_bytes = 0;

  always @(posedge core_clk) begin
    if (core_released) begin
      srs_beats += (srs_valid === 1'b1 && srs_ready === 1'b1);
      read_requests += (rd_req_valid === 1'b1 && rd_req_ready === 1'b1);
      read_beats += (rd_rsp_valid === 1'b1);
      result_beats += (res_valid === 1'b1 && res_ready === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_bytes += (ring_out_valid === 1'b1);
    end
  end

  // CORE TRAFFIC
  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic send_beat(logic [4:0] user, logic [2:0] subband, logic last, logic select);
    int waited;
    srs_valid = 1'b1;
    srs_data = {8{$urandom}};
    srs_user = user;
    srs_subband = subband;
    srs_last = last;
    srs_select = select;
    waited = 0;
    @(posedge core_clk);
    while (srs_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge core_clk);
    end
    #(DRIVE_DELAY_NS);
    srs_valid = 1'b0;
    srs_last = 1'b0;
    srs_select = 1'b0;
  endtask

  task automatic send_vector(logic [4:0] user, logic [2:0] subband);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat(user, subband, beat == 3, 1'b0);
    end
  endtask

  task automatic read_request(logic [7:0] address);
    int waited;
    rd_req_valid = 1'b1;
    rd_req_addr = address;
    waited = 0;
    @(posedge core_clk);
    while (rd_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge core_clk);
    end
    #(DRIVE_DELAY_NS);
    rd_req_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("XPROP ERROR no +cycles");
      $finish;
    end

    // Both pins are low from time zero. Each is released after its minimum
    // length, counted in its clock.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    core_released = 1'b1;

    res_ready = 1'b1;
    core_wait(300);
    send_vector(5'd3, 3'd0);
    send_vector(5'd5, 3'd0);
    read_request({3'd0, 5'd3});
    send_vector(5'd3, 3'd1);
    send_beat(5'd0, 3'd0, 1'b0, 1'b1);
    read_request({3'd1, 5'd3});
    core_wait(20);
    res_ready = 1'b0;
    core_wait(5);
    res_ready = 1'b1;
  end

  // RING TRAFFIC
  task automatic ring_frame(logic [31:0] bytes);             // byte 0 in the low bits
    for (int index = 0; index < 4; index++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*index +: 8];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;

    repeat (20) @(posedge ring_clk);
    ring_frame(32'h04_01_81_01);                         // layer_limit = 4
    repeat (4) @(posedge ring_clk);
    ring_frame(32'h00_14_01_01);                         // read status
  end

  // END
  initial begin
    wait (core_released);
    wait (core_edges >= cycles);
    $display("XPROP TRAFFIC srs_beats %0d read_requests %0d read_beats %0d result_beats %0d ring_bytes %0d",
             srs_beats, read_requests, read_beats, result_beats, ring_bytes);
    $display("XPROP END core_edges %0d ring_edges %0d unknown %0d", core_edges, ring_edges, unknown);
    $finish;
  end

endmodule
