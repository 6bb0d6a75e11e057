// L2 miss entries, miss issue and fill writer

module mc_l2_miss
  import mc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bridge_rst_n,
  input  logic                                 scan_en,

  // Reference registers
  input  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base,
  input  logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride,

  // Allocation from T2
  input  logic                                 alloc_valid,
  input  logic [6:0]                           alloc_set,
  input  logic [1:0]                           alloc_way,
  input  logic [15:0]                          alloc_tag,
  output logic [MSHR_W-1:0]                    alloc_mshr,
  output logic                                 mshr_full,
  output logic                                 mshr_empty,
  output logic [MSHR_W-1:0]                    oldest_mshr,

  // Misses to the AXI read master
  output logic                                 miss_valid,
  input  logic                                 miss_ready,
  output logic [LINE_ADDR_W-1:0]               miss_addr,

  // Fill beats from the AXI read master
  input  logic                                 fill_valid,
  input  logic [127:0]                         fill_data,
  input  logic                                 fill_err,
  output logic                                 read_error_seen,

  // Row writes to the data banks
  output logic                                 write_now,
  output logic [2:0]                           write_now_bank,
  output logic                                 write_next,
  output logic [1:0]                           write_next_pair,
  output logic [7:0]                           write_addr,
  output logic [127:0]                         write_data,

  // Retirement and tag completion
  output logic                                 retire_valid,
  output logic [MSHR_W-1:0]                    retire_mshr,
  output logic [6:0]                           retire_set,
  output logic [1:0]                           retire_way,
  output logic                                 retire_err,
  output logic                                 complete_valid,
  output logic [6:0]                           complete_set,
  output logic [1:0]                           complete_way,
  output logic [15:0]                          complete_tag,
  output logic                                 complete_err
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

  // Miss entries in allocation order
  // Bursts return in issue order and issue follows allocation, so entries
  // retire in allocation order and a circular queue serves as the free list.
  // A pointer is {lap, entry}, and the entry wraps at NUM_MSHRS.
  logic [NUM_MSHRS-1:0][6:0]  entry_set;
  logic [NUM_MSHRS-1:0][1:0]  entry_way;
  logic [NUM_MSHRS-1:0][15:0] entry_tag;
  logic [MSHR_W:0]            tail;
  logic [MSHR_W:0]            head;
  logic [MSHR_W:0]            issue_ptr;
  logic [MSHR_W:0]            fill_ptr;

  function automatic logic [MSHR_W:0] next_entry(input logic [MSHR_W:0] pointer);
    if (pointer[MSHR_W-1:0] == MSHR_W'(NUM_MSHRS - 1)) begin
      return {~pointer[MSHR_W], MSHR_W'(0)};
    end
    return pointer + 1'b1;
  endfunction

  assign alloc_mshr = tail[MSHR_W-1:0];
  assign oldest_mshr = head[MSHR_W-1:0];
  assign mshr_full = (tail[MSHR_W-1:0] == head[MSHR_W-1:0]) && (tail[MSHR_W] != head[MSHR_W]);
  assign mshr_empty = (tail == head);

  for (genvar m = 0; m < NUM_MSHRS; m++) begin : g_entry
    logic entry_clk;
    logic [6:0]  set_q;
    logic [1:0]  way_q;
    logic [15:0] tag_q;

    mc_clock_gate u_entry_gate (
      .clk(clk),
      .enable((alloc_valid && (tail[MSHR_W-1:0] == MSHR_W'(m))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= alloc_set;
      way_q <= alloc_way;
      tag_q <= alloc_tag;
    end

    assign entry_set[m] = set_q;
    assign entry_way[m] = way_q;
    assign entry_tag[m] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (alloc_valid) begin
      tail <= next_entry(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(alloc_valid && mshr_full)) else $error("L2 miss entry allocated while all are busy");
    end
  end

  // Issue pipeline: entry, multiply, add
  logic                   issue_valid;
  logic [1:0]             issue_ref;
  logic [TILE_Y_W-1:0]    issue_tile_y;
  logic [TILE_X_W-1:0]    issue_tile_x;
  logic                   product_valid;
  logic [21:0]            product;
  logic [LINE_ADDR_W-1:0] product_base;
  logic [TILE_X_W-1:0]    product_tile_x;
  logic                   miss_take;
  logic                   product_take;
  logic                   issue_take;
  logic                   issue_start;

  assign miss_take = !miss_valid || miss_ready;
  assign product_take = !product_valid || miss_take;
  assign issue_take = !issue_valid || product_take;
  assign issue_start = bridge_rst_n && issue_take && (issue_ptr != tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      issue_valid <= 1'b0;
      product_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else if (!bridge_rst_n) begin
      issue_ptr <= fill_ptr;
      issue_valid <= 1'b0;
      product_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      if (issue_start) begin
        issue_ptr <= next_entry(issue_ptr);
      end
      if (issue_take) begin
        issue_valid <= issue_start;
      end
      if (product_take) begin
        product_valid <= issue_valid;
      end
      if (miss_take) begin
        miss_valid <= product_valid;
      end
    end
  end

  // Split the entry back into reference and tile
  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_ref <= entry_tag[issue_ptr[MSHR_W-1:0]][15:14];
      issue_tile_y <= {entry_tag[issue_ptr[MSHR_W-1:0]][13:6], entry_set[issue_ptr[MSHR_W-1:0]][6:4]};
      issue_tile_x <= {entry_tag[issue_ptr[MSHR_W-1:0]][5:0], entry_set[issue_ptr[MSHR_W-1:0]][3:0]};
    end
  end

  // Multiply row by stride
  always_ff @(posedge clk) begin
    if (issue_valid && product_take) begin
      product <= issue_tile_y * ref_stride[issue_ref];
      product_base <= ref_base[issue_ref];
      product_tile_x <= issue_tile_x;
    end
  end

  // Add base and column
  always_ff @(posedge clk) begin
    if (product_valid && miss_take) begin
      miss_addr <= product_base + LINE_ADDR_W'(product) + LINE_ADDR_W'(product_tile_x);
    end
  end

  // Count fill beats
  // A fabric reset drops every burst in flight, so the count restarts at the
  // entry that was filling and the rows already written are written again.
  logic       beat_take;
  logic [1:0] beat_count;

  assign beat_take = fill_valid && bridge_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      beat_count <= 2'd0;
    end else if (!bridge_rst_n) begin
      beat_count <= 2'd0;
    end else if (beat_take) begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'd3) begin
        fill_ptr <= next_entry(fill_ptr);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(beat_take && (fill_ptr == issue_ptr))) else $error("L2 fill beat without an issued miss");
    end
  end

  // Register each beat before the bank write
  // The beat arriving now is written in the next cycle, so the read
  // scheduler sees every bank write one cycle ahead and never starts a read
  // that a fill would meet.
  logic         row_valid;
  logic [1:0]   row_index;
  logic [MSHR_W-1:0] row_mshr;
  logic [6:0]   row_set;
  logic [1:0]   row_way;
  logic         row_err;
  logic [127:0] row_data;
  logic         row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= beat_count;
    row_mshr <= fill_ptr[MSHR_W-1:0];
    row_set <= entry_set[fill_ptr[MSHR_W-1:0]];
    row_way <= entry_way[fill_ptr[MSHR_W-1:0]];
    row_err <= fill_err;
  end

  mc_clock_gate u_row_gate (
    .clk(clk),
    .enable(beat_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= fill_data;
  end

  // Write one row a cycle
  assign write_now = row_valid;
  assign write_now_bank = {row_way[0], row_index};
  assign write_next = beat_take;
  assign write_next_pair = {entry_way[fill_ptr[MSHR_W-1:0]][0], beat_count[1]};
  assign write_addr = {row_way[1], row_set};
  assign write_data = row_data;

  // Collect the burst's error
  logic line_err;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      line_err <= row_err || ((row_index != 2'd0) && line_err);
    end
  end

  // Retire with the last row
  assign retire_valid = row_valid && (row_index == 2'd3);
  assign retire_mshr = row_mshr;
  assign retire_set = row_set;
  assign retire_way = row_way;
  assign retire_err = line_err || row_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (retire_valid) begin
      head <= next_entry(head);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && retire_valid) begin
      assert (row_mshr == head[MSHR_W-1:0]) else $error("L2 miss entry retired out of order");
    end
  end

  // Hold the tag completion for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      complete_set <= row_set;
      complete_way <= row_way;
      complete_tag <= entry_tag[row_mshr];
      complete_err <= retire_err;
    end
  end

  // Read error, one pulse for each error beat taken
  // The dispatcher keeps the flag, so that a status read can clear it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_seen <= 1'b0;
    end else begin
      read_error_seen <= beat_take && fill_err;
    end
  end

endmodule
