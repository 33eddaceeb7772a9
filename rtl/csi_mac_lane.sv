// One lane of complex multiply-accumulate, conj(a) * b into 40-bit I and Q sums.
module csi_mac_lane (
  input  logic        clk,
  input  logic        rst,          // synchronous, active high
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        in_valid,
  input  logic        in_clear,     // start a new sum with this product
  input  logic [31:0] in_a,         // {Q, I}, conjugated
  input  logic [31:0] in_b,         // {Q, I}
  output logic        out_valid,
  output logic [39:0] out_acc_i,
  output logic [39:0] out_acc_q
);

  // INPUT REGISTERS
  logic        valid_r;
  logic        clear_r;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_r <= 1'b0;
      clear_r <= 1'b0;
    end else begin
      valid_r <= in_valid;
      clear_r <= in_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
    end else if (in_valid) begin
      a_i <= in_a[15:0];
      a_q <= in_a[31:16];
      b_i <= in_b[15:0];
      b_q <= in_b[31:16];
    end
  end

  // PRODUCTS, FIRST STAGE
  logic        valid_p;
  logic        clear_p;
  logic signed [31:0] p_ii;
  logic signed [31:0] p_qq;
  logic signed [31:0] p_iq;
  logic signed [31:0] p_qi;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
      clear_p <= 1'b0;
      p_ii <= '0;
      p_qq <= '0;
      p_iq <= '0;
      p_qi <= '0;
    end else begin
      valid_p <= valid_r;
      clear_p <= clear_r;
      if (valid_r) begin
        p_ii <= a_i * b_i;
        p_qq <= a_q * b_q;
        p_iq <= a_i * b_q;
        p_qi <= a_q * b_i;
      end
    end
  end

  // PRODUCT SUMS, SECOND STAGE
  logic        valid_s;
  logic        clear_s;
  logic signed [32:0] prod_i;
  logic signed [32:0] prod_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= 1'b0;
      clear_s <= 1'b0;
      prod_i <= '0;
      prod_q <= '0;
    end else begin
      valid_s <= valid_p;
      clear_s <= clear_p;
      if (valid_p) begin
        prod_i <= 33'(p_ii) + 33'(p_qq);
        prod_q <= 33'(p_iq) - 33'(p_qi);
      end
    end
  end

  // ACCUMULATORS
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic               acc_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i <= '0;
      acc_q <= '0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= valid_s;
      if (valid_s && clear_s) begin
        acc_i <= 40'(prod_i);
        acc_q <= 40'(prod_q);
      end else if (valid_s) begin
        acc_i <= acc_i + 40'(prod_i);
        acc_q <= acc_q + 40'(prod_q);
      end
    end
  end

  assign out_valid = acc_valid;
  assign out_acc_i = acc_i;
  assign out_acc_q = acc_q;

  // Scan is stitched by the flow; the RTL ties the chain output low.
  assign scan_out = 1'b0;

endmodule
