// Error token behind window rows in the filters

module tb_filter_token;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  localparam int FIFO_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5ns clk = ~clk;

  // Filters and output FIFO, connected as in the partition
  logic                        row_valid = 1'b0;
  logic                        row_ready;
  logic [149:0]                row_samples = '0;
  logic [3:0]                  row_index = '0;
  logic                        row_err = 1'b0;
  logic [63:0]                 row_htaps = '0;
  logic [63:0]                 row_vtaps = '0;
  logic                        row_round = 1'b0;
  logic                        credit_return;
  logic                        hout_valid;
  logic [HFILTER_WIDTH*16-1:0] hout_data;
  logic [2:0]                  hout_column;
  logic [3:0]                  hout_row;
  logic                        hout_err;
  logic [63:0]                 hout_vtaps;
  logic                        hout_round;
  logic                        hfilter_idle;
  logic                        beat_valid;
  logic [63:0]                 beat_data;
  logic                        beat_last;
  logic                        beat_err;
  logic                        vfilter_idle;
  logic                        ipred_valid;
  logic [63:0]                 ipred_data;
  logic                        ipred_last;
  logic                        ipred_err;
  logic                        ipred_ready = 1'b1;
  logic                        fifo_idle;

  mc_hfilter u_hfilter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_samples(row_samples),
    .row_index(row_index),
    .row_err(row_err),
    .row_htaps(row_htaps),
    .row_vtaps(row_vtaps),
    .row_round(row_round),
    .credit_return(credit_return),
    .hout_valid(hout_valid),
    .hout_data(hout_data),
    .hout_column(hout_column),
    .hout_row(hout_row),
    .hout_err(hout_err),
    .hout_vtaps(hout_vtaps),
    .hout_round(hout_round),
    .hout_first(),
    .idle(hfilter_idle)
  );

  mc_vfilter u_vfilter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hout_valid(hout_valid),
    .hout_data(hout_data),
    .hout_column(hout_column),
    .hout_row(hout_row),
    .hout_err(hout_err),
    .hout_vtaps(hout_vtaps),
    .hout_round(hout_round),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_err(beat_err),
    .idle(vfilter_idle)
  );

  mc_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_err(beat_err),
    .credit_return(credit_return),
    .ipred_valid(ipred_valid),
    .ipred_data(ipred_data),
    .ipred_last(ipred_last),
    .ipred_err(ipred_err),
    .ipred_ready(ipred_ready),
    .idle(fifo_idle)
  );

  // Rows as the rotator sends them
  typedef struct {
    logic [149:0] samples;
    logic [3:0]   index;
    logic         err;
    logic [63:0]  htaps;
    logic [63:0]  vtaps;
    logic         round;
  } row_t;

  typedef struct {
    logic [14:0][14:0][9:0] samples;
    logic [63:0]            htaps;
    logic [63:0]            vtaps;
    logic                   round;
  } block_t;

  row_t rows [$];
  bit   stall = 1'b0;
  int   errors = 0;

  // Send rows, with gaps when stalling
  logic row_taken = 1'b0;

  always @(posedge clk) row_taken <= row_valid && row_ready;

  always @(negedge clk) begin
    if (row_taken)
      row_valid = 1'b0;
    if (!row_valid && rows.size() > 0 && !(stall && $urandom_range(0, 3) == 0)) begin
      row_t row;
      row = rows.pop_front();
      row_valid = 1'b1;
      row_samples = row.samples;
      row_index = row.index;
      row_err = row.err;
      row_htaps = row.htaps;
      row_vtaps = row.vtaps;
      row_round = row.round;
    end
  end

  // Take output beats, with stalls when asked
  logic [65:0] beats [$];

  always @(negedge clk) ipred_ready = !(stall && $urandom_range(0, 9) < 3);

  always @(posedge clk) begin
    if (rst_n && ipred_valid && ipred_ready)
      beats.push_back({ipred_err, ipred_last, ipred_data});
  end

  // Make a block of random samples
  function automatic block_t random_block(logic [63:0] htaps, logic [63:0] vtaps, logic round);
    block_t block;
    for (int i = 0; i < 15; i++)
      for (int j = 0; j < 15; j++)
        block.samples[i][j] = 10'($urandom_range(0, 1023));
    block.htaps = htaps;
    block.vtaps = vtaps;
    block.round = round;
    return block;
  endfunction

  // Queue rows first to last of a block, then an error token if asked
  task automatic send_rows(block_t block, int first, int last);
    for (int i = first; i <= last; i++)
      rows.push_back('{samples: block.samples[i], index: 4'(i), err: 1'b0, htaps: block.htaps, vtaps: block.vtaps,
                       round: block.round});
  endtask

  task automatic send_token(block_t block);
    rows.push_back('{samples: block.samples[14], index: 4'd14, err: 1'b1, htaps: block.htaps, vtaps: block.vtaps,
                     round: block.round});
  endtask

  // Filter a block as the specification's arithmetic gives it
  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic void expected_beats(block_t block, ref logic [65:0] expected [$]);
    logic [15:0] h [15][8];
    logic [15:0] v [8][8];
    for (int i = 0; i < 15; i++)
      for (int j = 0; j < 8; j++) begin
        longint sum = 0;
        for (int k = 0; k < 8; k++)
          sum += longint'($signed(block.htaps[8 * k +: 8])) * longint'(block.samples[i][j + k]);
        h[i][j] = sat16((sum + (block.round ? 2 : 0)) >>> 2);
      end
    for (int r = 0; r < 8; r++)
      for (int j = 0; j < 8; j++) begin
        longint sum = 0;
        for (int k = 0; k < 8; k++)
          sum += longint'($signed(block.vtaps[8 * k +: 8])) * longint'($signed(h[r + k][j]));
        v[r][j] = sat16((sum + (block.round ? 32 : 0)) >>> 6);
      end
    expected.delete();
    for (int r = 0; r < 8; r++)
      for (int half = 0; half < 2; half++)
        expected.push_back({1'b0, r == 7 && half == 1, v[r][4 * half + 3], v[r][4 * half + 2], v[r][4 * half + 1],
                            v[r][4 * half]});
  endfunction

  // Wait until every row is taken and the beats have stopped
  task automatic drain();
    int quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = (rows.size() == 0 && !row_valid && !ipred_valid) ? quiet + 1 : 0;
    end
  endtask

  // Check that the filters and the FIFO are idle with every credit back
  task automatic check_idle(string after);
    if (!(hfilter_idle && vfilter_idle && fifo_idle) || u_hfilter.credit != FIFO_DEPTH) begin
      errors++;
      $display("FAIL: after %s the H filter is %0s, the V filter %0s, the FIFO %0s, with %0d of %0d credits",
               after, hfilter_idle ? "idle" : "busy", vfilter_idle ? "idle" : "busy", fifo_idle ? "idle" : "busy",
               u_hfilter.credit, FIFO_DEPTH);
    end else begin
      $display("filter_token: filters idle after %s, %0d credits", after, u_hfilter.credit);
    end
  endtask

  // Expect exactly one error beat with data 0
  task automatic check_token(string name);
    if (beats.size() == 1 && beats[0] == {2'b11, 64'd0}) begin
      $display("filter_token: %s answered with one error beat", name);
    end else begin
      errors++;
      $display("FAIL: %s answered with %0d beats, %0d of them errors, first %h, where one error beat is expected",
               name, beats.size(), count_errors(), beats.size() > 0 ? beats[0] : 66'd0);
    end
    beats.delete();
  endtask

  function automatic int count_errors();
    int count = 0;
    foreach (beats[n])
      count += int'(beats[n][65]);
    return count;
  endfunction

  // Expect the clean block's 16 beats as given
  task automatic check_clean(string name, logic [65:0] expected [$]);
    int wrong = 0;
    foreach (expected[n])
      if (n >= beats.size() || beats[n] !== expected[n])
        wrong++;
    if (beats.size() == expected.size() && wrong == 0) begin
      $display("filter_token: %s gave its 16 beats", name);
    end else begin
      errors++;
      $display("FAIL: %s gave %0d beats, %0d of the expected 16 differ", name, beats.size(), wrong);
    end
    beats.delete();
  endtask

  logic [65:0] alone [$];
  logic [65:0] reference [$];

  initial begin
    block_t clean;
    block_t faulty;
    void'($value$plusargs("stall=%d", stall));
    $display("filter_token: %0s", stall ? "rows with gaps, output with stalls" : "rows and output without stalls");
    clean = random_block({-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1},
                         {8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1}, 1'b0);
    faulty = random_block({8'sd3, -8'sd7, 8'sd21, 8'sd60, -8'sd9, 8'sd2, -8'sd5, 8'sd1},
                          {-8'sd2, 8'sd6, -8'sd13, 8'sd50, 8'sd30, -8'sd9, 8'sd3, -8'sd1}, 1'b1);
    expected_beats(clean, reference);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Clean block alone
    send_rows(clean, 0, 14);
    drain();
    alone = beats;
    check_clean("the clean block alone, against the specification's arithmetic,", reference);
    check_idle("the clean block alone");

    // Rows 0 to 6 and the token, then the clean block after the drain
    send_rows(faulty, 0, 6);
    send_token(faulty);
    drain();
    check_token("rows 0 to 6 and the token");
    check_idle("the token behind rows 0 to 6");
    send_rows(clean, 0, 14);
    drain();
    check_clean("the clean block after the token", alone);
    check_idle("the clean block");

    // The same with the clean block straight behind the token
    send_rows(faulty, 0, 6);
    send_token(faulty);
    send_rows(clean, 0, 14);
    drain();
    if (beats.size() > 0 && beats[0][65]) begin
      beats.delete(0);
      $display("filter_token: rows 0 to 6 and the token answered with an error beat first");
    end else begin
      errors++;
      $display("FAIL: rows 0 to 6 and the token did not answer with an error beat first");
    end
    check_clean("the clean block straight behind the token", alone);
    check_idle("the clean block");

    // A token alone, as for an error line in the head, then the clean block
    send_token(faulty);
    drain();
    check_token("the token alone");
    check_idle("the token alone");
    send_rows(clean, 0, 14);
    drain();
    check_clean("the clean block after the token alone", alone);
    check_idle("the clean block");

    if (errors == 0)
      $display("FILTER TOKEN PASS");
    else
      $display("FILTER TOKEN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50us;
    $display("FILTER TOKEN FAIL: timeout");
    $finish;
  end

endmodule
