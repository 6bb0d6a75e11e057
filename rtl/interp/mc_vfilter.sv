// Vertical filter

module mc_vfilter
  import mc_pkg::*;
#(
  parameter int WIDTH = HFILTER_WIDTH
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Horizontal filter samples
  input  logic                  hout_valid,
  input  logic [WIDTH*16-1:0]   hout_data,
  input  logic [2:0]            hout_column,
  input  logic [3:0]            hout_row,
  input  logic                  hout_err,
  input  logic [63:0]           hout_vtaps,
  input  logic                  hout_round,

  // Output beats
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  output logic                  beat_last,
  output logic                  beat_err,

  // Status
  output logic                  idle
);

endmodule
