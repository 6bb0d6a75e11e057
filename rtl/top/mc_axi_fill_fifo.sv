// Fill FIFO, fabric_clk to core_clk

module mc_axi_fill_fifo #(
  parameter int POINTER_DELAY = 3
) (
  // Fabric side
  input  logic         fabric_clk,
  input  logic         fabric_bridge_rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_err,
  output logic         room,

  // Core side
  input  logic         core_clk,
  input  logic         core_bridge_rst_n,
  input  logic         scan_en,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  output logic         fill_err
);

  localparam int DEPTH = 64;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  // The ready register decides one cycle ahead of the beat it admits, and a
  // beat spends one more cycle in the input register, so three beats can
  // still arrive after the decision.
  localparam int READY_LIMIT = DEPTH - 3;

  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] read_bin_sync;
  logic [POINTER_W-1:0] used;
  logic                 write_pointer_rst_n;
  logic                 read_pointer_rst_n;
  logic                 write;
  logic                 read;
  logic                 read_issued;
  logic                 read_err;
  logic                 output_clk;
  logic [DEPTH-1:0]     err_flags;
  logic [127:0]         read_data;

  // Hold the pointers until the other side has stopped
  mc_axi_reset_delay #(
    .CYCLES(POINTER_DELAY)
  ) u_write_pointer_rst (
    .clk(fabric_clk),
    .rst_n(fabric_bridge_rst_n),
    .delayed_rst_n(write_pointer_rst_n)
  );

  mc_axi_reset_delay #(
    .CYCLES(POINTER_DELAY)
  ) u_read_pointer_rst (
    .clk(core_clk),
    .rst_n(core_bridge_rst_n),
    .delayed_rst_n(read_pointer_rst_n)
  );

  // Bring the read pointer over
  mc_sync #(
    .WIDTH(POINTER_W)
  ) u_read_gray_sync (
    .clk(fabric_clk),
    .rst_n(fabric_bridge_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Count the beats held
  always_comb begin
    read_bin_sync[POINTER_W-1] = read_gray_sync[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      read_bin_sync[bit_index] = read_bin_sync[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  assign used = write_bin - read_bin_sync;
  assign room = (used <= POINTER_W'(READY_LIMIT));

  // Advance the write pointer
  assign write = write_valid & fabric_bridge_rst_n;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (!write_pointer_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Keep each beat's error beside the macros
  always_ff @(posedge fabric_clk) begin
    if (write) begin
      err_flags[write_bin[INDEX_W-1:0]] <= write_err;
    end
  end

  // Arm the checks once reset has acted
  logic checks_armed;

  mc_check_arm u_checks_arm (
    .clk(fabric_clk),
    .rst_n(write_pointer_rst_n),
    .armed(checks_armed)
  );

  // Check for overflow
  always_ff @(posedge fabric_clk) begin
    if (checks_armed && write) begin
      assert (used < POINTER_W'(DEPTH)) else $error("fill FIFO written while full");
    end
  end

  // Store beats, low and high halves
  mc_rf2c_64x64 u_ram_low (
    .wclk(fabric_clk),
    .wen(write),
    .waddr(write_bin[INDEX_W-1:0]),
    .wdata(write_data[63:0]),
    .rclk(core_clk),
    .ren(read),
    .raddr(read_bin[INDEX_W-1:0]),
    .rdata(read_data[63:0])
  );

  mc_rf2c_64x64 u_ram_high (
    .wclk(fabric_clk),
    .wen(write),
    .waddr(write_bin[INDEX_W-1:0]),
    .wdata(write_data[127:64]),
    .rclk(core_clk),
    .ren(read),
    .raddr(read_bin[INDEX_W-1:0]),
    .rdata(read_data[127:64])
  );

  // Bring the write pointer over
  mc_sync #(
    .WIDTH(POINTER_W)
  ) u_write_gray_sync (
    .clk(core_clk),
    .rst_n(core_bridge_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  // Read one beat a cycle while any is held
  assign read = core_bridge_rst_n & (write_gray_sync != read_gray);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!read_pointer_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_bridge_rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      read_err <= err_flags[read_bin[INDEX_W-1:0]];
    end
  end

  // Register the beat before it leaves
  mc_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(read_issued | ~core_bridge_rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    fill_data <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_bridge_rst_n) begin
      fill_valid <= 1'b0;
      fill_err <= 1'b0;
    end else begin
      fill_valid <= read_issued;
      fill_err <= read_issued & read_err;
    end
  end

endmodule
