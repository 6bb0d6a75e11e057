// Weighted prediction and output merge

module mc_merge
  import mc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_en,

  // Completion queue head
  input  logic                            queue_valid,
  input  logic [64:0]                     queue_data,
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
  logic        entry_valid;
  logic        entry_answer;
  logic [63:0] entry_word;
  logic        entry_done;
  logic        entry_bi;
  logic [1:0]  entry_first;
  logic [1:0]  entry_second;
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

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      entry_answer <= queue_data[64];
      entry_word <= queue_data[63:0];
      entry_bi <= queue_data[59];
      entry_first <= {queue_data[32], queue_data[42]};
      entry_second <= {~queue_data[32], queue_data[42]};
    end
  end

  assign first_onehot = NUM_PARTITIONS'(1) << entry_first;
  assign second_onehot = NUM_PARTITIONS'(1) << entry_second;

  // Block fields
  logic signed [7:0] weight0;
  logic signed [7:0] weight1;
  logic        [9:0] offset;
  logic        [2:0] shift;

  assign weight0 = entry_word[31:24];
  assign weight1 = entry_word[23:16];
  assign offset = entry_word[15:6];
  assign shift = entry_word[2:0];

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
  localparam int OUT_DEPTH = 5;

  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic [2:0] out_count;
  logic [3:0] credit_used;
  logic       credit;
  logic       pipe_empty;

  assign credit_used = 4'(out_count) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(stage3_valid);
  assign credit = (credit_used < 4'(OUT_DEPTH));
  assign pipe_empty = !stage1_valid & !stage2_valid & !stage3_valid;

  // Issue control
  logic [3:0] beat;
  logic       draining;
  logic       error_pending;
  logic [NUM_PARTITIONS-1:0] drain_mask;
  logic       heads_ready;
  logic       head_error;
  logic       issue_beat;
  logic       issue_answer;
  logic [63:0] answer_word;

  assign heads_ready = first_valid & (second_valid | !entry_bi);
  assign head_error = first_err | (entry_bi & second_err);

  always_comb begin
    issue_beat = 1'b0;
    issue_answer = 1'b0;
    entry_done = 1'b0;
    input_pop = '0;
    answer_word = entry_word;

    if (entry_valid) begin
      if (entry_answer) begin
        issue_answer = pipe_empty & credit;
        entry_done = issue_answer;
      end else if (error_pending) begin
        answer_word = {entry_word[63:60], ST_READ_ERROR, 4'd0, entry_word[51:32], 32'd0};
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
  // A uni block doubles w0 and uses the bi shift, which gives the same
  // rounding as the uni formula with one datapath. Its second sample is
  // forced to zero because the other partition's head may be empty.
  logic signed [15:0] stage1_sample0 [4];
  logic signed [15:0] stage1_sample1 [4];
  logic signed [8:0]  stage1_weight0;
  logic signed [7:0]  stage1_weight1;
  logic        [2:0]  stage1_shift;
  logic        [9:0]  stage1_offset;
  logic               stage1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      for (int j = 0; j < 4; j++) begin
        stage1_sample0[j] <= first_data[16*j +: 16];
        stage1_sample1[j] <= entry_bi ? second_data[16*j +: 16] : 16'sd0;
      end
      stage1_weight0 <= entry_bi ? {weight0[7], weight0} : {weight0, 1'b0};
      stage1_weight1 <= entry_bi ? weight1 : 8'sd0;
      stage1_shift <= shift;
      stage1_offset <= offset;
      stage1_last <= (beat == 4'd15);
    end
  end

  // Stage 2, products
  logic signed [24:0] stage2_product0 [4];
  logic signed [23:0] stage2_product1 [4];
  logic        [2:0]  stage2_shift;
  logic        [9:0]  stage2_offset;
  logic               stage2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int j = 0; j < 4; j++) begin
        stage2_product0[j] <= stage1_weight0 * stage1_sample0[j];
        stage2_product1[j] <= stage1_weight1 * stage1_sample1[j];
      end
      stage2_shift <= stage1_shift;
      stage2_offset <= stage1_offset;
      stage2_last <= stage1_last;
    end
  end

  // Stage 3, sum, round and shift
  logic signed [19:0] stage3_value [4];
  logic signed [9:0]  stage3_offset;
  logic               stage3_last;
  logic signed [25:0] sum [4];
  logic signed [25:0] rounding;

  assign rounding = 26'sd16 <<< stage2_shift;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum[j] = 26'(stage2_product0[j]) + 26'(stage2_product1[j]) + rounding;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int j = 0; j < 4; j++) begin
        stage3_value[j] <= 20'(sum[j] >>> (5 + stage2_shift));
      end
      stage3_offset <= stage2_offset;
      stage3_last <= stage2_last;
    end
  end

  // Offset and clip
  logic signed [20:0] offset_value [4];
  logic        [63:0] merged;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      offset_value[j] = 21'(stage3_value[j]) + 21'(stage3_offset);
      if (offset_value[j] < 0) begin
        merged[16*j +: 16] = 16'd0;
      end else if (offset_value[j] > 21'sd1023) begin
        merged[16*j +: 16] = 16'd1023;
      end else begin
        merged[16*j +: 16] = {6'd0, offset_value[j][9:0]};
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

  assign out_push = stage3_valid | issue_answer;
  assign out_entry = stage3_valid ? {1'b0, stage3_last, merged} : {1'b1, 1'b1, answer_word};

  mc_front_fifo #(
    .WIDTH(66),
    .DEPTH(OUT_DEPTH)
  ) u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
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

  // Check beat framing against the partitions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_beat && first_last != (beat == 4'd15))) else $error("prediction beat count differs from ipred_last");
      assert (!(issue_answer && stage3_valid)) else $error("answer and block beat collide at the output queue");
    end
  end

endmodule
