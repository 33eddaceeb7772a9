// Ring registers and the configuration and status transfers to and from the core.
module csi_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,

  output logic [2:0]  cfg_forget_shift,
  output logic [4:0]  cfg_layer_limit,
  output logic [15:0] cfg_sinr_scale,
  output logic [31:0] cfg_sigma2,
  output logic [22:0] cfg_sinr_threshold,
  output logic [31:0] cfg_user_mask,

  input  logic [15:0] st_broken_count,
  input  logic        st_select_done,
  input  logic        st_core_ready,
  input  logic        st_selecting
);

  localparam logic [2:0]  FORGET_SHIFT_RESET = 3'd0;
  localparam logic [4:0]  LAYER_LIMIT_RESET = 5'd16;
  localparam logic [15:0] SINR_SCALE_RESET = 16'h0100;
  localparam logic [31:0] SIGMA2_RESET = 32'h0000_0100;
  localparam logic [22:0] SINR_THRESHOLD_RESET = 23'd0;
  localparam logic [31:0] USER_MASK_RESET = 32'hFFFF_FFFF;

  // RING REGISTERS
  logic [2:0]  forget_shift;
  logic [4:0]  layer_limit;
  logic [15:0] sinr_scale;
  logic [31:0] sigma2;
  logic [22:0] sinr_threshold;
  logic [31:0] user_mask;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      forget_shift <= FORGET_SHIFT_RESET;
      layer_limit <= LAYER_LIMIT_RESET;
      sinr_scale <= SINR_SCALE_RESET;
      sigma2 <= SIGMA2_RESET;
      sinr_threshold <= SINR_THRESHOLD_RESET;
      user_mask <= USER_MASK_RESET;
    end else if (reg_we) begin
      case (reg_addr)
        8'h00: forget_shift <= reg_wdata[2:0];
        8'h01: layer_limit <= reg_wdata[4:0];
        8'h02: sinr_scale[7:0] <= reg_wdata;
        8'h03: sinr_scale[15:8] <= reg_wdata;
        8'h04: sigma2[7:0] <= reg_wdata;
        8'h05: sigma2[15:8] <= reg_wdata;
        8'h06: sigma2[23:16] <= reg_wdata;
        8'h07: sigma2[31:24] <= reg_wdata;
        8'h08: sinr_threshold[7:0] <= reg_wdata;
        8'h09: sinr_threshold[15:8] <= reg_wdata;
        8'h0A: sinr_threshold[22:16] <= reg_wdata[6:0];
        8'h0C: user_mask[7:0] <= reg_wdata;
        8'h0D: user_mask[15:8] <= reg_wdata;
        8'h0E: user_mask[23:16] <= reg_wdata;
        8'h0F: user_mask[31:24] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // RING COPY OF THE STATUS
  logic [15:0] status_broken_count;
  logic [15:0] status_select_count;
  logic        status_core_ready;
  logic        status_selecting;

  always_comb begin
    case (reg_addr)
      8'h00:   reg_rdata = {5'd0, forget_shift};
      8'h01:   reg_rdata = {3'd0, layer_limit};
      8'h02:   reg_rdata = sinr_scale[7:0];
      8'h03:   reg_rdata = sinr_scale[15:8];
      8'h04:   reg_rdata = sigma2[7:0];
      8'h05:   reg_rdata = sigma2[15:8];
      8'h06:   reg_rdata = sigma2[23:16];
      8'h07:   reg_rdata = sigma2[31:24];
      8'h08:   reg_rdata = sinr_threshold[7:0];
      8'h09:   reg_rdata = sinr_threshold[15:8];
      8'h0A:   reg_rdata = {1'b0, sinr_threshold[22:16]};
      8'h0C:   reg_rdata = user_mask[7:0];
      8'h0D:   reg_rdata = user_mask[15:8];
      8'h0E:   reg_rdata = user_mask[23:16];
      8'h0F:   reg_rdata = user_mask[31:24];
      8'h10:   reg_rdata = status_broken_count[7:0];
      8'h11:   reg_rdata = status_broken_count[15:8];
      8'h12:   reg_rdata = status_select_count[7:0];
      8'h13:   reg_rdata = status_select_count[15:8];
      8'h14:   reg_rdata = {6'd0, status_selecting, status_core_ready};
      default: reg_rdata = 8'h00;
    endcase
  end

  // CONFIGURATION TRANSFER, RING SIDE
  // The bank is held from the request until the acknowledge returns, and has
  // no reset, so a ring reset never changes it under a core copy.
  logic         config_pending;
  logic         config_req;
  logic         config_ack_ring;
  logic         config_start;
  logic         config_answer;
  logic         config_bank_clk;
  logic [110:0] config_bank;

  assign config_start = config_pending & ~config_req & ~config_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_pending <= 1'b1;
      config_req <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~config_start) | reg_we | config_answer;
      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_ack_ring) begin
        config_req <= 1'b0;
      end
    end
  end

  csi_clock_gate u_config_bank_gate (
    .clk         (ring_clk),
    .enable      (config_start | ring_rst),
    .test_enable (test_mode),
    .gated_clk   (config_bank_clk)
  );

  always_ff @(posedge config_bank_clk) begin
    config_bank <= {user_mask, sinr_threshold, sigma2, sinr_scale, layer_limit, forget_shift};
  end

  // CONFIGURATION TRANSFER, CORE SIDE
  logic config_req_core;
  logic config_ack;
  logic config_copy;
  logic config_copy_clk;

  csi_sync u_config_req_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (config_req),
    .q   (config_req_core)
  );

  assign config_copy = config_req_core & ~config_ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_core;
    end
  end

  csi_sync u_config_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (config_ack),
    .q   (config_ack_ring)
  );

  csi_clock_gate u_config_copy_gate (
    .clk         (core_clk),
    .enable      (config_copy | core_rst),
    .test_enable (test_mode),
    .gated_clk   (config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    if (core_rst) begin
      {cfg_user_mask, cfg_sinr_threshold, cfg_sigma2, cfg_sinr_scale, cfg_layer_limit, cfg_forget_shift} <=
        {USER_MASK_RESET, SINR_THRESHOLD_RESET, SIGMA2_RESET, SINR_SCALE_RESET, LAYER_LIMIT_RESET, FORGET_SHIFT_RESET};
    end else begin
      {cfg_user_mask, cfg_sinr_threshold, cfg_sigma2, cfg_sinr_scale, cfg_layer_limit, cfg_forget_shift} <= config_bank;
    end
  end

  // STATUS TRANSFER, CORE SIDE
  // A core reset of the minimum length is about one ring cycle, so the
  // request is held low for 32 more cycles after it. The ring then samples
  // the low cleanly and drops its acknowledge before the first-after-reset
  // bank is offered.
  logic [15:0] select_count;
  logic [4:0]  settle;
  logic        status_req;
  logic        status_ack_core;
  logic        status_start;
  logic        first;
  logic        status_bank_clk;
  logic [34:0] status_bank;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      select_count <= '0;
    end else if (st_select_done) begin
      select_count <= select_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle <= '0;
    end else if (settle != 5'h1F) begin
      settle <= settle + 5'd1;
    end
  end

  assign status_start = (settle == 5'h1F) & ~status_req & ~status_ack_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
      first <= 1'b1;
    end else if (status_start) begin
      status_req <= 1'b1;
      first <= 1'b0;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  csi_clock_gate u_status_bank_gate (
    .clk         (core_clk),
    .enable      (status_start | core_rst),
    .test_enable (test_mode),
    .gated_clk   (status_bank_clk)
  );

  always_ff @(posedge status_bank_clk) begin
    status_bank <= {first, st_selecting, st_core_ready, select_count, st_broken_count};
  end

  // STATUS TRANSFER, RING SIDE
  logic status_req_ring;
  logic status_ack;
  logic status_copy;
  logic status_copy_clk;
  logic status_ack_d;
  logic status_first;

  csi_sync u_status_req_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (status_req),
    .q   (status_req_ring)
  );

  assign status_copy = status_req_ring & ~status_ack;

  // The ack follows the request one cycle late, so it also marks the cycle
  // after a copy, in which a first-after-reset bank is answered.
  assign config_answer = status_ack & ~status_ack_d & status_first;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      status_ack_d <= 1'b0;
    end else begin
      status_ack <= status_req_ring;
      status_ack_d <= status_ack;
    end
  end

  csi_sync u_status_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  csi_clock_gate u_status_copy_gate (
    .clk         (ring_clk),
    .enable      (status_copy | ring_rst),
    .test_enable (test_mode),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (ring_rst) begin
      status_broken_count <= '0;
      status_select_count <= '0;
      status_core_ready <= 1'b0;
      status_selecting <= 1'b0;
      status_first <= 1'b0;
    end else begin
      {status_first, status_selecting, status_core_ready, status_select_count, status_broken_count} <= status_bank;
    end
  end

endmodule
