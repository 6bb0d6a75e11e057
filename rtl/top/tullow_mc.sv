// Tullow-MC motion compensation engine

module tullow_mc
  import mc_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Commands
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  input  logic         cmd_last,
  output logic         cmd_ready,

  // Prediction
  output logic         pred_valid,
  output logic [63:0]  pred_data,
  output logic         pred_last,
  output logic         pred_resp,
  input  logic         pred_ready,

  // AXI4 read address
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic core_rst_tree_n;
  logic core_port_en;
  logic fabric_rst_tree_n;
  logic fabric_port_en;
  logic bridge_pin_n;
  logic bridge_core_rst_n;
  logic bridge_fabric_rst_n;
  logic bridge_core_port_en;
  logic bridge_fabric_port_en;

  mc_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_tree_n),
    .port_en(core_port_en)
  );

  mc_reset_sync u_fabric_rst_sync (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_n),
    .rst_n(fabric_rst_tree_n),
    .port_en(fabric_port_en)
  );

  // Bridge FIFOs reset on either pin, synchronized in each domain
  assign bridge_pin_n = core_rst_n & fabric_rst_n;

  mc_reset_sync u_bridge_core_rst_sync (
    .clk(core_clk),
    .async_rst_n(bridge_pin_n),
    .rst_n(bridge_core_rst_n),
    .port_en(bridge_core_port_en)
  );

  mc_reset_sync u_bridge_fabric_rst_sync (
    .clk(fabric_clk),
    .async_rst_n(bridge_pin_n),
    .rst_n(bridge_fabric_rst_n),
    .port_en(bridge_fabric_port_en)
  );

  // Partition resets, one register each
  logic [NUM_PARTITIONS-1:0] interp_rst_n;

  always_ff @(posedge core_clk) begin
    interp_rst_n <= {NUM_PARTITIONS{core_rst_tree_n}};
  end

  // Partition interconnect
  logic [NUM_PARTITIONS-1:0]                blk_valid;
  logic [NUM_PARTITIONS-1:0][BLK_W-1:0]     blk_data;
  logic [NUM_PARTITIONS-1:0]                blk_ready;
  logic [NUM_PARTITIONS-1:0]                l2req_valid;
  logic [NUM_PARTITIONS-1:0][L2_TILE_W-1:0] l2req_tile;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2req_id;
  logic [NUM_PARTITIONS-1:0]                l2req_ready;
  logic [NUM_PARTITIONS-1:0]                l2rsp_valid;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2rsp_id;
  logic [NUM_PARTITIONS-1:0]                l2rsp_beat;
  logic [NUM_PARTITIONS-1:0][255:0]         l2rsp_data;
  logic [NUM_PARTITIONS-1:0]                l2rsp_err;
  logic [NUM_PARTITIONS-1:0]                ipred_valid;
  logic [NUM_PARTITIONS-1:0][63:0]          ipred_data;
  logic [NUM_PARTITIONS-1:0]                ipred_last;
  logic [NUM_PARTITIONS-1:0]                ipred_err;
  logic [NUM_PARTITIONS-1:0]                ipred_ready;

  // Dispatcher to L2
  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base;
  logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride;
  logic                                 l2_inv_req;
  logic                                 l2_busy;
  logic                                 read_error_seen;

  // L2 to AXI read master
  logic                   miss_valid;
  logic                   miss_ready;
  logic [LINE_ADDR_W-1:0] miss_addr;
  logic                   fill_valid;
  logic [127:0]           fill_data;
  logic                   fill_err;

  // Front end, dispatch and merge
  mc_front u_front (
    .clk(core_clk),
    .rst_n(core_rst_tree_n),
    .port_en(core_port_en),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cmd_ready(cmd_ready),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_resp(pred_resp),
    .pred_ready(pred_ready),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .ipred_valid(ipred_valid),
    .ipred_data(ipred_data),
    .ipred_last(ipred_last),
    .ipred_err(ipred_err),
    .ipred_ready(ipred_ready),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .l2_inv_req(l2_inv_req),
    .l2_busy(l2_busy),
    .read_error_seen(read_error_seen)
  );

  // Shared L2 and crossbar
  mc_l2 u_l2 (
    .clk(core_clk),
    .rst_n(core_rst_tree_n),
    .bridge_rst_n(bridge_core_rst_n),
    .scan_en(scan_en),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .l2rsp_valid(l2rsp_valid),
    .l2rsp_id(l2rsp_id),
    .l2rsp_beat(l2rsp_beat),
    .l2rsp_data(l2rsp_data),
    .l2rsp_err(l2rsp_err),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .inv_req(l2_inv_req),
    .busy(l2_busy),
    .read_error_seen(read_error_seen),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(fill_err)
  );

  // AXI read master and fill FIFO
  mc_axi_rd u_axi_rd (
    .core_clk(core_clk),
    .core_rst_n(core_rst_tree_n),
    .core_bridge_rst_n(bridge_core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_tree_n),
    .fabric_bridge_rst_n(bridge_fabric_rst_n),
    .fabric_port_en(fabric_port_en),
    .fabric_pin_n(fabric_rst_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Interpolation partitions
  mc_interp u_interp0 (
    .core_clk(core_clk),
    .rst_n(interp_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .blk_valid(blk_valid[0]),
    .blk_data(blk_data[0]),
    .blk_ready(blk_ready[0]),
    .l2req_valid(l2req_valid[0]),
    .l2req_tile(l2req_tile[0]),
    .l2req_id(l2req_id[0]),
    .l2req_ready(l2req_ready[0]),
    .l2rsp_valid(l2rsp_valid[0]),
    .l2rsp_id(l2rsp_id[0]),
    .l2rsp_beat(l2rsp_beat[0]),
    .l2rsp_data(l2rsp_data[0]),
    .l2rsp_err(l2rsp_err[0]),
    .ipred_valid(ipred_valid[0]),
    .ipred_data(ipred_data[0]),
    .ipred_last(ipred_last[0]),
    .ipred_err(ipred_err[0]),
    .ipred_ready(ipred_ready[0])
  );

  mc_interp u_interp1 (
    .core_clk(core_clk),
    .rst_n(interp_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .blk_valid(blk_valid[1]),
    .blk_data(blk_data[1]),
    .blk_ready(blk_ready[1]),
    .l2req_valid(l2req_valid[1]),
    .l2req_tile(l2req_tile[1]),
    .l2req_id(l2req_id[1]),
    .l2req_ready(l2req_ready[1]),
    .l2rsp_valid(l2rsp_valid[1]),
    .l2rsp_id(l2rsp_id[1]),
    .l2rsp_beat(l2rsp_beat[1]),
    .l2rsp_data(l2rsp_data[1]),
    .l2rsp_err(l2rsp_err[1]),
    .ipred_valid(ipred_valid[1]),
    .ipred_data(ipred_data[1]),
    .ipred_last(ipred_last[1]),
    .ipred_err(ipred_err[1]),
    .ipred_ready(ipred_ready[1])
  );

  mc_interp u_interp2 (
    .core_clk(core_clk),
    .rst_n(interp_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .blk_valid(blk_valid[2]),
    .blk_data(blk_data[2]),
    .blk_ready(blk_ready[2]),
    .l2req_valid(l2req_valid[2]),
    .l2req_tile(l2req_tile[2]),
    .l2req_id(l2req_id[2]),
    .l2req_ready(l2req_ready[2]),
    .l2rsp_valid(l2rsp_valid[2]),
    .l2rsp_id(l2rsp_id[2]),
    .l2rsp_beat(l2rsp_beat[2]),
    .l2rsp_data(l2rsp_data[2]),
    .l2rsp_err(l2rsp_err[2]),
    .ipred_valid(ipred_valid[2]),
    .ipred_data(ipred_data[2]),
    .ipred_last(ipred_last[2]),
    .ipred_err(ipred_err[2]),
    .ipred_ready(ipred_ready[2])
  );

  mc_interp u_interp3 (
    .core_clk(core_clk),
    .rst_n(interp_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .blk_valid(blk_valid[3]),
    .blk_data(blk_data[3]),
    .blk_ready(blk_ready[3]),
    .l2req_valid(l2req_valid[3]),
    .l2req_tile(l2req_tile[3]),
    .l2req_id(l2req_id[3]),
    .l2req_ready(l2req_ready[3]),
    .l2rsp_valid(l2rsp_valid[3]),
    .l2rsp_id(l2rsp_id[3]),
    .l2rsp_beat(l2rsp_beat[3]),
    .l2rsp_data(l2rsp_data[3]),
    .l2rsp_err(l2rsp_err[3]),
    .ipred_valid(ipred_valid[3]),
    .ipred_data(ipred_data[3]),
    .ipred_last(ipred_last[3]),
    .ipred_err(ipred_err[3]),
    .ipred_ready(ipred_ready[3])
  );

  // Top's own chains are stitched after synthesis
  assign scan_out[3:0] = 4'b0000;

endmodule
