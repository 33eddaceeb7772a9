// Best eligible candidate of 32 by key, lowest index on ties, in two stages.
module csi_argmax #(
  parameter int KEY_WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [31:0]             in_eligible,
  input  logic [32*KEY_WIDTH-1:0] in_keys,
  output logic                    out_valid,
  output logic                    out_found,
  output logic [4:0]              out_index,
  output logic [KEY_WIDTH-1:0]    out_key
);

  // QUARTERS OF EIGHT

  logic                 quarter_found [4];
  logic [2:0]           quarter_index [4];
  logic [KEY_WIDTH-1:0] quarter_key [4];

  logic                 level_found [8];
  logic [2:0]           level_index [8];
  logic [KEY_WIDTH-1:0] level_key [8];

  logic                 best_found [4];
  logic [2:0]           best_index [4];
  logic [KEY_WIDTH-1:0] best_key [4];

  // The upper entry of a pair wins only with a strictly larger key, so ties keep the lower index.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int entry = 0; entry < 8; entry++) begin
        level_found[entry] = in_eligible[8 * quarter + entry];
        level_index[entry] = 3'(entry);
        level_key[entry]   = in_keys[(8 * quarter + entry) * KEY_WIDTH +: KEY_WIDTH];
      end
      for (int span = 1; span < 8; span = span * 2) begin
        for (int entry = 0; entry < 8; entry = entry + 2 * span) begin
          if (level_found[entry + span]
              && (!level_found[entry] || level_key[entry + span] > level_key[entry])) begin
            level_found[entry] = 1'b1;
            level_index[entry] = level_index[entry + span];
            level_key[entry]   = level_key[entry + span];
          end
        end
      end
      best_found[quarter] = level_found[0];
      best_index[quarter] = level_index[0];
      best_key[quarter]   = level_key[0];
    end
  end

  logic valid_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_found[quarter] <= best_found[quarter];
      quarter_index[quarter] <= best_index[quarter];
      quarter_key[quarter]   <= best_key[quarter];
    end
  end

  // FINAL FOUR

  logic                 final_found [4];
  logic [4:0]           final_index [4];
  logic [KEY_WIDTH-1:0] final_key [4];

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      final_found[quarter] = quarter_found[quarter];
      final_index[quarter] = {2'(quarter), quarter_index[quarter]};
      final_key[quarter]   = quarter_key[quarter];
    end
    for (int span = 1; span < 4; span = span * 2) begin
      for (int quarter = 0; quarter < 4; quarter = quarter + 2 * span) begin
        if (final_found[quarter + span]
            && (!final_found[quarter] || final_key[quarter + span] > final_key[quarter])) begin
          final_found[quarter] = 1'b1;
          final_index[quarter] = final_index[quarter + span];
          final_key[quarter]   = final_key[quarter + span];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_found <= 1'b0;
    end else begin
      out_valid <= valid_1;
      out_found <= valid_1 && final_found[0];
    end
  end

  always_ff @(posedge clk) begin
    out_index <= final_index[0];
    out_key   <= final_key[0];
  end

endmodule
