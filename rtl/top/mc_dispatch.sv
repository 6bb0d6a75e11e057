// Block dispatcher and configuration registers

module mc_dispatch
  import mc_pkg::*;
#(
  parameter int QUEUE_W = 55
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Checked packet from the parser
  input  logic                                 packet_valid,
  input  logic [3:0]                           packet_status,
  input  logic [63:0]                          packet_header,
  input  logic [15:0][63:0]                    packet_payload,
  output logic                                 packet_taken,

  // Partition block ports
  output logic [NUM_PARTITIONS-1:0]            blk_valid,
  output logic [NUM_PARTITIONS-1:0][BLK_W-1:0] blk_data,
  input  logic [NUM_PARTITIONS-1:0]            blk_ready,

  // Reference registers and L2 control
  output logic [NUM_REFS-1:0][LINE_ADDR_W-1:0] ref_base,
  output logic [NUM_REFS-1:0][STRIDE_W-1:0]    ref_stride,
  output logic                                 l2_inv_req,
  input  logic                                 l2_busy,
  input  logic                                 read_error_seen,

  // Completion queue
  output logic                                 queue_push,
  output logic [QUEUE_W-1:0]                   queue_data,
  input  logic [4:0]                           queue_count,
  input  logic                                 merge_idle
);

  typedef enum logic [2:0] {
    IDLE,
    COEF_WRITE,
    PRED_H,
    PRED_V,
    PRED_LOAD,
    REF_DRAIN,
    REF_SWEEP
  } state_t;

  state_t state;

  // Header fields
  logic [3:0]          opcode;
  logic                bi;
  logic [2:0]          set;
  logic [1:0]          ref0;
  logic [1:0]          ref1;
  logic [9:0]          bx;
  logic [9:0]          by;
  logic [63:0]         motion;

  assign opcode = packet_header[63:60];
  assign bi = packet_header[59];
  assign set = packet_header[58:56];
  assign ref0 = packet_header[55:54];
  assign ref1 = packet_header[53:52];
  assign bx = packet_header[51:42];
  assign by = packet_header[41:32];
  assign motion = packet_payload[0];

  // Configuration state
  logic [2:0]          mode_shift;
  logic                mode_round;
  logic [NUM_SETS-1:0] set_loaded;
  logic [NUM_REFS-1:0] ref_loaded;
  logic                bad_seen;
  logic [NUM_REFS-1:0][DIM_W-1:0] ref_last_x;
  logic [NUM_REFS-1:0][DIM_W-1:0] ref_last_y;

  // Coefficient table
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [3:0]  phase;

  mc_sram_128x64 u_coef_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // Prediction under dispatch
  logic        list;
  logic [15:0] mv_x;
  logic [15:0] mv_y;
  logic [1:0]  home_partition;
  logic [1:0]  partition;
  logic [NUM_PARTITIONS-1:0] partition_onehot;
  logic        partition_free;

  assign mv_x = list ? motion[31:16] : motion[63:48];
  assign mv_y = list ? motion[15:0] : motion[47:32];
  assign home_partition = {by[0], bx[0]};
  assign partition = list ? home_partition ^ 2'b10 : home_partition;
  assign partition_onehot = NUM_PARTITIONS'(1) << partition;
  assign partition_free = !(|(blk_valid & partition_onehot));

  // Window origin and picture limits
  logic signed [COORD_W-1:0] origin_x;
  logic signed [COORD_W-1:0] origin_y;
  logic [1:0]                pred_ref;

  assign origin_x = $signed({2'b00, bx, 3'b000}) + COORD_W'($signed(mv_x[15:4])) - COORD_W'(3);
  assign origin_y = $signed({2'b00, by, 3'b000}) + COORD_W'($signed(mv_y[15:4])) - COORD_W'(3);
  assign pred_ref = list ? ref1 : ref0;

  // Block checks
  logic       set_missing;
  logic       ref_missing;
  logic [3:0] block_status;

  assign set_missing = !set_loaded[set];
  assign ref_missing = !ref_loaded[ref0] | (bi & !ref_loaded[ref1]);
  assign block_status = set_missing ? ST_NO_SET : ST_NO_REF;

  // Status read taken this cycle
  // It samples both error flags now and clears what it reports. A read
  // error pulse that arrives in the same cycle sets the flag again.
  logic status_read;

  // L2 status, registered at this end of the long wires from the L2
  logic busy_q;
  logic read_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
      read_error_q <= 1'b0;
    end else begin
      busy_q <= l2_busy;
      read_error_q <= read_error_seen | (read_error_q & !status_read);
    end
  end

  // Queue entries
  // An entry is {answer, tag, position, low}. An answer keeps {opcode, status}
  // in tag and the nonzero info bits in position ([51:32]) and low ([25:0]).
  // A block keeps {bi, D, 0, offset bits 2:0} in tag, {bx, by} in position
  // and {w0, w1, offset bits 10:3} in low.
  logic [25:0]         status_info;
  logic [QUEUE_W-1:0]  answer_entry;
  logic [QUEUE_W-1:0]  block_entry;

  assign status_info = {6'd0, STATUS_REVISION, ref_loaded, set_loaded, 2'b00, bad_seen, read_error_q};
  assign answer_entry = {1'b1, opcode, ST_OK, 20'd0, 26'd0};
  assign block_entry = {1'b0, bi, mode_shift, 1'b0, packet_header[5:3], bx, by, packet_header[31:6]};

  // Sequencer
  logic queue_full;
  logic sweep_seen;
  logic reference_write;

  assign queue_full = (queue_count == 5'd16);
  assign reference_write = (state == REF_DRAIN) && queue_count == 5'd0 && merge_idle && !(|blk_valid);

  // Status read waits for every earlier block to be answered
  // A read error is recorded when its fill arrives, so the status word is
  // complete only once the blocks ahead of the read have left the merge.
  logic status_settled;

  assign status_settled = queue_count == 5'd0 && merge_idle;
  assign status_read = state == IDLE && packet_valid && !queue_full && packet_status == ST_OK
    && opcode == OP_STATUS && status_settled;

  always_comb begin
    packet_taken = 1'b0;
    queue_push = 1'b0;
    queue_data = answer_entry;
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = {set, mv_x[3:0]};
    table_wdata = packet_payload[phase];

    case (state)
      IDLE: begin
        if (packet_valid && !queue_full) begin
          if (packet_status != ST_OK) begin
            queue_push = 1'b1;
            queue_data = {1'b1, opcode, packet_status, 20'd0, 26'd0};
            packet_taken = 1'b1;
          end else if (opcode == OP_MODE) begin
            queue_push = 1'b1;
            packet_taken = 1'b1;
          end else if (opcode == OP_STATUS) begin
            queue_push = status_settled;
            queue_data = {1'b1, opcode, ST_OK, 20'd0, status_info};
            packet_taken = status_settled;
          end else if (opcode == OP_BLOCK) begin
            queue_push = 1'b1;
            if (set_missing || ref_missing) begin
              queue_data = {1'b1, opcode, block_status, bx, by, 26'd0};
              packet_taken = 1'b1;
            end else begin
              queue_data = block_entry;
            end
          end
        end
      end

      COEF_WRITE: begin
        table_ce = 1'b1;
        table_we = 1'b1;
        table_addr = {set, phase};
        if (phase == 4'd15) begin
          queue_push = 1'b1;
          packet_taken = 1'b1;
        end
      end

      PRED_H: begin
        table_ce = partition_free;
        table_addr = {set, mv_x[3:0]};
      end

      PRED_V: begin
        table_ce = 1'b1;
        table_addr = {set, mv_y[3:0]};
      end

      PRED_LOAD: begin
        packet_taken = !(bi && !list);
      end

      REF_SWEEP: begin
        if (sweep_seen && !busy_q && !(|blk_valid)) begin
          queue_push = 1'b1;
          packet_taken = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // State and configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      list <= 1'b0;
      mode_shift <= '0;
      mode_round <= 1'b0;
      set_loaded <= '0;
      ref_loaded <= '0;
      bad_seen <= 1'b0;
      l2_inv_req <= 1'b0;
      sweep_seen <= 1'b0;
    end else begin
      l2_inv_req <= 1'b0;
      case (state)
        IDLE: begin
          phase <= '0;
          list <= 1'b0;
          if (packet_valid && !queue_full) begin
            if (packet_status != ST_OK) begin
              bad_seen <= 1'b1;
            end else if (opcode == OP_MODE) begin
              mode_shift <= packet_header[2:0];
              mode_round <= packet_header[3];
            end else if (opcode == OP_COEF) begin
              state <= COEF_WRITE;
            end else if (opcode == OP_REF) begin
              state <= REF_DRAIN;
            end else if (opcode == OP_BLOCK && !set_missing && !ref_missing) begin
              state <= PRED_H;
            end
          end
        end

        COEF_WRITE: begin
          phase <= phase + 1'b1;
          if (phase == 4'd15) begin
            set_loaded[set] <= 1'b1;
            state <= IDLE;
          end
        end

        PRED_H: begin
          if (partition_free) begin
            state <= PRED_V;
          end
        end

        PRED_V: begin
          state <= PRED_LOAD;
        end

        PRED_LOAD: begin
          if (bi && !list) begin
            list <= 1'b1;
            state <= PRED_H;
          end else begin
            state <= IDLE;
          end
        end

        // Reference write waits for every earlier block to leave the merge
        REF_DRAIN: begin
          sweep_seen <= 1'b0;
          if (reference_write) begin
            ref_loaded[packet_header[55:54]] <= 1'b1;
            l2_inv_req <= 1'b1;
            state <= REF_SWEEP;
          end
        end

        // The L2 may raise busy a few cycles after the request, so the
        // answer waits for busy to be seen high and then low
        REF_SWEEP: begin
          if (busy_q) begin
            sweep_seen <= 1'b1;
          end
          if (sweep_seen && !busy_q && !(|blk_valid)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A status read clears the flag that it reports
      if (status_read) begin
        bad_seen <= 1'b0;
      end
    end
  end

  // Reference registers, one clock gate each
  for (genvar r = 0; r < NUM_REFS; r++) begin : g_ref
    logic                   ref_clk;
    logic [DIM_W-1:0]       last_x;
    logic [DIM_W-1:0]       last_y;
    logic [STRIDE_W-1:0]    stride;
    logic [LINE_ADDR_W-1:0] base;

    mc_clock_gate u_gate (
      .clk(clk),
      .enable((reference_write & (packet_header[55:54] == 2'(r))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      last_x <= packet_header[53:41];
      last_y <= packet_header[40:28];
      stride <= packet_header[27:17];
      base <= packet_payload[0][39:6];
    end

    assign ref_last_x[r] = last_x;
    assign ref_last_y[r] = last_y;
    assign ref_stride[r] = stride;
    assign ref_base[r] = base;
  end

  // Partition block registers
  // A register is written in two steps while its valid is low: the H taps
  // and window with the V read, then the V taps. An invalidate sets only its
  // own bit, since the partition reads no other field of it.
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_blk
    logic                      selected;
    logic                      issue;
    logic                      window_clk;
    logic                      vtaps_clk;
    logic                      invalidate;
    logic                      round_mode;
    logic [63:0]               vtaps;
    logic [63:0]               htaps;
    logic [DIM_W-1:0]          last_x;
    logic [DIM_W-1:0]          last_y;
    logic signed [COORD_W-1:0] x0;
    logic signed [COORD_W-1:0] y0;
    logic [1:0]                ref_index;
    logic                      list_bit;
    blk_desc_t                 desc;

    assign selected = (partition == 2'(p));
    assign issue = (state == PRED_LOAD) && selected;

    // blk_ready only selects between two locally computed next values, to
    // keep the boundary path to one mux
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blk_valid[p] <= 1'b0;
      end else if (blk_ready[p]) begin
        blk_valid[p] <= issue | reference_write;
      end else begin
        blk_valid[p] <= blk_valid[p] | issue | reference_write;
      end
    end

    always_ff @(posedge clk) begin
      if (reference_write) begin
        invalidate <= 1'b1;
      end else if (state == PRED_V && selected) begin
        invalidate <= 1'b0;
      end
    end

    mc_clock_gate u_window_gate (
      .clk(clk),
      .enable((state == PRED_V && selected) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      round_mode <= mode_round;
      htaps <= table_rdata;
      last_y <= ref_last_y[pred_ref];
      last_x <= ref_last_x[pred_ref];
      y0 <= origin_y;
      x0 <= origin_x;
      ref_index <= pred_ref;
      list_bit <= list;
    end

    mc_clock_gate u_vtaps_gate (
      .clk(clk),
      .enable(issue | !rst_n),
      .test_enable(scan_en),
      .gated_clk(vtaps_clk)
    );

    always_ff @(posedge vtaps_clk) begin
      vtaps <= table_rdata;
    end

    always_comb begin
      desc.invalidate = invalidate;
      desc.round_mode = round_mode;
      desc.vtaps = vtaps;
      desc.htaps = htaps;
      desc.last_y = last_y;
      desc.last_x = last_x;
      desc.y0 = y0;
      desc.x0 = x0;
      desc.ref_index = ref_index;
      desc.list = list_bit;
    end

    assign blk_data[p] = desc;
  end

  // Arm the checks once reset has acted
  logic checks_armed;

  mc_check_arm u_checks_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Check sequencing assumptions
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(state == PRED_LOAD && !partition_free)) else $error("block register of a partition overwritten");
    end
  end

endmodule
