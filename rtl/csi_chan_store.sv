// Channel macros with their per-cycle grant and the registered read merges.
module csi_chan_store (
  input  logic          clk,
  input  logic          rst,

  input  logic          init_active,
  input  logic [7:0]    init_addr,

  input  logic          rp_valid,
  input  logic [1:0]    rp_pair,
  input  logic          rp_last,
  input  logic [7:0]    rp_addr,
  output logic [255:0]  rp_data,

  input  logic          ing_req,
  input  logic          ing_we,
  input  logic [7:0]    ing_addr,
  input  logic [1023:0] ing_wdata,
  output logic          ing_grant,
  output logic [1023:0] ing_rdata,
  output logic          ing_waiting,

  input  logic          trk_west_req,
  input  logic [1:0]    trk_west_macro,
  input  logic          trk_east_req,
  input  logic [1:0]    trk_east_macro,
  input  logic [7:0]    trk_addr,
  output logic          trk_west_grant,
  output logic          trk_east_grant,
  output logic [127:0]  trk_west_data,
  output logic [127:0]  trk_east_data,
  input  logic          trk_lock,
  input  logic [7:0]    trk_lock_addr
);

  // GRANT
  logic [3:0] pair_hit;
  logic [7:0] read_hit;
  logic [7:0] track_hit;
  logic       locked;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_hit[pair] = rp_valid & (rp_pair == 2'(pair));
    assign read_hit[2*pair] = pair_hit[pair];
    assign read_hit[2*pair+1] = pair_hit[pair];
  end

  assign locked = ing_we & trk_lock & (trk_lock_addr == ing_addr);
  assign ing_grant = ing_req & ~init_active & ~rp_valid & ~locked;
  assign ing_waiting = ing_req & rp_valid;

  assign trk_west_grant = trk_west_req & ~init_active & ~ing_grant & ~pair_hit[{1'b0, trk_west_macro[1]}];
  assign trk_east_grant = trk_east_req & ~init_active & ~ing_grant & ~pair_hit[{1'b1, trk_east_macro[1]}];

  for (genvar macro = 0; macro < 4; macro++) begin : g_track
    assign track_hit[macro] = trk_west_grant & (trk_west_macro == 2'(macro));
    assign track_hit[macro+4] = trk_east_grant & (trk_east_macro == 2'(macro));
  end

  // MACRO INPUTS
  // The sweep writes the ingest's write data, which stays zero from reset
  // until the first vector is read.
  logic [7:0]      ce;
  logic [7:0]      we;
  logic [7:0][7:0] addr;
  logic [1023:0]   rdata;

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    assign ce[macro] = init_active | read_hit[macro] | ing_grant | track_hit[macro];
    assign we[macro] = init_active | (ing_grant & ing_we);
    assign addr[macro] = init_active      ? init_addr :
                         read_hit[macro]  ? rp_addr :
                         ing_grant        ? ing_addr :
                                            trk_addr;
  end

  csi_sram_256x128 u_chan [7:0] (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (ing_wdata),
    .rdata (rdata)
  );

  assign ing_rdata = rdata;

  // READ MERGES
  logic [2:0]   pair_hit_d;
  logic [3:0]   pair_read;
  logic [7:0]   track_hit_d;
  logic [255:0] read_merge;
  logic [127:0] west_merge;
  logic [127:0] east_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_hit_d <= '0;
      track_hit_d <= '0;
    end else begin
      pair_hit_d <= pair_hit[2:0];
      track_hit_d <= track_hit;
    end
  end

  // The read port's last-access register marks a read of the last pair, so
  // the store does not hold that bit a second time.
  assign pair_read = {rp_last, pair_hit_d};

  always_comb begin
    read_merge = '0;
    west_merge = '0;
    east_merge = '0;
    for (int pair = 0; pair < 4; pair++) begin
      read_merge |= {256{pair_read[pair]}} & rdata[256*pair +: 256];
    end
    for (int macro = 0; macro < 4; macro++) begin
      west_merge |= {128{track_hit_d[macro]}} & rdata[128*macro +: 128];
      east_merge |= {128{track_hit_d[macro+4]}} & rdata[128*(macro+4) +: 128];
    end
  end

  always_ff @(posedge clk) begin
    rp_data <= read_merge;
    trk_west_data <= west_merge;
    trk_east_data <= east_merge;
  end

endmodule
