// Result stream: layer headers, factor rows and one summary beat per subband.
module csi_result_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,
  input  logic         test_mode,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         rec_we,
  input  logic         rec_bank,
  input  logic [3:0]   rec_layer,
  input  logic [32:0]  rec_data,          // {user, exponent, SE, SM}
  input  logic         sub_done,
  input  logic [2:0]   sub_index,
  input  logic [4:0]   sub_layers,
  output logic [1:0]   bank_free,

  output logic         fx_req,
  output logic [1:0]   fx_macro,
  output logic [6:0]   fx_addr,
  input  logic         fx_grant,
  input  logic [63:0]  fx_data,

  output logic         select_done
);

  // LAYER RECORDS

  logic [32:0] records [32];                // bank * 16 + layer

  for (genvar index = 0; index < 32; index++) begin : g_record
    logic        record_clk;
    logic        record_load;
    logic [32:0] record_q;

    assign record_load = rec_we && {rec_bank, rec_layer} == 5'(index);

    csi_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load || rst),
      .test_enable (test_mode),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= rec_data;
    end

    assign records[index] = record_q;
  end

  // FINISHED SUBBANDS

  logic [1:0] pending;
  // Packed, so that synthesis infers no memory and keeps both entries.
  logic [1:0][2:0] pending_subband;
  logic [1:0][4:0] pending_layers;
  logic       send_bank;
  logic       summary_taken;

  assign bank_free = ~pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (sub_done && sub_index[0] == b[0]) begin
          pending[b] <= 1'b1;
        end else if (summary_taken && send_bank == b[0]) begin
          pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sub_done) begin
      pending_subband[sub_index[0]] <= sub_index;
      pending_layers[sub_index[0]]  <= sub_layers;
    end
  end

  // BEAT SEQUENCE

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    FETCH_LOW,
    FETCH_HIGH,
    FILL
  } state_t;

  typedef enum logic [1:0] {
    HEADER,
    FACTOR,
    SUMMARY
  } kind_t;

  // Kept in the encoding written here: a register recoded by synthesis (one-hot
  // for the two bits of kind) has no partner in the RTL for the sign-off
  // comparison of registers.
  (* fsm_encoding = "none" *) state_t state;
  (* fsm_encoding = "none" *) kind_t  kind;
  logic [2:0]  subband;
  logic [4:0]  layers;
  logic [3:0]  layer;
  logic [1:0]  beat;
  logic        taken;
  logic [4:0]  layer_user;
  logic        last_beat;
  logic        last_layer;
  logic [2:0]  low_word;
  logic [2:0]  high_word;
  logic [2:0]  final_word;
  logic        high_needed;

  assign taken         = res_valid && res_ready;
  assign summary_taken = taken && kind == SUMMARY;
  assign layer_user    = records[{send_bank, layer}][32:28];
  assign last_beat     = beat == layer[3:2];
  assign last_layer    = 5'(layer) + 5'd1 == layers;
  assign low_word      = {beat, 1'b0};
  assign high_word     = {beat, 1'b1};
  assign final_word    = layer[3:1];
  assign high_needed   = high_word <= final_word;

  // Header and summary beats
  logic [127:0] first_beat;
  logic [127:0] summary_beat;
  logic [127:0] next_header_beat;
  logic [3:0]   next_layer;

  assign next_layer       = last_beat ? layer + 4'd1 : layer;
  assign next_header_beat = {2'b01, subband, layer + 4'd1, records[{send_bank, layer + 4'd1}], 86'd0};
  assign summary_beat     = {2'b11, subband, layers, 118'd0};

  always_comb begin
    if (pending_layers[send_bank] == 5'd0) begin
      first_beat = {2'b11, pending_subband[send_bank], 5'd0, 118'd0};
    end else begin
      first_beat = {2'b01, pending_subband[send_bank], 4'd0, records[{send_bank, 4'd0}], 86'd0};
    end
  end

  // Factor words are captured straight from the macro output, with entries past the diagonal cleared.
  logic        capture_low;
  logic        capture_high;
  logic        capture_zero;
  logic        capture_odd;              // the word ends with the diagonal in its low entry
  logic        data_clk_low;
  logic        data_clk_high;
  logic        load_low;
  logic        load_high;
  logic [63:0] fetched;
  logic [63:0] next_low;
  logic [63:0] next_high;
  logic [63:0] data_low;
  logic [63:0] data_high;

  assign fetched = capture_zero ? 64'd0 : (capture_odd ? {32'd0, fx_data[31:0]} : fx_data);

  always_comb begin
    load_low  = 1'b0;
    load_high = 1'b0;
    next_low  = fetched;
    next_high = fetched;
    if (state == IDLE && pending[send_bank]) begin
      load_low  = 1'b1;
      load_high = 1'b1;
      next_low  = first_beat[63:0];
      next_high = first_beat[127:64];
    end else if (state == SEND && taken && kind == FACTOR && last_beat) begin
      load_low  = 1'b1;
      load_high = 1'b1;
      next_low  = last_layer ? summary_beat[63:0] : next_header_beat[63:0];
      next_high = last_layer ? summary_beat[127:64] : next_header_beat[127:64];
    end else begin
      load_low  = capture_low;
      load_high = capture_high;
    end
  end

  csi_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low || rst),
    .test_enable (test_mode),
    .gated_clk   (data_clk_low)
  );

  csi_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high || rst),
    .test_enable (test_mode),
    .gated_clk   (data_clk_high)
  );

  always_ff @(posedge data_clk_low) begin
    data_low <= next_low;
  end

  always_ff @(posedge data_clk_high) begin
    data_high <= next_high;
  end

  assign res_data = {data_high, data_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      kind         <= HEADER;
      send_bank    <= 1'b0;
      res_valid    <= 1'b0;
      res_last     <= 1'b0;
      fx_req       <= 1'b0;
      capture_low  <= 1'b0;
      capture_high <= 1'b0;
      select_done  <= 1'b0;
    end else begin
      capture_low  <= 1'b0;
      capture_high <= 1'b0;
      select_done  <= summary_taken && subband == 3'd7;
      case (state)
        IDLE: begin
          if (pending[send_bank]) begin
            state     <= SEND;
            if (pending_layers[send_bank] == 5'd0) kind <= SUMMARY;
            else kind <= HEADER;
            res_valid <= 1'b1;
            res_last  <= pending_layers[send_bank] == 5'd0;
          end
        end
        SEND: begin
          if (taken) begin
            res_valid <= 1'b0;
            res_last  <= 1'b0;
            if (kind == SUMMARY) begin
              state     <= IDLE;
              send_bank <= ~send_bank;
            end else if (kind == FACTOR && last_beat) begin
              if (last_layer) kind <= SUMMARY;
              else kind <= HEADER;
              res_valid <= 1'b1;
              res_last  <= last_layer;
            end else begin
              state  <= FETCH_LOW;
              fx_req <= 1'b1;
            end
          end
        end
        FETCH_LOW: begin
          if (fx_grant) begin
            state       <= FETCH_HIGH;
            capture_low <= 1'b1;
            fx_req      <= high_needed;
          end
        end
        FETCH_HIGH: begin
          if (fx_grant || !high_needed) begin
            state        <= FILL;
            capture_high <= 1'b1;
            fx_req       <= 1'b0;
          end
        end
        FILL: begin
          state     <= SEND;
          kind      <= FACTOR;
          res_valid <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (block) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Word addresses follow the beat, so they are set while the previous beat is sent.
  always_ff @(posedge clk) begin
    capture_zero <= 1'b0;
    capture_odd  <= 1'b0;
    if (state == FETCH_LOW) begin
      capture_odd <= low_word == final_word && !layer[0];
    end
    if (state == FETCH_HIGH) begin
      capture_zero <= !high_needed;
      capture_odd  <= high_word == final_word && !layer[0];
    end
  end

  always_ff @(posedge clk) begin
    fx_macro <= layer_user[1:0];
    if (state == SEND) begin
      fx_addr <= {send_bank, layer_user[4:2], (kind == HEADER) ? 3'd0 : {beat + 2'd1, 1'b0}};
    end else if (state == FETCH_LOW && fx_grant) begin
      fx_addr <= {send_bank, layer_user[4:2], high_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subband <= '0;
      layers  <= '0;
      layer   <= '0;
      beat    <= '0;
    end else if (state == IDLE && pending[send_bank]) begin
      subband <= pending_subband[send_bank];
      layers  <= pending_layers[send_bank];
      layer   <= '0;
      beat    <= '0;
    end else if (state == SEND && taken) begin
      if (kind == HEADER) begin
        beat <= '0;
      end else if (kind == FACTOR) begin
        layer <= next_layer;
        beat  <= last_beat ? 2'd0 : beat + 2'd1;
      end
    end
  end

endmodule
