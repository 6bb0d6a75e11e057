// Command front end and output merge

module mc_front
  import mc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_en,
  input  logic                                 scan_en,

  // Commands
  input  logic                                 cmd_valid,
  input  logic [63:0]                          cmd_data,
  input  logic                                 cmd_last,
  output logic                                 cmd_ready,

  // Prediction
  output logic                                 pred_valid,
  output logic [63:0]                          pred_data,
  output logic                                 pred_last,
  output logic                                 pred_resp,
  input  logic                                 pred_ready,

  // Partition block ports
  output logic [NUM_PARTITIONS-1:0]            blk_valid,
  output logic [NUM_PARTITIONS-1:0][BLK_W-1:0] blk_data,
  input  logic [NUM_PARTITIONS-1:0]            blk_ready,

  // Partition prediction ports
  input  logic [NUM_PARTITIONS-1:0]            ipred_valid,
  input  logic [NUM_PARTITIONS-1:0][63:0]      ipred_data,
  input  logic [NUM_PARTITIONS-1:0]            ipred_last,
  input  logic [NUM_PARTITIONS-1:0]            ipred_err,
  output logic [NUM_PARTITIONS-1:0]            ipred_ready,

  // L2 configuration and status
  output logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base,
  output logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride,
  output logic                                 l2_inv_req,
  input  logic                                 l2_busy,
  input  logic                                 read_error_seen
);

  // Parser
  logic              packet_valid;
  logic [3:0]        packet_status;
  logic [63:0]       packet_header;
  logic [15:0][63:0] packet_payload;
  logic              packet_taken;

  mc_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .port_en(port_en),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_ready(cmd_ready),
    .l2_busy(l2_busy),
    .packet_valid(packet_valid),
    .packet_status(packet_status),
    .packet_header(packet_header),
    .packet_payload(packet_payload),
    .packet_taken(packet_taken)
  );

  // Completion queue
  localparam int QUEUE_W = 55;

  logic        queue_push;
  logic [QUEUE_W-1:0] queue_push_data;
  logic        queue_pop;
  logic        queue_valid;
  logic [QUEUE_W-1:0] queue_head;
  logic [4:0]  queue_count;
  logic        merge_idle;

  mc_front_fifo #(
    .WIDTH(QUEUE_W),
    .DEPTH(16)
  ) u_completion_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data(queue_push_data),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_head),
    .count(queue_count),
    .count_next()
  );

  // Dispatcher
  mc_dispatch #(
    .QUEUE_W(QUEUE_W)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_status(packet_status),
    .packet_header(packet_header),
    .packet_payload(packet_payload),
    .packet_taken(packet_taken),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .l2_inv_req(l2_inv_req),
    .l2_busy(l2_busy),
    .read_error_seen(read_error_seen),
    .queue_push(queue_push),
    .queue_data(queue_push_data),
    .queue_count(queue_count),
    .merge_idle(merge_idle)
  );

  // Merge
  mc_merge #(
    .QUEUE_W(QUEUE_W)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .port_en(port_en),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_data(queue_head),
    .queue_pop(queue_pop),
    .merge_idle(merge_idle),
    .ipred_valid(ipred_valid),
    .ipred_data(ipred_data),
    .ipred_last(ipred_last),
    .ipred_err(ipred_err),
    .ipred_ready(ipred_ready),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_resp(pred_resp),
    .pred_ready(pred_ready)
  );

endmodule
