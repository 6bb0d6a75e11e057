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

  localparam int STEPS = 8 / WIDTH;
  localparam int SPAN = WIDTH + 7;
  localparam int HELD = 15 - WIDTH;
  localparam int GROUP_W = (STEPS > 1) ? $clog2(STEPS) : 1;
  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // Accept rows
  logic accept;
  logic busy;
  logic [GROUP_W-1:0] step;
  logic issue;

  assign accept = row_valid & row_ready;
  assign issue = accept | busy;

  // Count the beats a row places in the output FIFO
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_next;
  logic [CREDIT_W-1:0] row_beats;
  logic busy_next;

  always_comb begin
    row_beats = '0;
    if (row_err) begin
      row_beats = CREDIT_W'(1);
    end else if (row_index >= 4'd7) begin
      row_beats = CREDIT_W'(2);
    end
  end

  always_comb begin
    credit_next = credit;
    if (accept) begin
      credit_next = credit_next - row_beats;
    end
    if (credit_return) begin
      credit_next = credit_next + CREDIT_W'(1);
    end
  end

  always_comb begin
    busy_next = busy;
    if (accept) begin
      busy_next = (STEPS > 1) && !row_err;
    end else if (busy) begin
      busy_next = (step != GROUP_W'(STEPS - 1));
    end
  end

  // Offer ready only with room for the largest row, so the choice does not depend on the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(FIFO_DEPTH);
      busy <= 1'b0;
      step <= '0;
      row_ready <= 1'b0;
    end else begin
      credit <= credit_next;
      busy <= busy_next;
      row_ready <= !busy_next && (credit_next >= CREDIT_W'(2));
      if (accept) begin
        step <= GROUP_W'(1);
      end else if (busy) begin
        step <= step + GROUP_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (credit <= CREDIT_W'(FIFO_DEPTH)) else $error("hfilter credit above FIFO depth");
      assert (!(credit_return && credit == CREDIT_W'(FIFO_DEPTH))) else $error("hfilter credit returned with none out");
    end
  end

  // Hold the rest of the row and shift it one group a cycle
  logic held_gclk;
  logic [HELD-1:0][9:0] held;

  mc_clock_gate u_held_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    for (int lane = 0; lane < HELD; lane++) begin
      if (busy) begin
        held[lane] <= (lane + WIDTH < HELD) ? held[(lane + WIDTH) % HELD] : 10'd0;
      end else begin
        held[lane] <= row_samples[10 * (lane + WIDTH) +: 10];
      end
    end
  end

  // Hold the row attributes
  logic attr_gclk;
  logic [63:0] htaps;
  logic round_mode;
  logic [3:0] held_row;

  mc_clock_gate u_attr_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(attr_gclk)
  );

  always_ff @(posedge attr_gclk) begin
    htaps <= row_htaps;
    round_mode <= row_round;
    held_row <= row_index;
  end

  // Keep the vertical taps from row 7, which outlive the block's last row in the vertical filter
  logic block_gclk;
  logic block_load;

  assign block_load = accept & !row_err & (row_index == 4'd7);

  mc_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(block_gclk)
  );

  always_ff @(posedge block_gclk) begin
    hout_vtaps <= row_vtaps;
    hout_round <= row_round;
  end

  // Select the operands of this cycle's group
  logic [SPAN-1:0][9:0] lanes;
  logic [63:0] taps;

  always_comb begin
    for (int lane = 0; lane < SPAN; lane++) begin
      lanes[lane] = busy ? held[lane] : row_samples[10 * lane +: 10];
    end
    taps = busy ? htaps : row_htaps;
  end

  // Multiply
  logic s1_valid;
  logic s1_err;
  logic s1_round;
  logic [3:0] s1_row;
  logic [GROUP_W-1:0] s1_group;
  logic s1_gclk;
  logic signed [17:0] product [WIDTH][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  mc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_err <= busy ? 1'b0 : row_err;
    s1_round <= busy ? round_mode : row_round;
    s1_row <= busy ? held_row : row_index;
    s1_group <= busy ? step : '0;
    for (int w = 0; w < WIDTH; w++) begin
      for (int k = 0; k < 8; k++) begin
        product[w][k] <= $signed({1'b0, lanes[w + k]}) * $signed(taps[8 * k +: 8]);
      end
    end
  end

  // Add the products in fours
  logic s2_valid;
  logic s2_err;
  logic s2_round;
  logic [3:0] s2_row;
  logic [GROUP_W-1:0] s2_group;
  logic s2_gclk;
  logic signed [19:0] partial [WIDTH][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  mc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_err <= s1_err;
    s2_round <= s1_round;
    s2_row <= s1_row;
    s2_group <= s1_group;
    for (int w = 0; w < WIDTH; w++) begin
      for (int half = 0; half < 2; half++) begin
        partial[w][half] <= 20'(product[w][4 * half])
                          + 20'(product[w][4 * half + 1])
                          + 20'(product[w][4 * half + 2])
                          + 20'(product[w][4 * half + 3]);
      end
    end
  end

  // Add the two halves
  logic s3_valid;
  logic s3_err;
  logic s3_round;
  logic [3:0] s3_row;
  logic [GROUP_W-1:0] s3_group;
  logic s3_gclk;
  logic signed [20:0] sum [WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  mc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_err <= s2_err;
    s3_round <= s2_round;
    s3_row <= s2_row;
    s3_group <= s2_group;
    for (int w = 0; w < WIDTH; w++) begin
      sum[w] <= 21'(partial[w][0]) + 21'(partial[w][1]);
    end
  end

  // Round and saturate
  logic hout_gclk;
  logic [GROUP_W-1:0] hout_group;
  logic [WIDTH*16-1:0] saturated;

  always_comb begin
    for (int w = 0; w < WIDTH; w++) begin
      logic signed [18:0] scaled;
      scaled = 19'((sum[w] + 21'({s3_round, 1'b0})) >>> 2);
      if (scaled > 19'sd32767) begin
        saturated[16 * w +: 16] = 16'h7fff;
      end else if (scaled < -19'sd32768) begin
        saturated[16 * w +: 16] = 16'h8000;
      end else begin
        saturated[16 * w +: 16] = scaled[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      hout_first <= 1'b0;
    end else begin
      hout_valid <= s3_valid;
      hout_first <= s3_valid && !s3_err && (s3_group == '0);
    end
  end

  mc_clock_gate u_hout_gate (
    .clk(clk),
    .enable(s3_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hout_gclk)
  );

  always_ff @(posedge hout_gclk) begin
    hout_err <= s3_err;
    hout_row <= s3_row;
    hout_group <= s3_group;
    hout_data <= saturated;
  end

  assign hout_column = 3'(hout_group * WIDTH);

  // Report an empty pipeline
  assign idle = !busy && !s1_valid && !s2_valid && !s3_valid && !hout_valid;

endmodule
