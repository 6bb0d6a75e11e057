// Workload throughput accounting
//
// Simulation only, outside the bench's file list. It reads internal signals
// by name, so it runs on RTL alone, and it counts over the workload's figure
// window (from the last beat of the first CTU to the last beat of the run).
// tests/throughput/run.sh builds it into the bench and reads its THRU lines.

module throughput_monitor;

  localparam int HISTOGRAM = 65;

  // Find the figure window from the bench's block count
  // The pulses are set at the falling edge after the beat that ends a block,
  // so every counter copies its value at the next rising edge.
  logic snap_start;
  logic snap_end;
  logic started;
  int   last_blocks;

  initial begin
    snap_start = 1'b0;
    snap_end = 1'b0;
    started = 1'b0;
    last_blocks = 0;
  end

  always @(negedge tb_tullow_mc.core_clk) begin
    snap_start <= 1'b0;
    snap_end <= 1'b0;
    if (tb_tullow_mc.blocks_out != last_blocks) begin
      if (!started && tb_tullow_mc.warmup_blocks > 0 && tb_tullow_mc.blocks_out == tb_tullow_mc.warmup_blocks) begin
        started <= 1'b1;
        snap_start <= 1'b1;
        snap_fabric(0);
      end else if (started) begin
        snap_end <= 1'b1;
        snap_fabric(1);
      end
    end
    last_blocks <= tb_tullow_mc.blocks_out;
  end

  // Partitions
  localparam int DISPATCH_IDLE = 0;
  localparam int DISPATCH_PRED_H = 2;

  logic       core_clk;
  logic       rst_n;
  logic [2:0] dispatch_code;
  logic [3:0] merge_uses;
  logic [3:0] merge_partner;

  assign core_clk = tb_tullow_mc.dut.u_l2.u_ctrl.clk;
  assign rst_n = tb_tullow_mc.dut.u_l2.u_ctrl.rst_n;

