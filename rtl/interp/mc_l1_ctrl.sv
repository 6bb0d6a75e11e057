// L1 fetch and tags

module mc_l1_ctrl
  import mc_pkg::*;
#(
  parameter int BLOCKS = 8,
  localparam int SLOT_W = $clog2(BLOCKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Block queue
  input  blk_desc_t [BLOCKS-1:0] entries,
  input  logic [SLOT_W:0]       head,
  input  logic [SLOT_W:0]       tail,
  output logic                  pop,

  // L2 request
  output logic                  l2req_valid,
  output logic [L2_TILE_W-1:0]  l2req_tile,
  output logic [L1_LINE_W-1:0]  l2req_id,
  input  logic                  l2req_ready,

  // Registered fill beat
  input  logic                  fill_valid,
  input  logic [L1_LINE_W-1:0]  fill_id,
  input  logic                  fill_beat,
  input  logic                  fill_err,

  // Block start and finish
  output logic                  start_valid,
  output logic [SLOT_W-1:0]     start_index,
  output logic                  start_err,
  output logic [4:0][2:0]       start_ways,
  output logic                  window_present,
  output logic                  window_err,
  input  logic                  start_take,
  input  logic                  finish,
  input  logic                  release_valid,
  input  logic [2:0]            release_slot,

  // Status
  output logic                  invalidating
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

  localparam int LINES = 128;
  localparam int SETS = 64;
  localparam int TAG_W = 18;
  localparam int REQUEST_DEPTH = 8;
  localparam int REQUEST_INDEX_W = $clog2(REQUEST_DEPTH);

  // Walk at most four blocks ahead of the next block to read
  // Lines of blocks further ahead take miss entries and AXI slots ahead of
  // the lines that the next blocks wait for, and they are evicted sooner.
  localparam int WALK_AHEAD = 4;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_RANGE,
    WALK_MASK,
    WALK_LOOKUP,
    WALK_DECIDE
  } walk_state_t;

  walk_state_t walk_state;

  logic [SLOT_W:0] walk_ptr;
  logic [SLOT_W:0] read_ptr;
  logic        walk_invalidate;
  logic [BLOCKS-1:0] fetched;
  logic [7:0]  x_mask [BLOCKS];
  logic [7:0]  y_mask [BLOCKS];
  logic [2:0]  window_x_low [BLOCKS];
  logic [2:0]  window_y_low [BLOCKS];
  logic [1:0]  head_rows [BLOCKS];
  logic [4:0][2:0] block_ways [BLOCKS];

  logic        walk_list;
  logic [1:0]  walk_ref;
  logic signed [COORD_W-1:0] walk_x0;
  logic signed [COORD_W-1:0] walk_y0;
  logic [DIM_W-1:0] walk_last_x;
  logic [DIM_W-1:0] walk_last_y;

  logic [TILE_X_W-1:0] tile_x_low;
  logic [TILE_X_W-1:0] tile_x_high;
  logic [TILE_Y_W-1:0] tile_y_low;
  logic [TILE_Y_W-1:0] tile_y_high;
  logic [TILE_Y_W-1:0] tile_y_head;
  logic [TILE_X_W-1:0] tile_x;
  logic [TILE_Y_W-1:0] tile_y;
  logic [1:0]          tile_column;
  logic [2:0]          tile_row;

  logic [TAG_W-1:0] tag_array [LINES];
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_pending;
  logic [LINES-1:0] line_error;
  logic [3:0]       use_count [LINES];
  logic [SETS-1:0]  least_recent;

  logic [1:0][TAG_W-1:0] snap_tag;
  logic [1:0]            snap_valid;
  logic                  snap_victim;
  logic                  snap_victim_ok;
  logic [5:0]            walk_set;
  logic [1:0]            way_hit;
  logic                  walk_way;
  logic [L1_LINE_W-1:0]  walk_line;
  logic [TAG_W-1:0]      walk_tag;

  logic walk_hit;
  logic walk_alloc;
  logic walk_advance;
  logic walk_last_tile;
  logic walk_done;
  logic invalidate_now;

  // Clamp a coordinate into the picture
  function automatic logic [DIM_W-1:0] clamp_coord(input logic signed [COORD_W:0] value,
                                                   input logic [DIM_W-1:0] last);
    logic signed [COORD_W:0] limit;
    limit = $signed({{(COORD_W-DIM_W+1){1'b0}}, last});
    if (value < 0) begin
      return '0;
    end else if (value > limit) begin
      return last;
    end else begin
      return value[DIM_W-1:0];
    end
  endfunction

  // Select the walked entry
  assign walk_invalidate = entries[walk_ptr[SLOT_W-1:0]].invalidate;
  assign invalidate_now = (walk_state == WALK_IDLE) && (walk_ptr != tail) && walk_invalidate &&
                          (walk_ptr == head);
  assign invalidating = invalidate_now;

  // Form the tile's set and tag
  // A line is numbered {set y bits, way, set x bits}, so line bit 0 is still
  // tile x bit 0, which the bank mapping of fills and reads relies on.
  assign walk_set = {tile_y[2:0], tile_x[2:0]};
  assign walk_tag = {walk_list, walk_ref, tile_y[10:3], tile_x[9:3]};

  // Count the misses not yet sent
  logic [REQUEST_INDEX_W:0] request_head;
  logic [REQUEST_INDEX_W:0] request_tail;
  logic                     request_queued;
  logic                     request_room;

  assign request_queued = request_head != request_tail;
  assign request_room = (request_tail - request_head) < (REQUEST_INDEX_W+1)'(REQUEST_DEPTH);

  // Decide a looked-up tile
  // A miss may take the victim way only when no queued block uses it and the
  // request queue has room; otherwise the tile is looked up again.
  for (genvar w = 0; w < 2; w++) begin : g_way_hit
    assign way_hit[w] = snap_valid[w] && (snap_tag[w] == walk_tag);
  end

  assign walk_hit = |way_hit;
  assign walk_way = walk_hit ? way_hit[1] : snap_victim;
  assign walk_line = {walk_set[5:3], walk_way, walk_set[2:0]};
  assign walk_alloc = !walk_hit && snap_victim_ok && request_room;
  assign walk_advance = (walk_state == WALK_DECIDE) && (walk_hit || walk_alloc);
  assign walk_last_tile = (tile_x == tile_x_high) && (tile_y == tile_y_high);
  assign walk_done = walk_advance && walk_last_tile;

  // Walk the queued windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_ptr <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (invalidate_now) begin
            walk_ptr <= walk_ptr + 1'b1;
          end else if (walk_ptr != tail && !walk_invalidate && (walk_ptr - read_ptr) < (SLOT_W+1)'(WALK_AHEAD)) begin
            walk_state <= WALK_RANGE;
          end
        end
        WALK_RANGE: begin
          walk_state <= WALK_MASK;
        end
        WALK_MASK: begin
          walk_state <= WALK_LOOKUP;
        end
        WALK_LOOKUP: begin
          walk_state <= WALK_DECIDE;
        end
        WALK_DECIDE: begin
          if (walk_done) begin
            walk_state <= WALK_IDLE;
            walk_ptr <= walk_ptr + 1'b1;
          end else begin
            walk_state <= WALK_LOOKUP;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // Capture the walked descriptor
  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE) begin
      walk_list <= entries[walk_ptr[SLOT_W-1:0]].list;
      walk_ref <= entries[walk_ptr[SLOT_W-1:0]].ref_index;
      walk_x0 <= entries[walk_ptr[SLOT_W-1:0]].x0;
      walk_y0 <= entries[walk_ptr[SLOT_W-1:0]].y0;
      walk_last_x <= entries[walk_ptr[SLOT_W-1:0]].last_x;
      walk_last_y <= entries[walk_ptr[SLOT_W-1:0]].last_y;
    end
  end

  // Find the window tile range
  always_ff @(posedge clk) begin
    logic signed [COORD_W:0] x_start;
    logic signed [COORD_W:0] y_start;
    logic [DIM_W-1:0] x_low;
    logic [DIM_W-1:0] x_high;
    logic [DIM_W-1:0] y_low;
    logic [DIM_W-1:0] y_high;
    logic [DIM_W-1:0] y_head;
    if (walk_state == WALK_RANGE) begin
      x_start = (COORD_W+1)'(walk_x0);
      y_start = (COORD_W+1)'(walk_y0);
      x_low = clamp_coord(x_start, walk_last_x);
      x_high = clamp_coord(x_start + 16'sd14, walk_last_x);
      y_low = clamp_coord(y_start, walk_last_y);
      y_high = clamp_coord(y_start + 16'sd14, walk_last_y);
      y_head = clamp_coord(y_start + 16'sd6, walk_last_y);
      tile_x_low <= TILE_X_W'(x_low >> 3);
      tile_x_high <= TILE_X_W'(x_high >> 3);
      tile_y_low <= TILE_Y_W'(y_low >> 2);
      tile_y_high <= TILE_Y_W'(y_high >> 2);
      tile_y_head <= TILE_Y_W'(y_head >> 2);
    end
  end

  // Step through the tiles, x inner
  always_ff @(posedge clk) begin
    if (walk_state == WALK_MASK) begin
      tile_x <= tile_x_low;
      tile_y <= tile_y_low;
      tile_column <= '0;
      tile_row <= '0;
    end else if (walk_advance) begin
      if (tile_x == tile_x_high) begin
        tile_x <= tile_x_low;
        tile_y <= tile_y + 1'b1;
        tile_column <= '0;
        tile_row <= tile_row + 3'd1;
      end else begin
        tile_x <= tile_x + 1'b1;
        tile_column <= tile_column + 2'd1;
      end
    end
  end

  // Record the window's sets per entry
  // Window tiles span at most three tile columns and five tile rows, so their
  // sets are distinct and a block raises each line's use count once.
  always_ff @(posedge clk) begin
    logic [7:0]  x_bits;
    logic [7:0]  y_bits;
    logic [2:0]  x_position;
    logic [2:0]  y_position;
    logic [TILE_X_W-1:0] x_span;
    logic [TILE_Y_W-1:0] y_span;
    if (walk_state == WALK_MASK) begin
      x_bits = '0;
      y_bits = '0;
      x_span = tile_x_high - tile_x_low;
      y_span = tile_y_high - tile_y_low;
      for (int k = 0; k < 3; k++) begin
        x_position = tile_x_low[2:0] + 3'(k);
        if (x_span >= TILE_X_W'(k)) begin
          x_bits[x_position] = 1'b1;
        end
      end
      for (int k = 0; k < 5; k++) begin
        y_position = tile_y_low[2:0] + 3'(k);
        if (y_span >= TILE_Y_W'(k)) begin
          y_bits[y_position] = 1'b1;
        end
      end
      x_mask[walk_ptr[SLOT_W-1:0]] <= x_bits;
      y_mask[walk_ptr[SLOT_W-1:0]] <= y_bits;
      window_x_low[walk_ptr[SLOT_W-1:0]] <= tile_x_low[2:0];
      window_y_low[walk_ptr[SLOT_W-1:0]] <= tile_y_low[2:0];
      head_rows[walk_ptr[SLOT_W-1:0]] <= 2'(tile_y_head - tile_y_low);
    end
  end

  // Record the way of each window tile
  always_ff @(posedge clk) begin
    if (walk_advance) begin
      block_ways[walk_ptr[SLOT_W-1:0]][tile_row][tile_column] <= walk_way;
    end
  end

  // Mark entries whose tiles are all looked up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      for (int i = 0; i < BLOCKS; i++) begin
        if (walk_done && walk_ptr[SLOT_W-1:0] == SLOT_W'(i)) begin
          fetched[i] <= 1'b1;
        end else if (pop && head[SLOT_W-1:0] == SLOT_W'(i)) begin
          fetched[i] <= 1'b0;
        end
      end
    end
  end

  // Read the set's state and choose a victim
  // Counts only fall between the lookup and the decision, so a victim chosen
  // here is still free when it is taken.
  always_ff @(posedge clk) begin
    logic [1:0] free;
    logic [L1_LINE_W-1:0] line;
    if (walk_state == WALK_LOOKUP) begin
      for (int w = 0; w < 2; w++) begin
        line = {walk_set[5:3], w[0], walk_set[2:0]};
        snap_tag[w] <= tag_array[line];
        snap_valid[w] <= line_valid[line];
        free[w] = use_count[line] == 4'd0;
      end
      snap_victim_ok <= |free;
      if (!line_valid[{walk_set[5:3], 1'b0, walk_set[2:0]}]) begin
        snap_victim <= 1'b0;
      end else if (!line_valid[{walk_set[5:3], 1'b1, walk_set[2:0]}]) begin
        snap_victim <= 1'b1;
      end else if (&free) begin
        snap_victim <= least_recent[walk_set];
      end else begin
        snap_victim <= !free[0];
      end
    end
  end

  // Mark the other way least recently used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_recent <= '0;
    end else if (walk_advance) begin
      least_recent[walk_set] <= !walk_way;
    end
  end

  // Queue misses behind the request register
  // The queue fills only while the register is held, so the register is
  // loaded from the queue when it has entries and from the walk otherwise.
  // The L2's ready acts only as the load enable of the register and of the
  // head pointer.
  logic                   request_issue;
  logic                   request_load;
  logic [REQUEST_DEPTH-1:0][L2_TILE_W-1:0] request_tile;
  logic [REQUEST_DEPTH-1:0][L1_LINE_W-1:0] request_id;

  assign request_issue = walk_advance && walk_alloc;
  assign request_load = l2req_ready || !l2req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_tail <= '0;
    end else if (request_issue && (request_queued || (l2req_valid && !l2req_ready))) begin
      request_tail <= request_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= '0;
    end else if (request_load && request_queued) begin
      request_head <= request_head + 1'b1;
    end
  end

  // Each queue entry has a clock gate of its own, open when a miss is
  // written to it and while the domain is in reset.
  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : g_request
    logic                 entry_clk;
    logic [L2_TILE_W-1:0] tile;
    logic [L1_LINE_W-1:0] id;

    mc_clock_gate u_entry_gate (
      .clk(clk),
      .enable((request_issue && request_tail[REQUEST_INDEX_W-1:0] == REQUEST_INDEX_W'(e)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= {walk_ref, tile_y, tile_x};
      id <= walk_line;
    end

    assign request_tile[e] = tile;
    assign request_id[e] = id;
  end

  // Send a miss to the L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_valid <= 1'b0;
    end else if (request_load) begin
      l2req_valid <= request_queued || request_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      if (request_queued) begin
        l2req_tile <= request_tile[request_head[REQUEST_INDEX_W-1:0]];
        l2req_id <= request_id[request_head[REQUEST_INDEX_W-1:0]];
      end else begin
        l2req_tile <= {walk_ref, tile_y, tile_x};
        l2req_id <= walk_line;
      end
    end
  end

  // Find the lines of the next block to read
  // The window is registered, so it and the fetched flag lag the read pointer
  // by a cycle. The head holds the tile rows of window rows 0 to 6, which
  // give no output beat, so the block may start once they are present.
  logic [LINES-1:0] read_window;
  logic [LINES-1:0] head_window;
  logic             read_fetched;
  logic             read_moved;
  logic [LINES-1:0] block_window;

  always_ff @(posedge clk) begin
    logic [SLOT_W-1:0] slot;
    logic [2:0]        row;
    logic [2:0]        column;
    logic [2:0]        row_ways;
    slot = read_ptr[SLOT_W-1:0];
    for (int y = 0; y < 8; y++) begin
      row = 3'(y) - window_y_low[slot];
      row_ways = row <= 3'd4 ? block_ways[slot][row] : 3'b000;
      for (int x = 0; x < 8; x++) begin
        column = 3'(x) - window_x_low[slot];
        for (int w = 0; w < 2; w++) begin
          read_window[16 * y + 8 * w + x] <= y_mask[slot][y] && x_mask[slot][x] &&
                                             column <= 3'd2 && row_ways[column[1:0]] == w[0];
          head_window[16 * y + 8 * w + x] <= y_mask[slot][y] && x_mask[slot][x] && row <= 3'(head_rows[slot]) &&
                                             column <= 3'd2 && row_ways[column[1:0]] == w[0];
        end
      end
    end
    read_fetched <= fetched[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_moved <= 1'b0;
    end else begin
      read_moved <= start_take || invalidate_now;
    end
  end

  // Offer the block when every line of its head is present
  // The check reads the state of the previous cycle, so it is dropped for the
  // cycle after a take or pop, and for one more after a take, when the
  // registered window still belongs to the previous block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= (read_ptr != tail) && read_fetched && !start_take && !pop && !read_moved &&
                     &(~head_window | (line_valid & ~line_pending));
    end
  end

  always_ff @(posedge clk) begin
    start_err <= |(head_window & line_error);
  end

  assign start_index = read_ptr[SLOT_W-1:0];
  assign start_ways = block_ways[read_ptr[SLOT_W-1:0]];

  // Keep the lines of the block being read
  // The register's clock gate opens when a block starts and while the domain
  // is in reset.
  logic block_clk;

  mc_clock_gate u_block_gate (
    .clk(clk),
    .enable(start_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_window <= read_window;
  end

  // Advance the read pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (start_take || invalidate_now) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign pop = finish | invalidate_now;

  // Mark the head block's tile rows already released
  logic [7:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else if (pop) begin
      released <= '0;
    end else if (release_valid) begin
      released[release_slot] <= 1'b1;
    end
  end

  // Report the whole window of the block being read
  // The rotator reads window row 7 or sends an error token only once every
  // line is present, so a block never finishes with a line pending. Tile
  // rows already released may hold newer lines, so they are left out.
  logic [LINES-1:0] released_lines;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      released_lines[l] = released[l / 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_present <= 1'b0;
    end else begin
      window_present <= !start_take && &(~block_window | released_lines | (line_valid & ~line_pending));
    end
  end

  always_ff @(posedge clk) begin
    window_err <= |(block_window & ~released_lines & line_error);
  end

  // Update line state
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic             walk_this;
    logic             allocate;
    logic             increment;
    logic             decrement;
    logic             fill_done;
    logic             tag_clk;
    logic [TAG_W-1:0] tag;
    logic             valid;
    logic             pending;
    logic             error;
    logic [3:0]       count;

    assign walk_this = walk_line == l[L1_LINE_W-1:0];
    assign allocate = walk_advance && walk_alloc && walk_this;
    assign increment = walk_advance && walk_this;
    assign decrement = block_window[l]
                       && ((finish && !released[l / 16]) || (release_valid && release_slot == 3'(l / 16)));
    assign fill_done = fill_valid && fill_beat && (fill_id == l[L1_LINE_W-1:0]);

    mc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(allocate | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= walk_tag;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        pending <= 1'b0;
      end else if (invalidate_now) begin
        valid <= 1'b0;
        pending <= 1'b0;
      end else if (allocate) begin
        valid <= 1'b1;
        pending <= 1'b1;
      end else if (fill_done) begin
        pending <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        error <= 1'b0;
      end else if (fill_done) begin
        error <= fill_err;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (increment && !decrement) begin
        count <= count + 4'd1;
      end else if (decrement && !increment) begin
        count <= count - 4'd1;
      end
    end

    assign tag_array[l] = tag;
    assign use_count[l] = count;
    assign line_valid[l] = valid;
    assign line_pending[l] = pending;
    assign line_error[l] = error;

    // Check line state changes
    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (!(decrement && count == 4'd0)) else $error("L1 use count underflow");
        assert (!(increment && count == 4'd15)) else $error("L1 use count overflow");
        assert (!(fill_done && !pending)) else $error("L1 fill for a line not pending");
        assert (!(invalidate_now && count != 4'd0)) else $error("L1 invalidate with a line in use");
      end
    end
  end

  // Check pointer order
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(finish && invalidate_now)) else $error("L1 finish during invalidate");
      assert (!(finish && read_ptr == head)) else $error("L1 finish with no block read");
      assert (!(walk_state == WALK_DECIDE && &way_hit)) else $error("L1 tile present in both ways");
    end
  end

endmodule
