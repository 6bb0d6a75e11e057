// Shared L2 cache

module mc_l2
  import mc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bridge_rst_n,
  input  logic                                 scan_en,

  // Partition requests
  input  logic [NUM_PARTITIONS-1:0]                l2req_valid,
  input  logic [NUM_PARTITIONS-1:0][L2_TILE_W-1:0] l2req_tile,
  input  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2req_id,
  output logic [NUM_PARTITIONS-1:0]                l2req_ready,

  // Partition responses
  output logic [NUM_PARTITIONS-1:0]                l2rsp_valid,
  output logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2rsp_id,
  output logic [NUM_PARTITIONS-1:0]                l2rsp_beat,
  output logic [NUM_PARTITIONS-1:0][255:0]         l2rsp_data,
  output logic [NUM_PARTITIONS-1:0]                l2rsp_err,

  // Configuration and status
  input  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base,
  input  logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride,
  input  logic                                 inv_req,
  output logic                                 busy,
  output logic                                 read_error_seen,

  // AXI read master
  output logic                                 miss_valid,
  input  logic                                 miss_ready,
  output logic [LINE_ADDR_W-1:0]               miss_addr,
  input  logic                                 fill_valid,
  input  logic [127:0]                         fill_data,
  input  logic                                 fill_err
);

  logic                 fill_write;
  logic [2:0]           fill_bank;
  logic [7:0]           fill_addr;
  logic [127:0]         fill_row;
  logic                 read0_valid;
  logic                 read0_group;
  logic [7:0]           read0_addr;
  logic [1:0]           read0_port;
  logic [L1_LINE_W-1:0] read0_id;
  logic                 read0_err;
  logic                 read1_valid;
  logic                 read1_group;
  logic [7:0]           read1_addr;
  logic [1:0]           read1_port;
  logic [L1_LINE_W-1:0] read1_id;
  logic                 read1_err;
  logic                 read1_direct;
  logic [3:0]           read1_launch;
  logic [3:0]           cycle_count;

  // Tag pipeline, misses and fills
  mc_l2_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .bridge_rst_n(bridge_rst_n),
    .scan_en(scan_en),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .inv_req(inv_req),
    .busy(busy),
    .read_error_seen(read_error_seen),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .fill_write(fill_write),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .fill_row(fill_row),
    .read0_valid(read0_valid),
    .read0_group(read0_group),
    .read0_addr(read0_addr),
    .read0_port(read0_port),
    .read0_id(read0_id),
    .read0_err(read0_err),
    .read1_valid(read1_valid),
    .read1_group(read1_group),
    .read1_addr(read1_addr),
    .read1_port(read1_port),
    .read1_id(read1_id),
    .read1_err(read1_err),
    .read1_direct(read1_direct),
    .read1_launch(read1_launch),
    .cycle_count(cycle_count)
  );

  // Data banks and response crossbar
  mc_l2_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_write(fill_write),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .fill_data(fill_row),
    .read0_valid(read0_valid),
    .read0_group(read0_group),
    .read0_addr(read0_addr),
    .read0_port(read0_port),
    .read0_id(read0_id),
    .read0_err(read0_err),
    .read1_valid(read1_valid),
    .read1_group(read1_group),
    .read1_addr(read1_addr),
    .read1_port(read1_port),
    .read1_id(read1_id),
    .read1_err(read1_err),
    .read1_direct(read1_direct),
    .read1_launch(read1_launch),
    .cycle_count(cycle_count),
    .l2rsp_valid(l2rsp_valid),
    .l2rsp_id(l2rsp_id),
    .l2rsp_beat(l2rsp_beat),
    .l2rsp_data(l2rsp_data),
    .l2rsp_err(l2rsp_err)
  );

endmodule