`define PARTITION_MONITOR(index) \
  partition_monitor #( \
    .INDEX(index) \
  ) u_partition``index ( \
    .clk(core_clk), \
    .rst_n(rst_n), \
    .snap_start(snap_start), \
    .snap_end(snap_end), \
    .filter_issue(tb_tullow_mc.dut.u_interp``index.u_hfilter.issue), \
    .row_valid(tb_tullow_mc.dut.u_interp``index.row_valid), \
    .row_ready(tb_tullow_mc.dut.u_interp``index.row_ready), \
    .read_state(tb_tullow_mc.dut.u_interp``index.u_rotator.read_state), \
    .second_phase(tb_tullow_mc.dut.u_interp``index.u_rotator.second_phase), \
    .rows_held(tb_tullow_mc.dut.u_interp``index.u_rotator.rows_held), \
    .fill_active(tb_tullow_mc.dut.u_interp``index.fill_valid), \
    .window_wait(tb_tullow_mc.dut.u_interp``index.u_rotator.window_wait), \
    .read_ptr(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.read_ptr), \
    .tail(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.tail), \
    .read_fetched(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.read_fetched), \
    .read_window(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.read_window), \
    .line_valid(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.line_valid), \
    .line_pending(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.line_pending), \
    .walk_state(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.walk_state), \
    .walk_hit(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.walk_hit), \
    .snap_victim_ok(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.snap_victim_ok), \
    .request_room(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.request_room), \
    .request_head(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.request_head), \
    .request_tail(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.request_tail), \
    .request_id(tb_tullow_mc.dut.u_interp``index.u_l1_ctrl.request_id), \
    .l2req_valid(tb_tullow_mc.dut.u_interp``index.l2req_valid), \
    .l2req_id(tb_tullow_mc.dut.u_interp``index.l2req_id), \
    .boundary_valid(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.boundary_valid[index]), \
    .boundary_id(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.boundary_id[index]), \
    .entry_valid(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_valid[index]), \
    .entry_waiting(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_waiting[index]), \
    .entry_line(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_line[index]), \
    .entry_id(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_id[index]), \
    .blk_valid(tb_tullow_mc.dut.u_front.u_dispatch.blk_valid[index]), \
    .dispatch_code(dispatch_code), \
    .merge_code({merge_partner[index], merge_uses[index]}) \
  );

  `PARTITION_MONITOR(0)
  `PARTITION_MONITOR(1)
  `PARTITION_MONITOR(2)
  `PARTITION_MONITOR(3)

`undef PARTITION_MONITOR

  // Code the dispatcher's state for the partitions
  // 1: a prediction waits for another partition's full block register,
  // 2: the completion queue is full, 3: no command, 0: dispatching.
  logic [2:0] dispatch_state;
  logic       packet_valid;
  logic       queue_full;
  logic       partition_free;
  logic [1:0] dispatch_partition;

  assign dispatch_state = tb_tullow_mc.dut.u_front.u_dispatch.state;
  assign packet_valid = tb_tullow_mc.dut.u_front.u_dispatch.packet_valid;
  assign queue_full = tb_tullow_mc.dut.u_front.u_dispatch.queue_full;
  assign partition_free = tb_tullow_mc.dut.u_front.u_dispatch.partition_free;
  assign dispatch_partition = tb_tullow_mc.dut.u_front.u_dispatch.partition;

  always_comb begin
    if (dispatch_state == 3'(DISPATCH_PRED_H) && !partition_free) begin
      dispatch_code = 3'd1;
    end else if (dispatch_state == 3'(DISPATCH_IDLE) && packet_valid && queue_full) begin
      dispatch_code = 3'd2;
    end else if (dispatch_state == 3'(DISPATCH_IDLE) && !packet_valid) begin
      dispatch_code = 3'd3;
    end else begin
      dispatch_code = 3'd0;
    end
  end

  // Code the merge's use of each partition
  logic       entry_valid;
  logic       entry_answer;
  logic       entry_bi;
  logic [1:0] entry_first;
  logic [1:0] entry_second;
  logic [3:0] input_valid;
  logic       issue_beat;
  logic       error_pending;

  assign entry_valid = tb_tullow_mc.dut.u_front.u_merge.entry_valid;
  assign entry_answer = tb_tullow_mc.dut.u_front.u_merge.entry_answer;
  assign entry_bi = tb_tullow_mc.dut.u_front.u_merge.entry_bi;
  assign entry_first = tb_tullow_mc.dut.u_front.u_merge.entry_first;
  assign entry_second = tb_tullow_mc.dut.u_front.u_merge.entry_second;
  assign input_valid = tb_tullow_mc.dut.u_front.u_merge.input_valid;
  assign issue_beat = tb_tullow_mc.dut.u_front.u_merge.issue_beat;
  assign error_pending = tb_tullow_mc.dut.u_front.u_merge.error_pending;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      merge_uses[p] = entry_valid && !entry_answer
                      && (entry_first == 2'(p) || (entry_bi && entry_second == 2'(p)));
      merge_partner[p] = merge_uses[p] && entry_bi && input_valid[p]
                         && !input_valid[entry_first == 2'(p) ? entry_second : entry_first];
    end
  end

  // Count core-clock groups
  typedef enum int {
    MERGE_BEAT,
    MERGE_ANSWER,
    MERGE_WAIT_FIRST,
    MERGE_WAIT_SECOND,
    MERGE_CREDIT,
    MERGE_EMPTY,
    MERGE_CATEGORIES
  } merge_t;

  localparam string MERGE_NAMES [MERGE_CATEGORIES] = '{
    "beat", "answer", "wait_first", "wait_second", "credit", "empty"
  };

  typedef enum int {
    DISPATCH_WORKING,
    DISPATCH_BLOCKED,
    DISPATCH_QUEUE_FULL,
    DISPATCH_NO_COMMAND,
    DISPATCH_CATEGORIES
  } dispatch_t;

  localparam string DISPATCH_NAMES [DISPATCH_CATEGORIES] = '{
    "working", "blocked", "queue_full", "no_command"
  };

  typedef enum int {
    CORE_CYCLES,
    MERGE_WAIT_OTHER_READY,
    MSHR_SUM,
    MSHR_FULL,
    LOOKUP_ENTRIES_FULL,
    LOOKUP_SET_FULL,
    ALLOCATIONS,
    CORE_SCALARS
  } core_scalar_t;

  localparam string CORE_SCALAR_NAMES [CORE_SCALARS] = '{
    "cycles", "merge_wait_other_ready", "mshr_sum", "mshr_full", "lookup_entries_full", "lookup_set_full",
    "allocations"
  };

  longint merge_count [MERGE_CATEGORIES];
  longint merge_waited [4];
  longint merge_blocked_by [4];
  longint dispatch_count [DISPATCH_CATEGORIES];
  longint dispatch_blocked_on [4];
  longint core_scalar [CORE_SCALARS];
  longint mshr_histogram [HISTOGRAM];
  longint wait_oldest [4];
  longint wait_line [4];
  longint wait_oldest_cycles [4];
  longint lookups_entries_full [4];

  merge_t    merge_category;
  dispatch_t dispatch_category;
  int        mshr_busy;

  always_comb begin
    if (!entry_valid) begin
      merge_category = MERGE_EMPTY;
    end else if (entry_answer || error_pending) begin
      merge_category = MERGE_ANSWER;
    end else if (issue_beat) begin
      merge_category = MERGE_BEAT;
    end else if (!input_valid[entry_first]) begin
      merge_category = MERGE_WAIT_FIRST;
    end else if (entry_bi && !input_valid[entry_second]) begin
      merge_category = MERGE_WAIT_SECOND;
    end else begin
      merge_category = MERGE_CREDIT;
    end
  end

  always_comb begin
    case (dispatch_code)
      3'd1: dispatch_category = DISPATCH_BLOCKED;
      3'd2: dispatch_category = DISPATCH_QUEUE_FULL;
      3'd3: dispatch_category = DISPATCH_NO_COMMAND;
      default: dispatch_category = DISPATCH_WORKING;
    endcase
  end

  // Count miss entries by allocation and retirement, whatever the entry count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mshr_busy <= 0;
    end else begin
      mshr_busy <= mshr_busy + int'(tb_tullow_mc.dut.u_l2.u_ctrl.alloc_valid)
                   - int'(tb_tullow_mc.dut.u_l2.u_ctrl.retire_valid);
    end
  end

  logic t2_valid;
  logic t2_miss;
  logic victim_found;
  logic mshr_full;
  logic [1:0] t2_port;

  assign t2_valid = tb_tullow_mc.dut.u_l2.u_ctrl.t2_valid;
  assign t2_miss = tb_tullow_mc.dut.u_l2.u_ctrl.t2_miss;
  assign victim_found = tb_tullow_mc.dut.u_l2.u_ctrl.victim_found;
  assign mshr_full = tb_tullow_mc.dut.u_l2.u_ctrl.mshr_full;
  assign t2_port = tb_tullow_mc.dut.u_l2.u_ctrl.t2_port;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < MERGE_CATEGORIES; c++) merge_count[c] <= 0;
      for (int c = 0; c < DISPATCH_CATEGORIES; c++) dispatch_count[c] <= 0;
      for (int c = 0; c < CORE_SCALARS; c++) core_scalar[c] <= 0;
      for (int k = 0; k < HISTOGRAM; k++) mshr_histogram[k] <= 0;
      for (int p = 0; p < 4; p++) begin
        merge_waited[p] <= 0;
        merge_blocked_by[p] <= 0;
        dispatch_blocked_on[p] <= 0;
        wait_oldest[p] <= 0;
        wait_line[p] <= 0;
        wait_oldest_cycles[p] <= 0;
        lookups_entries_full[p] <= 0;
      end
    end else begin
      core_scalar[CORE_CYCLES] <= core_scalar[CORE_CYCLES] + 1;
      merge_count[merge_category] <= merge_count[merge_category] + 1;
      dispatch_count[dispatch_category] <= dispatch_count[dispatch_category] + 1;

      // Note whom the merge waits for, and whether others have beats ready
      if (merge_category == MERGE_WAIT_FIRST) begin
        merge_waited[entry_first] <= merge_waited[entry_first] + 1;
      end
      if (merge_category == MERGE_WAIT_SECOND) begin
        merge_waited[entry_second] <= merge_waited[entry_second] + 1;
      end
      if ((merge_category == MERGE_WAIT_FIRST || merge_category == MERGE_WAIT_SECOND)
          && |(input_valid & ~merge_uses)) begin
        core_scalar[MERGE_WAIT_OTHER_READY] <= core_scalar[MERGE_WAIT_OTHER_READY] + 1;
        for (int p = 0; p < 4; p++) begin
          if (input_valid[p] && !merge_uses[p]) begin
            merge_blocked_by[p] <= merge_blocked_by[p] + 1;
          end
        end
      end
      if (dispatch_category == DISPATCH_BLOCKED) begin
        dispatch_blocked_on[dispatch_partition] <= dispatch_blocked_on[dispatch_partition] + 1;
      end

      // Miss entries and their waiters
      core_scalar[MSHR_SUM] <= core_scalar[MSHR_SUM] + longint'(mshr_busy);
      if (mshr_full) begin
        core_scalar[MSHR_FULL] <= core_scalar[MSHR_FULL] + 1;
      end
      mshr_histogram[mshr_busy < HISTOGRAM ? mshr_busy : HISTOGRAM - 1]
        <= mshr_histogram[mshr_busy < HISTOGRAM ? mshr_busy : HISTOGRAM - 1] + 1;
      if (tb_tullow_mc.dut.u_l2.u_ctrl.alloc_valid) begin
        core_scalar[ALLOCATIONS] <= core_scalar[ALLOCATIONS] + 1;
      end
      if (t2_valid && t2_miss && victim_found && mshr_full) begin
        core_scalar[LOOKUP_ENTRIES_FULL] <= core_scalar[LOOKUP_ENTRIES_FULL] + 1;
        lookups_entries_full[t2_port] <= lookups_entries_full[t2_port] + 1;
      end
      if (t2_valid && t2_miss && !victim_found) begin
        core_scalar[LOOKUP_SET_FULL] <= core_scalar[LOOKUP_SET_FULL] + 1;
      end
      for (int p = 0; p < 4; p++) begin
        automatic int oldest = $countones(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_waiting[p]
                                          & ~tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_line[p]);
        automatic int line = $countones(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_waiting[p]
                                        & tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.entry_line[p]);
        wait_oldest[p] <= wait_oldest[p] + longint'(oldest);
        wait_line[p] <= wait_line[p] + longint'(line);
        if (oldest > 0) begin
          wait_oldest_cycles[p] <= wait_oldest_cycles[p] + 1;
        end
      end
    end
  end

  // Count the AXI port on the fabric clock
  typedef enum int {
    AR_TRANSFER,
    AR_STALL,
    AR_LOAD,
    AR_LIMIT,
    AR_EMPTY,
    AR_CATEGORIES
  } ar_t;

  localparam string AR_NAMES [AR_CATEGORIES] = '{"transfer", "stall", "load", "limit", "empty"};

  typedef enum int {
    R_BEAT,
    R_HELD,
    R_IDLE,
    R_CATEGORIES
  } r_t;

  localparam string R_NAMES [R_CATEGORIES] = '{"beat", "held", "idle"};

  logic fabric_clk;
  logic fabric_rst_n;
  logic arvalid;
  logic arready;
  logic rvalid;
  logic rready;
  logic request_valid;
  logic address_load;
  int   outstanding;

  assign fabric_clk = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.fabric_clk;
  assign fabric_rst_n = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.fabric_rst_n;
  assign arvalid = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.axi_arvalid;
  assign arready = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.axi_arready;
  assign rvalid = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.axi_rvalid;
  assign rready = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.axi_rready;
  assign request_valid = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.request_valid;
  assign address_load = tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.address_load;
  assign outstanding = int'(tb_tullow_mc.dut.u_axi_rd.u_fabric_ctrl.outstanding);

  longint fabric_cycles;
  longint ar_count [AR_CATEGORIES];
  longint r_count [R_CATEGORIES];
  longint outstanding_histogram [HISTOGRAM];

  ar_t ar_category;
  r_t  r_category;

  always_comb begin
    if (arvalid && arready) begin
      ar_category = AR_TRANSFER;
    end else if (arvalid) begin
      ar_category = AR_STALL;
    end else if (address_load) begin
      ar_category = AR_LOAD;
    end else if (request_valid) begin
      ar_category = AR_LIMIT;
    end else begin
      ar_category = AR_EMPTY;
    end
    if (rvalid && rready) begin
      r_category = R_BEAT;
    end else if (rvalid) begin
      r_category = R_HELD;
    end else begin
      r_category = R_IDLE;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_cycles <= 0;
      for (int c = 0; c < AR_CATEGORIES; c++) ar_count[c] <= 0;
      for (int c = 0; c < R_CATEGORIES; c++) r_count[c] <= 0;
      for (int k = 0; k < HISTOGRAM; k++) outstanding_histogram[k] <= 0;
    end else begin
      fabric_cycles <= fabric_cycles + 1;
      ar_count[ar_category] <= ar_count[ar_category] + 1;
      r_count[r_category] <= r_count[r_category] + 1;
      outstanding_histogram[outstanding < HISTOGRAM ? outstanding : HISTOGRAM - 1]
        <= outstanding_histogram[outstanding < HISTOGRAM ? outstanding : HISTOGRAM - 1] + 1;
    end
  end

  // Keep the fabric counts at the window's ends
  // They are copied at the core clock's falling edge, within a fabric cycle
  // of the core-clock copies.
  longint fabric_snap [2][1 + AR_CATEGORIES + R_CATEGORIES + HISTOGRAM];

  function automatic void snap_fabric(input int which);
    fabric_snap[which][0] = fabric_cycles;
    for (int c = 0; c < AR_CATEGORIES; c++) fabric_snap[which][1 + c] = ar_count[c];
    for (int c = 0; c < R_CATEGORIES; c++) fabric_snap[which][1 + AR_CATEGORIES + c] = r_count[c];
    for (int k = 0; k < HISTOGRAM; k++)
      fabric_snap[which][1 + AR_CATEGORIES + R_CATEGORIES + k] = outstanding_histogram[k];
  endfunction

  // Keep the core counts at the window's ends
  longint start_merge [MERGE_CATEGORIES];
  longint end_merge [MERGE_CATEGORIES];
  longint start_dispatch [DISPATCH_CATEGORIES];
  longint end_dispatch [DISPATCH_CATEGORIES];
  longint start_scalar [CORE_SCALARS];
  longint end_scalar [CORE_SCALARS];
  longint start_mshr [HISTOGRAM];
  longint end_mshr [HISTOGRAM];
  longint start_ports [7][4];
  longint end_ports [7][4];
  longint ports [7][4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ports[0][p] = merge_waited[p];
      ports[1][p] = merge_blocked_by[p];
      ports[2][p] = dispatch_blocked_on[p];
      ports[3][p] = wait_oldest[p];
      ports[4][p] = wait_line[p];
      ports[5][p] = wait_oldest_cycles[p];
      ports[6][p] = lookups_entries_full[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (snap_start) begin
      start_merge <= merge_count;
      start_dispatch <= dispatch_count;
      start_scalar <= core_scalar;
      start_mshr <= mshr_histogram;
      start_ports <= ports;
    end
    if (snap_end) begin
      end_merge <= merge_count;
      end_dispatch <= dispatch_count;
      end_scalar <= core_scalar;
      end_mshr <= mshr_histogram;
      end_ports <= ports;
    end
  end

  // Print the window's counts
  localparam string PORT_NAMES [7] = '{
    "merge_waited_for", "merge_blocked", "dispatch_blocked_on", "wait_oldest_sum", "wait_line_sum",
    "wait_oldest_cycles", "lookups_entries_full"
  };

  final begin
    if (started) begin
      for (int c = 0; c < CORE_SCALARS; c++)
        $display("THRU core %s %0d", CORE_SCALAR_NAMES[c], end_scalar[c] - start_scalar[c]);
      for (int c = 0; c < MERGE_CATEGORIES; c++)
        $display("THRU merge %s %0d", MERGE_NAMES[c], end_merge[c] - start_merge[c]);
      for (int c = 0; c < DISPATCH_CATEGORIES; c++)
        $display("THRU dispatch %s %0d", DISPATCH_NAMES[c], end_dispatch[c] - start_dispatch[c]);
      for (int k = 0; k < HISTOGRAM; k++)
        $display("THRU mshr_histogram %0d %0d", k, end_mshr[k] - start_mshr[k]);
      for (int n = 0; n < 7; n++)
        for (int p = 0; p < 4; p++)
          $display("THRU %s %0d %0d", PORT_NAMES[n], p, end_ports[n][p] - start_ports[n][p]);
      $display("THRU fabric cycles %0d", fabric_snap[1][0] - fabric_snap[0][0]);
      for (int c = 0; c < AR_CATEGORIES; c++)
        $display("THRU axi_ar %s %0d", AR_NAMES[c], fabric_snap[1][1 + c] - fabric_snap[0][1 + c]);
      for (int c = 0; c < R_CATEGORIES; c++)
        $display("THRU axi_r %s %0d", R_NAMES[c],
                 fabric_snap[1][1 + AR_CATEGORIES + c] - fabric_snap[0][1 + AR_CATEGORIES + c]);
      $display("THRU run bursts %0d", tb_tullow_mc.u_slave.ar_count);
      $display("THRU run distinct_lines %0d", tb_tullow_mc.u_slave.fetched.num());
      for (int k = 0; k < HISTOGRAM; k++)
        $display("THRU outstanding_histogram %0d %0d", k,
                 fabric_snap[1][1 + AR_CATEGORIES + R_CATEGORIES + k]
                 - fabric_snap[0][1 + AR_CATEGORIES + R_CATEGORIES + k]);
    end else begin
      $display("THRU window never started");
    end
  end

endmodule

bind tb_tullow_mc throughput_monitor u_throughput_monitor();
