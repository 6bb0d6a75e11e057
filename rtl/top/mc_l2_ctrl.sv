// L2 tag pipeline and read scheduler

module mc_l2_ctrl
  import mc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bridge_rst_n,
  input  logic                                 scan_en,

  // Partition requests
  input  logic [NUM_PARTITIONS-1:0]                l2req_valid,
  input  logic [NUM_PARTITIONS-1:0][L2_TILE_W-1:0] l2req_tile,
  input  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2req_id,
  output logic [NUM_PARTITIONS-1:0]                l2req_ready,

  // Configuration and status
  input  logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base,
  input  logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride,
  input  logic                                 inv_req,
  output logic                                 busy,
  output logic                                 read_error_seen,

  // AXI read master
  output logic                                 miss_valid,
  input  logic                                 miss_ready,
  output logic [LINE_ADDR_W-1:0]               miss_addr,
  input  logic                                 fill_valid,
  input  logic [127:0]                         fill_data,
  input  logic                                 fill_err,

  // Data bank accesses
  output logic                                 fill_write,
  output logic [2:0]                           fill_bank,
  output logic [7:0]                           fill_addr,
  output logic [127:0]                         fill_row,
  output logic                                 read0_valid,
  output logic                                 read0_group,
  output logic [7:0]                           read0_addr,
  output logic [1:0]                           read0_port,
  output logic [L1_LINE_W-1:0]                 read0_id,
  output logic                                 read0_err,
  output logic                                 read1_valid,
  output logic                                 read1_group,
  output logic [7:0]                           read1_addr,
  output logic [1:0]                           read1_port,
  output logic [L1_LINE_W-1:0]                 read1_id,
  output logic                                 read1_err,
  output logic                                 read1_direct,
  output logic [3:0]                           read1_launch,
  output logic [3:0]                           cycle_count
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

  localparam int WAIT_ENTRIES = 16;
  localparam int WAIT_INDEX_W = $clog2(WAIT_ENTRIES);
  localparam int PORT_QUEUE_DEPTH = 4;
  localparam int PORT_QUEUE_W = $clog2(PORT_QUEUE_DEPTH);

  // Tag word of one way, in the low bits of its 32
  typedef struct packed {
    logic [MSHR_W-1:0] mshr;
    logic        err;
    logic        pending;
    logic        valid;
    logic [15:0] tag;
  } tag_word_t;

  localparam int TAG_WORD_W = $bits(tag_word_t);

  // Lookup in T2
  logic                    t2_valid;
  logic [1:0]              t2_port;
  logic [WAIT_INDEX_W-1:0] t2_entry;
  logic [6:0]              t2_set;
  logic [15:0]             t2_tag;
  logic [L1_LINE_W-1:0]    t2_id;
  logic                    t2_direct;
  logic [3:0]              t2_launch;

  // Count cycles for the latency check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 4'd0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  // Sweep the tags after reset and on invalidate
  logic       sweep_active;
  logic [6:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= 7'd0;
    end else if (inv_req) begin
      sweep_active <= 1'b1;
      sweep_set <= 7'd0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign busy = sweep_active;

  // Arbiter and wait entries
  logic                    grant_enable;
  logic [NUM_PARTITIONS-1:0] port_room;
  logic                    grant_valid;
  logic [1:0]              grant_port;
  logic [WAIT_INDEX_W-1:0] grant_entry;
  l2_tile_t                grant_tile;
  logic [L1_LINE_W-1:0]    grant_id;
  logic                    grant_direct;
  logic [3:0]              grant_launch;
  logic                    outcome_valid;
  logic                    outcome_done;
  logic                    outcome_replay;
  logic                    outcome_line;
  logic [MSHR_W-1:0]       outcome_mshr;
  logic                    retire_valid;
  logic [MSHR_W-1:0]       retire_mshr;
  logic [6:0]              retire_set;
  logic [1:0]              retire_way;
  logic                    retire_err;
  logic [NUM_PARTITIONS-1:0]                woken_valid;
  logic [NUM_PARTITIONS-1:0][6:0]           woken_set;
  logic [NUM_PARTITIONS-1:0][1:0]           woken_way;
  logic [NUM_PARTITIONS-1:0]                woken_err;
  logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] woken_id;
  logic [NUM_PARTITIONS-1:0]                woken_push;

  mc_l2_arb #(
    .ENTRIES(WAIT_ENTRIES)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cycle_count(cycle_count),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
    .grant_enable(grant_enable),
    .port_room(port_room),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_entry(grant_entry),
    .grant_tile(grant_tile),
    .grant_id(grant_id),
    .grant_direct(grant_direct),
    .grant_launch(grant_launch),
    .outcome_valid(outcome_valid),
    .outcome_port(t2_port),
    .outcome_entry(t2_entry),
    .outcome_done(outcome_done),
    .outcome_replay(outcome_replay),
    .outcome_line(outcome_line),
    .outcome_mshr(outcome_mshr),
    .wake_valid(retire_valid),
    .wake_mshr(retire_mshr),
    .wake_set(retire_set),
    .wake_way(retire_way),
    .wake_err(retire_err),
    .woken_valid(woken_valid),
    .woken_set(woken_set),
    .woken_way(woken_way),
    .woken_err(woken_err),
    .woken_id(woken_id),
    .woken_push(woken_push)
  );

  // Miss entries and fill writer
  logic        alloc_valid;
  logic [1:0]  alloc_way;
  logic [MSHR_W-1:0] alloc_mshr;
  logic        mshr_full;
  logic        mshr_empty;
  logic [MSHR_W-1:0] oldest_mshr;
  logic        write_next;
  logic [1:0]  write_next_pair;
  logic        complete_valid;
  logic [6:0]  complete_set;
  logic [1:0]  complete_way;
  logic [15:0] complete_tag;
  logic        complete_err;
  tag_word_t   complete_word;

  mc_l2_miss u_miss (
    .clk(clk),
    .rst_n(rst_n),
    .bridge_rst_n(bridge_rst_n),
    .scan_en(scan_en),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .alloc_valid(alloc_valid),
    .alloc_set(t2_set),
    .alloc_way(alloc_way),
    .alloc_tag(t2_tag),
    .alloc_mshr(alloc_mshr),
    .mshr_full(mshr_full),
    .mshr_empty(mshr_empty),
    .oldest_mshr(oldest_mshr),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .read_error_seen(read_error_seen),
    .write_now(fill_write),
    .write_now_bank(fill_bank),
    .write_next(write_next),
    .write_next_pair(write_next_pair),
    .write_addr(fill_addr),
    .write_data(fill_row),
    .retire_valid(retire_valid),
    .retire_mshr(retire_mshr),
    .retire_set(retire_set),
    .retire_way(retire_way),
    .retire_err(retire_err),
    .complete_valid(complete_valid),
    .complete_set(complete_set),
    .complete_way(complete_way),
    .complete_tag(complete_tag),
    .complete_err(complete_err)
  );

  assign complete_word = '{mshr: '0, err: complete_err, pending: 1'b0, valid: 1'b1, tag: complete_tag};

  assign grant_enable = !sweep_active;

  // T1: read both tag arrays
  logic [63:0] tag_rdata_low;
  logic [63:0] tag_rdata_high;
  logic        tag_wen_low;
  logic        tag_wen_high;
  logic [6:0]  tag_waddr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_wmask;

  mc_rf2p_128x64 u_tags_low (
    .clk(clk),
    .ren(grant_valid),
    .raddr({grant_tile.tile_y[2:0], grant_tile.tile_x[3:0]}),
    .rdata(tag_rdata_low),
    .wen(tag_wen_low),
    .waddr(tag_waddr),
    .wdata(tag_wdata),
    .wmask(tag_wmask)
  );

  mc_rf2p_128x64 u_tags_high (
    .clk(clk),
    .ren(grant_valid),
    .raddr({grant_tile.tile_y[2:0], grant_tile.tile_x[3:0]}),
    .rdata(tag_rdata_high),
    .wen(tag_wen_high),
    .waddr(tag_waddr),
    .wdata(tag_wdata),
    .wmask(tag_wmask)
  );

  // T1 to T2 register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      t2_port <= grant_port;
      t2_entry <= grant_entry;
      t2_set <= {grant_tile.tile_y[2:0], grant_tile.tile_x[3:0]};
      t2_tag <= {grant_tile.ref_index, grant_tile.tile_y[10:3], grant_tile.tile_x[9:4]};
      t2_id <= grant_id;
      t2_direct <= grant_direct;
      t2_launch <= grant_launch;
    end
  end

  // Capture every tag write for the lookup behind
  // The tag arrays return old data on a same-cycle write, so the lookup that
  // read in the cycle of a write takes that write's word in T2.
  logic        last_write_valid;
  logic [6:0]  last_write_set;
  logic [1:0]  last_write_way;
  tag_word_t   last_write_word;
  logic        tag_write;
  logic [1:0]  tag_write_way;
  tag_word_t   tag_write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    last_write_set <= tag_waddr;
    last_write_way <= tag_write_way;
    last_write_word <= tag_write_word;
  end

  // T2: compare the four ways
  tag_word_t [3:0] way_word;
  logic [3:0]      way_hit;
  logic [3:0]      way_pending;
  logic [3:0]      way_busy;
  logic            any_hit;
  logic            any_pending;
  logic [1:0]      match_way;

  always_comb begin
    way_word[0] = tag_rdata_low[TAG_WORD_W-1:0];
    way_word[1] = tag_rdata_low[32 +: TAG_WORD_W];
    way_word[2] = tag_rdata_high[TAG_WORD_W-1:0];
    way_word[3] = tag_rdata_high[32 +: TAG_WORD_W];
    for (int w = 0; w < 4; w++) begin
      if (last_write_valid && (last_write_set == t2_set) && (last_write_way == 2'(w))) begin
        way_word[w] = last_write_word;
      end
      if (complete_valid && (complete_set == t2_set) && (complete_way == 2'(w))) begin
        way_word[w] = complete_word;
      end
    end
    match_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = way_word[w].valid && (way_word[w].tag == t2_tag);
      way_pending[w] = way_word[w].pending && (way_word[w].tag == t2_tag);
      way_busy[w] = way_word[w].pending;
      if (way_hit[w] || way_pending[w]) begin
        match_way = 2'(w);
      end
    end
    any_hit = |way_hit;
    any_pending = |way_pending;
  end

  // Read queues, one a partition
  typedef struct packed {
    logic [6:0]           set;
    logic [1:0]           way;
    logic [L1_LINE_W-1:0] id;
    logic                 err;
    logic [3:0]           launch;
  } read_entry_t;

  read_entry_t [NUM_PARTITIONS-1:0][PORT_QUEUE_DEPTH-1:0] queue;
  logic [NUM_PARTITIONS-1:0][PORT_QUEUE_DEPTH-1:0]        queue_direct;
  logic [NUM_PARTITIONS-1:0][PORT_QUEUE_W-1:0]            queue_head;
  logic [NUM_PARTITIONS-1:0][PORT_QUEUE_W-1:0]            queue_tail;
  logic [NUM_PARTITIONS-1:0][PORT_QUEUE_W:0]              queue_count;
  logic [NUM_PARTITIONS-1:0]                              queue_push;
  logic [NUM_PARTITIONS-1:0]                              queue_pop;
  logic [NUM_PARTITIONS-1:0][PORT_QUEUE_W:0]              queue_lookups;
  read_entry_t                                            push_entry;
  read_entry_t                                            head_entry;
  logic                                                   read_start;
  logic [1:0]                                             read_port;

  // Mark the ways that a queued or woken read has yet to read
  // A read's way may take a fill only once the read has started, because a
  // burst can return within a few cycles of its address while a read can
  // wait behind three others in its queue.
  logic [3:0] way_held;
  logic [3:0] way_taken;
  logic       read_held;

  always_comb begin
    way_held = 4'd0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      for (int q = 0; q < PORT_QUEUE_DEPTH; q++) begin
        if (((PORT_QUEUE_W+1)'(PORT_QUEUE_W'(PORT_QUEUE_W'(q) - queue_head[p])) < queue_count[p])
            && (queue[p][q].set == t2_set)) begin
          way_held[queue[p][q].way] = 1'b1;
        end
      end
      if (woken_valid[p] && (woken_set[p] == t2_set)) begin
        way_held[woken_way[p]] = 1'b1;
      end
    end
    way_taken = way_busy | way_held;
    read_held = |(way_held & ~way_busy);
  end

  // Choose a victim by pseudo-LRU among ways without a fill or a read
  logic [127:0][2:0] lru;
  logic [2:0]        lru_bits;
  logic              left_free;
  logic              right_free;
  logic              victim_found;
  logic              victim_half;
  logic              victim_low;

  always_comb begin
    lru_bits = lru[t2_set];
    left_free = !way_taken[0] || !way_taken[1];
    right_free = !way_taken[2] || !way_taken[3];
    victim_found = left_free || right_free;
    if (!left_free) begin
      victim_half = 1'b1;
    end else if (!right_free) begin
      victim_half = 1'b0;
    end else begin
      victim_half = lru_bits[0];
    end
    if (victim_half) begin
      victim_low = way_taken[2] ? 1'b1 : (way_taken[3] ? 1'b0 : lru_bits[2]);
    end else begin
      victim_low = way_taken[0] ? 1'b1 : (way_taken[1] ? 1'b0 : lru_bits[1]);
    end
  end

  assign alloc_way = {victim_half, victim_low};

  // Decide hit, wait or allocate
  // A completion write holds the tag write port, so a miss that would
  // allocate in that cycle is replayed instead.
  logic       t2_miss;
  logic       alloc_possible;
  logic [MSHR_W-1:0] wait_mshr;

  assign t2_miss = t2_valid && !any_hit && !any_pending;
  assign alloc_possible = t2_miss && victim_found && !mshr_full;
  assign alloc_valid = alloc_possible && !complete_valid;
  assign outcome_valid = t2_valid;
  assign outcome_done = any_hit;
  assign outcome_line = any_pending || alloc_valid;

  always_comb begin
    if (any_pending) begin
      wait_mshr = way_word[match_way].mshr;
    end else if (alloc_possible) begin
      wait_mshr = alloc_mshr;
    end else begin
      wait_mshr = oldest_mshr;
    end
  end

  // Replay a lookup whose miss entry retires in this cycle
  // A miss that finds no way free while a read holds one is replayed too,
  // since that read starts within a few cycles and no miss entry need be
  // busy to wake it.
  assign outcome_mshr = wait_mshr;
  assign outcome_replay = (alloc_possible && complete_valid)
                          || (t2_miss && !victim_found && read_held)
                          || (!any_hit && retire_valid && (retire_mshr == wait_mshr));

  // Update pseudo-LRU on a completion, a hit or an allocation
  // A line answered from its wake register is never looked up again, so its
  // completion marks it most recently used. A hit in the same cycle comes
  // after it.
  logic       lru_touch;
  logic [1:0] lru_way;

  assign lru_touch = t2_valid && (any_hit || alloc_valid);
  assign lru_way = any_hit ? match_way : alloc_way;

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      lru[sweep_set] <= 3'd0;
    end else begin
      if (complete_valid) begin
        lru[complete_set][0] <= !complete_way[1];
        if (complete_way[1]) begin
          lru[complete_set][2] <= !complete_way[0];
        end else begin
          lru[complete_set][1] <= !complete_way[0];
        end
      end
      if (lru_touch) begin
        lru[t2_set][0] <= !lru_way[1];
        if (lru_way[1]) begin
          lru[t2_set][2] <= !lru_way[0];
        end else begin
          lru[t2_set][1] <= !lru_way[0];
        end
      end
    end
  end

  // Share the tag write port
  assign tag_write = complete_valid || alloc_valid;

  always_comb begin
    if (complete_valid) begin
      tag_write_way = complete_way;
      tag_write_word = complete_word;
      tag_waddr = complete_set;
    end else begin
      tag_write_way = alloc_way;
      tag_write_word = '{mshr: alloc_mshr, err: 1'b0, pending: 1'b1, valid: 1'b0,
                         tag: t2_tag};
      tag_waddr = t2_set;
    end
    if (sweep_active) begin
      tag_waddr = sweep_set;
    end
  end

  assign tag_wen_low = sweep_active || (tag_write && !tag_write_way[1]);
  assign tag_wen_high = sweep_active || (tag_write && tag_write_way[1]);
  assign tag_wdata = sweep_active ? 64'd0 : {(32-TAG_WORD_W)'(0), tag_write_word, (32-TAG_WORD_W)'(0), tag_write_word};
  assign tag_wmask = sweep_active ? {64{1'b1}} : (tag_write_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(complete_valid && alloc_valid)) else $error("L2 completion and allocation share a cycle");
      assert (!(sweep_active && tag_write)) else $error("L2 tag write during the sweep");
      assert (!(complete_valid && retire_valid)) else $error("L2 completion queue overflow");
      assert (!(inv_req && !mshr_empty)) else $error("L2 invalidate with misses outstanding");
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        assert (queue_count[p] <= (PORT_QUEUE_W+1)'(PORT_QUEUE_DEPTH)) else $error("L2 read queue overflow");
        assert (!(inv_req && woken_valid[p])) else $error("L2 invalidate with a woken read waiting");
      end
    end
  end

  // T2 hits enter the read queue of their partition
  assign push_entry = '{set: t2_set, way: match_way, id: t2_id, err: way_word[match_way].err, launch: t2_launch};

  // Admit a lookup only with room for its hit
  // A woken read holds a place in its queue, so it waits for at most one
  // read start before it is pushed.
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      queue_push[p] = t2_valid && any_hit && (t2_port == 2'(p));
      queue_lookups[p] = queue_count[p] + (PORT_QUEUE_W+1)'(t2_valid && (t2_port == 2'(p)));
      port_room[p] = (queue_lookups[p] + (PORT_QUEUE_W+1)'(woken_valid[p])) < (PORT_QUEUE_W+1)'(PORT_QUEUE_DEPTH);
    end
  end

  // Push a woken read behind any hit of the same cycle
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      woken_push[p] = woken_valid[p] && (queue_lookups[p] < (PORT_QUEUE_W+1)'(PORT_QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n) begin
        queue_head[p] <= '0;
        queue_tail[p] <= '0;
        queue_count[p] <= '0;
      end else begin
        queue_tail[p] <= queue_tail[p] + PORT_QUEUE_W'(queue_push[p]) + PORT_QUEUE_W'(woken_push[p]);
        if (queue_pop[p]) begin
          queue_head[p] <= queue_head[p] + 1'b1;
        end
        queue_count[p] <= queue_count[p] + (PORT_QUEUE_W+1)'(queue_push[p]) + (PORT_QUEUE_W+1)'(woken_push[p])
                          - (PORT_QUEUE_W+1)'(queue_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (queue_push[p]) begin
        queue[p][queue_tail[p]] <= push_entry;
      end
      if (woken_push[p]) begin
        queue[p][queue_tail[p] + PORT_QUEUE_W'(queue_push[p])] <= '{set: woken_set[p], way: woken_way[p],
                                                                   id: woken_id[p], err: woken_err[p],
                                                                   launch: 4'd0};
      end
    end
  end

  // Keep the direct mark for one cycle only
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      for (int q = 0; q < PORT_QUEUE_DEPTH; q++) begin
        if (!rst_n) begin
          queue_direct[p][q] <= 1'b0;
        end else begin
          queue_direct[p][q] <= queue_push[p] && (queue_tail[p] == PORT_QUEUE_W'(q)) && t2_direct;
        end
      end
    end
  end

  // T3: start a line read when the fill leaves both beats free
  // Rows 0 and 1 are read now and rows 2 and 3 in the next cycle, so the
  // bank written now and the bank written next cycle are both checked. The
  // response spacing of a partition is kept here, at the read start, so its
  // lookups that miss or wait are not held back by it.
  logic [NUM_PARTITIONS-1:0][1:0] response_cooldown;
  logic [1:0]                     group_clash;
  logic [NUM_PARTITIONS-1:0]      port_startable;
  logic [1:0]                     read_round_robin;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_clash[g] = (fill_write && (fill_bank[2] == 1'(g)) && !fill_bank[1])
                       || (write_next && (write_next_pair == {1'(g), 1'b1}));
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      port_startable[p] = (queue_count[p] != '0) && (response_cooldown[p] == 2'd0)
                          && !group_clash[queue[p][queue_head[p]].way[0]];
    end
  end

  always_comb begin
    read_start = 1'b0;
    read_port = read_round_robin;
    for (int k = 0; k < NUM_PARTITIONS; k++) begin
      if (!read_start && port_startable[2'(read_round_robin + 2'(k))]) begin
        read_start = 1'b1;
        read_port = 2'(read_round_robin + 2'(k));
      end
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      queue_pop[p] = read_start && (read_port == 2'(p));
    end
  end

  assign head_entry = queue[read_port][queue_head[read_port]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_round_robin <= 2'd0;
    end else if (read_start) begin
      read_round_robin <= read_port + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n) begin
        response_cooldown[p] <= 2'd0;
      end else if (queue_pop[p]) begin
        response_cooldown[p] <= 2'd3;
      end else if (response_cooldown[p] != 2'd0) begin
        response_cooldown[p] <= response_cooldown[p] - 2'd1;
      end
    end
  end

  assign read0_valid = read_start;
  assign read0_group = head_entry.way[0];
  assign read0_addr = {head_entry.way[1], head_entry.set};
  assign read0_port = read_port;
  assign read0_id = head_entry.id;
  assign read0_err = head_entry.err;

  // Second beat one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read1_group <= head_entry.way[0];
      read1_addr <= {head_entry.way[1], head_entry.set};
      read1_port <= read_port;
      read1_id <= head_entry.id;
      read1_err <= head_entry.err;
      read1_direct <= queue_direct[read_port][queue_head[read_port]];
      read1_launch <= head_entry.launch;
    end
  end

  // Check that a fill never overwrites a line still to be read
  always_ff @(posedge clk) begin
    if (checks_on && fill_write) begin
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        for (int q = 0; q < PORT_QUEUE_DEPTH; q++) begin
          if ((PORT_QUEUE_W+1)'(PORT_QUEUE_W'(PORT_QUEUE_W'(q) - queue_head[p])) < queue_count[p]) begin
            assert (!({queue[p][q].way[1], queue[p][q].set} == fill_addr && queue[p][q].way[0] == fill_bank[2]))
              else $error("L2 fill overwrites a line queued for reading");
          end
        end
        if (woken_valid[p]) begin
          assert (!({woken_way[p][1], woken_set[p]} == fill_addr && woken_way[p][0] == fill_bank[2]))
            else $error("L2 fill overwrites a line held in a wake register");
        end
      end
    end
  end

endmodule
