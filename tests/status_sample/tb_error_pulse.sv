// L2 read error pulse bench

module tb_error_pulse;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  // Miss unit with misses issued at once
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic alloc_valid = 1'b0;
  logic [6:0] alloc_set = '0;
  logic fill_valid = 1'b0;
  logic fill_err = 1'b0;
  logic read_error_seen;
  logic miss_valid;
  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base;
  logic [NUM_REFS-1:0][STRIDE_W-1:0] ref_stride;

  assign ref_base = '0;
  assign ref_stride = '{default: 11'd16};

  mc_l2_miss dut (
    .clk(clk),
    .rst_n(rst_n),
    .bridge_rst_n(1'b1),
    .scan_en(1'b0),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .alloc_valid(alloc_valid),
    .alloc_set(alloc_set),
    .alloc_way(2'd0),
    .alloc_tag(16'd0),
    .alloc_mshr(),
    .mshr_full(),
    .mshr_empty(),
    .oldest_mshr(),
    .miss_valid(miss_valid),
    .miss_ready(1'b1),
    .miss_addr(),
    .fill_valid(fill_valid),
    .fill_data('0),
    .fill_err(fill_err),
    .read_error_seen(read_error_seen),
    .write_now(),
    .write_now_bank(),
    .write_next(),
    .write_next_pair(),
    .write_addr(),
    .write_data(),
    .retire_valid(),
    .retire_mshr(),
    .retire_set(),
    .retire_way(),
    .retire_err(),
    .complete_valid(),
    .complete_set(),
    .complete_way(),
    .complete_tag(),
    .complete_err()
  );

  always #0.5ns clk = ~clk;

  // Compare the pulse with the error beat taken one cycle before
  logic error_beat_q = 1'b0;
  int misses = 0;
  int pulses = 0;
  int error_beats = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_error_seen !== error_beat_q) begin
        errors++;
        $display("FAIL: read error pulse %b at %t, error beat taken one cycle before %b", read_error_seen, $realtime,
                 error_beat_q);
      end
      pulses += int'(read_error_seen === 1'b1);
      error_beats += int'(fill_valid && fill_err);
      misses += int'(miss_valid);
    end
    error_beat_q <= rst_n && fill_valid && fill_err;
  end

  // Error pattern of the beats, with runs of errors and gaps between beats
  localparam int BURSTS = 4;
  localparam bit [4*BURSTS-1:0] BEAT_ERRORS = 16'b1011_0110_1111_1001;
  localparam bit [4*BURSTS-1:0] BEAT_GAPS = 16'b0010_0100_0000_1010;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Allocate one miss entry per burst
    for (int burst = 0; burst < BURSTS; burst++) begin
      alloc_valid = 1'b1;
      alloc_set = 7'(burst);
      @(negedge clk);
    end
    alloc_valid = 1'b0;
    repeat (10) @(negedge clk);

    // Feed the fill beats
    for (int beat = 0; beat < 4 * BURSTS; beat++) begin
      if (BEAT_GAPS[beat])
        @(negedge clk);
      fill_valid = 1'b1;
      fill_err = BEAT_ERRORS[beat];
      @(negedge clk);
      fill_valid = 1'b0;
      fill_err = 1'b0;
    end
    repeat (10) @(negedge clk);

    $display("error_pulse: %0d misses issued, %0d error beats, %0d pulses", misses, error_beats, pulses);
    if (misses != BURSTS || error_beats != $countones(BEAT_ERRORS) || pulses != error_beats) begin
      errors++;
      $display("FAIL: %0d misses and %0d pulses, %0d and %0d expected", misses, pulses, BURSTS, error_beats);
    end
    if (errors == 0)
      $display("ERROR PULSE PASS");
    else
      $display("ERROR PULSE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
