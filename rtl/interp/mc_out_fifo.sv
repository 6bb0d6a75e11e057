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

  // Arm the checks once reset has acted
  // Reset shifts zeros into the history, so the checks arm only after twelve
  // reset cycles in a row. Gating by the reset alone lets a random start state
  // fire them before reset has reached the units around this one.
  logic [11:0] reset_history;
  logic        checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_history <= {reset_history[10:0], 1'b0};
    end
  end

  assign checks_on = rst_n && (reset_history == '0);

  localparam int PTR_W = $clog2(DEPTH);

  // Track pointers with a wrap bit
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic empty;
  logic full;
  logic pop;

  assign empty = (write_ptr == read_ptr);
  assign full = (write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]});

  // ipred_ready only enables the pop, to keep the port path short
  assign pop = !empty & (ipred_ready | !ipred_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      credit_return <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(beat_valid && full)) else $error("output FIFO written when full");
    end
  end

  // Store beats, one clock gate an entry
  logic [DEPTH-1:0][65:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk;
    logic [65:0] stored;

    mc_clock_gate u_gate (
      .clk(clk),
      .enable((beat_valid & (write_ptr[PTR_W-1:0] == PTR_W'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= {beat_err, beat_last, beat_data};
    end

    assign entry[e] = stored;
  end

  // Load the output register
  logic out_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ipred_valid <= 1'b0;
    end else if (pop) begin
      ipred_valid <= 1'b1;
    end else if (ipred_ready) begin
      ipred_valid <= 1'b0;
    end
  end

  mc_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_gclk)
  );

  // Clear the flags, because the entries hold no reset value
  always_ff @(posedge out_gclk) begin
    if (!rst_n) begin
      ipred_err <= 1'b0;
      ipred_last <= 1'b0;
    end else begin
      {ipred_err, ipred_last} <= entry[read_ptr[PTR_W-1:0]][65:64];
    end
  end

  always_ff @(posedge out_gclk) begin
    ipred_data <= entry[read_ptr[PTR_W-1:0]][63:0];
  end

  // Report an empty FIFO
  assign idle = empty && !ipred_valid;

endmodule
