// Testbench model and shared state

package tb_pkg;

  // Beats
  typedef struct packed {
    logic last;
    logic [63:0] data;
  } cmd_beat_t;

  typedef struct packed {
    logic resp;
    logic last;
    logic [63:0] data;
  } out_beat_t;

  typedef cmd_beat_t packet_t[$];
  typedef out_beat_t answer_t[$];

  typedef struct {
    int width;
    int height;
    int stride;
    bit [33:0] base;
  } picture_t;

  // Opcodes and status codes
  localparam int OP_BLOCK = 1;
  localparam int OP_COEF = 2;
  localparam int OP_MODE = 3;
  localparam int OP_REF = 4;
  localparam int OP_STATUS = 5;

  localparam int ST_OK = 0;
  localparam int ST_BAD_OPCODE = 1;
  localparam int ST_BAD_LENGTH = 2;
  localparam int ST_NO_SET = 3;
  localparam int ST_NO_REF = 4;
  localparam int ST_READ_ERROR = 5;

  // Layout revision in status bits 19:16
  localparam int LAYOUT_REVISION = 2;

  // AXI slave settings, changed by the tests
  int axi_latency = 100;
  int axi_jitter = 16;
  int ar_stall_pct = 20;
  int r_stall_pct = 20;
  bit arready_hold_low = 0;
  bit rvalid_hold_low = 0;
  bit check_error_refetch = 0;

  // Lines with an error response, 2 = SLVERR on one beat, 3 = DECERR on every beat
  bit [1:0] error_lines [bit [33:0]];

  // Lines that some accepted block reads
  bit known_lines [bit [33:0]];

  // References whose blocks have read each error line since the run began
  bit [3:0] error_line_references [bit [33:0]];

  // Error count and first messages
  int error_count = 0;
  int error_limit = 12;

  function automatic void tb_fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL: %t: %s", $realtime, message);
  endfunction

  // Sample in the 16-bit container at a byte address
  function automatic bit [9:0] picture_sample(bit [39:0] byte_address);
    bit [38:0] word;
    bit [31:0] x;
    word = byte_address[39:1];
    x = word[31:0] ^ {25'd0, word[38:32]};
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x[9:0];
  endfunction

  // One 128-bit beat of a line, tile row by beat
  function automatic bit [127:0] line_beat(bit [33:0] line, int beat);
    bit [127:0] data;
    data = '0;
    for (int column = 0; column < 8; column++)
      data[16*column +: 16] = {6'd0, picture_sample({line, 6'd0} + 40'(beat * 16 + column * 2))};
    return data;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat16(int value);
    return clamp(value, -32768, 32767);
  endfunction

  function automatic bit [33:0] line_of(picture_t picture, int x, int y);
    return picture.base + 34'((y >> 2) * picture.stride) + 34'(x >> 3);
  endfunction

  function automatic int sample_at(picture_t picture, int x, int y);
    int cx;
    int cy;
    cx = clamp(x, 0, picture.width - 1);
    cy = clamp(y, 0, picture.height - 1);
    return int'(picture_sample({line_of(picture, cx, cy), 6'd0} + 40'((cy & 3) * 16 + (cx & 7) * 2)));
  endfunction

  // Packet builders
  function automatic packet_t block_packet(int bx, int by, int mv0x, int mv0y, bit bi, int mv1x, int mv1y,
                                           int filter_set, int ref0, int ref1, int w0, int w1, int offset);
    packet_t packet;
    bit [63:0] header;
    bit [63:0] vectors;
    header = '0;
    header[63:60] = 4'(OP_BLOCK);
    header[59] = bi;
    header[58:56] = 3'(filter_set);
    header[55:54] = 2'(ref0);
    header[53:52] = 2'(ref1);
    header[51:42] = 10'(bx);
    header[41:32] = 10'(by);
    header[31:23] = 9'(w0);
    header[22:14] = 9'(w1);
    header[13:3] = 11'(offset);
    vectors = {16'(mv0x), 16'(mv0y), 16'(mv1x), 16'(mv1y)};
    packet.push_back('{last: 1'b0, data: header});
    packet.push_back('{last: 1'b1, data: vectors});
    return packet;
  endfunction

  function automatic packet_t coef_packet(int filter_set, int taps [16][8]);
    packet_t packet;
    bit [63:0] data;
    packet.push_back('{last: 1'b0, data: {4'(OP_COEF), 1'b0, 3'(filter_set), 56'd0}});
    for (int phase = 0; phase < 16; phase++) begin
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = 8'(taps[phase][k]);
      packet.push_back('{last: phase == 15, data: data});
    end
    return packet;
  endfunction

  function automatic packet_t mode_packet(int denominator, int round_mode);
    packet_t packet;
    packet.push_back('{last: 1'b1, data: {4'(OP_MODE), 56'd0, 1'(round_mode), 3'(denominator)}});
    return packet;
  endfunction

  function automatic packet_t ref_packet(int index, int width, int height, int stride, bit [33:0] base);
    packet_t packet;
    bit [63:0] header;
    header = '0;
    header[63:60] = 4'(OP_REF);
    header[55:54] = 2'(index);
    header[53:41] = 13'(width - 1);
    header[40:28] = 13'(height - 1);
    header[27:17] = 11'(stride);
    packet.push_back('{last: 1'b0, data: header});
    packet.push_back('{last: 1'b1, data: {24'd0, base, 6'd0}});
    return packet;
  endfunction

  function automatic packet_t status_packet();
    packet_t packet;
    packet.push_back('{last: 1'b1, data: {4'(OP_STATUS), 60'd0}});
    return packet;
  endfunction

  // Luma filter of sixteen phases
  function automatic void luma_taps(output int taps [16][8]);
    int half [9][8] = '{
      '{0, 0, 0, 64, 0, 0, 0, 0},
      '{0, 1, -3, 63, 4, -2, 1, 0},
      '{-1, 2, -5, 62, 8, -3, 1, 0},
      '{-1, 3, -8, 60, 13, -4, 1, 0},
      '{-1, 4, -10, 58, 17, -5, 1, 0},
      '{-1, 4, -11, 52, 26, -8, 3, -1},
      '{-1, 3, -9, 47, 31, -10, 4, -1},
      '{-1, 4, -11, 45, 34, -10, 4, -1},
      '{-1, 4, -11, 40, 40, -11, 4, -1}
    };
    for (int phase = 0; phase < 16; phase++)
      for (int k = 0; k < 8; k++)
        taps[phase][k] = (phase <= 8) ? half[phase][k] : half[16 - phase][7 - k];
  endfunction

  function automatic void random_taps(output int taps [16][8]);
    for (int phase = 0; phase < 16; phase++)
      for (int k = 0; k < 8; k++)
        taps[phase][k] = int'($urandom_range(255)) - 128;
  endfunction

  // Expected outputs of a command stream, in command order
  class tb_model;
    int coef [8][16][8];
    int denominator;
    int round_mode;
    picture_t pictures [4];
    bit [3:0] refs_loaded;
    bit [7:0] sets_loaded;
    bit read_error_seen;
    bit bad_packet_seen;
    bit fetched_error_lines [bit [35:0]];
    bit [63:0] pending [$];
    int blocks;
    int predictions;

    // Last packet taken, for the bench's read error accounting
    // Every packet with the block opcode ends in a block's beats or in one answer with that opcode, bad ones too.
    bit last_was_block;
    bit last_was_status_read;
    bit block_lines [bit [33:0]];

    function new();
      reset();
    endfunction

    function void reset();
      denominator = 0;
      round_mode = 0;
      refs_loaded = '0;
      sets_loaded = '0;
      read_error_seen = 0;
      bad_packet_seen = 0;
      fetched_error_lines.delete();
      pending.delete();
    endfunction

    function bit [55:0] status_word();
      return {36'd0, 4'(LAYOUT_REVISION), refs_loaded, sets_loaded, 2'd0, bad_packet_seen, read_error_seen};
    endfunction

    // A status read clears the error flags it reports
    function bit [55:0] status_read();
      bit [55:0] word;
      word = status_word();
      read_error_seen = 0;
      bad_packet_seen = 0;
      return word;
    endfunction

    function out_beat_t answer(int opcode, int status, bit [55:0] info);
      return '{resp: 1'b1, last: 1'b1, data: {4'(opcode), 4'(status), info}};
    endfunction

    // Take one accepted beat, and answer the packet at its last beat
    function void push(bit [63:0] data, bit last, ref out_beat_t expected [$]);
      pending.push_back(data);
      if (last) begin
        last_was_block = 0;
        last_was_status_read = 0;
        block_lines.delete();
        packet(expected);
        pending.delete();
      end
    endfunction

    function int packet_length(int opcode);
      case (opcode)
        OP_BLOCK: return 2;
        OP_COEF: return 17;
        OP_MODE: return 1;
        OP_REF: return 2;
        OP_STATUS: return 1;
        default: return 0;
      endcase
    endfunction

    function void packet(ref out_beat_t expected [$]);
      int opcode;
      int index;
      opcode = int'(pending[0][63:60]);
      last_was_block = opcode == OP_BLOCK;
      if (packet_length(opcode) == 0) begin
        bad_packet_seen = 1;
        expected.push_back(answer(opcode, ST_BAD_OPCODE, '0));
        return;
      end
      if (pending.size() != packet_length(opcode)) begin
        bad_packet_seen = 1;
        expected.push_back(answer(opcode, ST_BAD_LENGTH, '0));
        return;
      end
      case (opcode)
        OP_BLOCK: block(expected);
        OP_COEF: begin
          for (int phase = 0; phase < 16; phase++)
            for (int k = 0; k < 8; k++)
              coef[pending[0][58:56]][phase][k] = int'($signed(pending[1 + phase][8*k +: 8]));
          sets_loaded[pending[0][58:56]] = 1'b1;
          expected.push_back(answer(opcode, ST_OK, '0));
        end
        OP_MODE: begin
          denominator = int'(pending[0][2:0]);
          round_mode = int'(pending[0][3]);
          expected.push_back(answer(opcode, ST_OK, '0));
        end
        OP_REF: begin
          index = int'(pending[0][55:54]);
          pictures[index].width = int'(pending[0][53:41]) + 1;
          pictures[index].height = int'(pending[0][40:28]) + 1;
          pictures[index].stride = int'(pending[0][27:17]);
          pictures[index].base = pending[1][39:6];
          refs_loaded[index] = 1'b1;
          fetched_error_lines.delete();
          expected.push_back(answer(opcode, ST_OK, '0));
        end
        default: begin
          last_was_status_read = 1;
          expected.push_back(answer(opcode, ST_OK, status_read()));
        end
      endcase
    endfunction

    // H then V filter of one prediction
    function bit predict(int index, int bx, int by, int mvx, int mvy, int filter_set, output int v [8][8]);
      picture_t picture;
      int x0;
      int y0;
      int h [15][8];
      int row [15];
      int total;
      bit error;
      picture = pictures[index];
      x0 = 8 * bx + (mvx >>> 4) - 3;
      y0 = 8 * by + (mvy >>> 4) - 3;
      error = 0;
      for (int i = 0; i < 15; i++) begin
        for (int c = 0; c < 15; c++) begin
          bit [33:0] line;
          row[c] = sample_at(picture, x0 + c, y0 + i);
          line = line_of(picture, clamp(x0 + c, 0, picture.width - 1), clamp(y0 + i, 0, picture.height - 1));
          known_lines[line] = 1'b1;
          block_lines[line] = 1'b1;
          if (error_lines.exists(line)) begin
            error = 1;
            // The L2 tags a line by reference and tile, so an error line is fetched once per reference until a
            // reference write, and only that fetch raises the flag
            if (!fetched_error_lines.exists({2'(index), line}))
              read_error_seen = 1;
            fetched_error_lines[{2'(index), line}] = 1'b1;
            error_line_references[line][index] = 1'b1;
          end
        end
        for (int j = 0; j < 8; j++) begin
          total = 0;
          for (int k = 0; k < 8; k++)
            total += coef[filter_set][mvx & 15][k] * row[j + k];
          h[i][j] = sat16((total + 2 * round_mode) >>> 2);
        end
      end
      for (int r = 0; r < 8; r++)
        for (int j = 0; j < 8; j++) begin
          total = 0;
          for (int k = 0; k < 8; k++)
            total += coef[filter_set][mvy & 15][k] * h[r + k][j];
          v[r][j] = sat16((total + 32 * round_mode) >>> 6);
        end
      predictions++;
      return error;
    endfunction

    function void block(ref out_beat_t expected [$]);
      bit bi;
      int filter_set;
      int ref0;
      int ref1;
      int bx;
      int by;
      int w0;
      int w1;
      int offset;
      int shift;
      int t;
      int v0 [8][8];
      int v1 [8][8];
      bit error;
      bit [55:0] info;
      bit [63:0] data;
      bi = pending[0][59];
      filter_set = int'(pending[0][58:56]);
      ref0 = int'(pending[0][55:54]);
      ref1 = int'(pending[0][53:52]);
      bx = int'(pending[0][51:42]);
      by = int'(pending[0][41:32]);
      w0 = int'($signed(pending[0][31:23]));
      w1 = int'($signed(pending[0][22:14]));
      offset = int'($signed(pending[0][13:3]));
      info = '0;
      info[51:42] = pending[0][51:42];
      info[41:32] = pending[0][41:32];
      blocks++;
      if (!sets_loaded[filter_set]) begin
        expected.push_back(answer(OP_BLOCK, ST_NO_SET, info));
        return;
      end
      if (!refs_loaded[ref0] || (bi && !refs_loaded[ref1])) begin
        expected.push_back(answer(OP_BLOCK, ST_NO_REF, info));
        return;
      end
      error = predict(ref0, bx, by, int'($signed(pending[1][63:48])), int'($signed(pending[1][47:32])),
                      filter_set, v0);
      if (bi)
        error |= predict(ref1, bx, by, int'($signed(pending[1][31:16])), int'($signed(pending[1][15:0])),
                         filter_set, v1);
      if (error) begin
        expected.push_back(answer(OP_BLOCK, ST_READ_ERROR, info));
        return;
      end
      for (int b = 0; b < 16; b++) begin
        data = '0;
        for (int j = 0; j < 4; j++) begin
          int r;
          int c;
          r = b >> 1;
          c = 4 * (b & 1) + j;
          // Round with the offset field, o0 + o1 or 2 o0
          if (bi) begin
            shift = 5 + denominator;
            t = (w0 * v0[r][c] + w1 * v1[r][c] + (offset + 1) * (1 << (shift - 1))) >>> shift;
          end else begin
            shift = 4 + denominator;
            t = (w0 * v0[r][c] + (offset + 1) * (1 << (shift - 1))) >>> shift;
          end
          data[16*j +: 16] = 16'(clamp(t, 0, 1023));
        end
        expected.push_back('{resp: 1'b0, last: b == 15, data: data});
      end
    endfunction
  endclass

endpackage
