// Properties of the selection number counter, seen through its summary field.
module selection_number_check (
  input logic       clk,
  input logic       rst,
  input logic       advance,
  input logic [2:0] state,
  input logic [1:0] kind,
  input logic       send_bank,
  input logic [9:0] pending_layers,
  input logic [1:0] beat,
  input logic [3:0] layer,
  input logic [4:0] layers
);

  // The count shows on the field while the result stream is idle with a bank of no layers, the case of a subband
  // whose summary is its first beat. The shown copy is held there, and the free copy takes the same clock, reset and
  // advance with every other input free. Neither starts from a reset, so the two agree only after one.
  logic [15:0] shown;
  logic [15:0] field;
  logic        visible;
  logic        summary_loaded;

  csi_selection_number u_shown (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .state          (3'd0),
    .kind           (2'd0),
    .send_bank      (1'b0),
    .pending_layers (10'd0),
    .beat           (2'd0),
    .layer          (4'd0),
    .layers         (5'd0),
    .field          (shown)
  );

  csi_selection_number u_free (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .state          (state),
    .kind           (kind),
    .send_bank      (send_bank),
    .pending_layers (pending_layers),
    .beat           (beat),
    .layer          (layer),
    .layers         (layers),
    .field          (field)
  );

  // States of csi_result_tx in which its next beat loaded is a summary: idle with a bank of no layers, or sending
  // the last factor beat of the last layer
  assign visible        = state == 3'd0 && (send_bank ? pending_layers[9:5] : pending_layers[4:0]) == 5'd0;
  assign summary_loaded = visible
                       || (state == 3'd1 && kind == 2'd1 && beat == layer[3:2] && 5'(layer) + 5'd1 == layers);

  // OBSERVERS
  logic        started = 1'b0;
  logic        past_rst;
  logic [15:0] past_shown;
  logic        reset_seen = 1'b0;
  logic [16:0] counted = '0;                   // advances before this cycle since the last reset, held at 65,537

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    past_shown <= shown;
    if (rst) begin
      reset_seen <= 1'b1;
      counted    <= '0;
    end else if (advance && counted <= 17'd65536) begin
      counted <= counted + 17'd1;
    end
  end

  // PROPERTIES
  // The advance comes one edge after the handshake of the summary that it marks, so the number already counts the
  // advance of its own cycle.
  always_comb begin
    if (started && past_rst) begin
      assert (shown == 16'(advance));
    end
    if (started && !past_rst) begin
      assert (shown == past_shown + 16'(advance));
    end
    if (reset_seen && counted <= 17'd65536) begin
      assert (shown == 16'(counted + 17'(advance)));
    end
    if (reset_seen && counted == 17'd65535) begin
      assert (shown == (advance ? 16'd0 : 16'hFFFF));
    end
    if (reset_seen && counted == 17'd65536 && !advance) begin
      assert (shown == 16'd0);
    end
    if (summary_loaded && reset_seen) begin
      assert (field == shown);
    end
    if (!summary_loaded) begin
      assert (field == 16'd0);
    end
  end

endmodule
