// Command packet parser

module mc_parser
  import mc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_en,
  input  logic                 scan_en,

  // Command port
  input  logic                 cmd_valid,
  input  logic [63:0]          cmd_data,
  input  logic                 cmd_last,
  output logic                 cmd_ready,

  input  logic                 l2_busy,

  // Checked packet to the dispatcher
  output logic                 packet_valid,
  output logic [3:0]           packet_status,
  output logic [63:0]          packet_header,
  output logic [15:0][63:0]    packet_payload,
  input  logic                 packet_taken
);

  // Port register and skid FIFO
  // The ready flop is set from the count after this edge, so one beat can
  // still arrive after the FIFO fills and two slots cover it.
  logic        ready_q;
  logic        beat_push;
  logic        beat_pop;
  logic        beat_valid;
  logic [64:0] beat_entry;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [1:0]  beat_count_next;

  assign beat_push = cmd_valid & ready_q & port_en;

  mc_front_fifo #(
    .WIDTH(65),
    .DEPTH(2)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(beat_push),
    .push_data({cmd_last, cmd_data}),
    .pop(beat_pop),
    .head_valid(beat_valid),
    .head_data(beat_entry),
    .count(),
    .count_next(beat_count_next)
  );

  assign beat_last = beat_entry[64];
  assign beat_data = beat_entry[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (beat_count_next != 2'd2) & !l2_busy;
    end
  end

  assign cmd_ready = ready_q & port_en;

  // Packet assembly
  logic       packet_valid_q;
  logic [4:0] beat_index;
  logic       opcode_known;
  logic [4:0] expected_last;
  logic       header_known;
  logic [4:0] header_last;
  logic [3:0] end_status;
  logic       first_beat;

  assign beat_pop = beat_valid & (!packet_valid_q | packet_taken);
  assign first_beat = (beat_index == 5'd0);

  // Decode opcode and length of the header beat
  always_comb begin
    opcode_known = 1'b1;
    case (beat_data[63:60])
      OP_BLOCK:  expected_last = 5'(LEN_BLOCK - 1);
      OP_COEF:   expected_last = 5'(LEN_COEF - 1);
      OP_MODE:   expected_last = 5'(LEN_MODE - 1);
      OP_REF:    expected_last = 5'(LEN_REF - 1);
      OP_STATUS: expected_last = 5'(LEN_STATUS - 1);
      default: begin
        opcode_known = 1'b0;
        expected_last = 5'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_pop && first_beat) begin
      header_known <= opcode_known;
      header_last <= expected_last;
    end
  end

  // Status if this beat ends the packet
  always_comb begin
    if (first_beat) begin
      if (!opcode_known) begin
        end_status = ST_BAD_OPCODE;
      end else if (expected_last != 5'd0) begin
        end_status = ST_BAD_LENGTH;
      end else begin
        end_status = ST_OK;
      end
    end else begin
      if (!header_known) begin
        end_status = ST_BAD_OPCODE;
      end else if (beat_index != header_last) begin
        end_status = ST_BAD_LENGTH;
      end else begin
        end_status = ST_OK;
      end
    end
  end

  // Beat index saturates past the longest packet, so a long late packet
  // still compares unequal at its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      packet_valid_q <= 1'b0;
      packet_status <= ST_OK;
    end else begin
      if (packet_taken) begin
        packet_valid_q <= 1'b0;
      end
      if (beat_pop) begin
        if (beat_last) begin
          beat_index <= '0;
          packet_valid_q <= 1'b1;
          packet_status <= end_status;
        end else if (beat_index != 5'(LEN_COEF)) begin
          beat_index <= beat_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && first_beat) begin
      packet_header <= beat_data;
    end
  end

  // Payload rows, one clock gate each
  // A coefficient packet is held whole until its length is known, because a
  // bad length must leave the table untouched.
  for (genvar row = 0; row < 16; row++) begin : g_payload
    logic        row_write;
    logic        row_clk;
    logic [63:0] row_word;

    assign row_write = beat_pop & (beat_index == 5'(row + 1));

    mc_clock_gate u_gate (
      .clk(clk),
      .enable(row_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= beat_data;
    end

    assign packet_payload[row] = row_word;
  end

  assign packet_valid = packet_valid_q;

endmodule
