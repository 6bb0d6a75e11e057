// AXI read master and bridge FIFOs

module mc_axi_rd (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_bridge_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_bridge_rst_n,
  input  logic         fabric_port_en,
  input  logic         fabric_pin_n,
  input  logic         scan_en,

  // Misses from the L2
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [33:0]  miss_addr,

  // Fill beats to the L2
  output logic         fill_valid,
  output logic [127:0] fill_data,
  output logic         fill_err,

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
  output logic         axi_rready
);

  // Pointer resets wait three cycles of their own clock, longer than the
  // other side needs to see its bridge reset.
  localparam int POINTER_DELAY = 3;

  logic         request_valid;
  logic         request_pop;
  logic [33:0]  request_addr;
  logic         write_valid;
  logic [127:0] write_data;
  logic         write_err;
  logic         room;

  // Misses into the fabric domain
  mc_axi_req_fifo #(
    .POINTER_DELAY(POINTER_DELAY)
  ) u_req_fifo (
    .core_clk(core_clk),
    .core_bridge_rst_n(core_bridge_rst_n),
    .scan_en(scan_en),
    .push_valid(miss_valid),
    .push_ready(miss_ready),
    .push_addr(miss_addr),
    .fabric_clk(fabric_clk),
    .fabric_bridge_rst_n(fabric_bridge_rst_n),
    .pop_valid(request_valid),
    .pop(request_pop),
    .pop_addr(request_addr)
  );

  // Bursts and beats at the AXI port
  mc_axi_fabric_ctrl u_fabric_ctrl (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fabric_bridge_rst_n(fabric_bridge_rst_n),
    .fabric_port_en(fabric_port_en),
    .fabric_pin_n(fabric_pin_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_pop(request_pop),
    .request_addr(request_addr),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_err(write_err),
    .room(room),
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

  // Beats into the core domain
  mc_axi_fill_fifo #(
    .POINTER_DELAY(POINTER_DELAY)
  ) u_fill_fifo (
    .fabric_clk(fabric_clk),
    .fabric_bridge_rst_n(fabric_bridge_rst_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_err(write_err),
    .room(room),
    .core_clk(core_clk),
    .core_bridge_rst_n(core_bridge_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(fill_err)
  );

endmodule
