// Partition block queue

module mc_blk_queue
  import mc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Block command
  input  logic                  blk_valid,
  input  logic [BLK_W-1:0]      blk_data,
  output logic                  blk_ready,

  // Entries in order from head
  output blk_desc_t [3:0]       entries,
  output logic [2:0]            head,
  output logic [2:0]            tail,
  input  logic                  pop
);

  logic       push;
  logic [2:0] count;
  logic [3:0] count_worst;

  assign push = blk_valid & blk_ready;
  assign count = tail - head;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
    end
  end

  // Compute ready without blk_valid
  // A push is assumed whenever ready is high, so blk_valid never reaches the
  // ready flop. With three entries held and no push, ready drops for a cycle.
  assign count_worst = {1'b0, count} + {3'b000, blk_ready} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_ready <= 1'b0;
    end else begin
      blk_ready <= count_worst < 4'd4;
    end
  end

  // Store entries behind clock gates
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic       write;
    logic       entry_clk;
    blk_desc_t  entry;

    assign write = push & (tail[1:0] == i[1:0]);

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
    if (rst_n) begin
      assert (!(push && count == 3'd4)) else $error("block queue overflow");
      assert (!(pop && count == 3'd0)) else $error("block queue underflow");
    end
  end

endmodule
