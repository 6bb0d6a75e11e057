// Four-state reset check of the top

`timescale 1ns/1ps

module tb_fourstate_top;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 1.25;
  localparam real FABRIC_PHASE = 0.37;
  localparam int RESET_FABRIC_CYCLES = 16;
  localparam int RESET_EFFECT_EDGES = 8;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         cmd_ready;
  logic         pred_valid;
  logic [63:0]  pred_data;
  logic         pred_last;
  logic         pred_resp;
  logic         pred_ready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic         axi_rready;
  logic [19:0]  scan_out;

  int run_cycles = 400;
  int ready = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  int core_errors = 0;
  int fabric_errors = 0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  bit cmd_ready_seen = 1'b0;

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Idle inputs
  initial begin
    void'($value$plusargs("ready=%d", ready));
    void'($value$plusargs("cycles=%d", run_cycles));
  end

  assign pred_ready = ready != 0;
  assign axi_arready = ready != 0;

  tullow_mc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cmd_valid(1'b0),
    .cmd_data(64'd0),
    .cmd_last(1'b0),
    .cmd_ready(cmd_ready),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_last(pred_last),
    .pred_resp(pred_resp),
    .pred_ready(pred_ready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(128'd0),
    .axi_rid(4'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Count edges since the pins fell
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_edges <= fabric_edges + 1;
  end

  // Open each domain's check once the reset has reached every register
  // The longest path is two synchronizer stages, the delay flop, the tree
  // root, the partition register at the top, the partition's own register and
  // the control register itself: seven edges, so checking starts after the eighth.
  always @(posedge core_clk) begin
    if (core_edges == RESET_EFFECT_EDGES - 1 && !core_checking) begin
      core_checking <= 1'b1;
      $display("[%0.3f ns] core_clk checks open, %0d edges after the pins fell", $realtime, RESET_EFFECT_EDGES);
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_edges == RESET_EFFECT_EDGES - 1 && !fabric_checking) begin
      fabric_checking <= 1'b1;
      $display("[%0.3f ns] fabric_clk checks open, %0d edges after the pins fell", $realtime, RESET_EFFECT_EDGES);
    end
  end

  // Check settled outputs before every edge of either clock
  // Values are taken just before the edge, so every stable interval of a
  // zero-delay run is seen once and no update inside a time step is.
  core_known: assert property (@(core_clk or fabric_clk) core_checking |-> !$isunknown({cmd_ready, pred_valid, pred_last, pred_resp}))
    else begin
      if (core_errors < 10) begin
        $error("FAIL core outputs unknown: cmd_ready=%b pred_valid=%b pred_last=%b pred_resp=%b",
               $sampled(cmd_ready), $sampled(pred_valid), $sampled(pred_last), $sampled(pred_resp));
      end
      core_errors++;
    end

  fabric_known: assert property (@(core_clk or fabric_clk) fabric_checking |-> !$isunknown({axi_arvalid, axi_rready}))
    else begin
      if (fabric_errors < 10) begin
        $error("FAIL fabric outputs unknown: axi_arvalid=%b axi_rready=%b", $sampled(axi_arvalid), $sampled(axi_rready));
      end
      fabric_errors++;
    end

  // Note when the command port opens
  always @(posedge core_clk) begin
    if (cmd_ready === 1'b1 && !cmd_ready_seen) begin
      cmd_ready_seen <= 1'b1;
      $display("[%0.3f ns] cmd_ready rises", $realtime);
    end
  end

  // Reset, release and idle run
  initial begin
    $display("[%0.3f ns] both resets asserted from an all-X start, ready inputs %0d", $realtime, ready);
    #(RESET_FABRIC_CYCLES * FABRIC_PERIOD);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("[%0.3f ns] both resets released after %0d fabric_clk cycles", $realtime, RESET_FABRIC_CYCLES);
    repeat (run_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);

    if (!core_checking || !fabric_checking) begin
      $error("FAIL checks never opened");
      core_errors++;
    end
    if (core_errors + fabric_errors == 0) begin
      $display("FOURSTATE PASS tullow_mc: %0d core_clk cycles after release, no unknown control output", run_cycles);
    end else begin
      $display("FOURSTATE FAIL tullow_mc: %0d core and %0d fabric samples with unknown control outputs", core_errors, fabric_errors);
    end
    $finish;
  end

endmodule
