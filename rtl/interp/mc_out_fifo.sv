// Prediction output FIFO

module mc_out_fifo #(
  parameter int DEPTH = 16
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats from the vertical filter
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_err,

  // Credit to the horizontal filter
  output logic        credit_return,

  // Prediction port
  output logic        ipred_valid,
  output logic [63:0] ipred_data,
  output logic        ipred_last,
  output logic        ipred_err,
  input  logic        ipred_ready,

  // Status
  output logic        idle
);

endmodule
