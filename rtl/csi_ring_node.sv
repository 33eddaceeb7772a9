// Register ring node: frame parsing, hop count, read replacement and writes.
module csi_ring_node (
  input  logic       clk,
  input  logic       rst,
  input  logic       block,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       reg_we,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  // FRAME POSITION
  // A reset can end inside a frame, so bytes count only once the input has
  // been seen low. That low may fall in the reset itself.
  logic       idle_seen;
  logic       live;
  logic [3:0] count;                    // bytes of the frame so far, up to 8
  logic [3:0] data_index;
  logic       data_byte;

  always_ff @(posedge clk) begin
    if (!ring_in_valid) begin
      idle_seen <= 1'b1;
    end else if (rst) begin
      idle_seen <= 1'b0;
    end
  end

  assign live = ring_in_valid & idle_seen;

  always_ff @(posedge clk) begin
    if (rst || !ring_in_valid) begin
      count <= '0;
    end else if (idle_seen && count != 4'd8) begin
      count <= count + 4'd1;
    end
  end

  assign data_byte = (count >= 4'd3);
  assign data_index = count - 4'd3;

  // HEADER
  logic       execute;                  // hop count was 1
  logic       write;
  logic [2:0] length;
  logic [7:0] address;
  logic       read_byte;
  logic       frame_end;
  logic [2:0] writes_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
      write <= 1'b0;
      length <= '0;
    end else if (live) begin
      if (count == 4'd0) begin
        execute <= (ring_in_data == 8'd1);
      end
      if (count == 4'd1) begin
        write <= ring_in_data[7];
        length <= ring_in_data[2:0];
      end
    end
  end

  assign read_byte = live & execute & ~write & data_byte & (data_index < 4'(length)) & (length <= 3'd4);
  assign frame_end = ~ring_in_valid & execute & write & (length != 3'd0) & (length <= 3'd4) & (count == 4'(length) + 4'd3);

  // The first byte is written in the idle cycle that ends the frame and the
  // rest in the following cycles, so the last write of four bytes is done
  // before the next frame's address byte arrives.
  assign reg_we = frame_end | (writes_left != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_left <= '0;
    end else if (frame_end) begin
      writes_left <= length - 3'd1;
    end else if (writes_left != 3'd0) begin
      writes_left <= writes_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (live && count == 4'd2) begin
      address <= ring_in_data;
    end else if (read_byte || reg_we) begin
      address <= address + 8'd1;
    end
  end

  assign reg_addr = address;

  // WRITE BUFFER
  logic [31:0] buffer;

  always_ff @(posedge clk) begin
    if (live && data_byte && data_index < 4'd4) begin
      // Byte lanes are written at constant offsets, because Verilator simulates the netlist that Yosys
      // writes for a variable part-select on the left wrongly.
      for (int b = 0; b < 4; b++) begin
        if (data_index[1:0] == 2'(b)) begin
          buffer[8*b +: 8] <= ring_in_data;
        end
      end
    end else if (reg_we) begin
      buffer <= {8'd0, buffer[31:8]};
    end
  end

  assign reg_wdata = buffer[7:0];

  // OUTPUT
  logic [7:0] out_data;

  always_comb begin
    if (count == 4'd0) begin
      out_data = (ring_in_data == 8'd0) ? 8'd0 : ring_in_data - 8'd1;
    end else if (read_byte) begin
      out_data = reg_rdata;
    end else begin
      out_data = ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= live;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_data;
  end

endmodule
