`timescale 1ns/1ps

module whistler_csi_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;                      // shift clock, both domains

  int cycles = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Outputs other than scan_out are left open.
  // verilator lint_off PINCONNECTEMPTY
  whistler_csi dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .srs_valid      (1'b0),
    .srs_ready      (),
    .srs_data       ('0),
    .srs_user       ('0),
    .srs_subband    ('0),
    .srs_last       (1'b0),
    .srs_select     (1'b0),
    .rd_req_valid   (1'b0),
    .rd_req_ready   (),
    .rd_req_addr    ('0),
    .rd_rsp_valid   (),
    .rd_rsp_last    (),
    .rd_rsp_data    (),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .res_last       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
  // verilator lint_on PINCONNECTEMPTY

  // SHIFT
  // Each line gives the bits presented at scan_in and the bits seen at
  // scan_out before the same rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      #(PERIOD_NS * 0.4);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD_NS * 0.1);
      clk = 1'b1;
      #(PERIOD_NS * 0.5);
      clk = 1'b0;
    end
    $display("SCAN END %0d", cycles);
    $finish;
  end

endmodule
