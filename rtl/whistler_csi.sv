// Whistler-CSI top: channel store, Gram tracking, greedy selection and the register ring.
module whistler_csi #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic [255:0] srs_data,
  input  logic [4:0]   srs_user,
  input  logic [2:0]   srs_subband,
  input  logic         srs_last,
  input  logic         srs_select,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [7:0]   rd_req_addr,
  output logic         rd_rsp_valid,
  output logic         rd_rsp_last,
  output logic [255:0] rd_rsp_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,         // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_block;
  logic core_rst;
  logic ring_block;
  logic ring_rst;

  csi_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .block     (core_block),
    .rst       (core_rst)
  );

  csi_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .block     (ring_block),
    .rst       (ring_rst)
  );

  // CONFIGURATION AND STATUS
  logic [2:0]  cfg_forget_shift;
  logic [4:0]  cfg_layer_limit;
  logic [15:0] cfg_sinr_scale;
  logic [31:0] cfg_sigma2;
  logic [22:0] cfg_sinr_threshold;
  logic [31:0] cfg_user_mask;
  logic [15:0] broken_count;
  logic        select_done;
  logic        core_ready;
  logic        selecting;

  // SCHEDULER
  logic        init_active;
  logic [7:0]  init_addr;
  logic        select_taken;
  logic        q_push;
  logic        q_select;
  logic [2:0]  q_subband;
  logic [4:0]  q_user;
  logic        q_full;
  logic        barrier;
  logic        row_valid;
  logic        row_ready;
  logic [2:0]  row_subband;
  logic [4:0]  row_user;
  logic        trk_idle;
  logic        sel_start;
  logic [31:0] sel_sigma2;
  logic [15:0] sel_sinr_scale;
  logic [22:0] sel_sinr_threshold;
  logic [4:0]  sel_layer_limit;
  logic [31:0] sel_user_mask;
  logic        sel_busy;
  logic        lane_owner;

  csi_scheduler u_scheduler (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .init_active        (init_active),
    .init_addr          (init_addr),
    .core_ready         (core_ready),
    .select_taken       (select_taken),
    .q_push             (q_push),
    .q_select           (q_select),
    .q_subband          (q_subband),
    .q_user             (q_user),
    .q_full             (q_full),
    .barrier            (barrier),
    .cfg_sigma2         (cfg_sigma2),
    .cfg_sinr_scale     (cfg_sinr_scale),
    .cfg_sinr_threshold (cfg_sinr_threshold),
    .cfg_layer_limit    (cfg_layer_limit),
    .cfg_user_mask      (cfg_user_mask),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_subband        (row_subband),
    .row_user           (row_user),
    .trk_idle           (trk_idle),
    .sel_start          (sel_start),
    .sel_sigma2         (sel_sigma2),
    .sel_sinr_scale     (sel_sinr_scale),
    .sel_sinr_threshold (sel_sinr_threshold),
    .sel_layer_limit    (sel_layer_limit),
    .sel_user_mask      (sel_user_mask),
    .sel_busy           (sel_busy),
    .lane_owner         (lane_owner),
    .selecting          (selecting)
  );

  // SRS INGEST
  logic          ing_req;
  logic          ing_we;
  logic [7:0]    ing_addr;
  logic [1023:0] ing_wdata;
  logic          ing_grant;
  logic [1023:0] ing_rdata;
  logic          ing_waiting;

  csi_srs_ingest u_ingest (
    .clk              (core_clk),
    .rst              (core_rst),
    .block            (core_block),
    .test_mode        (test_mode),
    .core_ready       (core_ready),
    .srs_valid        (srs_valid),
    .srs_ready        (srs_ready),
    .srs_data         (srs_data),
    .srs_user         (srs_user),
    .srs_subband      (srs_subband),
    .srs_last         (srs_last),
    .srs_select       (srs_select),
    .cfg_forget_shift (cfg_forget_shift),
    .select_taken     (select_taken),
    .q_push           (q_push),
    .q_select         (q_select),
    .q_subband        (q_subband),
    .q_user           (q_user),
    .q_full           (q_full),
    .barrier          (barrier),
    .ing_req          (ing_req),
    .ing_we           (ing_we),
    .ing_addr         (ing_addr),
    .ing_wdata        (ing_wdata),
    .ing_grant        (ing_grant),
    .ing_rdata        (ing_rdata),
    .broken_count     (broken_count)
  );

  // CHANNEL STORE AND READ PORT
  logic         rp_valid;
  logic [1:0]   rp_pair;
  logic         rp_last;
  logic [7:0]   rp_addr;
  logic [255:0] rp_data;
  logic         trk_west_req;
  logic [1:0]   trk_west_macro;
  logic         trk_east_req;
  logic [1:0]   trk_east_macro;
  logic [7:0]   trk_addr;
  logic         trk_west_grant;
  logic         trk_east_grant;
  logic [127:0] trk_west_data;
  logic [127:0] trk_east_data;
  logic         trk_lock;
  logic [7:0]   trk_lock_addr;

  csi_chan_store u_chan_store (
    .clk            (core_clk),
    .rst            (core_rst),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .rp_valid       (rp_valid),
    .rp_pair        (rp_pair),
    .rp_last        (rp_last),
    .rp_addr        (rp_addr),
    .rp_data        (rp_data),
    .ing_req        (ing_req),
    .ing_we         (ing_we),
    .ing_addr       (ing_addr),
    .ing_wdata      (ing_wdata),
    .ing_grant      (ing_grant),
    .ing_rdata      (ing_rdata),
    .ing_waiting    (ing_waiting),
    .trk_west_req   (trk_west_req),
    .trk_west_macro (trk_west_macro),
    .trk_east_req   (trk_east_req),
    .trk_east_macro (trk_east_macro),
    .trk_addr       (trk_addr),
    .trk_west_grant (trk_west_grant),
    .trk_east_grant (trk_east_grant),
    .trk_west_data  (trk_west_data),
    .trk_east_data  (trk_east_data),
    .trk_lock       (trk_lock),
    .trk_lock_addr  (trk_lock_addr)
  );

  csi_read_port u_read_port (
    .clk          (core_clk),
    .rst          (core_rst),
    .block        (core_block),
    .core_ready   (core_ready),
    .ing_waiting  (ing_waiting),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_last  (rd_rsp_last),
    .rd_rsp_data  (rd_rsp_data),
    .rp_valid     (rp_valid),
    .rp_pair      (rp_pair),
    .rp_last      (rp_last),
    .rp_addr      (rp_addr),
    .rp_data      (rp_data)
  );

  // GRAM TRACKER AND MAC ARRAY
  logic [LANES-1:0]    trk_lane_valid;
  logic                trk_lane_clear;
  logic [LANES*32-1:0] trk_lane_a;
  logic [LANES*32-1:0] trk_lane_b;
  logic [LANES-1:0]    sel_lane_valid;
  logic                sel_lane_clear;
  logic [LANES*32-1:0] sel_lane_a;
  logic [LANES*32-1:0] sel_lane_b;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*40-1:0] lane_acc_i;
  logic [LANES*40-1:0] lane_acc_q;
  logic                sel_norm_req;
  logic [7:0]          sel_norm_addr;
  logic [31:0]         sel_norm_data;
  logic [3:0]          sel_gram_req;
  logic [31:0]         sel_gram_addr;
  logic [511:0]        sel_gram_data;

  csi_gram_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_subband    (row_subband),
    .row_user       (row_user),
    .trk_idle       (trk_idle),
    .trk_west_req   (trk_west_req),
    .trk_west_macro (trk_west_macro),
    .trk_east_req   (trk_east_req),
    .trk_east_macro (trk_east_macro),
    .trk_addr       (trk_addr),
    .trk_west_grant (trk_west_grant),
    .trk_east_grant (trk_east_grant),
    .trk_west_data  (trk_west_data),
    .trk_east_data  (trk_east_data),
    .trk_lock       (trk_lock),
    .trk_lock_addr  (trk_lock_addr),
    .trk_lane_valid (trk_lane_valid),
    .trk_lane_clear (trk_lane_clear),
    .trk_lane_a     (trk_lane_a),
    .trk_lane_b     (trk_lane_b),
    .lane_valid     (lane_valid),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .sel_norm_req   (sel_norm_req),
    .sel_norm_addr  (sel_norm_addr),
    .sel_norm_data  (sel_norm_data),
    .sel_gram_req   (sel_gram_req),
    .sel_gram_addr  (sel_gram_addr),
    .sel_gram_data  (sel_gram_data)
  );

  csi_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_owner     (lane_owner),
    .trk_lane_valid (trk_lane_valid),
    .trk_lane_clear (trk_lane_clear),
    .trk_lane_a     (trk_lane_a),
    .trk_lane_b     (trk_lane_b),
    .sel_lane_valid (sel_lane_valid),
    .sel_lane_clear (sel_lane_clear),
    .sel_lane_a     (sel_lane_a),
    .sel_lane_b     (sel_lane_b),
    .lane_valid     (lane_valid),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q)
  );

  // SELECTOR AND RESULT STREAM
  logic        fx_req;
  logic [1:0]  fx_macro;
  logic [6:0]  fx_addr;
  logic        fx_grant;
  logic [63:0] fx_data;
  logic        rec_we;
  logic        rec_bank;
  logic [3:0]  rec_layer;
  logic [32:0] rec_data;
  logic        sub_done;
  logic [2:0]  sub_index;
  logic [4:0]  sub_layers;
  logic [1:0]  bank_free;

  csi_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .sel_start          (sel_start),
    .sel_sigma2         (sel_sigma2),
    .sel_sinr_scale     (sel_sinr_scale),
    .sel_sinr_threshold (sel_sinr_threshold),
    .sel_layer_limit    (sel_layer_limit),
    .sel_user_mask      (sel_user_mask),
    .sel_busy           (sel_busy),
    .sel_norm_req       (sel_norm_req),
    .sel_norm_addr      (sel_norm_addr),
    .sel_norm_data      (sel_norm_data),
    .sel_gram_req       (sel_gram_req),
    .sel_gram_addr      (sel_gram_addr),
    .sel_gram_data      (sel_gram_data),
    .sel_lane_valid     (sel_lane_valid),
    .sel_lane_clear     (sel_lane_clear),
    .sel_lane_a         (sel_lane_a),
    .sel_lane_b         (sel_lane_b),
    .lane_valid         (lane_valid),
    .lane_acc_i         (lane_acc_i),
    .lane_acc_q         (lane_acc_q),
    .fx_req             (fx_req),
    .fx_macro           (fx_macro),
    .fx_addr            (fx_addr),
    .fx_grant           (fx_grant),
    .fx_data            (fx_data),
    .rec_we             (rec_we),
    .rec_bank           (rec_bank),
    .rec_layer          (rec_layer),
    .rec_data           (rec_data),
    .sub_done           (sub_done),
    .sub_index          (sub_index),
    .sub_layers         (sub_layers),
    .bank_free          (bank_free)
  );

  csi_result_tx u_result_tx (
    .clk         (core_clk),
    .rst         (core_rst),
    .block       (core_block),
    .test_mode   (test_mode),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .rec_we      (rec_we),
    .rec_bank    (rec_bank),
    .rec_layer   (rec_layer),
    .rec_data    (rec_data),
    .sub_done    (sub_done),
    .sub_index   (sub_index),
    .sub_layers  (sub_layers),
    .bank_free   (bank_free),
    .fx_req      (fx_req),
    .fx_macro    (fx_macro),
    .fx_addr     (fx_addr),
    .fx_grant    (fx_grant),
    .fx_data     (fx_data),
    .select_done (select_done)
  );

  // REGISTER RING
  logic       reg_we;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  csi_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .block          (ring_block),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  csi_regs u_regs (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .cfg_forget_shift   (cfg_forget_shift),
    .cfg_layer_limit    (cfg_layer_limit),
    .cfg_sinr_scale     (cfg_sinr_scale),
    .cfg_sigma2         (cfg_sigma2),
    .cfg_sinr_threshold (cfg_sinr_threshold),
    .cfg_user_mask      (cfg_user_mask),
    .st_broken_count    (broken_count),
    .st_select_done     (select_done),
    .st_core_ready      (core_ready),
    .st_selecting       (selecting)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
