// Weighted prediction and output merge

module mc_merge
  import mc_pkg::*;
#(
  parameter int QUEUE_W = 55
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_en,
  input  logic                            scan_en,

  // Completion queue head
  input  logic                            queue_valid,
  input  logic [QUEUE_W-1:0]              queue_data,
  output logic                            queue_pop,
  output logic                            merge_idle,

  // Partition prediction ports
  input  logic [NUM_PARTITIONS-1:0]       ipred_valid,
  input  logic [NUM_PARTITIONS-1:0][63:0] ipred_data,
  input  logic [NUM_PARTITIONS-1:0]       ipred_last,
  input  logic [NUM_PARTITIONS-1:0]       ipred_err,
  output logic [NUM_PARTITIONS-1:0]       ipred_ready,

  // Prediction port
  output logic                            pred_valid,
  output logic [63:0]                     pred_data,
  output logic                            pred_last,
  output logic                            pred_resp,
  input  logic                            pred_ready
);

  // Input FIFOs, one per partition
  logic [NUM_PARTITIONS-1:0]       input_valid;
  logic [NUM_PARTITIONS-1:0][63:0] input_data;
  logic [NUM_PARTITIONS-1:0]       input_last;
  logic [NUM_PARTITIONS-1:0]       input_err;
  logic [NUM_PARTITIONS-1:0]       input_pop;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_input
    logic        push;
    logic [65:0] head;
    logic [1:0]  count_next;

    assign push = ipred_valid[p] & ipred_ready[p];

    mc_front_fifo #(
      .WIDTH(66),
      .DEPTH(2)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push),
      .push_data({ipred_err[p], ipred_last[p], ipred_data[p]}),
      .pop(input_pop[p]),
      .head_valid(input_valid[p]),
      .head_data(head),
      .count(),
      .count_next(count_next)
    );

    assign input_err[p] = head[65];
    assign input_last[p] = head[64];
    assign input_data[p] = head[63:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ipred_ready[p] <= 1'b0;
      end else begin
        ipred_ready[p] <= (count_next != 2'd2);
      end
    end
  end

  // Current queue entry
  logic               entry_valid;
  logic               entry_done;
  logic [QUEUE_W-1:0] entry;
  logic               entry_clk;
  logic               entry_answer;
  logic               entry_bi;
  logic [1:0]         entry_first;
  logic [1:0]         entry_second;
  logic [NUM_PARTITIONS-1:0] first_onehot;
  logic [NUM_PARTITIONS-1:0] second_onehot;

  assign queue_pop = queue_valid & (!entry_valid | entry_done);
  assign merge_idle = !entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (queue_pop) begin
      entry_valid <= 1'b1;
    end else if (entry_done) begin
      entry_valid <= 1'b0;
    end
  end

  mc_clock_gate u_entry_gate (
    .clk(clk),
    .enable(queue_pop | !rst_n),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= queue_data;
  end

  // Entry fields, {answer, tag, position, low}
  logic [7:0]        entry_tag;
  logic [19:0]       entry_position;
  logic [25:0]       entry_low;
  logic signed [8:0] weight0;
  logic signed [8:0] weight1;
  logic       [10:0] offset;
  logic        [2:0] shift;

  assign entry_answer = entry[54];
  assign entry_tag = entry[53:46];
  assign entry_position = entry[45:26];
  assign entry_low = entry[25:0];
  assign entry_bi = entry_tag[7];
  assign shift = entry_tag[6:4];
  assign weight0 = entry_low[25:17];
  assign weight1 = entry_low[16:8];
  assign offset = {entry_low[7:0], entry_tag[2:0]};

  // List 0 at {by[0], bx[0]}, list 1 two partitions further on
  assign entry_first = {entry_position[0], entry_position[10]};
  assign entry_second = {~entry_position[0], entry_position[10]};
  assign first_onehot = NUM_PARTITIONS'(1) << entry_first;
  assign second_onehot = NUM_PARTITIONS'(1) << entry_second;

  // Heads of the two predictions
  logic        first_valid;
  logic        second_valid;
  logic        first_err;
  logic        second_err;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        first_last;

  assign first_valid = input_valid[entry_first];
  assign second_valid = input_valid[entry_second];
  assign first_err = input_err[entry_first];
  assign second_err = input_err[entry_second];
  assign first_data = input_data[entry_first];
  assign second_data = input_data[entry_second];
  assign first_last = input_last[entry_first];

  // Output credit
  // Every beat in the pipeline or the output queue holds a credit, so the
  // issue decision never waits on pred_ready in the same cycle.
  localparam int OUT_DEPTH = 4;

  logic       stage1_valid;
  logic       stage2_valid;
  logic [2:0] out_count;
  logic [2:0] credit_used;
  logic       credit;
  logic       pipe_empty;

  assign credit_used = out_count + 3'(stage1_valid) + 3'(stage2_valid);
  assign credit = (credit_used < 3'(OUT_DEPTH));
  assign pipe_empty = !stage1_valid & !stage2_valid;

  // Issue control
  logic        [3:0]                beat;
  logic                             draining;
  logic                             error_pending;
  logic        [NUM_PARTITIONS-1:0] drain_mask;
  logic                             heads_ready;
  logic                             head_error;
  logic                             issue_beat;
  logic                             issue_answer;
  logic        [63:0]               answer_word;

  assign heads_ready = first_valid & (second_valid | !entry_bi);
  assign head_error = first_err | (entry_bi & second_err);

  always_comb begin
    issue_beat = 1'b0;
    issue_answer = 1'b0;
    entry_done = 1'b0;
    input_pop = '0;
    answer_word = {entry_tag, 4'd0, entry_position, 6'd0, entry_low};

    if (entry_valid) begin
      if (entry_answer) begin
        issue_answer = pipe_empty & credit;
        entry_done = issue_answer;
      end else if (error_pending) begin
        answer_word = {OP_BLOCK, ST_READ_ERROR, 4'd0, entry_position, 32'd0};
        if (draining) begin
          input_pop = drain_mask & input_valid;
        end else begin
          issue_answer = pipe_empty & credit;
          entry_done = issue_answer;
        end
      end else if (heads_ready && !(beat == 4'd0 && head_error)) begin
        issue_beat = credit;
        entry_done = issue_beat & (beat == 4'd15);
        if (issue_beat) begin
          input_pop = first_onehot | (entry_bi ? second_onehot : '0);
        end
      end
    end
  end

  // Errored block, drain both predictions up to their last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      draining <= 1'b0;
      error_pending <= 1'b0;
      drain_mask <= '0;
    end else begin
      if (issue_beat) begin
        beat <= beat + 1'b1;
      end
      if (entry_valid && !entry_answer && !error_pending && heads_ready && beat == 4'd0 && head_error) begin
        error_pending <= 1'b1;
        draining <= 1'b1;
        drain_mask <= first_onehot | (entry_bi ? second_onehot : '0);
      end else if (draining) begin
        drain_mask <= drain_mask & ~(input_valid & input_last);
        if ((drain_mask & ~(input_valid & input_last)) == '0) begin
          draining <= 1'b0;
        end
      end
      if (entry_done) begin
        error_pending <= 1'b0;
      end
    end
  end

  // Stage 1, operands
  // The offset field (o0 + o1, or 2 o0 for a uni block) joins the rounding
  // term as (field + 1) << (s - 1), as the standards' explicit
  // bi-prediction does, and leaves no adder after the shift.
  // A uni block forces its second samples to zero, because the other
  // partition's head may be empty. Stage registers load every cycle and
  // are qualified by their valid bit.
  logic        [3:0]  amount;
  logic signed [15:0] stage1_sample0 [4];
  logic signed [15:0] stage1_sample1 [4];
  logic signed [8:0]  stage1_weight0;
  logic signed [8:0]  stage1_weight1;
  logic signed [25:0] stage1_addend;
  logic        [8:0]  stage1_select;
  logic               stage1_last;

  assign amount = (entry_bi ? 4'd5 : 4'd4) + 4'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      stage1_sample0[j] <= first_data[16*j +: 16];
      stage1_sample1[j] <= entry_bi ? second_data[16*j +: 16] : 16'sd0;
    end
    stage1_weight0 <= weight0;
    stage1_weight1 <= entry_bi ? weight1 : 9'sd0;
    stage1_addend <= 26'($signed({offset[10], offset}) + 12'sd1) <<< (amount - 4'd1);
    stage1_select <= 9'd1 << (amount - 4'd4);
    stage1_last <= (beat == 4'd15);
  end

  // Stage 2, products
  // A 24-bit product holds every weight from -255 to 255 times any sample.
  // The interface excludes -256, whose product with -32768 would wrap.
  logic signed [23:0] stage2_product0 [4];
  logic signed [23:0] stage2_product1 [4];
  logic signed [25:0] stage2_addend;
  logic        [8:0]  stage2_select;
  logic               stage2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      stage2_product0[j] <= stage1_weight0 * stage1_sample0[j];
      stage2_product1[j] <= stage1_weight1 * stage1_sample1[j];
    end
    stage2_addend <= stage1_addend;
    stage2_select <= stage1_select;
    stage2_last <= stage1_last;
  end

  // Sum both products and the addend
  logic signed [25:0] sum [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum[j] = 26'(stage2_product0[j]) + 26'(stage2_product1[j]) + stage2_addend;
    end
  end

  // Shift by a one-hot select, then clip
  logic [21:0] scaled [4];
  logic [63:0] merged;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      scaled[j] = '0;
      for (int k = 0; k < 9; k++) begin
        scaled[j] = scaled[j] | ({22{stage2_select[k]}} & 22'(sum[j] >>> (4 + k)));
      end
      if (sum[j][25]) begin
        merged[16*j +: 16] = 16'd0;
      end else if (|scaled[j][21:10]) begin
        merged[16*j +: 16] = 16'd1023;
      end else begin
        merged[16*j +: 16] = {6'd0, scaled[j][9:0]};
      end
    end
  end

  // Output queue
  logic        out_push;
  logic [65:0] out_entry;
  logic        out_valid;
  logic [65:0] out_head;
  logic        out_pop;
  logic        load_output;

  assign out_push = stage2_valid | issue_answer;
  assign out_entry = stage2_valid ? {1'b0, stage2_last, merged} : {1'b1, 1'b1, answer_word};

  mc_front_fifo #(
    .WIDTH(66),
    .DEPTH(OUT_DEPTH)
  ) u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(out_push),
    .push_data(out_entry),
    .pop(out_pop),
    .head_valid(out_valid),
    .head_data(out_head),
    .count(out_count),
    .count_next()
  );

  // Port registers
  logic pred_valid_q;

  assign load_output = !pred_valid_q | (pred_ready & port_en);
  assign out_pop = load_output & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid_q <= 1'b0;
      pred_last <= 1'b0;
      pred_resp <= 1'b0;
    end else begin
      if (load_output) begin
        pred_valid_q <= out_valid;
      end
      if (out_pop) begin
        pred_last <= out_head[64];
        pred_resp <= out_head[65];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      pred_data <= out_head[63:0];
    end
  end

  assign pred_valid = pred_valid_q & port_en;

  // Arm the checks once reset has acted
  logic checks_armed;

  mc_check_arm u_checks_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Check beat framing against the partitions
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(issue_beat && first_last != (beat == 4'd15))) else $error("prediction beat count differs from ipred_last");
      assert (!(issue_answer && stage2_valid)) else $error("answer and block beat collide at the output queue");
    end
  end

endmodule
