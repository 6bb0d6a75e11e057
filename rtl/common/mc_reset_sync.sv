// Reset synchronizer with port enable

module mc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n,
  output logic port_en
);

  logic stage1;
  logic stage2;
  logic delay1;
  logic delay2;
  logic rst_n_q;
  logic port_en_q;

  // Synchronize both edges of the pin
  // Assertion is sampled by two flops like any asynchronous input, so no
  // register behind this block sees the raw fall inside its setup window.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Order port enable around the reset tree
  // The port closes one cycle before the tree asserts and opens two cycles
  // after the tree releases, which covers one more register stage per unit.
  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
    rst_n_q <= stage2 | delay1;
    port_en_q <= stage2 & delay1 & delay2;
  end

  assign rst_n = rst_n_q;
  assign port_en = port_en_q;

endmodule
