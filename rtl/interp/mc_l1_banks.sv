// L1 data banks

module mc_l1_banks
  import mc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // L2 response
  input  logic                  l2rsp_valid,
  input  logic [L1_LINE_W-1:0]  l2rsp_id,
  input  logic                  l2rsp_beat,
  input  logic [255:0]          l2rsp_data,
  input  logic                  l2rsp_err,

  // Registered fill beat
  output logic                  fill_valid,
  output logic [L1_LINE_W-1:0]  fill_id,
  output logic                  fill_beat,
  output logic                  fill_err,

  // Row reads
  input  logic [3:0]            read_enable,
  input  logic [3:0][7:0]       read_address,
  output logic [3:0][63:0]      read_data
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

  logic [255:0] fill_data;
  logic         fill_clk;

  // Register the response beat
  // A beat is written in the cycle after it is registered and is never held,
  // so the partition spends two cycles of the L2 hit latency after the last
  // beat reaches its port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= l2rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2rsp_valid) begin
      fill_id <= l2rsp_id;
      fill_beat <= l2rsp_beat;
      fill_err <= l2rsp_err;
    end
  end

  mc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(l2rsp_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= l2rsp_data;
  end

  // Place words in banks
  // Word (wx, y) lies in bank (wx + 2y) mod 4 at address {line, y[1]}. A beat
  // holds tile rows 2b and 2b+1, so bank k takes row bit k[1] ^ tile_x[0] and
  // word k[0] of that row, and every beat writes all four banks.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bank_enable;
    logic [7:0]  bank_address;
    logic [63:0] bank_wdata;
    logic        upper_row;

    assign upper_row = (b / 2 != 0) ^ fill_id[0];
    assign bank_wdata = upper_row ? fill_data[128 + 64 * (b % 2) +: 64] : fill_data[64 * (b % 2) +: 64];
    assign bank_enable = fill_valid | read_enable[b];
    assign bank_address = fill_valid ? {fill_id, fill_beat} : read_address[b];

    mc_sram_256x64 u_sram (
      .clk(clk),
      .ce(bank_enable),
      .we(fill_valid),
      .addr(bank_address),
      .wdata(bank_wdata),
      .rdata(read_data[b])
    );
  end

  // Check fill ordering
  // Reads stall while a beat is written, and the two beats of a line arrive in
  // consecutive cycles, so a line completes two cycles after its first beat.
  logic       fill_valid_last;
  logic       fill_beat_last;
  logic [6:0] fill_id_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_last <= 1'b0;
    end else begin
      fill_valid_last <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_beat_last <= fill_beat;
    fill_id_last <= fill_id;
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(fill_valid && read_enable != 4'b0000)) else $error("L1 read during a fill");
      assert (!(fill_valid && fill_beat && !(fill_valid_last && !fill_beat_last && fill_id_last == fill_id)))
        else $error("L1 fill beat 1 without beat 0 in the cycle before");
    end
  end

endmodule
