// Miss entries across the pointer wrap

module tb_l2_miss_wrap;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bridge_rst_n = 1'b0;

  always #0.5ns clk = ~clk;

  // Miss unit
  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base;
  logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride;
  logic                   alloc_valid = 1'b0;
  logic [6:0]             alloc_set = '0;
  logic [1:0]             alloc_way = '0;
  logic [15:0]            alloc_tag = '0;
  logic [MSHR_W-1:0]      alloc_mshr;
  logic                   mshr_full;
  logic                   mshr_empty;
  logic                   miss_valid;
  logic                   miss_ready = 1'b0;
  logic [LINE_ADDR_W-1:0] miss_addr;
  logic                   fill_valid = 1'b0;
  logic                   fill_err = 1'b0;
  logic                   retire_valid;
  logic [6:0]             retire_set;

  assign ref_base = '0;
  assign ref_stride = '{default: STRIDE_W'(16)};

  mc_l2_miss dut (
    .clk(clk),
    .rst_n(rst_n),
    .bridge_rst_n(bridge_rst_n),
    .scan_en(1'b0),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .alloc_valid(alloc_valid),
    .alloc_set(alloc_set),
    .alloc_way(alloc_way),
    .alloc_tag(alloc_tag),
    .alloc_mshr(alloc_mshr),
    .mshr_full(mshr_full),
    .mshr_empty(mshr_empty),
    .oldest_mshr(),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_data('0),
    .fill_err(fill_err),
    .read_error_seen(),
    .write_now(),
    .write_now_bank(),
    .write_next(),
    .write_next_pair(),
    .write_addr(),
    .write_data(),
    .retire_valid(retire_valid),
    .retire_mshr(),
    .retire_set(retire_set),
    .retire_way(),
    .retire_err(),
    .complete_valid(),
    .complete_set(),
    .complete_way(),
    .complete_tag(),
    .complete_err()
  );

  int errors = 0;
  int in_use = 0;
  int most_in_use = 0;
  logic [LINE_ADDR_W-1:0] issued [$];
  logic [6:0]             retired [$];

  // Allocation n reads tile (n mod 16, n / 16), so with a stride of 16 its line address is n
  task automatic allocate(int n);
    alloc_valid <= 1'b1;
    alloc_set <= {3'((n / 16) % 8), 4'(n % 16)};
    alloc_tag <= {2'd0, 8'((n / 16) / 8), 6'd0};
    alloc_way <= 2'(n % 4);
    @(negedge clk);
    alloc_valid <= 1'b0;
  endtask

  task automatic allocate_from(int first, int count);
    int wrong = 0;
    for (int n = first; n < first + count; n++) begin
      if (alloc_mshr != MSHR_W'(n % NUM_MSHRS)) begin
        errors++;
        wrong++;
        if (wrong == 1)
          $display("FAIL: allocation %0d got entry %0d, %0d expected", n, alloc_mshr, n % NUM_MSHRS);
      end
      allocate(n);
    end
    if (wrong > 1)
      $display("FAIL: %0d of %0d allocations got the wrong entry", wrong, count);
  endtask

  task automatic burst(bit err_last);
    for (int beat = 0; beat < 4; beat++) begin
      fill_valid <= 1'b1;
      fill_err <= err_last && beat == 3;
      @(negedge clk);
    end
    fill_valid <= 1'b0;
    fill_err <= 1'b0;
  endtask

  task automatic fabric_reset();
    bridge_rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    bridge_rst_n <= 1'b1;
  endtask

  task automatic expect_full(bit full);
    @(negedge clk);
    if (mshr_full !== full) begin
      errors++;
      $display("FAIL: full flag %b with %0d entries in use", mshr_full, in_use);
    end
  endtask

  task automatic expect_issued(int count, int first_line);
    if (issued.size() != count) begin
      errors++;
      $display("FAIL: %0d misses issued, %0d expected", issued.size(), count);
    end
    foreach (issued[n]) begin
      if (issued[n] != LINE_ADDR_W'(first_line + n)) begin
        errors++;
        $display("FAIL: miss %0d issued for line %0d, %0d expected", n, issued[n], first_line + n);
        break;
      end
    end
    $display("miss_wrap: %0d misses issued from line %0d", issued.size(), first_line);
  endtask

  // Count entries in use, and check the flags and every pointer's entry field
  always @(posedge clk) begin
    if (rst_n) begin
      in_use += int'(alloc_valid) - int'(retire_valid === 1'b1);
      if (in_use > most_in_use)
        most_in_use = in_use;
      if (miss_valid && miss_ready)
        issued.push_back(miss_addr);
      if (retire_valid)
        retired.push_back(retire_set);
    end
  end

  // Print the first few of each per-cycle check's failures, and count them all
  int flag_failures = 0;
  int pointer_failures = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (mshr_full !== (in_use == NUM_MSHRS) || mshr_empty !== (in_use == 0)) begin
        errors++;
        flag_failures++;
        if (flag_failures <= 3)
          $display("FAIL: full flag %b and empty flag %b with %0d entries in use", mshr_full, mshr_empty, in_use);
      end
      if (dut.tail[MSHR_W-1:0] >= NUM_MSHRS || dut.head[MSHR_W-1:0] >= NUM_MSHRS
          || dut.issue_ptr[MSHR_W-1:0] >= NUM_MSHRS || dut.fill_ptr[MSHR_W-1:0] >= NUM_MSHRS) begin
        errors++;
        pointer_failures++;
        if (pointer_failures <= 3)
          $display("FAIL: a pointer names entry 48 or above (tail %0d, head %0d, issue %0d, fill %0d)",
                   dut.tail[MSHR_W-1:0], dut.head[MSHR_W-1:0], dut.issue_ptr[MSHR_W-1:0],
                   dut.fill_ptr[MSHR_W-1:0]);
      end
    end
  end

  initial begin
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    bridge_rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Take every entry
    $display("miss_wrap: %0d entries allocated", NUM_MSHRS);
    allocate_from(0, NUM_MSHRS);
    expect_full(1'b1);

    // Issue them all
    miss_ready <= 1'b1;
    repeat (NUM_MSHRS + 10) @(negedge clk);
    miss_ready <= 1'b0;
    expect_issued(NUM_MSHRS, 0);

    // Fabric reset with every entry in use and none filled
    $display("miss_wrap: fabric reset with every entry in use");
    issued.delete();
    fabric_reset();
    miss_ready <= 1'b1;
    repeat (NUM_MSHRS + 10) @(negedge clk);
    expect_issued(NUM_MSHRS, 0);

    // Retire 40, the sixth with an error, then allocate 40 more across the wrap
    $display("miss_wrap: 40 retired and 40 allocated across the wrap");
    issued.delete();
    for (int n = 0; n < 40; n++)
      burst(n == 5);
    repeat (3) @(negedge clk);
    allocate_from(NUM_MSHRS, 40);
    expect_full(1'b1);
    repeat (NUM_MSHRS + 10) @(negedge clk);
    expect_issued(40, NUM_MSHRS);

    // Fabric reset in mid burst across the wrap
    $display("miss_wrap: fabric reset in mid burst");
    for (int n = 0; n < 7; n++)
      burst(1'b0);
    fill_valid <= 1'b1;
    repeat (2) @(negedge clk);
    fill_valid <= 1'b0;
    issued.delete();
    fabric_reset();
    repeat (NUM_MSHRS + 10) @(negedge clk);
    expect_issued(NUM_MSHRS - 7, 47);

    // Drain every entry and check the retire order
    $display("miss_wrap: drain");
    for (int n = 0; n < NUM_MSHRS - 7; n++)
      burst(1'b0);
    repeat (5) @(negedge clk);
    if (!mshr_empty) begin
      errors++;
      $display("FAIL: not empty after the drain, %0d in use", in_use);
    end
    foreach (retired[n]) begin
      if (retired[n] != {3'((n / 16) % 8), 4'(n % 16)}) begin
        errors++;
        $display("FAIL: retirement %0d of set %0h", n, retired[n]);
        break;
      end
    end
    if (retired.size() != NUM_MSHRS + 40) begin
      errors++;
      $display("FAIL: %0d retirements, %0d expected", retired.size(), NUM_MSHRS + 40);
    end
    $display("miss_wrap: %0d allocated, %0d retired, %0d in use at most", NUM_MSHRS + 40, retired.size(),
             most_in_use);
    if (flag_failures + pointer_failures > 0)
      $display("miss_wrap: %0d cycles with wrong flags, %0d with a pointer past the last entry", flag_failures,
               pointer_failures);
    if (errors == 0)
      $display("MISS WRAP PASS");
    else
      $display("MISS WRAP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
