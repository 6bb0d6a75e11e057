// L2 request boundary, wait entries and arbiter

module mc_l2_arb
  import mc_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [3:0]                           cycle_count,

  // Partition requests
  input  logic [NUM_PARTITIONS-1:0]                l2req_valid,
  input  logic [NUM_PARTITIONS-1:0][L2_TILE_W-1:0] l2req_tile,
  input  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2req_id,
  output logic [NUM_PARTITIONS-1:0]                l2req_ready,

  // Grant into the tag pipeline
  input  logic                                 grant_enable,
  input  logic [NUM_PARTITIONS-1:0]                port_room,
  output logic                                 grant_valid,
  output logic [1:0]                           grant_port,
  output logic [$clog2(ENTRIES)-1:0]           grant_entry,
  output l2_tile_t                             grant_tile,
  output logic [L1_LINE_W-1:0]                 grant_id,
  output logic                                 grant_direct,
  output logic [3:0]                           grant_launch,

  // Lookup outcome at the end of T2
  input  logic                                 outcome_valid,
  input  logic [1:0]                           outcome_port,
  input  logic [$clog2(ENTRIES)-1:0]           outcome_entry,
  input  logic                                 outcome_done,
  input  logic                                 outcome_replay,
  input  logic                                 outcome_line,
  input  logic [MSHR_W-1:0]                    outcome_mshr,

  // Miss entry retiring
  input  logic                                 wake_valid,
  input  logic [MSHR_W-1:0]                    wake_mshr,
  input  logic [6:0]                           wake_set,
  input  logic [1:0]                           wake_way,
  input  logic                                 wake_err,

  // Woken reads, one register a partition
  output logic [NUM_PARTITIONS-1:0]                woken_valid,
  output logic [NUM_PARTITIONS-1:0][6:0]           woken_set,
  output logic [NUM_PARTITIONS-1:0][1:0]           woken_way,
  output logic [NUM_PARTITIONS-1:0]                woken_err,
  output logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] woken_id,
  input  logic [NUM_PARTITIONS-1:0]                woken_push
);

  localparam int INDEX_W = $clog2(ENTRIES);

  // Boundary registers
  logic [NUM_PARTITIONS-1:0]            boundary_valid;
  logic [NUM_PARTITIONS-1:0]            boundary_fresh;
  l2_tile_t [NUM_PARTITIONS-1:0]        boundary_tile;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] boundary_id;
  logic [NUM_PARTITIONS-1:0][3:0]       boundary_launch;
  logic [NUM_PARTITIONS-1:0]            boundary_take;

  // Wait entries
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0]        entry_valid;
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0]        entry_waiting;
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0]        entry_ready;
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0]        entry_line;
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0][MSHR_W-1:0] entry_mshr;
  l2_tile_t [NUM_PARTITIONS-1:0][ENTRIES-1:0]    entry_tile;
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0][L1_LINE_W-1:0] entry_id;

  // Arbitration state
  logic [1:0]                           round_robin;

  // Pick a replay or a new request per partition
  // Replays of requests that wait for their own line go before every other
  // request, so a line just filled is read by its waiters before a miss from
  // a full set can evict it. Without this the set can thrash with no request
  // answered.
  logic [NUM_PARTITIONS-1:0]                 line_avail;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0]    line_index;
  logic [NUM_PARTITIONS-1:0]                 blocked_avail;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0]    blocked_index;
  logic [NUM_PARTITIONS-1:0]                 free_avail;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0]    free_index;
  logic [NUM_PARTITIONS-1:0]                 replay_avail;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0]    replay_index;
  logic                                      line_pending;
  logic [NUM_PARTITIONS-1:0]                 candidate;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      line_avail[p] = 1'b0;
      line_index[p] = '0;
      blocked_avail[p] = 1'b0;
      blocked_index[p] = '0;
      free_avail[p] = 1'b0;
      free_index[p] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_ready[p][e] && entry_line[p][e]) begin
          line_avail[p] = 1'b1;
          line_index[p] = INDEX_W'(e);
        end
        if (entry_ready[p][e] && !entry_line[p][e]) begin
          blocked_avail[p] = 1'b1;
          blocked_index[p] = INDEX_W'(e);
        end
        if (!entry_valid[p][e]) begin
          free_avail[p] = 1'b1;
          free_index[p] = INDEX_W'(e);
        end
      end
    end
  end

  assign line_pending = |line_avail;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      replay_avail[p] = line_avail[p] || blocked_avail[p];
      replay_index[p] = line_avail[p] ? line_index[p] : blocked_index[p];
      candidate[p] = port_room[p]
                     && (line_avail[p] || (!line_pending && (blocked_avail[p] || (boundary_valid[p] && free_avail[p]))));
    end
  end

  // Form each partition's offer ahead of the grant
  // A partition without a line replay wins only while no partition has one,
  // so its offer can ignore the other partitions, and the winner then
  // selects among four offers alone on the way to the tag arrays.
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0]   offer_entry;
  l2_tile_t [NUM_PARTITIONS-1:0]            offer_tile;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] offer_id;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (replay_avail[p]) begin
        offer_entry[p] = replay_index[p];
        offer_tile[p] = entry_tile[p][replay_index[p]];
        offer_id[p] = entry_id[p][replay_index[p]];
      end else begin
        offer_entry[p] = free_index[p];
        offer_tile[p] = boundary_tile[p];
        offer_id[p] = boundary_id[p];
      end
    end
  end

  // Grant round-robin across partitions
  logic [1:0] winner;
  logic       winner_found;
  logic       winner_replay;

  always_comb begin
    winner = round_robin;
    winner_found = 1'b0;
    for (int k = 0; k < NUM_PARTITIONS; k++) begin
      if (!winner_found && candidate[2'(round_robin + 2'(k))]) begin
        winner = 2'(round_robin + 2'(k));
        winner_found = 1'b1;
      end
    end
  end

  assign grant_valid = grant_enable && winner_found;
  assign grant_port = winner;
  assign winner_replay = replay_avail[winner];

  assign grant_entry = offer_entry[winner];
  assign grant_tile = offer_tile[winner];
  assign grant_id = offer_id[winner];

  assign grant_direct = !winner_replay && boundary_fresh[winner];
  assign grant_launch = boundary_launch[winner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (grant_valid) begin
      round_robin <= winner + 2'd1;
    end
  end

  // Load the boundary registers when empty
  // The ready flop is high exactly while the register is empty, so the
  // partition's signals reach these flops through a select alone.
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      boundary_take[p] = grant_valid && (winner == 2'(p)) && !winner_replay;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n) begin
        boundary_valid[p] <= 1'b0;
        l2req_ready[p] <= 1'b0;
      end else if (l2req_ready[p]) begin
        boundary_valid[p] <= l2req_valid[p];
        l2req_ready[p] <= !l2req_valid[p];
      end else if (boundary_take[p] || !boundary_valid[p]) begin
        boundary_valid[p] <= 1'b0;
        l2req_ready[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (l2req_ready[p]) begin
        boundary_tile[p] <= l2req_tile[p];
        boundary_id[p] <= l2req_id[p];
        boundary_launch[p] <= cycle_count;
      end
    end
  end

  // Mark a request granted in its first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_fresh <= '0;
    end else begin
      boundary_fresh <= l2req_valid & l2req_ready;
    end
  end

  // Pick one waiter a partition to read at the fill
  // The lowest entry of each partition that waits for this very line takes
  // the partition's empty wake register and is answered from the filled way
  // without a second lookup. A request that waits on the oldest entry for a
  // full set or for a free miss entry wants another line, so it is replayed,
  // as is every other waiter.
  logic [NUM_PARTITIONS-1:0][ENTRIES-1:0] wake_match;
  logic [NUM_PARTITIONS-1:0]              wake_take;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0] wake_index;
  logic [NUM_PARTITIONS-1:0][INDEX_W-1:0] woken_entry;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      wake_take[p] = 1'b0;
      wake_index[p] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        wake_match[p][e] = wake_valid && entry_waiting[p][e] && (entry_mshr[p][e] == wake_mshr);
        if (wake_match[p][e] && entry_line[p][e] && !woken_valid[p]) begin
          wake_take[p] = 1'b1;
          wake_index[p] = INDEX_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n) begin
        woken_valid[p] <= 1'b0;
      end else if (wake_take[p]) begin
        woken_valid[p] <= 1'b1;
      end else if (woken_push[p]) begin
        woken_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (wake_take[p]) begin
        woken_entry[p] <= wake_index[p];
        woken_set[p] <= wake_set;
        woken_way[p] <= wake_way;
        woken_err[p] <= wake_err;
        woken_id[p] <= entry_id[p][wake_index[p]];
      end
    end
  end

  // Arm the check once reset has acted
  logic [11:0] reset_history;
  logic        checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_history <= {reset_history[10:0], 1'b0};
    end
  end

  assign checks_on = rst_n && (reset_history == '0);

  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        if (wake_take[p]) begin
          assert ({entry_tile[p][wake_index[p]].tile_y[2:0], entry_tile[p][wake_index[p]].tile_x[3:0]} == wake_set)
            else $error("L2 wake register loaded with another set's line");
        end
      end
    end
  end

  // Update the wait entries
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!rst_n) begin
          entry_valid[p][e] <= 1'b0;
          entry_waiting[p][e] <= 1'b0;
          entry_ready[p][e] <= 1'b0;
          entry_line[p][e] <= 1'b0;
        end else if (grant_valid && (winner == 2'(p)) && (grant_entry == INDEX_W'(e))) begin
          entry_valid[p][e] <= 1'b1;
          entry_waiting[p][e] <= 1'b0;
          entry_ready[p][e] <= 1'b0;
        end else if (outcome_valid && (outcome_port == 2'(p)) && (outcome_entry == INDEX_W'(e))) begin
          entry_valid[p][e] <= !outcome_done;
          entry_waiting[p][e] <= !outcome_done && !outcome_replay;
          entry_ready[p][e] <= !outcome_done && outcome_replay;
          entry_line[p][e] <= outcome_line;
        end else if (wake_match[p][e]) begin
          entry_waiting[p][e] <= 1'b0;
          entry_ready[p][e] <= !(wake_take[p] && (wake_index[p] == INDEX_W'(e)));
        end else if (woken_valid[p] && (woken_entry[p] == INDEX_W'(e)) && woken_push[p]) begin
          entry_valid[p][e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (outcome_valid && (outcome_port == 2'(p)) && (outcome_entry == INDEX_W'(e))) begin
          entry_mshr[p][e] <= outcome_mshr;
        end
      end
    end
  end

  // Copy a granted request into its entry
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_port
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                 entry_clk;
      l2_tile_t             tile_q;
      logic [L1_LINE_W-1:0] id_q;

      mc_clock_gate u_entry_gate (
        .clk(clk),
        .enable((boundary_take[p] && (free_index[p] == INDEX_W'(e))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tile_q <= boundary_tile[p];
        id_q <= boundary_id[p];
      end

      assign entry_tile[p][e] = tile_q;
      assign entry_id[p][e] = id_q;
    end
  end

endmodule
