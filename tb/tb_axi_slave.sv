// AXI4 read slave with picture memory

module tb_axi_slave
  import tb_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,

  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [127:0] axi_rdata,
  output logic [3:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  typedef struct {
    bit [33:0] line;
    longint due;
    bit old;
  } burst_t;

  burst_t bursts [$];
  longint cycle = 0;
  int beat = 0;
  bit held_old = 0;
  bit previous_waiting = 0;
  int core_low_edges = 0;
  int discard_edges = 0;
  int fetched [bit [33:0]];

  // Figures for the workload
  longint r_beats = 0;
  longint ar_count = 0;
  int max_outstanding = 0;
  longint rready_low_edges = 0;

  // Lines of the error beats taken at the port, less those that a core reset discards
  bit [33:0] error_beat_lines [$];

  function automatic int old_remaining();
    int count;
    count = int'(held_old);
    foreach (bursts[i])
      count += int'(bursts[i].old);
    return count;
  endfunction

  function automatic bit [1:0] beat_resp(bit [33:0] line, int index);
    if (!error_lines.exists(line))
      return 2'b00;
    if (error_lines[line] == 2'b11)
      return 2'b11;
    return (index == 2) ? 2'b10 : 2'b00;
  endfunction

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  always @(posedge fabric_clk) begin
    bit ar_done;
    bit r_done;
    bit presented;
    bit [33:0] line;
    cycle++;

    // Track a core reset alone
    if (!core_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    // Drop every outstanding burst with the fabric reset, and keep ARREADY high to catch an ungated ARVALID
    if (!fabric_rst_n) begin
      bursts.delete();
      beat = 0;
      held_old = 0;
      previous_waiting = 0;
      discard_edges = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b1;
    end else begin
      ar_done = axi_arvalid && axi_arready;
      r_done = axi_rvalid && axi_rready;
      presented = axi_arvalid && !previous_waiting;
      if (axi_rvalid && !axi_rready)
        rready_low_edges++;

      // Check a new AR against the bursts of a core reset
      if (presented && core_low_edges > 6 || presented && core_low_edges == 0)
        if (old_remaining() > 0)
          tb_fail($sformatf("AR to %h presented before the %0d bursts of a core reset finished", axi_araddr,
                            old_remaining()));

      // Accept an AR
      if (ar_done) begin
        line = axi_araddr[39:6];
        ar_count++;
        if (axi_araddr[5:0] != 6'd0 || axi_arlen != 8'd3 || axi_arsize != 3'd4 || axi_arburst != 2'd1
            || axi_arcache != 4'b0011 || axi_arprot != 3'd0 || axi_arid != 4'd0)
          tb_fail($sformatf("AR attributes addr %h len %0d size %0d burst %0d cache %b prot %0d id %0d", axi_araddr,
                            axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arid));
        foreach (bursts[i])
          if (bursts[i].line == line && !bursts[i].old)
            tb_fail($sformatf("second burst for line %h while its first is outstanding", line));
        if (!known_lines.exists(line))
          tb_fail($sformatf("AR to line %h that no accepted block reads", line));
        // An error line is fetched at most once for each reference that reads it, because the L2 tags by reference
        if (check_error_refetch && error_lines.exists(line) && fetched.exists(line)
            && fetched[line] >= $countones(error_line_references[line]))
          tb_fail($sformatf("error line %h fetched again", line));
        fetched[line] = fetched.exists(line) ? fetched[line] + 1 : 1;
        bursts.push_back('{line: line, due: cycle + longint'(axi_latency) + longint'($urandom_range(axi_jitter)),
                           old: held_old || (core_low_edges >= 1 && core_low_edges <= 6)});
        held_old = 0;
        if (bursts.size() > max_outstanding)
          max_outstanding = bursts.size();
      end

      // Mark what the core reset leaves behind
      if (core_low_edges >= 1 && core_low_edges <= 6) begin
        foreach (bursts[i])
          bursts[i].old = 1;
        if (axi_arvalid && !ar_done)
          held_old = 1;
      end
      if (old_remaining() > 0)
        discard_edges++;
      else
        discard_edges = 0;
      if (discard_edges > 8 && !axi_rready)
        tb_fail("axi_rready low while the bursts of a core reset are discarded");
      previous_waiting = axi_arvalid && !ar_done;

      // Retire an R beat
      if (r_done) begin
        r_beats++;
        if (axi_rresp != 2'b00 && !bursts[0].old)
          error_beat_lines.push_back(bursts[0].line);
        if (beat == 3) begin
          void'(bursts.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end

      // Present the next R beat in order
      if (!axi_rvalid || r_done) begin
        if (bursts.size() > 0 && bursts[0].due <= cycle && !rvalid_hold_low
            && int'($urandom_range(99)) >= r_stall_pct) begin
          axi_rvalid <= 1'b1;
          axi_rdata <= line_beat(bursts[0].line, beat);
          axi_rresp <= beat_resp(bursts[0].line, beat);
          axi_rlast <= (beat == 3);
          axi_rid <= '0;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      axi_arready <= !arready_hold_low && int'($urandom_range(99)) >= ar_stall_pct;
    end
  end

  // Forget fetched lines after a reference write or a core reset
  function automatic void clear_fetched();
    fetched.delete();
  endfunction

endmodule
