// L1 hits of a repeated block

// Each block is sent twice, the second time once the first has finished and
// the partition is idle. Its window's lines are then all in the L1, so the
// repeat must send no request to the L2 and must give the same output beats.
// The blocks sweep every set of the L1 with two references and with the list
// bit drawn at random, so that every line is allocated and hit again. The L2
// answers each request with data made from its tile alone, after a fixed
// latency, so a line fetched twice holds the same samples both times.
`timescale 1ns/1ps

module tb_l1_hits;
  import mc_pkg::*;

  localparam int LATENCY = 12;
  localparam int IDLE_CYCLES = 60;
  localparam int WATCHDOG_CYCLES = 200000;

  real period_ns = 1.111;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Partition
  logic                 blk_valid = 1'b0;
  logic [BLK_W-1:0]     blk_data = '0;
  logic                 blk_ready;
  logic                 l2req_valid;
  logic [L2_TILE_W-1:0] l2req_tile;
  logic [L1_LINE_W-1:0] l2req_id;
  logic                 l2req_ready = 1'b0;
  logic                 l2rsp_valid = 1'b0;
  logic [L1_LINE_W-1:0] l2rsp_id = '0;
  logic                 l2rsp_beat = 1'b0;
  logic [255:0]         l2rsp_data = '0;
  logic                 l2rsp_err = 1'b0;
  logic                 ipred_valid;
  logic [63:0]          ipred_data;
  logic                 ipred_last;
  logic                 ipred_err;
  logic                 ipred_ready = 1'b0;
  logic [3:0]           scan_out;

  mc_interp dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .l2rsp_valid(l2rsp_valid),
    .l2rsp_id(l2rsp_id),
    .l2rsp_beat(l2rsp_beat),
    .l2rsp_data(l2rsp_data),
    .l2rsp_err(l2rsp_err),
    .ipred_valid(ipred_valid),
    .ipred_data(ipred_data),
    .ipred_last(ipred_last),
    .ipred_err(ipred_err),
    .ipred_ready(ipred_ready)
  );

  function automatic void fail(string text);
    $display("BENCH FAIL: %0t: %s", $realtime, text);
    errors++;
  endfunction

  // L2 model
  // Requests are taken at once and answered in order, two beats each, LATENCY
  // cycles after they were taken.
  typedef struct {
    longint                 due;
    logic [L2_TILE_W-1:0]   tile;
    logic [L1_LINE_W-1:0]   id;
  } request_t;

  request_t pending[$];
  int requests = 0;
  longint last_activity = 0;

  function automatic logic [255:0] line_data(logic [L2_TILE_W-1:0] tile, logic beat);
    logic [255:0] data;
    logic [31:0] word;
    word = 32'h9e3779b9 * (32'(tile) * 2 + 32'(beat) + 1);
    for (int i = 0; i < 8; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[32 * i +: 32] = word;
    end
    return data;
  endfunction

  always @(posedge core_clk) begin
    if (rst_n && l2req_valid && l2req_ready) begin
      pending.push_back('{due: cycle + LATENCY, tile: l2req_tile, id: l2req_id});
      requests++;
      last_activity = cycle;
    end
  end

  initial begin
    wait (rst_n);
    forever begin
      @(posedge core_clk);
      l2req_ready <= 1'b1;
      l2rsp_valid <= 1'b0;
      l2rsp_beat <= 1'b0;
      if (pending.size() > 0 && pending[0].due <= cycle) begin
        request_t answer;
        answer = pending.pop_front();
        for (int beat = 0; beat < 2; beat++) begin
          l2rsp_valid <= 1'b1;
          l2rsp_id <= answer.id;
          l2rsp_beat <= beat[0];
          l2rsp_data <= line_data(answer.tile, beat[0]);
          l2rsp_err <= 1'b0;
          last_activity = cycle;
          if (beat == 0)
            @(posedge core_clk);
        end
      end
    end
  end

  // Output beats, one list for each block
  logic [63:0] beats[$];
  int blocks_done = 0;

  always @(posedge core_clk) begin
    if (rst_n && ipred_valid && ipred_ready) begin
      beats.push_back(ipred_data);
      last_activity = cycle;
      if (ipred_err)
        fail("prediction beat flagged as an error");
      if (ipred_last)
        blocks_done++;
    end
  end

  // Send one block and wait until the partition is idle
  task automatic run_block(blk_desc_t block);
    int done_before;
    done_before = blocks_done;
    @(posedge core_clk);
    blk_valid <= 1'b1;
    blk_data <= block;
    do @(posedge core_clk); while (!blk_ready);
    blk_valid <= 1'b0;
    last_activity = cycle;
    while (blocks_done == done_before || pending.size() > 0 || cycle - last_activity < IDLE_CYCLES)
      @(posedge core_clk);
  endtask

  // Watchdog
  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail("watchdog: the blocks did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    blk_desc_t block;
    logic [63:0] first[$];
    int requests_before;
    int pairs;
    pairs = 0;
    void'($urandom(seed));
    repeat (20) @(posedge core_clk);
    rst_n <= 1'b1;
    ipred_ready <= 1'b1;
    repeat (40) @(posedge core_clk);

    // Every set from two references: a block at each of 16 places covers 15
    // tiles of the 64 sets' grid of 8 x 8 tiles (8 samples by 4 rows each).
    for (int ref_index = 0; ref_index < 2; ref_index++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          block = '{invalidate: 1'b0, round_mode: 1'($urandom_range(1)),
                    vtaps: {$urandom, $urandom}, htaps: {$urandom, $urandom},
                    last_y: 13'd255, last_x: 13'd255,
                    y0: 15'(8 + 8 * row + $urandom_range(3)), x0: 15'(8 + 16 * column + $urandom_range(7)),
                    ref_index: 2'(ref_index), list: 1'($urandom_range(1))};
          beats.delete();
          run_block(block);
          first = beats;
          beats.delete();
          requests_before = requests;
          run_block(block);
          if (requests != requests_before)
            fail($sformatf("block %0d at (%0d, %0d), reference %0d, list %0d: the repeat sent %0d requests to the L2",
                           pairs, block.x0, block.y0, block.ref_index, block.list, requests - requests_before));
          if (beats.size() != first.size())
            fail($sformatf("block %0d: the repeat gave %0d beats against %0d", pairs, beats.size(), first.size()));
          else
            foreach (first[i])
              if (beats[i] !== first[i])
                fail($sformatf("block %0d: beat %0d of the repeat is %h against %h", pairs, i, beats[i], first[i]));
          pairs++;
        end
      end
    end
    $display("l1_hits: %0d blocks sent twice, %0d requests to the L2, %0d cycles", pairs, requests, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
