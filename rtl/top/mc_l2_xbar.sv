// L2 data banks and response crossbar

module mc_l2_xbar
  import mc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Fill write, one row
  input  logic                                 fill_write,
  input  logic [2:0]                           fill_bank,
  input  logic [7:0]                           fill_addr,
  input  logic [127:0]                         fill_data,

  // Rows 0 and 1 of a line
  input  logic                                 read0_valid,
  input  logic                                 read0_group,
  input  logic [7:0]                           read0_addr,
  input  logic [1:0]                           read0_port,
  input  logic [L1_LINE_W-1:0]                 read0_id,
  input  logic                                 read0_err,

  // Rows 2 and 3 of a line
  input  logic                                 read1_valid,
  input  logic                                 read1_group,
  input  logic [7:0]                           read1_addr,
  input  logic [1:0]                           read1_port,
  input  logic [L1_LINE_W-1:0]                 read1_id,
  input  logic                                 read1_err,
  input  logic                                 read1_direct,
  input  logic [3:0]                           read1_launch,
  input  logic [3:0]                           cycle_count,

  // Partition responses
  output logic [NUM_PARTITIONS-1:0]                l2rsp_valid,
  output logic [NUM_PARTITIONS-1:0][L1_LINE_W-1:0] l2rsp_id,
  output logic [NUM_PARTITIONS-1:0]                l2rsp_beat,
  output logic [NUM_PARTITIONS-1:0][255:0]         l2rsp_data,
  output logic [NUM_PARTITIONS-1:0]                l2rsp_err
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

  // Hit latency budget in cycles, from the request boundary register to the
  // second beat in the response boundary register
  localparam int HIT_BUDGET = 6;

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_rdata;

  // Steer fill and reads to the banks
  // Bank 4*group + row holds row "row" of a line, so the rows of one beat
  // share a group and the two beats of a line never share a bank.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_we[b] = fill_write && (fill_bank == 3'(b));
      if (b[1]) begin
        bank_ce[b] = bank_we[b] || (read1_valid && (read1_group == b[2]));
        bank_addr[b] = bank_we[b] ? fill_addr : read1_addr;
      end else begin
        bank_ce[b] = bank_we[b] || (read0_valid && (read0_group == b[2]));
        bank_addr[b] = bank_we[b] ? fill_addr : read0_addr;
      end
    end
  end

  // Check that reads never meet the fill
  always_ff @(posedge clk) begin
    if (checks_on && fill_write) begin
      assert (!(read0_valid && !fill_bank[1] && (read0_group == fill_bank[2])))
        else $error("L2 read of rows 0-1 collides with a fill write");
      assert (!(read1_valid && fill_bank[1] && (read1_group == fill_bank[2])))
        else $error("L2 read of rows 2-3 collides with a fill write");
    end
  end

  // Data banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    mc_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(fill_data),
      .rdata(bank_rdata[b])
    );
  end

  // Track the reads under way
  logic                 access0_valid;
  logic                 access0_group;
  logic [1:0]           access0_port;
  logic [L1_LINE_W-1:0] access0_id;
  logic                 access0_err;
  logic                 access1_valid;
  logic                 access1_group;
  logic [1:0]           access1_port;
  logic [L1_LINE_W-1:0] access1_id;
  logic                 access1_err;
  logic                 access1_direct;
  logic [3:0]           access1_launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access0_valid <= 1'b0;
      access1_valid <= 1'b0;
    end else begin
      access0_valid <= read0_valid;
      access1_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    access0_group <= read0_group;
    access0_port <= read0_port;
    access0_id <= read0_id;
    access0_err <= read0_err;
    access1_group <= read1_group;
    access1_port <= read1_port;
    access1_id <= read1_id;
    access1_err <= read1_err;
    access1_direct <= read1_direct;
    access1_launch <= read1_launch;
  end

  // Register the bank outputs beside the banks
  logic                 stage0_valid;
  logic [1:0]           stage0_port;
  logic [L1_LINE_W-1:0] stage0_id;
  logic                 stage0_err;
  logic [255:0]         stage0_data;
  logic                 stage1_valid;
  logic [1:0]           stage1_port;
  logic [L1_LINE_W-1:0] stage1_id;
  logic                 stage1_err;
  logic [255:0]         stage1_data;
  logic                 stage1_direct;
  logic [3:0]           stage1_launch;
  logic                 stage0_clk;
  logic                 stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      stage0_valid <= access0_valid;
      stage1_valid <= access1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_port <= access0_port;
    stage0_id <= access0_id;
    stage0_err <= access0_err;
    stage1_port <= access1_port;
    stage1_id <= access1_id;
    stage1_err <= access1_err;
    stage1_direct <= access1_direct;
    stage1_launch <= access1_launch;
  end

  mc_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(access0_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage0_clk)
  );

  mc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(access1_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage0_clk) begin
    if (access0_group) begin
      stage0_data <= {bank_rdata[5], bank_rdata[4]};
    end else begin
      stage0_data <= {bank_rdata[1], bank_rdata[0]};
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (access1_group) begin
      stage1_data <= {bank_rdata[7], bank_rdata[6]};
    end else begin
      stage1_data <= {bank_rdata[3], bank_rdata[2]};
    end
  end

  // Boundary registers, one per partition
  logic [NUM_PARTITIONS-1:0] load0;
  logic [NUM_PARTITIONS-1:0] load1;
  logic [NUM_PARTITIONS-1:0] boundary_clk;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      load0[p] = stage0_valid && (stage0_port == 2'(p));
      load1[p] = stage1_valid && (stage1_port == 2'(p));
    end
  end

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_port
    mc_clock_gate u_boundary_gate (
      .clk(clk),
      .enable(load0[p] | load1[p] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(boundary_clk[p])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l2rsp_valid[p] <= 1'b0;
      end else begin
        l2rsp_valid[p] <= load0[p] | load1[p];
      end
    end

    logic [L1_LINE_W-1:0] boundary_id;
    logic                 boundary_beat;
    logic                 boundary_err;
    logic [255:0]         boundary_data;

    always_ff @(posedge boundary_clk[p]) begin
      if (load1[p]) begin
        boundary_id <= stage1_id;
        boundary_beat <= 1'b1;
        boundary_err <= stage1_err;
        boundary_data <= stage1_data;
      end else begin
        boundary_id <= stage0_id;
        boundary_beat <= 1'b0;
        boundary_err <= stage0_err;
        boundary_data <= stage0_data;
      end
    end

    assign l2rsp_id[p] = boundary_id;
    assign l2rsp_beat[p] = boundary_beat;
    assign l2rsp_err[p] = boundary_err;
    assign l2rsp_data[p] = boundary_data;

    // Check one beat a cycle per partition and the hit budget
    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (!(load0[p] && load1[p]))
          else $error("two L2 response beats for one partition in one cycle");
        if (load1[p] && stage1_direct) begin
          assert (4'(cycle_count - stage1_launch) <= 4'(HIT_BUDGET))
            else $error("L2 hit without contention took more than %0d cycles", HIT_BUDGET);
        end
      end
    end
  end

endmodule
