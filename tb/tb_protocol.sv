// Port protocol and reset checkers

module tb_protocol
  import tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         cmd_ready,
  input  logic         pred_valid,
  input  logic [63:0]  pred_data,
  input  logic         pred_last,
  input  logic         pred_resp,
  input  logic         pred_ready,

  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic         axi_rvalid,
  input  logic         axi_rready
);

  // ARVALID is low at every fabric edge while fabric_rst_n is low, because AXI4 asks a master for that during
  // reset and the interconnect port is reset with the pin. The other ports close by the fourth edge after a pin
  // falls. The fabric port enable rises five edges after the pin rises (two synchronizer stages, the tree register
  // and two port enable stages), and the core ports stay closed while the L2 tags are cleared. The fabric reset
  // tree acts on the fifth edge with the pin low, so the AR address register holds its reset value from the
  // seventh on, whichever side of the edge it is sampled.
  localparam int CLOSED_BY_EDGE = 4;
  localparam int FABRIC_OPEN_EDGE = 6;
  localparam int CORE_OPEN_EDGE = 129;
  localparam int FABRIC_TREE_RESET_EDGE = 7;

  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  bit core_started = 0;
  bit fabric_started = 0;

  // Figures printed at the end
  int core_closed_edges = 0;
  int fabric_closed_edges = 0;
  int core_releases = 0;
  int fabric_releases = 0;

  logic pred_waiting = 0;
  logic [65:0] pred_held;
  logic ar_waiting = 0;
  logic [63:0] ar_held;

  // Core domain
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_high_edges > 0)
        core_releases++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= CLOSED_BY_EDGE)
      core_started = 1;

    // Check closed ports during and after reset
    if (core_low_edges >= CLOSED_BY_EDGE || core_started && core_high_edges >= 1 && core_high_edges < CORE_OPEN_EDGE)
    begin
      core_closed_edges++;
      if (cmd_ready !== 1'b0)
        tb_fail($sformatf("cmd_ready is %b while the core domain is in reset", cmd_ready));
      if (pred_valid !== 1'b0)
        tb_fail($sformatf("pred_valid is %b while the core domain is in reset", pred_valid));
    end

    // Check known control outputs
    if (core_started) begin
      if ($isunknown(cmd_ready) || $isunknown(pred_valid))
        tb_fail("cmd_ready or pred_valid unknown after reset");
      if (pred_valid === 1'b1 && ($isunknown(pred_last) || $isunknown(pred_resp) || $isunknown(pred_data)))
        tb_fail("pred_last, pred_resp or pred_data unknown while pred_valid");
    end

    // Check pred held until taken, unless the core reset took it away
    if (pred_waiting && core_rst_n) begin
      if (pred_valid !== 1'b1)
        tb_fail("pred_valid withdrawn before pred_ready");
      else if ({pred_resp, pred_last, pred_data} !== pred_held)
        tb_fail($sformatf("pred beat changed while waiting: %h to %h", pred_held, {pred_resp, pred_last, pred_data}));
    end
    pred_waiting = pred_valid === 1'b1 && pred_ready !== 1'b1 && core_rst_n;
    pred_held = {pred_resp, pred_last, pred_data};
  end

  // Fabric domain
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      if (fabric_high_edges > 0)
        fabric_releases++;
      fabric_high_edges = 0;
    end else begin
      fabric_high_edges++;
      fabric_low_edges = 0;
    end
    if (fabric_low_edges >= CLOSED_BY_EDGE)
      fabric_started = 1;

    // Check ARVALID low throughout the fabric reset, power-up included
    if (!fabric_rst_n && axi_arvalid !== 1'b0)
      tb_fail($sformatf("axi_arvalid is %b at fabric edge %0d of the fabric reset", axi_arvalid, fabric_low_edges));

    // Check closed ports during and after reset
    if (fabric_low_edges >= CLOSED_BY_EDGE
        || fabric_started && fabric_high_edges >= 1 && fabric_high_edges < FABRIC_OPEN_EDGE) begin
      fabric_closed_edges++;
      if (axi_arvalid !== 1'b0)
        tb_fail($sformatf("axi_arvalid is %b while the fabric domain is in reset", axi_arvalid));
      if (axi_rready !== 1'b0)
        tb_fail($sformatf("axi_rready is %b while the fabric domain is in reset", axi_rready));
    end

    // Check that the gated AR address register takes its reset
    if (fabric_low_edges >= FABRIC_TREE_RESET_EDGE && axi_araddr !== '0)
      tb_fail($sformatf("axi_araddr is %h in the fabric reset", axi_araddr));

    // Check known control outputs
    if (fabric_started) begin
      if ($isunknown(axi_arvalid) || $isunknown(axi_rready))
        tb_fail("axi_arvalid or axi_rready unknown after reset");
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                                              axi_arprot}))
        tb_fail("AR fields unknown while axi_arvalid");
    end

    // Check ARVALID and its address held until ARREADY, which only the fabric reset may cut short
    if (ar_waiting && fabric_rst_n) begin
      if (axi_arvalid !== 1'b1)
        tb_fail("axi_arvalid withdrawn before axi_arready");
      else if ({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot} !== ar_held)
        tb_fail($sformatf("AR changed while waiting, address %h to %h", ar_held[63:24], axi_araddr));
    end
    ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1 && fabric_rst_n;
    ar_held = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
  end

endmodule
