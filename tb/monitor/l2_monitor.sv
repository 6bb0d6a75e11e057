// L2 lookup monitor
//
// Simulation only, outside the bench's file list: it reads the L2's internal
// signals by name, so it runs on RTL alone. Add it to a bench build to print
// the lookup counts behind the workload figure. Define L2_MONITOR_NO_WAKE
// for an L2 without wake registers.

module l2_monitor;

  // Count lookups, requests and their outcomes
  // Miss entries in use are counted by allocation and retirement, so the
  // count holds for any number of entries.
  longint cycles;
  longint lookups;
  longint fresh;
  longint replays;
  longint hits;
  longint waits_line;
  longint waits_oldest;
  longint allocations;
  longint replay_retire;
  longint replay_complete;
  longint woken;
  longint woken_pushed;
  longint replay_held;
  longint completions;
  longint miss_entries;
  longint miss_entry_sum;
  longint miss_full_cycles;
  longint first_lookup = -1;
  longint last_lookup;

  always @(posedge tb_tullow_mc.dut.u_l2.u_ctrl.clk) begin
    if (tb_tullow_mc.dut.u_l2.u_ctrl.rst_n) begin
      cycles <= cycles + 1;
      if (tb_tullow_mc.dut.u_l2.u_ctrl.grant_valid) begin
        lookups <= lookups + 1;
        if (tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.winner_replay) begin
          replays <= replays + 1;
        end else begin
          fresh <= fresh + 1;
        end
      end
      if (tb_tullow_mc.dut.u_l2.u_ctrl.outcome_valid) begin
        if (tb_tullow_mc.dut.u_l2.u_ctrl.outcome_done) begin
          hits <= hits + 1;
        end else if (tb_tullow_mc.dut.u_l2.u_ctrl.outcome_replay) begin
          if (tb_tullow_mc.dut.u_l2.u_ctrl.complete_valid && tb_tullow_mc.dut.u_l2.u_ctrl.alloc_possible) begin
            replay_complete <= replay_complete + 1;
          end else if (tb_tullow_mc.dut.u_l2.u_ctrl.t2_miss && !tb_tullow_mc.dut.u_l2.u_ctrl.victim_found
                       && tb_tullow_mc.dut.u_l2.u_ctrl.read_held) begin
            replay_held <= replay_held + 1;
          end else begin
            replay_retire <= replay_retire + 1;
          end
        end else if (tb_tullow_mc.dut.u_l2.u_ctrl.outcome_line) begin
          waits_line <= waits_line + 1;
        end else begin
          waits_oldest <= waits_oldest + 1;
        end
      end
      if (tb_tullow_mc.dut.u_l2.u_ctrl.alloc_valid) begin
        allocations <= allocations + 1;
      end
      if (tb_tullow_mc.dut.u_l2.u_ctrl.complete_valid) begin
        completions <= completions + 1;
      end
`ifndef L2_MONITOR_NO_WAKE
      woken <= woken + $countones(tb_tullow_mc.dut.u_l2.u_ctrl.u_arb.wake_take);
      woken_pushed <= woken_pushed + $countones(tb_tullow_mc.dut.u_l2.u_ctrl.woken_push);
`endif
      miss_entries <= miss_entries + longint'(tb_tullow_mc.dut.u_l2.u_ctrl.alloc_valid)
                      - longint'(tb_tullow_mc.dut.u_l2.u_ctrl.retire_valid);
      miss_entry_sum <= miss_entry_sum + miss_entries;
      if (tb_tullow_mc.dut.u_l2.u_ctrl.mshr_full) begin
        miss_full_cycles <= miss_full_cycles + 1;
      end
      if (tb_tullow_mc.dut.u_l2.u_ctrl.grant_valid) begin
        if (first_lookup < 0) begin
          first_lookup <= cycles;
        end
        last_lookup <= cycles;
      end
    end else begin
      cycles <= 0;
      lookups <= 0;
      fresh <= 0;
      replays <= 0;
      hits <= 0;
      waits_line <= 0;
      waits_oldest <= 0;
      allocations <= 0;
      replay_retire <= 0;
      replay_complete <= 0;
      woken <= 0;
      woken_pushed <= 0;
      replay_held <= 0;
      completions <= 0;
      first_lookup <= -1;
      miss_entries <= 0;
      miss_entry_sum <= 0;
      miss_full_cycles <= 0;
    end
  end

  // Print the counts at the end of the run
  final begin
    $display("L2MON miss entries busy %0.1f on average, all in %0d cycles", real'(miss_entry_sum) / real'(cycles),
             miss_full_cycles);
    $display("L2MON cycles %0d lookups %0d fresh %0d replays %0d", cycles, lookups, fresh, replays);
    $display("L2MON hits %0d waits_line %0d waits_oldest %0d replay_retire %0d replay_complete %0d replay_held %0d",
             hits, waits_line, waits_oldest, replay_retire, replay_complete, replay_held);
    $display("L2MON allocations %0d completions %0d woken %0d pushed %0d",
             allocations, completions, woken, woken_pushed);
    if (fresh > 0 && cycles > 0) begin
      $display("L2MON lookups_per_request %0.3f tag_busy_pct %0.1f (of %0d cycles from the first lookup to the last)",
               real'(lookups) / real'(fresh), 100.0 * real'(lookups) / real'(last_lookup - first_lookup + 1),
               last_lookup - first_lookup + 1);
    end
  end

endmodule

bind tb_tullow_mc l2_monitor u_l2_monitor();
