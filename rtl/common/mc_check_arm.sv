// Assertion enable after reset

module mc_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  logic [11:0] reset_history;

  // Arm after twelve reset cycles in a row
  // From a random start state the reset tree and the units around this one
  // hold arbitrary values until reset has reached them all, so a check gated
  // by its own reset alone can fire on the first edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_history <= {reset_history[10:0], 1'b0};
    end
  end

  assign armed = rst_n && (reset_history == '0);

endmodule
