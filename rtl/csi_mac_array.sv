// Array of complex MAC lanes shared by the Gram tracker and the selector.
module csi_mac_array #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  lane_owner,       // 0 tracker, 1 selector

  input  logic [LANES-1:0]      trk_lane_valid,
  input  logic                  trk_lane_clear,
  input  logic [LANES*32-1:0]   trk_lane_a,
  input  logic [LANES*32-1:0]   trk_lane_b,

  input  logic [LANES-1:0]      sel_lane_valid,
  input  logic                  sel_lane_clear,
  input  logic [LANES*32-1:0]   sel_lane_a,
  input  logic [LANES*32-1:0]   sel_lane_b,

  output logic [LANES-1:0]      lane_valid,
  output logic [LANES*40-1:0]   lane_acc_i,
  output logic [LANES*40-1:0]   lane_acc_q
);

  // OPERAND SELECT
  logic [LANES-1:0]    in_valid;
  logic [LANES-1:0]    in_clear;
  logic [LANES*32-1:0] in_a;
  logic [LANES*32-1:0] in_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_owner) begin
        in_valid[lane]         = sel_lane_valid[lane];
        in_clear[lane]         = sel_lane_clear;
        in_a[32*lane +: 32]    = sel_lane_a[32*lane +: 32];
        in_b[32*lane +: 32]    = sel_lane_b[32*lane +: 32];
      end else begin
        in_valid[lane]         = trk_lane_valid[lane];
        in_clear[lane]         = trk_lane_clear;
        in_a[32*lane +: 32]    = trk_lane_a[32*lane +: 32];
        in_b[32*lane +: 32]    = trk_lane_b[32*lane +: 32];
      end
    end
  end

  // LANES
  // The flow stitches the scan chains, so the lane scan outputs stay open here.
  logic [LANES-1:0] unused_scan_out;

  csi_mac_lane u_lane [LANES-1:0] (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_in   ({LANES{1'b0}}),
    .scan_out  (unused_scan_out),
    .in_valid  (in_valid),
    .in_clear  (in_clear),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (lane_valid),
    .out_acc_i (lane_acc_i),
    .out_acc_q (lane_acc_q)
  );

endmodule
