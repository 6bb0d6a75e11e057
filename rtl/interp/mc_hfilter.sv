// Horizontal filter

module mc_hfilter
  import mc_pkg::*;
#(
  parameter int WIDTH = HFILTER_WIDTH,
  parameter int FIFO_DEPTH = 16
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Window rows
  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic [149:0]          row_samples,
  input  logic [3:0]            row_index,
  input  logic                  row_err,
  input  logic [63:0]           row_htaps,
  input  logic [63:0]           row_vtaps,
  input  logic                  row_round,

  // Output FIFO credit
  input  logic                  credit_return,

  // Filtered samples
  output logic                  hout_valid,
  output logic [WIDTH*16-1:0]   hout_data,
  output logic [2:0]            hout_column,
  output logic [3:0]            hout_row,
  output logic                  hout_err,
  output logic [63:0]           hout_vtaps,
  output logic                  hout_round,

  // Status
  output logic                  hout_first,
  output logic                  idle
);

endmodule
