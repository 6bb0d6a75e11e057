// RVT clock gate of the scan check

// The layout flow gives every clock gate the RVT master. It behaves as the
// LVT gate, whose model the testbench's macro folder holds, so the scan
// check runs both from that one model.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L u_gate (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
