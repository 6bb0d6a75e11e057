// Row fetch and rotator

module mc_rotator
  import mc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Block start and finish
  input  logic                  start_valid,
  input  logic [4:0][2:0]       start_ways,
  input  logic [COORD_W-1:0]    start_x0,
  input  logic [COORD_W-1:0]    start_y0,
  input  logic [DIM_W-1:0]      start_last_x,
  input  logic [DIM_W-1:0]      start_last_y,
  input  logic [63:0]           start_htaps,
  input  logic [63:0]           start_vtaps,
  input  logic                  start_round,
  input  logic                  start_err,
  input  logic                  window_present,
  input  logic                  window_err,
  output logic                  start_take,
  output logic                  finish,
  output logic                  release_valid,
  output logic [2:0]            release_slot,

  // L1 banks
  input  logic                  fill_active,
  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_address,
  input  logic [3:0][63:0]      read_data,

  // Window rows
  output logic                  row_valid,
  input  logic                  row_ready,
  output logic [149:0]          row_samples,
  output logic [3:0]            row_index,
  output logic                  row_err,
  output logic [63:0]           row_htaps,
  output logic [63:0]           row_vtaps,
  output logic                  row_round,

  // Status
  output logic                  lone_read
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

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SETUP,
    READ_WORDS,
    READ_LANES,
    READ_ROWS,
    READ_TOKEN
  } read_state_t;

  read_state_t read_state;

  // Block parameters
  logic [4:0][2:0]           block_ways;
  logic signed [COORD_W-1:0] block_x0;
  logic signed [COORD_W-1:0] block_y0;
  logic [DIM_W-1:0]          block_last_x;
  logic [DIM_W-1:0]          block_last_y;
  logic [63:0]               block_htaps;
  logic [63:0]               block_vtaps;
  logic                      block_round;
  logic                      block_err;
  logic                      block_clk;

  // Window columns
  logic [4:0]         word_low;
  logic [2:0]         word_span;
  logic signed [5:0]  lane_start;
  logic [1:0]         offset_low;
  logic [4:0]         offset_high;
  logic [4:0]         lane_offset [15];
  logic [1:0][3:0]    bank_first;
  logic [1:0][3:0][2:0] bank_tile;
  logic [1:0][3:0][1:0] bank_column;
  logic [2:0]         extra_tile;
  logic               two_cycle;

  // Row walk
  logic [3:0]              row_number;
  logic signed [COORD_W:0] row_unclamped;
  logic [4:0]              row_y;
  logic [4:0]              next_row_y;
  logic [2:0]              tile_row;
  logic [2:0]              row_ways;
  logic                    second_phase;
  logic                    first_empty;
  logic [1:0]              rows_held;

  logic fire_first;
  logic fire_second;
  logic window_wait;
  logic window_abort;
  logic last_part;
  logic token_fire;
  logic drained;
  logic row_parity;

  // Read pipeline
  logic              meta_valid;
  logic              meta_second;
  logic              meta_last;
  logic              meta_err;
  logic [3:0]        meta_index;
  logic [1:0]        meta_rotation;
  logic [3:0][3:0][9:0] raw_word;
  logic [3:0][9:0]      raw_extra;
  logic              raw_valid;
  logic [3:0]        raw_index;
  logic              raw_err;
  logic [1:0]        raw_rotation;
  logic              raw_word_clk;
  logic              raw_extra_clk;
  logic              move;
  logic              out_clk;
  logic [149:0]      rotated;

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

  // Take a block once earlier rows have left the read pipeline
  // Lane offsets and taps change with the block, so no row of the previous
  // block may still wait in the read or rotate stage.
  assign drained = rows_held == {1'b0, row_valid};
  assign start_take = (read_state == READ_IDLE) && start_valid && drained;

  mc_clock_gate u_block_gate (
    .clk(clk),
    .enable(start_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_ways <= start_ways;
    block_x0 <= start_x0;
    block_y0 <= start_y0;
    block_last_x <= start_last_x;
    block_last_y <= start_last_y;
    block_htaps <= start_htaps;
    block_vtaps <= start_vtaps;
    block_round <= start_round;
    block_err <= start_err;
  end

  // Sequence the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (start_take) begin
            read_state <= READ_SETUP;
          end
        end
        READ_SETUP: begin
          read_state <= block_err ? READ_TOKEN : READ_WORDS;
        end
        READ_WORDS: begin
          read_state <= READ_LANES;
        end
        READ_LANES: begin
          read_state <= READ_ROWS;
        end
        READ_ROWS: begin
          if (last_part && row_number == 4'd14) begin
            read_state <= READ_IDLE;
          end else if (window_abort) begin
            read_state <= READ_TOKEN;
          end
        end
        READ_TOKEN: begin
          if (token_fire) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Clamp the window's first and last columns
  logic [DIM_W-1:0] column_low;
  logic [4:0]       column_high;

  always_ff @(posedge clk) begin
    logic signed [COORD_W:0] x_start;
    if (read_state == READ_SETUP) begin
      x_start = (COORD_W+1)'(block_x0);
      column_low <= clamp_coord(x_start, block_last_x);
      column_high <= 5'(clamp_coord(x_start + 16'sd14, block_last_x));
    end
  end

  // Find the window's words
  always_ff @(posedge clk) begin
    logic signed [COORD_W:0] x_shift;
    logic [DIM_W-1:0] x_base;
    if (read_state == READ_WORDS) begin
      x_base = {column_low[DIM_W-1:2], 2'b00};
      x_shift = (COORD_W+1)'(block_x0) - $signed({3'b000, x_base});
      word_low <= column_low[6:2];
      word_span <= column_high[4:2] - column_low[4:2];
      offset_low <= column_low[1:0];
      offset_high <= column_high - x_base[4:0];
      if (x_shift < -16'sd16) begin
        lane_start <= -6'sd16;
      end else if (x_shift > 16'sd20) begin
        lane_start <= 6'sd20;
      end else begin
        lane_start <= 6'(x_shift);
      end
    end
  end

  // Map lanes and banks
  // Lane j takes offset clamp(x0 + j - 4 word_low) between the window's first
  // and last clamped columns, which equals clamp(x0 + j, 0, last_x) there.
  always_ff @(posedge clk) begin
    logic signed [6:0]  lane_value;
    logic [1:0]         bank_base;
    logic [1:0]         word_step;
    logic [4:0]         word;
    logic [3:0]         tile_bits;
    if (read_state == READ_LANES) begin
      for (int j = 0; j < 15; j++) begin
        lane_value = 7'(lane_start) + 7'(j);
        if (lane_value < $signed({5'b00000, offset_low})) begin
          lane_offset[j] <= {3'b000, offset_low};
        end else if (lane_value > $signed({2'b00, offset_high})) begin
          lane_offset[j] <= offset_high;
        end else begin
          lane_offset[j] <= lane_value[4:0];
        end
      end
      for (int p = 0; p < 2; p++) begin
        bank_base = word_low[1:0] + {p[0], 1'b0};
        for (int b = 0; b < 4; b++) begin
          word_step = 2'(b) - bank_base;
          word = word_low + {3'b000, word_step};
          bank_first[p][b] <= {1'b0, word_step} <= word_span;
          tile_bits = 4'(word >> 1);
          bank_tile[p][b] <= tile_bits[2:0];
          bank_column[p][b] <= 2'(tile_bits - 4'(word_low >> 1));
        end
      end
      word = word_low + 5'd4;
      tile_bits = 4'(word >> 1);
      extra_tile <= tile_bits[2:0];
      two_cycle <= word_span == 3'd4;
    end
  end

  // Issue row reads
  // Reads wait while a fill beat is written, because every beat uses all four
  // banks. A new row starts only while at most one row is held, which keeps
  // the rotate stage free when its data arrives. The line of a word is
  // {tile y bits, way, tile x bits}, with the way the fetch recorded for the
  // word's tile; the extra word lies in the window's third tile column.
  assign row_parity = row_y[0];
  assign fire_first = (read_state == READ_ROWS) && !second_phase && !fill_active && rows_held <= 2'd1 && !window_wait;
  assign fire_second = (read_state == READ_ROWS) && second_phase && !fill_active;
  assign last_part = fire_second || (fire_first && !two_cycle);
  assign token_fire = (read_state == READ_TOKEN) && rows_held <= 2'd1 && window_present;

  // Hold window row 7 until the whole window is present
  // Rows 0 to 6 give no output beat, so a block whose later lines turn out
  // to carry an error still answers with one error token.
  assign window_wait = (read_state == READ_ROWS) && !second_phase && row_number >= 4'd7
                       && !(window_present && !window_err);
  assign window_abort = (read_state == READ_ROWS) && !second_phase && row_number == 4'd7
                        && window_present && window_err;

  always_comb begin
    logic [1:0] extra_bank;
    logic       way;
    extra_bank = word_low[1:0] + {row_parity, 1'b0};
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = (fire_first && bank_first[row_parity][b]) ||
                       (fire_second && extra_bank == 2'(b));

      // Pick the way of the word's tile column
      // Column 3 never occurs, but the default arm keeps the bank address a
      // defined function of the registers in every state, as after power-up.
      case (bank_column[row_parity][b])
        2'd0: way = row_ways[0];
        2'd1: way = row_ways[1];
        default: way = row_ways[2];
      endcase

      if (second_phase) begin
        read_address[b] = {row_y[4:2], row_ways[2], extra_tile, row_y[1]};
      end else begin
        read_address[b] = {row_y[4:2], way, bank_tile[row_parity][b], row_y[1]};
      end
    end
  end

  // Step to the next row
  assign next_row_y = 5'(clamp_coord(row_unclamped + 16'sd1, block_last_y));

  always_ff @(posedge clk) begin
    if (read_state == READ_LANES) begin
      row_number <= '0;
      row_unclamped <= (COORD_W+1)'(block_y0);
      row_y <= 5'(clamp_coord((COORD_W+1)'(block_y0), block_last_y));
    end else if (last_part) begin
      row_number <= row_number + 4'd1;
      row_unclamped <= row_unclamped + 16'sd1;
      row_y <= next_row_y;
    end
  end

  // Follow the tile row's ways
  always_ff @(posedge clk) begin
    if (read_state == READ_LANES) begin
      tile_row <= '0;
      row_ways <= block_ways[0];
    end else if (last_part && next_row_y[4:2] != row_y[4:2]) begin
      tile_row <= tile_row + 3'd1;
      row_ways <= tile_row < 3'd4 ? block_ways[tile_row + 3'd1] : 3'b000;
    end
  end

  // Release a tile row once its last window row is read
  // Rows only move down, so the fetch can reuse the tile row's lines. A fill
  // into them comes at least an L2 hit latency after the last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= last_part && (row_number != 4'd14) && (next_row_y[4:2] != row_y[4:2]);
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= row_y[4:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
    end else if (fire_first && two_cycle) begin
      second_phase <= 1'b1;
    end else if (fire_second) begin
      second_phase <= 1'b0;
    end
  end

  // Report the last read of a block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= (last_part && row_number == 4'd14) || token_fire;
    end
  end

  // Flag rows read with nothing held
  always_ff @(posedge clk) begin
    if (fire_first) begin
      first_empty <= rows_held == 2'd0;
    end
  end

  assign lone_read = last_part && (fire_first ? rows_held == 2'd0 : first_empty);

  // Count rows from first read to the filter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= '0;
    end else if ((fire_first || token_fire) && !(row_valid && row_ready)) begin
      rows_held <= rows_held + 2'd1;
    end else if (!(fire_first || token_fire) && row_valid && row_ready) begin
      rows_held <= rows_held - 2'd1;
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= fire_first || fire_second || token_fire;
    end
  end

  always_ff @(posedge clk) begin
    meta_second <= fire_second;
    meta_last <= last_part || token_fire;
    meta_err <= token_fire;
    meta_index <= token_fire ? 4'd14 : row_number;
    meta_rotation <= word_low[1:0] + {row_parity, 1'b0};
  end

  // Register bank data
  // The extra word lies in the bank of word 0, which is the row's rotation.
  mc_clock_gate u_raw_word_gate (
    .clk(clk),
    .enable((meta_valid && !meta_second && !meta_err) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_word_clk)
  );

  always_ff @(posedge raw_word_clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        raw_word[b][k] <= read_data[b][16 * k +: 10];
      end
    end
  end

  mc_clock_gate u_raw_extra_gate (
    .clk(clk),
    .enable((meta_valid && meta_second) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_extra_clk)
  );

  always_ff @(posedge raw_extra_clk) begin
    for (int k = 0; k < 4; k++) begin
      raw_extra[k] <= read_data[meta_rotation][16 * k +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= (raw_valid && !move) || (meta_valid && meta_last);
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid && meta_last) begin
      raw_index <= meta_index;
      raw_err <= meta_err;
      raw_rotation <= meta_rotation;
    end
  end

  // Select each lane's sample
  always_comb begin
    logic [2:0]  word_index;
    logic [1:0]  sample_index;
    logic [1:0]  bank;
    logic [3:0][9:0] word;
    for (int j = 0; j < 15; j++) begin
      word_index = lane_offset[j][4:2];
      sample_index = lane_offset[j][1:0];
      bank = word_index[1:0] + raw_rotation;
      word = word_index[2] ? raw_extra : raw_word[bank];
      rotated[10 * j +: 10] = word[sample_index];
    end
  end

  // Hold one row for the filter
  assign move = raw_valid && (!row_valid || row_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (move) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  mc_clock_gate u_out_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    row_samples <= rotated;
    row_index <= raw_index;
    row_err <= raw_err;
    row_htaps <= block_htaps;
    row_vtaps <= block_vtaps;
    row_round <= block_round;
  end

  // Check the read pipeline
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(meta_valid && !meta_second && !meta_err && raw_valid && !move))
        else $error("row data arrived with the rotate stage full");
      assert (rows_held != 2'd3) else $error("row count overflow");
    end
  end

endmodule
