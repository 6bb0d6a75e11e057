// Miss round trip monitor

module round_trip_monitor;

  // Pair each allocation with the first row write of its fill
  // Miss entries are allocated and filled in order, and a fill writes four
  // rows, so every fourth row write is the first of the next entry's line.
  longint cycle = 0;
  longint allocations [$];
  int     rows = 0;
  int     misses = 0;
  longint shortest = -1;
  int     count [64];

  always @(posedge tb_tullow_mc.dut.u_l2.u_ctrl.clk) begin
    cycle++;
    if (!tb_tullow_mc.dut.u_l2.u_ctrl.rst_n) begin
      allocations.delete();
      rows = 0;
    end else begin
      if (tb_tullow_mc.dut.u_l2.u_ctrl.alloc_valid)
        allocations.push_back(cycle);
      if (tb_tullow_mc.dut.u_l2.u_ctrl.fill_write) begin
        if (rows % 4 == 0 && allocations.size() > 0) begin
          longint trip;
          trip = cycle - allocations.pop_front();
          misses++;
          if (shortest < 0 || trip < shortest)
            shortest = trip;
          if (trip < 64)
            count[trip]++;
        end
        rows++;
      end
    end
  end

  final begin
    string shortest_counts = "";
    for (int trip = 0, shown = 0; trip < 64 && shown < 4; trip++) begin
      if (count[trip] > 0) begin
        shortest_counts = {shortest_counts, $sformatf(" %0d:%0d", trip, count[trip])};
        shown++;
      end
    end
    $display("ROUND TRIP %0d misses, shortest %0d cycles from allocation to first row write, shortest four%s",
             misses, shortest, shortest_counts);
  end

endmodule

bind tb_tullow_mc round_trip_monitor u_round_trip_monitor();
