// Interpolation partition

module mc_interp
  import mc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Block command
  input  logic                 blk_valid,
  input  logic [BLK_W-1:0]     blk_data,
  output logic                 blk_ready,

  // L2 request
  output logic                 l2req_valid,
  output logic [L2_TILE_W-1:0] l2req_tile,
  output logic [L1_LINE_W-1:0] l2req_id,
  input  logic                 l2req_ready,

  // L2 response
  input  logic                 l2rsp_valid,
  input  logic [L1_LINE_W-1:0] l2rsp_id,
  input  logic                 l2rsp_beat,
  input  logic [255:0]         l2rsp_data,
  input  logic                 l2rsp_err,

  // Prediction
  output logic                 ipred_valid,
  output logic [63:0]          ipred_data,
  output logic                 ipred_last,
  output logic                 ipred_err,
  input  logic                 ipred_ready
);

endmodule
