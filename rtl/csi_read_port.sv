// Channel read port: a request register and four beats of two macros each.
module csi_read_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,
  input  logic         core_ready,
  input  logic         ing_waiting,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [7:0]   rd_req_addr,
  output logic         rd_rsp_valid,
  output logic         rd_rsp_last,
  output logic [255:0] rd_rsp_data,

  output logic         rp_valid,
  output logic [1:0]   rp_pair,
  output logic [7:0]   rp_addr,
  output logic         rp_last,
  input  logic [255:0] rp_data
);

  // REQUEST REGISTER
  logic       accept;
  logic       next_valid;
  logic [1:0] next_pair;

  assign accept = rd_req_valid & rd_req_ready;
  assign next_valid = accept | (rp_valid & (rp_pair != 2'd3));
  assign next_pair = accept ? 2'd0 : rp_pair + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
      rp_pair <= '0;
    end else begin
      rp_valid <= next_valid;
      rp_pair <= next_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rp_addr <= rd_req_addr;
    end
  end

  // A request is taken in the cycle of the last pair access at the latest, so
  // back-to-back reads leave no gap on the macros.
  always_ff @(posedge clk) begin
    if (rst || block) begin
      rd_req_ready <= 1'b0;
    end else begin
      rd_req_ready <= core_ready & ~ing_waiting & (~next_valid | (next_pair == 2'd3));
    end
  end

  // RESPONSE
  logic access_valid;
  logic access_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_last <= 1'b0;
      rd_rsp_valid <= 1'b0;
      rd_rsp_last <= 1'b0;
    end else begin
      access_valid <= rp_valid;
      access_last <= rp_valid & (rp_pair == 2'd3);
      rd_rsp_valid <= access_valid;
      rd_rsp_last <= access_last;
    end
  end

  assign rd_rsp_data = rp_data;
  assign rp_last     = access_last;

endmodule
