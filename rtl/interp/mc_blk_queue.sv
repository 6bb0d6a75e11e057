// Partition block queue

module mc_blk_queue
  import mc_pkg::*;
#(
  parameter int BLOCKS = 8,
  localparam int SLOT_W = $clog2(BLOCKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Block command
  input  logic                  blk_valid,
  input  logic [BLK_W-1:0]      blk_data,
  output logic                  blk_ready,

  // Entries in order from head
  output blk_desc_t [BLOCKS-1:0] entries,
  output logic [SLOT_W:0]       head,
  output logic [SLOT_W:0]       tail,
  input  logic                  pop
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

  logic       push;
  logic [SLOT_W:0]   count;
  logic [SLOT_W+1:0] count_worst;

  assign push = blk_valid & blk_ready;
  assign count = tail - head;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  // Compute ready without blk_valid
  // A push is assumed whenever ready is high, so blk_valid never reaches the
  // ready flop. With all but one entry held and no push, ready drops for a
  // cycle.
  assign count_worst = (SLOT_W+2)'(count) + (SLOT_W+2)'(blk_ready) - (SLOT_W+2)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_ready <= 1'b0;
    end else begin
      blk_ready <= count_worst < (SLOT_W+2)'(BLOCKS);
    end
  end

  // Store entries behind clock gates
  for (genvar i = 0; i < BLOCKS; i++) begin : g_entry
    logic       write;
    logic       entry_clk;
    blk_desc_t  entry;

    assign write = push & (tail[SLOT_W-1:0] == SLOT_W'(i));

    mc_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= blk_data;
    end

    assign entries[i] = entry;
  end

  // Check queue bounds
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && count == (SLOT_W+1)'(BLOCKS))) else $error("block queue overflow");
      assert (!(pop && count == '0)) else $error("block queue underflow");
    end
  end

endmodule
