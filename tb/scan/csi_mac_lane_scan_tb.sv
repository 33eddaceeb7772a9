`timescale 1ns/1ps

module csi_mac_lane_scan_tb;

  localparam real PERIOD_NS = 10.0;

  int cycles = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  // verilator lint_off PINCONNECTEMPTY
  csi_mac_lane dut (
    .clk       (clk),
    .rst       (1'b0),
    .in_clear  (1'b0),
    .in_valid  (1'b0),
    .in_a      ('0),
    .in_b      ('0),
    .out_valid (),
    .out_acc_i (),
    .out_acc_q (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  // verilator lint_on PINCONNECTEMPTY

  // SHIFT
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 1'($urandom);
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
