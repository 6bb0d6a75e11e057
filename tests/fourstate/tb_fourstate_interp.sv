// Four-state reset check of the partition

`timescale 1ns/1ps

module tb_fourstate_interp;
  import mc_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam int RESET_CYCLES = 18;
  localparam int RESET_EFFECT_EDGES = 3;

  logic                 core_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0]           scan_out;
  logic                 blk_ready;
  logic                 l2req_valid;
  logic [L2_TILE_W-1:0] l2req_tile;
  logic [L1_LINE_W-1:0] l2req_id;
  logic                 l2req_ready;
  logic                 ipred_valid;
  logic [63:0]          ipred_data;
  logic                 ipred_last;
  logic                 ipred_err;
  logic                 ipred_ready;

  int run_cycles = 400;
  int ready = 0;
  int edges = 0;
  int errors = 0;
  bit checking = 1'b0;

  // Clock
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Idle inputs
  initial begin
    void'($value$plusargs("ready=%d", ready));
    void'($value$plusargs("cycles=%d", run_cycles));
  end

  assign l2req_ready = ready != 0;
  assign ipred_ready = ready != 0;

  mc_interp dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .blk_valid(1'b0),
    .blk_data('0),
    .blk_ready(blk_ready),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .l2rsp_valid(1'b0),
    .l2rsp_id('0),
    .l2rsp_beat(1'b0),
    .l2rsp_data('0),
    .l2rsp_err(1'b0),
    .ipred_valid(ipred_valid),
    .ipred_data(ipred_data),
    .ipred_last(ipred_last),
    .ipred_err(ipred_err),
    .ipred_ready(ipred_ready)
  );

  // Count edges since the reset fell
  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // Open the check once the reset has reached every register
  // The reset input comes from a register at the top, so the partition's own
  // register and the control register take two edges and checking starts
  // after the third.
  always @(posedge core_clk) begin
    if (edges == RESET_EFFECT_EDGES - 1 && !checking) begin
      checking <= 1'b1;
      $display("[%0.3f ns] checks open, %0d edges after the reset fell", $realtime, RESET_EFFECT_EDGES);
    end
  end

  // Check settled outputs before every clock edge
  outputs_known: assert property (@(core_clk) checking |-> !$isunknown({blk_ready, l2req_valid, ipred_valid, ipred_last, ipred_err}))
    else begin
      if (errors < 10) begin
        $error("FAIL outputs unknown: blk_ready=%b l2req_valid=%b ipred_valid=%b ipred_last=%b ipred_err=%b",
               $sampled(blk_ready), $sampled(l2req_valid), $sampled(ipred_valid), $sampled(ipred_last), $sampled(ipred_err));
      end
      errors++;
    end

  // Reset, release and idle run
  // The reset input is driven like the top's register, just after a rising edge.
  initial begin
    $display("[%0.3f ns] reset asserted from an all-X start, ready inputs %0d", $realtime, ready);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 10.0);
    rst_n = 1'b1;
    $display("[%0.3f ns] reset released after %0d core_clk cycles", $realtime, RESET_CYCLES);
    repeat (run_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);

    if (!checking) begin
      $error("FAIL check never opened");
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS mc_interp: %0d core_clk cycles after release, no unknown control output", run_cycles);
    end else begin
      $display("FOURSTATE FAIL mc_interp: %0d samples with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
