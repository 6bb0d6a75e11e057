// Queued L2 read against a new fill of its way

module tb_queued_read;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5ns clk = ~clk;

  // L2 controller with misses issued at once
  logic [NUM_PARTITIONS-1:0]                l2req_valid = '0;
  logic [NUM_PARTITIONS-1:0][L2_TILE_W-1:0] l2req_tile = '0;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2req_id = '0;
  logic [NUM_PARTITIONS-1:0]                l2req_ready;
  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0]     ref_base;
  logic [NUM_REFS-1:0][STRIDE_W-1:0]        ref_stride;
  logic         busy;
  logic         miss_valid;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         fill_write;
  logic [2:0]   fill_bank;
  logic [7:0]   fill_addr;
  logic         read0_valid;
  logic         read0_group;
  logic [7:0]   read0_addr;
  logic [1:0]   read0_port;

  assign ref_base = '0;
  assign ref_stride = '{default: STRIDE_W'(64)};

  mc_l2_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .bridge_rst_n(1'b1),
    .scan_en(1'b0),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .inv_req(1'b0),
    .busy(busy),
    .read_error_seen(),
    .miss_valid(miss_valid),
    .miss_ready(1'b1),
    .miss_addr(),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(1'b0),
    .fill_write(fill_write),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .fill_row(),
    .read0_valid(read0_valid),
    .read0_group(read0_group),
    .read0_addr(read0_addr),
    .read0_port(read0_port),
    .read0_id(),
    .read0_err(),
    .read1_valid(),
    .read1_group(),
    .read1_addr(),
    .read1_port(),
    .read1_id(),
    .read1_err(),
    .read1_direct(),
    .read1_launch(),
    .cycle_count()
  );

  int     release_delay = 0;
  int     errors = 0;
  longint now = 0;

  always @(posedge clk) now++;

  // Tile (x, 0) lies in set x mod 16, so x = 16 k puts every line in set 0
  function automatic logic [L2_TILE_W-1:0] tile(int x);
    return {2'd0, TILE_Y_W'(0), TILE_X_W'(x)};
  endfunction

  // Send each partition's requests in order
  logic [L2_TILE_W-1:0]      requests [NUM_PARTITIONS][$];
  logic [NUM_PARTITIONS-1:0] request_taken = '0;

  always @(posedge clk) request_taken <= l2req_valid & l2req_ready;

  always @(negedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (request_taken[p])
        l2req_valid[p] = 1'b0;
      if (!l2req_valid[p] && requests[p].size() > 0) begin
        l2req_valid[p] = 1'b1;
        l2req_tile[p] = requests[p].pop_front();
        l2req_id[p] = L1_LINE_W'(p);
      end
    end
  end

  // Return bursts in issue order
  int issued = 0;
  int returned = 0;

  always @(posedge clk) if (rst_n && miss_valid) issued++;

  task automatic return_bursts(int count);
    for (int n = 0; n < count; n++) begin
      wait (returned < issued);
      for (int beat = 0; beat < 4; beat++) begin
        fill_valid = 1'b1;
        fill_data = {32'(returned), 96'(beat)};
        @(negedge clk);
      end
      fill_valid = 1'b0;
      returned++;
    end
  endtask

  // Follow line A from its queued hit to its read, and every fill of its way
  logic [1:0] a_way;
  bit         a_queued = 1'b0;
  bit         a_read = 1'b0;
  bit         a_written = 1'b0;
  longint     a_push_cycle;
  longint     a_read_cycle;
  longint     e_request_cycle = -1;
  longint     e_lookup_cycle = -1;
  longint     e_alloc_cycle = -1;
  int         e_lookups = 0;
  longint     e_write_cycle;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.t2_valid && dut.t2_port == 2'd1 && dut.any_hit && dut.t2_set == 7'd0 && !a_queued) begin
        a_queued = 1'b1;
        a_way = dut.match_way;
        a_push_cycle = now;
        $display("queued_read: cycle %0d, line A hits for partition 1 in way %0d behind %0d queued reads",
                 now, a_way, dut.queue_count[1]);
      end
      if (a_queued && !a_read && read0_valid && read0_port == 2'd1 && read0_addr == {a_way[1], 7'd0}
          && read0_group == a_way[0]) begin
        a_read = 1'b1;
        a_read_cycle = now;
        $display("queued_read: cycle %0d, line A's read starts %0d cycles after its push", now, now - a_push_cycle);
      end
      if (dut.t2_valid && dut.t2_port == 2'd2 && dut.t2_set == 7'd0 && e_alloc_cycle < 0) begin
        e_lookups++;
        if (e_lookup_cycle < 0)
          e_lookup_cycle = now;
      end
      if (dut.alloc_valid && dut.t2_port == 2'd2 && e_alloc_cycle < 0) begin
        e_alloc_cycle = now;
        $display("queued_read: cycle %0d, line E takes way %0d of set 0 at its lookup %0d, %0d cycles after its first",
                 now, dut.alloc_way, e_lookups, now - e_lookup_cycle);
      end
      if (a_queued && fill_write && fill_addr == {a_way[1], 7'd0} && fill_bank[2] == a_way[0] && !a_written) begin
        a_written = 1'b1;
        e_write_cycle = now;
        $display("queued_read: cycle %0d, row %0d written into way %0d, %0d cycles after line E's request", now,
                 fill_bank[1:0], a_way, now - e_request_cycle);
        if (!a_read) begin
          errors++;
          $display("FAIL: line E written into line A's way before A's queued read");
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("release_delay=%d", release_delay));
    $display("queued_read: pending bursts returned from %0d cycles after line E's request on", release_delay);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait (!busy);
    @(negedge clk);

    // Fill line A in set 0 and one line in each of sets 1 to 7
    $display("queued_read: line A and seven lines of other sets filled");
    requests[0].push_back(tile(16));
    for (int set = 1; set < 8; set++)
      requests[0].push_back(tile(set));
    return_bursts(8);
    repeat (30) @(negedge clk);

    // Leave the other three ways of set 0 pending
    $display("queued_read: three misses on set 0 left pending");
    requests[0].push_back(tile(32));
    requests[0].push_back(tile(48));
    requests[0].push_back(tile(64));
    repeat (30) @(negedge clk);

    // Queue hits for partition 1 with line A last
    $display("queued_read: hits queued for partition 1, line A last");
    for (int n = 0; n < 15; n++)
      requests[1].push_back(tile(1 + n % 7));
    requests[1].push_back(tile(16));
    wait (a_queued);

    // Miss on line E of set 0 from partition 2
    requests[2].push_back(tile(80));
    e_request_cycle = now;

    // Return the three pending bursts, then line E's as soon as it is issued
    repeat (release_delay) @(negedge clk);
    return_bursts(4);
    repeat (60) @(negedge clk);

    if (!a_read) begin
      errors++;
      $display("FAIL: line A's queued read never started");
    end else if (e_alloc_cycle < 0) begin
      errors++;
      $display("FAIL: line E never took a way");
    end else if (a_written) begin
      if (e_write_cycle > a_read_cycle)
        $display("queued_read: line A's read starts %0d cycles before the first row written into its way",
                 e_write_cycle - a_read_cycle);
      else
        $display("queued_read: line A's read starts %0d cycles after the first row written into its way",
                 a_read_cycle - e_write_cycle);
    end
    if (errors == 0)
      $display("QUEUED READ PASS");
    else
      $display("QUEUED READ FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("QUEUED READ FAIL: timeout");
    $finish;
  end

endmodule
