// Miss request FIFO, core_clk to fabric_clk

module mc_axi_req_fifo #(
  parameter int POINTER_DELAY = 3
) (
  // Core side
  input  logic        core_clk,
  input  logic        core_bridge_rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [33:0] push_addr,

  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_bridge_rst_n,
  output logic        pop_valid,
  input  logic        pop,
  output logic [33:0] pop_addr
);

  localparam int DEPTH = 8;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] read_bin_sync;
  logic [POINTER_W-1:0] write_bin_after;
  logic [POINTER_W-1:0] used_after;
  logic                 write_pointer_rst_n;
  logic                 read_pointer_rst_n;
  logic                 ready;
  logic                 push;
  logic [33:0]          entries [DEPTH];

  // Hold the pointers until the other side has stopped
  // A pointer that is reset can jump by many Gray steps at once. Each side
  // stops at once and resets its pointers a few cycles later, when the other
  // side has stopped too.
  mc_axi_reset_delay #(
    .CYCLES(POINTER_DELAY)
  ) u_write_pointer_rst (
    .clk(core_clk),
    .rst_n(core_bridge_rst_n),
    .delayed_rst_n(write_pointer_rst_n)
  );

  mc_axi_reset_delay #(
    .CYCLES(POINTER_DELAY)
  ) u_read_pointer_rst (
    .clk(fabric_clk),
    .rst_n(fabric_bridge_rst_n),
    .delayed_rst_n(read_pointer_rst_n)
  );

  // Bring the read pointer over
  mc_sync #(
    .WIDTH(POINTER_W)
  ) u_read_gray_sync (
    .clk(core_clk),
    .rst_n(core_bridge_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Count the entries held after this cycle
  always_comb begin
    read_bin_sync[POINTER_W-1] = read_gray_sync[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      read_bin_sync[bit_index] = read_bin_sync[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  assign push = push_valid & push_ready;
  assign write_bin_next = write_bin + 1'b1;
  assign write_bin_after = push ? write_bin_next : write_bin;
  assign used_after = write_bin_after - read_bin_sync;

  // Register the ready
  // The synchronized read pointer only moves toward more room, so a ready
  // decided from it one cycle early never overfills the FIFO.
  always_ff @(posedge core_clk) begin
    if (!core_bridge_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (used_after < POINTER_W'(DEPTH));
    end
  end

  assign push_ready = ready & core_bridge_rst_n;

  // Advance the write pointer
  always_ff @(posedge core_clk) begin
    if (!write_pointer_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Store entries behind their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [33:0] entry_addr;

    assign entry_write = push & (write_bin[INDEX_W-1:0] == INDEX_W'(entry));

    mc_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(entry_write | ~core_bridge_rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= push_addr;
    end

    assign entries[entry] = entry_addr;
  end

  // Bring the write pointer over
  mc_sync #(
    .WIDTH(POINTER_W)
  ) u_write_gray_sync (
    .clk(fabric_clk),
    .rst_n(fabric_bridge_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  // Offer the oldest entry
  assign pop_valid = fabric_bridge_rst_n & (write_gray_sync != read_gray);
  assign pop_addr = entries[read_bin[INDEX_W-1:0]];

  // Advance the read pointer
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (!read_pointer_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Arm the checks once reset has acted
  logic write_checks_armed;

  mc_check_arm u_write_checks_arm (
    .clk(core_clk),
    .rst_n(write_pointer_rst_n),
    .armed(write_checks_armed)
  );

  // Check the handshakes
  always_ff @(posedge core_clk) begin
    if (write_checks_armed && push) begin
      assert (write_bin - read_bin_sync < POINTER_W'(DEPTH)) else $error("request FIFO written while full");
    end
  end

  // Arm the read-side checks
  logic read_checks_armed;

  mc_check_arm u_read_checks_arm (
    .clk(fabric_clk),
    .rst_n(read_pointer_rst_n),
    .armed(read_checks_armed)
  );

  // Check the read side
  always_ff @(posedge fabric_clk) begin
    if (read_checks_armed && pop) begin
      assert (pop_valid) else $error("request FIFO popped while empty");
    end
  end

endmodule
