// Head rule of the fetch and rotator

module tb_head_rule;
  timeunit 1ns;
  timeprecision 1ps;

  import mc_pkg::*;

  localparam int BLOCKS = 8;
  localparam int SLOT_W = 3;
  localparam int EARLY = 10;
  localparam int WALK_AHEAD = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5ns clk = ~clk;

  // Block queue
  blk_desc_t [BLOCKS-1:0] entries;
  logic [SLOT_W:0]        head = '0;
  logic [SLOT_W:0]        tail = '0;
  logic                   pop;

  // Fetch and rotator, with the L1 banks left out
  logic                   l2req_valid;
  logic [L2_TILE_W-1:0]   l2req_tile;
  logic [L1_LINE_W-1:0]   l2req_id;
  logic                   fill_valid = 1'b0;
  logic [L1_LINE_W-1:0]   fill_id = '0;
  logic                   fill_beat = 1'b0;
  logic                   fill_err = 1'b0;
  logic                   start_valid;
  logic [SLOT_W-1:0]      start_index;
  logic                   start_err;
  logic [4:0][2:0]        start_ways;
  logic                   window_present;
  logic                   window_err;
  logic                   start_take;
  logic                   finish;
  logic                   release_valid;
  logic [2:0]             release_slot;
  logic                   invalidating;
  logic [3:0]             read_enable;
  logic                   row_valid;
  logic                   row_ready = 1'b0;
  logic [3:0]             row_index;
  logic                   row_err;
  logic                   lone_read;

  mc_l1_ctrl #(
    .BLOCKS(BLOCKS)
  ) u_l1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .entries(entries),
    .head(head),
    .tail(tail),
    .pop(pop),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(1'b1),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_err(fill_err),
    .start_valid(start_valid),
    .start_index(start_index),
    .start_err(start_err),
    .start_ways(start_ways),
    .window_present(window_present),
    .window_err(window_err),
    .start_take(start_take),
    .finish(finish),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .invalidating(invalidating)
  );

  mc_rotator u_rot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start_valid(start_valid),
    .start_ways(start_ways),
    .start_x0(entries[start_index].x0),
    .start_y0(entries[start_index].y0),
    .start_last_x(entries[start_index].last_x),
    .start_last_y(entries[start_index].last_y),
    .start_htaps(entries[start_index].htaps),
    .start_vtaps(entries[start_index].vtaps),
    .start_round(entries[start_index].round_mode),
    .start_err(start_err),
    .window_present(window_present),
    .window_err(window_err),
    .start_take(start_take),
    .finish(finish),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .fill_active(fill_valid),
    .read_enable(read_enable),
    .read_address(),
    .read_data('0),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_samples(),
    .row_index(row_index),
    .row_err(row_err),
    .row_htaps(),
    .row_vtaps(),
    .row_round(),
    .lone_read(lone_read)
  );

  // Blocks of the run: window origin and expected answer
  typedef enum int {CLEAN, BELOW, HEAD} kind_t;

  int    block_x [8] = '{8, 40, 72, 104, 40, 136, 168, 200};
  int    block_y [8] = '{8, 8, 8, 10, 8, 11, -5, 9};
  kind_t block_kind [8] = '{CLEAN, BELOW, HEAD, HEAD, BELOW, CLEAN, CLEAN, BELOW};
  int    late = 150;
  int    rotate = 0;
  int    errors = 0;

  // Error tiles, and tile rows from 4 on answered late
  function automatic bit error_tile(int tile_x, int tile_y);
    return (tile_x == 5 && tile_y == 5) || (tile_x == 9 && tile_y == 2) || (tile_x == 13 && tile_y == 3)
           || (tile_x == 13 && tile_y == 6) || (tile_x == 25 && tile_y == 5);
  endfunction

  function automatic int latency_of(int tile_y);
    return tile_y >= 4 ? late : EARLY;
  endfunction

  // Queue the blocks
  int pushed = 0;

  always @(negedge clk) begin
    if (rst_n && pushed < 8 && (tail - head) < 4'(BLOCKS)) begin
      entries[tail[SLOT_W-1:0]] = '{invalidate: 1'b0, round_mode: 1'b0, vtaps: 64'h0, htaps: 64'h0,
                                    last_y: 13'd255, last_x: 13'd255,
                                    y0: 15'(block_y[pushed]), x0: 15'(block_x[pushed]),
                                    ref_index: 2'd0, list: 1'b0};
      tail = tail + 1'b1;
      pushed++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && pop)
      head <= head + 1'b1;
  end

  // Answer each L2 request after its tile row's latency, one line at a time
  typedef struct {
    longint               due;
    int                   tile_x;
    int                   tile_y;
    logic [L1_LINE_W-1:0] id;
  } request_t;

  request_t pending_requests [$];
  bit       filled [int];
  longint   now = 0;

  always @(posedge clk) now++;

  always @(posedge clk) begin
    if (rst_n && l2req_valid) begin
      request_t request;
      request.tile_x = int'(l2req_tile[TILE_X_W-1:0]);
      request.tile_y = int'(l2req_tile[TILE_X_W +: TILE_Y_W]);
      request.id = l2req_id;
      request.due = now + latency_of(request.tile_y);
      pending_requests.push_back(request);
    end
  end

  initial begin
    wait (rst_n);
    forever begin
      int pick;
      @(negedge clk);
      pick = -1;
      foreach (pending_requests[k])
        if (pending_requests[k].due <= now && (pick < 0 || pending_requests[k].due < pending_requests[pick].due))
          pick = k;
      if (pick >= 0) begin
        request_t request;
        request = pending_requests[pick];
        pending_requests.delete(pick);
        fill_valid = 1'b1;
        fill_id = request.id;
        fill_err = error_tile(request.tile_x, request.tile_y);
        fill_beat = 1'b0;
        @(negedge clk);
        fill_beat = 1'b1;
        @(negedge clk);
        fill_valid = 1'b0;
        filled[request.tile_y * 1024 + request.tile_x] = 1'b1;
        @(negedge clk);
      end
    end
  end

  // Stall the filter now and then
  always @(negedge clk) row_ready = ($urandom_range(0, 3) != 0);

  // Whether every tile of a block's window has been filled
  function automatic bit window_filled(int block);
    int x_low = block_x[block] < 0 ? 0 : block_x[block];
    int y_low = block_y[block] < 0 ? 0 : block_y[block];
    int x_high = block_x[block] + 14;
    int y_high = block_y[block] + 14;
    if (y_high < 0)
      y_high = 0;
    for (int tile_y = y_low / 4; tile_y <= y_high / 4; tile_y++)
      for (int tile_x = x_low / 8; tile_x <= x_high / 8; tile_x++)
        if (!filled.exists(tile_y * 1024 + tile_x))
          return 0;
    return 1;
  endfunction

  // Follow each block through the rotator
  int taken = 0;
  int current = -1;
  int finished = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_rot.fire_first && u_rot.row_number >= 4'd7 && !window_filled(current)) begin
        errors++;
        $display("FAIL: block %0d reads window row %0d before its window is filled", current, u_rot.row_number);
      end
      if (u_rot.token_fire && !window_filled(current)) begin
        errors++;
        $display("FAIL: block %0d sends its error token before its window is filled", current);
      end
      if (u_rot.fire_first && u_rot.row_number == 4'd7)
        $display("head_rule: block %0d reads window row 7 at cycle %0d", current, now);
      if (u_rot.token_fire)
        $display("head_rule: block %0d sends its error token at cycle %0d", current, now);
      if (start_take) begin
        current = taken;
        taken++;
        $display("head_rule: block %0d starts at cycle %0d, head error %0b", current, now, start_err);
      end
      if (finish)
        finished++;
    end
  end

  // Check the rules that the fetch and rotator keep without an assertion
  bit window_known = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((u_l1.walk_ptr - u_l1.read_ptr) > (SLOT_W+1)'(WALK_AHEAD)) begin
        errors++;
        $display("FAIL: the walk is %0d blocks ahead of the next block to read", u_l1.walk_ptr - u_l1.read_ptr);
      end
      if (finish && |(u_l1.block_window & ~u_l1.released_lines & u_l1.line_pending)) begin
        errors++;
        $display("FAIL: block %0d finishes with a line of its window pending", current);
      end
      if ($isunknown({l2req_valid, pop, start_valid, start_take, finish, release_valid, read_enable, row_valid,
                      lone_read})) begin
        errors++;
        $display("FAIL: unknown control output of the fetch or rotator at cycle %0d", now);
      end
      if (!window_known && !$isunknown({window_present, window_err})) begin
        window_known = 1'b1;
        $display("head_rule: window_present and window_err known from cycle %0d", now);
      end
    end
  end

  // Check the rows sent to the filter
  int rows_seen [$];
  bit err_seen [$];
  int answered = 0;

  task automatic check_block(int block);
    string got = "";
    bit    good;
    foreach (rows_seen[k])
      got = {got, $sformatf(" %0d%s", rows_seen[k], err_seen[k] ? "e" : "")};
    case (block_kind[block])
      CLEAN: begin
        good = rows_seen.size() == 15;
        foreach (rows_seen[k])
          good &= rows_seen[k] == k && !err_seen[k];
      end
      BELOW: begin
        good = rows_seen.size() == 8 && rows_seen[7] == 14 && err_seen[7];
        for (int k = 0; k < 7 && k < rows_seen.size(); k++)
          good &= rows_seen[k] == k && !err_seen[k];
      end
      HEAD: good = rows_seen.size() == 1 && rows_seen[0] == 14 && err_seen[0];
    endcase
    if (good) begin
      $display("head_rule: block %0d (%s) sent rows%s", block, block_kind[block].name(), got);
    end else begin
      errors++;
      $display("FAIL: block %0d (%s) sent rows%s", block, block_kind[block].name(), got);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && row_valid && row_ready) begin
      rows_seen.push_back(int'(row_index));
      err_seen.push_back(row_err);
      if (row_index == 4'd14) begin
        check_block(answered);
        answered++;
        rows_seen.delete();
        err_seen.delete();
      end
    end
  end

  initial begin
    void'($value$plusargs("late=%d", late));
    $display("head_rule: tile rows from 4 on answered after %0d cycles", late);
    if ($value$plusargs("rotate=%d", rotate)) begin
      int    x [8];
      int    y [8];
      kind_t kind [8];
      for (int block = 0; block < 8; block++) begin
        x[block] = block_x[(block + rotate) % 8];
        y[block] = block_y[(block + rotate) % 8];
        kind[block] = block_kind[(block + rotate) % 8];
      end
      block_x = x;
      block_y = y;
      block_kind = kind;
      $display("head_rule: block list rotated by %0d", rotate);
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // Run the blocks to their answers
    $display("head_rule: 8 blocks, 3 clean, 3 with an error below the head, 2 with an error in the head");
    fork
      wait (answered == 8);
      repeat (20000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);

    // Every use count must be back at zero
    for (int line = 0; line < 128; line++) begin
      if (u_l1.use_count[line] != 0) begin
        errors++;
        $display("FAIL: line %0d keeps use count %0d", line, u_l1.use_count[line]);
      end
    end
    if (answered != 8 || finished != 8) begin
      errors++;
      $display("FAIL: %0d blocks answered and %0d finished of 8", answered, finished);
    end
    if (errors == 0)
      $display("HEAD RULE PASS");
    else
      $display("HEAD RULE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
