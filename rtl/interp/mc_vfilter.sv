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

  localparam int STEPS = 8 / WIDTH;
  localparam int GROUP_W = (STEPS > 1) ? $clog2(STEPS) : 1;
  localparam int PACK = 4 / WIDTH;

  // Decode slot and column group
  logic [2:0] slot;
  logic [GROUP_W-1:0] group;
  logic write;
  logic compute;

  assign slot = hout_row[2:0];
  assign group = GROUP_W'(hout_column / 3'(WIDTH));
  assign write = hout_valid & !hout_err;
  assign compute = hout_valid & (hout_err | (hout_row >= 4'd7));

  // Store row i in slot i mod 8, gated by slot and column group
  logic [7:0][STEPS-1:0][WIDTH*16-1:0] buffer;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar g = 0; g < STEPS; g++) begin : g_group
      logic gclk;
      logic [WIDTH*16-1:0] stored;

      mc_clock_gate u_gate (
        .clk(clk),
        .enable((write & (slot == 3'(s)) & (group == GROUP_W'(g))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gclk)
      );

      always_ff @(posedge gclk) begin
        stored <= hout_data;
      end

      assign buffer[s][g] = stored;
    end
  end

  // Capture operands and taps in slot order
  logic v0_valid;
  logic v0_err;
  logic v0_last;
  logic v0_round;
  logic [1:0] v0_column;
  logic v0_gclk;
  logic signed [15:0] operand [WIDTH][8];
  logic [63:0] slot_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v0_valid <= 1'b0;
    end else begin
      v0_valid <= compute;
    end
  end

  mc_clock_gate u_v0_gate (
    .clk(clk),
    .enable(compute | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(v0_gclk)
  );

  // Rotate the taps, since slot s holds row r + k for tap k = (s - slot - 1) mod 8
  logic [63:0] rotated_taps;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] k;
      k = 3'(s) + 3'd7 - slot;
      rotated_taps[8 * s +: 8] = hout_vtaps[8 * k +: 8];
    end
  end

  always_ff @(posedge v0_gclk) begin
    v0_err <= hout_err;
    v0_last <= hout_err | ((hout_row == 4'd14) & (hout_column == 3'(8 - WIDTH)));
    v0_round <= hout_round;
    v0_column <= hout_column[1:0];
    slot_taps <= rotated_taps;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < WIDTH; w++) begin
        if (s == int'(slot)) begin
          operand[w][s] <= hout_data[16 * w +: 16];
        end else begin
          operand[w][s] <= buffer[s][group][16 * w +: 16];
        end
      end
    end
  end

  // Multiply
  logic v1_valid;
  logic v1_err;
  logic v1_last;
  logic v1_round;
  logic [1:0] v1_column;
  logic v1_gclk;
  logic signed [23:0] product [WIDTH][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= v0_valid;
    end
  end

  mc_clock_gate u_v1_gate (
    .clk(clk),
    .enable(v0_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(v1_gclk)
  );

  always_ff @(posedge v1_gclk) begin
    v1_err <= v0_err;
    v1_last <= v0_last;
    v1_round <= v0_round;
    v1_column <= v0_column;
    for (int w = 0; w < WIDTH; w++) begin
      for (int s = 0; s < 8; s++) begin
        product[w][s] <= operand[w][s] * $signed(slot_taps[8 * s +: 8]);
      end
    end
  end

  // Add the products in fours
  logic v2_valid;
  logic v2_err;
  logic v2_last;
  logic v2_round;
  logic [1:0] v2_column;
  logic v2_gclk;
  logic signed [25:0] partial [WIDTH][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
    end
  end

  mc_clock_gate u_v2_gate (
    .clk(clk),
    .enable(v1_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(v2_gclk)
  );

  always_ff @(posedge v2_gclk) begin
    v2_err <= v1_err;
    v2_last <= v1_last;
    v2_round <= v1_round;
    v2_column <= v1_column;
    for (int w = 0; w < WIDTH; w++) begin
      for (int half = 0; half < 2; half++) begin
        partial[w][half] <= 26'(product[w][4 * half])
                          + 26'(product[w][4 * half + 1])
                          + 26'(product[w][4 * half + 2])
                          + 26'(product[w][4 * half + 3]);
      end
    end
  end

  // Add the two halves
  logic v3_valid;
  logic v3_err;
  logic v3_last;
  logic v3_round;
  logic [1:0] v3_column;
  logic v3_gclk;
  logic signed [26:0] sum [WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3_valid <= 1'b0;
    end else begin
      v3_valid <= v2_valid;
    end
  end

  mc_clock_gate u_v3_gate (
    .clk(clk),
    .enable(v2_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(v3_gclk)
  );

  always_ff @(posedge v3_gclk) begin
    v3_err <= v2_err;
    v3_last <= v2_last;
    v3_round <= v2_round;
    v3_column <= v2_column;
    for (int w = 0; w < WIDTH; w++) begin
      sum[w] <= 27'(partial[w][0]) + 27'(partial[w][1]);
    end
  end

  // Round and saturate
  logic v4_valid;
  logic v4_err;
  logic v4_last;
  logic [1:0] v4_column;
  logic v4_gclk;
  logic [WIDTH*16-1:0] saturated;
  logic [WIDTH*16-1:0] v4_data;

  always_comb begin
    for (int w = 0; w < WIDTH; w++) begin
      logic signed [20:0] scaled;
      scaled = 21'((sum[w] + 27'({v3_round, 5'd0})) >>> 6);
      if (scaled > 21'sd32767) begin
        saturated[16 * w +: 16] = 16'h7fff;
      end else if (scaled < -21'sd32768) begin
        saturated[16 * w +: 16] = 16'h8000;
      end else begin
        saturated[16 * w +: 16] = scaled[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4_valid <= 1'b0;
    end else begin
      v4_valid <= v3_valid;
    end
  end

  mc_clock_gate u_v4_gate (
    .clk(clk),
    .enable(v3_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(v4_gclk)
  );

  always_ff @(posedge v4_gclk) begin
    v4_err <= v3_err;
    v4_last <= v3_last;
    v4_column <= v3_column;
    v4_data <= saturated;
  end

  // Pack four samples a beat
  logic beat_end;

  assign beat_end = v4_err | (v4_column == 2'(4 - WIDTH));

  if (PACK > 1) begin : g_pack
    logic pack_gclk;
    logic [(4-WIDTH)*16-1:0] collect;

    mc_clock_gate u_pack_gate (
      .clk(clk),
      .enable((v4_valid & !beat_end) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(pack_gclk)
    );

    // Shift in low columns first, so the oldest samples end in the low bits
    if (PACK > 2) begin : g_shift
      always_ff @(posedge pack_gclk) begin
        collect <= {v4_data, collect[(4-WIDTH)*16-1:WIDTH*16]};
      end
    end else begin : g_load
      always_ff @(posedge pack_gclk) begin
        collect <= v4_data;
      end
    end

    assign beat_data = v4_err ? 64'd0 : {v4_data, collect};
  end else begin : g_whole
    assign beat_data = v4_err ? 64'd0 : v4_data;
  end

  assign beat_valid = v4_valid & beat_end;
  assign beat_last = v4_last;
  assign beat_err = v4_err;

  // Report an empty pipeline
  assign idle = !v0_valid && !v1_valid && !v2_valid && !v3_valid && !v4_valid;

endmodule
