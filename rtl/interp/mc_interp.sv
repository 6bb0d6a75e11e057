// Interpolation partition

module mc_interp
  import mc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Block command
  input  logic                 blk_valid,
  input  logic [BLK_W-1:0]     blk_data,
  output logic                 blk_ready,

  // L2 request
  output logic                 l2req_valid,
  output logic [L2_TILE_W-1:0] l2req_tile,
  output logic [L1_LINE_W-1:0] l2req_id,
  input  logic                 l2req_ready,

  // L2 response
  input  logic                 l2rsp_valid,
  input  logic [L1_LINE_W-1:0] l2rsp_id,
  input  logic                 l2rsp_beat,
  input  logic [255:0]         l2rsp_data,
  input  logic                 l2rsp_err,

  // Prediction
  output logic                 ipred_valid,
  output logic [63:0]          ipred_data,
  output logic                 ipred_last,
  output logic                 ipred_err,
  input  logic                 ipred_ready
);

  logic rst_n_local;

  // Register the reset once more
  always_ff @(posedge core_clk) begin
    rst_n_local <= rst_n;
  end

  // Arm the checks once reset has acted
  // Reset shifts zeros into the history, so the checks arm only after twelve
  // reset cycles in a row. Gating by the reset alone lets a random start state
  // fire them before reset has reached the units around this one.
  logic [11:0] reset_history;
  logic        checks_on;

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      reset_history <= {reset_history[10:0], 1'b0};
    end
  end

  assign checks_on = rst_n_local && (reset_history == '0);

  // Tie off scan outputs until the chains are stitched after placement
  assign scan_out = 4'b0000;

  // Block queue
  localparam int BLOCKS = 8;
  localparam int SLOT_W = $clog2(BLOCKS);

  blk_desc_t [BLOCKS-1:0] entries;
  logic [SLOT_W:0]        queue_head;
  logic [SLOT_W:0]        queue_tail;
  logic                   queue_pop;

  mc_blk_queue #(
    .BLOCKS(BLOCKS)
  ) u_blk_queue (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_ready(blk_ready),
    .entries(entries),
    .head(queue_head),
    .tail(queue_tail),
    .pop(queue_pop)
  );

  // Fetch and tags
  logic                 fill_valid;
  logic [L1_LINE_W-1:0] fill_id;
  logic                 fill_beat;
  logic                 fill_err;
  logic                 start_valid;
  logic [SLOT_W-1:0]    start_index;
  logic                 start_err;
  logic [4:0][2:0]      start_ways;
  logic                 window_present;
  logic                 window_err;
  logic                 start_take;
  logic                 finish;
  logic                 release_valid;
  logic [2:0]           release_slot;
  logic                 invalidating;

  mc_l1_ctrl #(
    .BLOCKS(BLOCKS)
  ) u_l1_ctrl (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
    .entries(entries),
    .head(queue_head),
    .tail(queue_tail),
    .pop(queue_pop),
    .l2req_valid(l2req_valid),
    .l2req_tile(l2req_tile),
    .l2req_id(l2req_id),
    .l2req_ready(l2req_ready),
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

  // L1 banks
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][63:0] read_data;

  mc_l1_banks u_l1_banks (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
    .l2rsp_valid(l2rsp_valid),
    .l2rsp_id(l2rsp_id),
    .l2rsp_beat(l2rsp_beat),
    .l2rsp_data(l2rsp_data),
    .l2rsp_err(l2rsp_err),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_err(fill_err),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Row fetch and rotator
  logic         row_valid;
  logic         row_ready;
  logic [149:0] row_samples;
  logic [3:0]   row_index;
  logic         row_err;
  logic [63:0]  row_htaps;
  logic [63:0]  row_vtaps;
  logic         row_round;
  logic         lone_read;

  mc_rotator u_rotator (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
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
    .read_address(read_address),
    .read_data(read_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_samples(row_samples),
    .row_index(row_index),
    .row_err(row_err),
    .row_htaps(row_htaps),
    .row_vtaps(row_vtaps),
    .row_round(row_round),
    .lone_read(lone_read)
  );

  // Horizontal filter
  logic                        credit_return;
  logic                        hout_valid;
  logic [HFILTER_WIDTH*16-1:0] hout_data;
  logic [2:0]                  hout_column;
  logic [3:0]                  hout_row;
  logic                        hout_err;
  logic [63:0]                 hout_vtaps;
  logic                        hout_round;
  logic                        hout_first;
  logic                        hfilter_idle;

  mc_hfilter u_hfilter (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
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
    .hout_first(hout_first),
    .idle(hfilter_idle)
  );

  // Vertical filter
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_err;
  logic        vfilter_idle;

  mc_vfilter u_vfilter (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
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

  // Output FIFO
  logic fifo_idle;

  mc_out_fifo u_out_fifo (
    .clk(core_clk),
    .rst_n(rst_n_local),
    .scan_en(scan_en),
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

  // Check the L1 read latency
  // A row read with nothing held ahead of it, while the horizontal filter is
  // idle and ready, must give its first filtered samples within seven cycles
  // of the address cycle. A filter that is idle but not ready waits for room
  // in the output FIFO, which is contention.
  logic       latency_armed;
  logic [3:0] latency_cycles;

  always_ff @(posedge core_clk) begin
    if (!rst_n_local) begin
      latency_armed <= 1'b0;
      latency_cycles <= '0;
    end else if (lone_read && hfilter_idle && row_ready && !latency_armed) begin
      latency_armed <= 1'b1;
      latency_cycles <= 4'd1;
    end else if (latency_armed && hout_valid && hout_first) begin
      latency_armed <= 1'b0;
    end else if (latency_armed && latency_cycles != 4'd15) begin
      latency_cycles <= latency_cycles + 4'd1;
    end
  end

  // Check that invalidates find the partition drained
  always_ff @(posedge core_clk) begin
    if (checks_on) begin
      assert (!(invalidating && !(hfilter_idle && vfilter_idle && fifo_idle && !row_valid)))
        else $error("invalidate reached a partition that was not idle");
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_on) begin
      assert (!(latency_armed && latency_cycles > 4'd7))
        else $error("L1 read gave no filtered samples within seven cycles");
    end
  end

endmodule
