// Reset synchronizer: both edges of the reset pin are taken through flops.
module csi_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset pin, asynchronous, active low
  input  logic test_mode,
  output logic block,       // blocks port handshakes, one cycle ahead of rst
  output logic rst          // synchronous reset, active high
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Both edges are synchronized, so the port handshakes can be dropped from
  // flops one cycle before the internal reset is applied.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Test mode hands the pin straight to the logic for scan capture.
  assign block = test_mode ? ~rst_n : stage2;
  assign rst   = test_mode ? ~rst_n : stage3;

endmodule
