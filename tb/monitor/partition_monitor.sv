// Partition cycle accounting

module partition_monitor #(
  parameter int INDEX = 0,
  parameter int WAIT_ENTRIES = 32,
  parameter int REQUEST_DEPTH = 8
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          snap_start,
  input logic                          snap_end,

  // Filter and rotator
  input logic                          filter_issue,
  input logic                          row_valid,
  input logic                          row_ready,
  input logic [2:0]                    read_state,
  input logic                          second_phase,
  input logic [1:0]                    rows_held,
  input logic                          fill_active,
  input logic                          window_wait,

  // Fetch and line state
  input logic [3:0]                    read_ptr,
  input logic [3:0]                    tail,
  input logic                          read_fetched,
  input logic [127:0]                  read_window,
  input logic [127:0]                  line_valid,
  input logic [127:0]                  line_pending,
  input logic [2:0]                    walk_state,
  input logic                          walk_hit,
  input logic                          snap_victim_ok,
  input logic                          request_room,
  input logic [3:0]                    request_head,
  input logic [3:0]                    request_tail,
  input logic [REQUEST_DEPTH-1:0][6:0] request_id,
  input logic                          l2req_valid,
  input logic [6:0]                    l2req_id,

  // The partition's requests inside the L2
  // The ports take up to 32 wait entries, and fewer are connected zero-extended.
  input logic                          boundary_valid,
  input logic [6:0]                    boundary_id,
  input logic [WAIT_ENTRIES-1:0]       entry_valid,
  input logic [WAIT_ENTRIES-1:0]       entry_waiting,
  input logic [WAIT_ENTRIES-1:0]       entry_line,
  input logic [WAIT_ENTRIES-1:0][6:0]  entry_id,

  // Block supply and output, coded by the top monitor
  input logic                          blk_valid,
  input logic [2:0]                    dispatch_code,
  input logic [1:0]                    merge_code
);

  // Categories in priority order
  typedef enum int {
    FILTERING,
    OUTPUT_OTHER_PARTITION,
    OUTPUT_PARTNER,
    OUTPUT_MERGE,
    ROTATOR_WINDOW,
    ROTATOR_FILL,
    ROTATOR_START,
    NONE_ARRIVING,
    NONE_DISPATCH_BLOCKED,
    NONE_QUEUE_FULL,
    NONE_NO_COMMAND,
    NONE_DISPATCHING,
    FETCH_LINE_IN_USE,
    FETCH_REQUEST_QUEUE,
    FETCH_WALK,
    WINDOW_PARTITION_QUEUE,
    WINDOW_L2_BOUNDARY,
    WINDOW_MISS_ENTRY_FULL,
    WINDOW_AXI,
    WINDOW_REPLAY,
    WINDOW_RESPONSE,
    START_CHECK,
    CATEGORIES
  } category_t;

  localparam string NAMES [CATEGORIES] = '{
    "filtering",
    "output_other_partition",
    "output_partner",
    "output_merge",
    "rotator_window",
    "rotator_fill",
    "rotator_start",
    "none_arriving",
    "none_dispatch_blocked",
    "none_queue_full",
    "none_no_command",
    "none_dispatching",
    "fetch_line_in_use",
    "fetch_request_queue",
    "fetch_walk",
    "window_partition_queue",
    "window_l2_boundary",
    "window_miss_entry_full",
    "window_axi",
    "window_replay",
    "window_response",
    "start_check"
  };

  localparam logic [2:0] READ_IDLE = 3'd0;
  localparam logic [2:0] READ_ROWS = 3'd4;
  localparam logic [2:0] WALK_LOOKUP = 3'd3;
  localparam logic [2:0] WALK_DECIDE = 3'd4;

  longint cycles;
  longint count [CATEGORIES];
  longint rows;
  longint start_cycles;
  longint start_count [CATEGORIES];
  longint start_rows;
  longint end_cycles;
  longint end_count [CATEGORIES];
  longint end_rows;

  // Remember a fill beat that held back a row read
  // The row is late only after the read pipeline's latency, so the flag holds
  // from the blocked read until the filter takes its next row.
  logic fill_delayed;
  logic fill_blocks_read;

  assign fill_blocks_read = (read_state == READ_ROWS) && fill_active && (second_phase || rows_held <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_delayed <= 1'b0;
    end else if (row_valid && row_ready) begin
      fill_delayed <= fill_blocks_read;
    end else if (fill_blocks_read) begin
      fill_delayed <= 1'b1;
    end
  end

  // Remember why the last decision failed
  // A failed decision looks the tile up again, so the lookup after it waits
  // for the same reason.
  logic [1:0] retry_reason;
  logic [1:0] decide_reason;

  always_comb begin
    decide_reason = 2'd0;
    if (walk_state == WALK_DECIDE && !walk_hit) begin
      if (!snap_victim_ok) begin
        decide_reason = 2'd1;
      end else if (!request_room) begin
        decide_reason = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_reason <= 2'd0;
    end else begin
      retry_reason <= decide_reason;
    end
  end

  // Rank the stage of the window's latest line
  // Each missing line is placed by the least advanced stage that holds its
  // request, and the block waits for the least advanced of its lines.
  function automatic category_t window_stage(input logic [127:0] missing);
    category_t stage;
    stage = WINDOW_RESPONSE;
    for (int e = 0; e < WAIT_ENTRIES; e++) begin
      if (entry_valid[e] && missing[entry_id[e]]) begin
        if (entry_waiting[e] && !entry_line[e]) begin
          stage = stage < WINDOW_MISS_ENTRY_FULL ? stage : WINDOW_MISS_ENTRY_FULL;
        end else if (entry_waiting[e]) begin
          stage = stage < WINDOW_AXI ? stage : WINDOW_AXI;
        end else begin
          stage = stage < WINDOW_REPLAY ? stage : WINDOW_REPLAY;
        end
      end
    end
    if (boundary_valid && missing[boundary_id]) begin
      stage = WINDOW_L2_BOUNDARY;
    end
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      if (4'(r) < 4'(request_tail - request_head)
          && missing[request_id[3'(request_head[2:0] + 3'(r))]]) begin
        stage = WINDOW_PARTITION_QUEUE;
      end
    end
    if (l2req_valid && missing[l2req_id]) begin
      stage = WINDOW_PARTITION_QUEUE;
    end
    return stage;
  endfunction

  // Classify the cycle
  category_t category;
  logic [127:0] missing;

  always_comb begin
    missing = read_window & (~line_valid | line_pending);
    if (filter_issue) begin
      category = FILTERING;
    end else if (!row_ready) begin
      case (merge_code)
        2'd0: category = OUTPUT_OTHER_PARTITION;
        2'd2: category = OUTPUT_PARTNER;
        default: category = OUTPUT_MERGE;
      endcase
    end else if (window_wait) begin
      category = ROTATOR_WINDOW;
    end else if (read_state != READ_IDLE || rows_held != 2'd0) begin
      category = fill_delayed ? ROTATOR_FILL : ROTATOR_START;
    end else if (read_ptr == tail) begin
      if (blk_valid) begin
        category = NONE_ARRIVING;
      end else begin
        case (dispatch_code)
          3'd1: category = NONE_DISPATCH_BLOCKED;
          3'd2: category = NONE_QUEUE_FULL;
          3'd3: category = NONE_NO_COMMAND;
          default: category = NONE_DISPATCHING;
        endcase
      end
    end else if (!read_fetched) begin
      if (decide_reason == 2'd1 || (walk_state == WALK_LOOKUP && retry_reason == 2'd1)) begin
        category = FETCH_LINE_IN_USE;
      end else if (decide_reason == 2'd2 || (walk_state == WALK_LOOKUP && retry_reason == 2'd2)) begin
        category = FETCH_REQUEST_QUEUE;
      end else begin
        category = FETCH_WALK;
      end
    end else if (|missing) begin
      category = window_stage(missing);
    end else begin
      category = START_CHECK;
    end
  end

  // Count every cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 0;
      rows <= 0;
      for (int c = 0; c < CATEGORIES; c++) begin
        count[c] <= 0;
      end
    end else begin
      cycles <= cycles + 1;
      count[category] <= count[category] + 1;
      if (row_valid && row_ready) begin
        rows <= rows + 1;
      end
    end
  end

  // Keep the counts at the window's ends
  // The pulses come from the top monitor half a cycle ahead, so the copies
  // hold the counts up to the cycle of the block's last beat.
  always_ff @(posedge clk) begin
    if (snap_start) begin
      start_cycles <= cycles;
      start_count <= count;
      start_rows <= rows;
    end
    if (snap_end) begin
      end_cycles <= cycles;
      end_count <= count;
      end_rows <= rows;
    end
  end

  // Print the window's counts
  final begin
    $display("THRU part%0d cycles %0d", INDEX, end_cycles - start_cycles);
    $display("THRU part%0d rows %0d", INDEX, end_rows - start_rows);
    for (int c = 0; c < CATEGORIES; c++) begin
      $display("THRU part%0d %s %0d", INDEX, NAMES[c], end_count[c] - start_count[c]);
    end
  end

endmodule
