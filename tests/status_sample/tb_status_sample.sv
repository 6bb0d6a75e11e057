// Status read sampling bench

module tb_status_sample;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  // Dispatcher with an idle design around it
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic packet_valid = 1'b0;
  logic [63:0] packet_header = '0;
  logic read_error_seen = 1'b0;
  logic packet_taken;
  logic queue_push;
  logic [54:0] queue_data;
  logic [NUM_PARTITIONS-1:0] blk_valid;
  logic [NUM_PARTITIONS-1:0][BLK_W-1:0] blk_data;
  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base;
  logic [NUM_REFS-1:0][STRIDE_W-1:0] ref_stride;
  logic l2_inv_req;

  mc_dispatch dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .packet_valid(packet_valid),
    .packet_status(4'd0),
    .packet_header(packet_header),
    .packet_payload('0),
    .packet_taken(packet_taken),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready('1),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .l2_inv_req(l2_inv_req),
    .l2_busy(1'b0),
    .read_error_seen(read_error_seen),
    .queue_push(queue_push),
    .queue_data(queue_data),
    .queue_count(5'd0),
    .merge_idle(1'b1)
  );

  always #0.5ns clk = ~clk;

  // Core cycle count and the flag of every status read taken
  longint cycle = 0;
  longint read_cycle [$];
  bit read_flag [$];
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && queue_push && queue_data[54] && queue_data[53:50] == 4'(OP_STATUS)) begin
      read_cycle.push_back(cycle);
      read_flag.push_back(queue_data[0]);
      if (queue_data[19:16] != 4'd2) begin
        errors++;
        $display("FAIL: status word %h has revision %0d", queue_data[25:0], queue_data[19:16]);
      end
    end
  end

  // Present one status read for exactly one cycle, taken at once in an idle dispatcher
  // A value set after the falling edge at which cycle reads N is sampled by the rising edge of cycle N + 1.
  task automatic status_read_at(longint sample_cycle);
    while (cycle < sample_cycle - 1)
      @(negedge clk);
    packet_valid = 1'b1;
    packet_header = {4'(OP_STATUS), 60'd0};
    @(negedge clk);
    packet_valid = 1'b0;
  endtask

  task automatic status_read();
    status_read_at(cycle + 2);
  endtask

  // Error beat taken by the L2 in the cycle given, seen by the dispatcher one cycle later
  task automatic error_beat_at(longint beat_cycle);
    while (cycle < beat_cycle)
      @(negedge clk);
    read_error_seen = 1'b1;
    @(negedge clk);
    read_error_seen = 1'b0;
  endtask

  initial begin
    int first;
    int beat_offset;
    longint sample;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Sweep an error beat from four cycles before a read's sample cycle to three after it, then read twice more
    for (beat_offset = -4; beat_offset <= 3; beat_offset++) begin
      first = read_cycle.size();
      sample = cycle + 8;
      fork
        status_read_at(sample);
        error_beat_at(sample + beat_offset);
      join
      repeat (6) @(negedge clk);
      status_read();
      repeat (3) @(negedge clk);
      status_read();
      repeat (6) @(negedge clk);
      if (read_cycle.size() != first + 3 || read_cycle[first] != sample) begin
        errors++;
        $display("FAIL: beat at %0d: %0d reads taken, 3 sent", beat_offset, read_cycle.size() - first);
        continue;
      end
      $display("status_sample: beat taken %0d cycles from the sample cycle, reads report %b %b %b", beat_offset,
               read_flag[first], read_flag[first + 1], read_flag[first + 2]);
      if (read_flag[first] != (beat_offset <= -2) || read_flag[first + 1] != (beat_offset > -2)
          || read_flag[first + 2]) begin
        errors++;
        $display("FAIL: beat at %0d must be reported by the %s read alone", beat_offset,
                 beat_offset <= -2 ? "first" : "second");
      end
    end

    // Two reads in a row, with a beat taken in the first one's sample cycle
    // Its pulse arrives in the second read's sample cycle, so a clear that wins over the pulse loses the beat.
    first = read_cycle.size();
    sample = cycle + 8;
    fork
      begin
        status_read_at(sample);
        status_read_at(sample + 1);
      end
      error_beat_at(sample);
    join
    repeat (6) @(negedge clk);
    status_read();
    repeat (6) @(negedge clk);
    if (read_cycle.size() != first + 3 || read_cycle[first] != sample || read_cycle[first + 1] != sample + 1) begin
      errors++;
      $display("FAIL: reads in a row: %0d reads taken, 3 sent, the first two not in consecutive cycles",
               read_cycle.size() - first);
    end else begin
      $display("status_sample: beat taken in the first of two reads in a row, reads report %b %b %b",
               read_flag[first], read_flag[first + 1], read_flag[first + 2]);
      if (read_flag[first] || read_flag[first + 1] || !read_flag[first + 2]) begin
        errors++;
        $display("FAIL: beat taken in the first of two reads in a row must be reported by the third read alone");
      end
    end

    if (errors == 0)
      $display("STATUS SAMPLE PASS");
    else
      $display("STATUS SAMPLE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
