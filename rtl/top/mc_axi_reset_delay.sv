// Delayed pointer reset

module mc_axi_reset_delay #(
  parameter int CYCLES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic delayed_rst_n
);

  logic [CYCLES-1:0] history;

  // Record the last few reset samples
  always_ff @(posedge clk) begin
    history <= {history[CYCLES-2:0], rst_n};
  end

  // Assert late, release with the bridge reset
  assign delayed_rst_n = rst_n | (|history);

endmodule
