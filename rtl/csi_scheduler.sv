// Work queue, initialization sweep and lane ownership of the core.
module csi_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  output logic        init_active,
  output logic [7:0]  init_addr,
  output logic        core_ready,

  input  logic        select_taken,
  input  logic        q_push,
  input  logic        q_select,
  input  logic [2:0]  q_subband,
  input  logic [4:0]  q_user,
  output logic        q_full,
  output logic        barrier,

  input  logic [31:0] cfg_sigma2,
  input  logic [15:0] cfg_sinr_scale,
  input  logic [22:0] cfg_sinr_threshold,
  input  logic [4:0]  cfg_layer_limit,
  input  logic [31:0] cfg_user_mask,

  output logic        row_valid,
  input  logic        row_ready,
  output logic [2:0]  row_subband,
  output logic [4:0]  row_user,
  input  logic        trk_idle,

  output logic        sel_start,
  output logic [31:0] sel_sigma2,
  output logic [15:0] sel_sinr_scale,
  output logic [22:0] sel_sinr_threshold,
  output logic [4:0]  sel_layer_limit,
  output logic [31:0] sel_user_mask,
  input  logic        sel_busy,

  output logic        lane_owner,       // 0 tracker, 1 selector
  output logic        selecting
);

  // INITIALIZATION SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  assign core_ready = ~init_active;

  // WORK QUEUE
  logic [3:0]      entry_select;
  logic [3:0][7:0] entry_addr;          // {subband, user}
  logic [1:0]      head;
  logic [1:0]      tail;
  logic [2:0]      count;
  logic            head_valid;
  logic            head_select;
  logic [7:0]      head_addr;
  logic            start;
  logic            pop;

  always_ff @(posedge clk) begin
    if (q_push) begin
      entry_select[tail] <= q_select;
      entry_addr[tail] <= {q_subband, q_user};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (q_push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (q_push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !q_push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign q_full = count[2];
  assign head_valid = (count != 3'd0);
  assign head_select = entry_select[head];
  assign head_addr = entry_addr[head];
  assign row_subband = head_addr[7:5];
  assign row_user = head_addr[4:0];

  // LANE OWNER
  // A selection owns the lanes from its start pulse, one cycle before the
  // selector raises sel_busy.
  assign lane_owner = sel_start | sel_busy;
  assign selecting = lane_owner;

  assign start = head_valid & head_select & trk_idle & ~lane_owner;
  assign row_valid = head_valid & ~head_select & ~lane_owner;
  assign pop = start | (row_valid & row_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_start <= 1'b0;
      barrier <= 1'b0;
    end else begin
      sel_start <= start;
      if (start) begin
        barrier <= 1'b0;
      end else if (q_push && q_select) begin
        barrier <= 1'b1;
      end
    end
  end

  // SELECTION REGISTERS
  // The registers are copied when the select beat is accepted, which can be
  // long before its push behind a full queue. The queued select keeps that
  // copy while a running selection keeps its own in the second bank.
  logic        pending_clk;
  logic        active_clk;
  logic [31:0] pending_sigma2;
  logic [15:0] pending_sinr_scale;
  logic [22:0] pending_sinr_threshold;
  logic [4:0]  pending_layer_limit;
  logic [31:0] pending_user_mask;

  csi_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (select_taken | rst),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_sigma2 <= cfg_sigma2;
    pending_sinr_scale <= cfg_sinr_scale;
    pending_sinr_threshold <= cfg_sinr_threshold;
    pending_layer_limit <= cfg_layer_limit;
    pending_user_mask <= cfg_user_mask;
  end

  csi_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    sel_sigma2 <= pending_sigma2;
    sel_sinr_scale <= pending_sinr_scale;
    sel_sinr_threshold <= pending_sinr_threshold;
    sel_layer_limit <= pending_layer_limit;
    sel_user_mask <= pending_user_mask;
  end

endmodule
