// Gates that release 2.1's ECO adds to release 2.0's netlist, from the nets they read.
module csi_ring_transfer_gates (
  // RING NODE
  input  logic       ring_in_valid,
  input  logic       idle_seen_n,       // QN of each register below
  input  logic       execute_n,
  input  logic       write_n,
  input  logic [2:0] length_n,
  input  logic [3:0] count_n,
  input  logic [2:0] writes_left_n,

  // CONFIGURATION TRANSFER, RING SIDE
  input  logic       config_pending_n,
  input  logic       config_req_n,
  input  logic       config_ack_ring_n,
  input  logic       config_req_next,   // released D of config_req
  output logic       config_req_next_held,
  output logic       config_bank_enable,

  // STATUS TRANSFER, RING SIDE
  input  logic       status_ack_n,
  input  logic       status_ack_next,   // released D of status_ack
  input  logic       status_ack_d_next, // D of status_ack_d, the ack under reset
  input  logic       status_copy_enable,
  output logic       status_ack_next_held,
  output logic       status_copy_enable_held,

  // STATUS TRANSFER, CORE SIDE
  input  logic       status_req_n,
  input  logic       status_req_next,   // D of status_req
  output logic       status_bank_enable
);

  logic       idle_seen;
  logic       execute;
  logic       write;
  logic [2:0] length;
  logic [3:0] count;
  logic [3:0] data_index;
  logic       frame_end;
  logic       reg_we;
  logic       reg_re;
  logic       start_held;

  assign idle_seen = ~idle_seen_n;
  assign execute = ~execute_n;
  assign write = ~write_n;
  assign length = ~length_n;
  assign count = ~count_n;

  // FRAME DECODE
  assign data_index = count - 4'd3;
  assign reg_re = ring_in_valid & idle_seen & execute & ~write & (count >= 4'd3) & (data_index < 4'(length))
                  & (length <= 3'd4);
  assign frame_end = ~ring_in_valid & execute & write & (length != 3'd0) & (length <= 3'd4)
                     & (count == 4'(length) + 4'd3);
  assign reg_we = frame_end | (writes_left_n != 3'b111);

  // CONFIGURATION TRANSFER
  // A start that a write holds off leaves config_req low. The released D
  // carries the reset, so a start is the held D while config_req is low.
  assign start_held = ~config_pending_n & config_req_n & config_ack_ring_n & reg_we;
  assign config_req_next_held = config_req_next & ~start_held;
  assign config_bank_enable = config_req_next_held & config_req_n;

  // STATUS TRANSFER
  // While a read's data bytes pass, the ack keeps its value, which is the D
  // of status_ack_d, and the copy waits. Both D nets carry the ring reset.
  assign status_ack_next_held = reg_re ? status_ack_d_next : status_ack_next;
  assign status_copy_enable_held = status_copy_enable & ~(status_ack_next & status_ack_n & reg_re);

  // A start loads status_req's D while it is low, and the D is low in reset.
  assign status_bank_enable = status_req_next & status_req_n;

endmodule
