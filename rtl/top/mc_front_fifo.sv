// Front-end register FIFO

module mc_front_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,

  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [$clog2(DEPTH+1)-1:0] count_next
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH+1);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(DEPTH - 1);

  logic [WIDTH-1:0] slot [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count_q;

  // Count by mux select, so push and pop stay one level from a flop
  always_comb begin
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end else begin
      count_next = count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      count_q <= count_next;
    end
  end

  // Storage, one clock gate a slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_word;

    mc_clock_gate u_gate (
      .clk(clk),
      .enable((push & (write_ptr == PTR_W'(i))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= push_data;
    end

    assign slot[i] = slot_word;
  end

  assign head_valid = (count_q != '0);
  assign head_data = slot[read_ptr];
  assign count = count_q;

  // Arm the checks once reset has acted
  logic checks_armed;

  mc_check_arm u_checks_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Catch protocol errors of the user
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(pop && count_q == '0)) else $error("front FIFO popped while empty");
      assert (!(push && !pop && count_q == COUNT_W'(DEPTH))) else $error("front FIFO pushed while full");
    end
  end

endmodule
