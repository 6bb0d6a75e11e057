L2 fill over a queued read
==========================

A read queued in the L2 held only its set and way, and the victim of a miss was chosen among the ways without a
pending fill. The order of reads and fills rested on a miss's round trip outlasting the wait of a read three places
back in its queue, which held only while the first R beat came at least 3 fabric cycles after its address. AXI4 lets
it come on the next fabric edge.

Failure
-------

The ``queued_read`` run of the testbench builds the case at the ports with the slave at latency 0 and no jitter.
Partition 1's read queue fills with hits on a 3x5 tile window whose last line A lies in L2 set 0, the other three
ways of the set wait on corner misses behind a held R channel, and partition 0 then misses line E of set 0. The run
sweeps E's block 41 to 44 cycles after partition 1's block and the release of R 2 to 8 cycles after E's block, at
900 and 800 MHz. On the RTL of commit ``615e356``, with the bench of this change built in Verilator and run with
``+test=queued_read``:

::

    [3315.000 ns] %Error: mc_l2_ctrl.sv:679: Assertion failed in tb_tullow_mc.dut.u_l2.u_ctrl.unnamedblk15.unnamedblk16: L2 fill overwrites a line queued for reading

With ``+verilator+error+limit+100000`` the run goes on, and 10 of the 56 steps give partition 1 one sample of E
in place of A's (37 assertion failures in all):

::

    BENCH FAIL: 3488.900 ns: output beat 379: got resp 0 last 1 data 0016015001e201fd, expected resp 0 last 1 data 0016015001e101fd

Repair
------

T2 now compares its set with every live read queue entry and every valid wake register, all of them registers, and
the victim is chosen by pseudo-LRU among the ways that have neither a pending fill nor such a read. A miss that finds
no such way while a read holds one is replayed, because no miss entry needs to be busy to wake it. An allocation can
no longer take a woken read's way, so the return of a woken read to a replay was removed. The interface no longer
asks for 3 fabric cycles before the first R beat.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit ``615e356``
     - After the repair
   * - ``queued_read`` run, 56 steps
     - stops on the L2's assertion at 3315 ns, 10 steps with a wrong sample
     - passes, A fetched a second time in 2 steps where E took A's way before partition 1 looked A up
   * - Queued read unit bench, pending bursts 0 to 30 cycles after E's miss
     - fails at 2 and 4 (E's first row 2 cycles ahead of A's read)
     - passes at 0, 1, 2, 4, 8 and 30
   * - ``make model``
     - no read queue in either model
     - every check passes (messages 3,054,433 states, pipeline 111,136), the old victim rule fails on a queued read
       on another line's way
   * - ``make throughput``, seed 1, AXI latency 100
     - 3444
     - 3444, with the same cycle accounting
   * - Workload, seed 1, AXI latency 0 and 4
     - not run
     - 4093 and 3963
   * - Synthesis of ``mc_l2`` alone, cells and area (no repair)
     - 22,310 cells, 15,155.7 um2
     - 22,760 cells, 15,181.5 um2, registers unchanged at 6,726

The synthesis figures come from the top's synthesis script on ``mc_l2`` with a 1,111 ps clock and nothing else.
Its layout estimate puts no path of the victim choice among the four latest register paths (the latest at +0.7 ps,
the miss unit's multiply), where commit ``615e356`` showed the T2 outcome into the wait entries at +3.2 ps.

The sign-off bench (``signoff run signoff/tullow_mc.toml --only design,bench``) passes 10 of its 12 runs, with 32.7 s
of simulation in all, 13.5 s of them in ``l2_hits`` (125 us simulated, 77 us before the queued read sweep and the
wake latency case). The ``fabric_reset`` and ``both_resets`` runs fail as on commit ``615e356``, on the protocol
checker's rule that ``axi_arvalid`` is low at every fabric edge of a fabric reset, which this repair does not touch.
The ``random``, ``directed``, ``edges``, ``axi_errors`` and ``l2_hits`` runs also pass with ``+axi_latency=0``.

The mutant check can't judge while runs fail with no mutant on, and the ``reset_sweep`` bench fails on the same rule,
so coverage and mutants were run from a copy of the sign-off configuration in the build folder without
``fabric_reset``, ``both_resets`` and ``reset_sweep``. Coverage passes with 2 of 1018 points uncovered, both the
fabric reset branches of ``mc_l2_miss`` that only the left-out runs reach. The mutant check passes: 29 of 30 of the
main draw are caught and 20 of 20 of the control draw (two more proved equivalent and replaced). The survivor of the
main draw holds ``fabric_rst_n`` at 1 in the enable of the AR address gate of ``mc_axi_fabric_ctrl``, which only a
fabric reset reaches. Mutant 102 (the wake choice of partition 0 held at 0 after wait entry 4) survived the first
such run, because the case of wait entry 8 had caught it through a woken read that lost its way. It is now caught by
``l2_hits``, whose new case compares the wake latency of wait entries 0 and 8 (69 cycles at best from entry 8 against
68 from entry 0 with the mutant, 68 and 68 without).

Open
----

A miss replayed while reads hold the ways of its set is answered once those reads have started, and the Murphi
models reach that answer from every state. Nothing in the design bounds how long other partitions can keep queuing
hits on those ways, and no run tries. The victim path was estimated by synthesis only, and the next layout must show
its slack.
