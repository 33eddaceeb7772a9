// Reciprocal square root of a residual by a table seed and one Newton step.
module csi_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [30:0] in_r,         // unsigned, 30 fraction bits, nonzero
  output logic        out_valid,
  output logic [16:0] out_y,        // 16 fraction bits
  output logic [3:0]  out_t
);

  // SEED TABLE

  // Largest y with y * y * (2 index + 1) <= 2^39, which is floor(2^16 / sqrt((index + 0.5) / 64)).
  function automatic logic [15:0] seed_value(input int index);
    logic [63:0] root;
    logic [63:0] trial;
    root = '0;
    for (int b = 15; b >= 0; b--) begin
      trial = root | (64'd1 << b);
      if (trial * trial * 64'(2 * index + 1) <= (64'd1 << 39)) begin
        root = trial;
      end
    end
    return root[15:0];
  endfunction

  // Indexes below 64 never occur. They repeat the upper half, so bit 6 drops out of that half's decode.
  logic [15:0] seed_table [256];
  logic [16:0] square_table [256];

  for (genvar index = 0; index < 256; index++) begin : g_table
    localparam int          ENTRY  = (index < 64) ? index + 64 : index;
    localparam logic [15:0] SEED   = seed_value(ENTRY);
    localparam logic [32:0] SQUARE = 33'(SEED) * 33'(SEED);
    assign seed_table[index]   = SEED;
    assign square_table[index] = SQUARE[32:16];
  end

  // NORMALIZE

  logic        valid_1;
  logic [17:0] norm_1;              // R' >> 12, with 2^28 <= R' < 2^30
  logic [3:0]  shift_1;

  logic [31:0] padded;
  logic [3:0]  pairs;

  always_comb begin
    padded = {1'b0, in_r};
    pairs = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (padded[2 * pair +: 2] != 2'b00) begin
        pairs = 4'(15 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_1  <= 18'((padded << {pairs, 1'b0}) >> 14);
    shift_1 <= pairs;
  end

  // TABLE

  logic        valid_2;
  logic [15:0] seed_2;
  logic [16:0] square_2;
  logic [17:0] top_2;
  logic [3:0]  shift_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    seed_2   <= seed_table[norm_1[17:10]];
    square_2 <= square_table[norm_1[17:10]];
    top_2    <= norm_1;
    shift_2  <= shift_1;
  end

  // NEWTON PRODUCT

  // C = 3 * 2^16 - ((A * R') >> 16) is formed as one multiply-subtract, (K - A * R') >> 16 with
  // K = 3 * 2^32 + 2^16 - 1, so the next stage holds a bare multiply.
  logic        valid_3;
  logic [17:0] correction_3;        // C, near 2^17
  logic [15:0] seed_3;
  logic [3:0]  shift_3;
  logic [33:0] newton_difference;

  assign newton_difference = 34'd12884967423 - 34'(square_2) * 34'(top_2);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    correction_3 <= 18'(newton_difference >> 16);
    seed_3    <= seed_2;
    shift_3   <= shift_2;
  end

  // SEED TIMES C

  logic        valid_4;
  logic [33:0] product_4;
  logic [3:0]  shift_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    product_4 <= 34'(seed_3) * 34'(correction_3);
    shift_4   <= shift_3;
  end

  // CLAMP

  logic [16:0] scaled;

  assign scaled = 17'(product_4 >> 17);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    out_y <= scaled[16] ? 17'h10000 : scaled;
    out_t <= shift_4;
  end

endmodule
