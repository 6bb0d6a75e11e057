First layout of the release 3.0 design
======================================

Both levels were laid out for the first time with the RTL of the sixth throughput attempt (read queues of four) and
the flow that places the spare cells after the clock tree (``runs/spares_after_tree.rst``) and gives the partition's
boundary inputs 15 ps of extra hold margin (``runs/partition_port_hold.rst``). The build ran in the working build
folder, not from a clean checkout, at commit ``9382b8f`` (whose RTL, constraints and flow are unchanged up to
``01dd4f5``), with::

    make route-interp views-interp route-top views-top THREADS=8
    signoff run signoff/mc_interp.toml --out build/signoff/mc_interp
    signoff run signoff/tullow_mc.toml --out build/signoff/tullow_mc

followed by ``make flat-timing check-floorplan report-vt``, the scan shift check of both netlists, the Vt check and
the four-state reset check. The sign-off runs were made without ``--record``, so this is not a release run.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL mc_interp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tullow_mc (not signed off): 25 passed; failed: mutants, gatesim, levels, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compares the figures with the last recorded release run, and ``levels`` wants a partition run
that is recorded, so both fail on any run without ``--record``. The top's mutant check stopped with an error while
building its bench (``make exited with 2`` in the C++ compile), in the minutes when the build disk was full; it was
started again on its own. The other misses:

* Gate-level simulation of the top's synthesized netlist fails one run of 24: ``random`` with seed 2, from all four
  starts (three random and all ones), on the partition's assertion that a lone L1 read gives its first filtered
  samples within seven cycles (``mc_interp.sv``, in ``u_interp1`` at 14,432 ns). The same run passes on the routed
  netlist and on the RTL (also with Verilator's random initial values, seeds 1 to 3), the top's equivalence check
  passes, and the partition's own 24 gate-level runs pass.

  A gate-level build of the same netlist with a monitor on partition 1 showed the cause. Gate-level runs reseed the
  bench's random ``pred_ready`` stalls, and in this run the rotator read row 0 of a block, with nothing held and the
  H filter idle, while the output FIFO had no room for its beats. The filter did not take the row, the rotator held
  two rows, and no filtered sample came within seven cycles. That is contention, which the specification's seven
  cycles exclude, so the assertion was armed too widely: it now arms only while the H filter is ready as well as idle
  (commit ``e32cbf1``). The assertion drives no logic, so both synthesized netlists are unchanged byte for byte and
  the layouts stand. The rebuilt gate-level bench passes ``random`` seed 2 from all four starts and the other eleven
  runs from one start; the sign-off command's gate-level check was run again on its own (section Checks run again).
* Standard-cell leakage and the power per sample miss their bounds (below).

Timing
------

========================================== ================ ================
Figure                                     Partition        Top
========================================== ================ ================
Sign-off setup, slow corner                +35.1 ps         +32.9 ps
Sign-off hold, fast corner                 +9.5 ps          +12.8 ps
Flat setup / hold (every level)            \-               +34.6 / +9.4 ps
Flat skew, insertion delay                 \-               82.7 ps, 518.9 ps
``pred_*``, ``cmd_ready`` from the clock   \-               570.6 ps, 613.4 ps
Worst port hold from the reference         \-               +9.4 ps (``pred_data[41]``, fast)
========================================== ================ ================

Worst paths from sign-off's timing tables (``timing/func/SS`` and ``FF``, ``sta.tsv``)::

    mc_interp setup  +35.1  u_vfilter.product[1][7][0] -> u_vfilter.partial[1][1][24]
    mc_interp hold    +9.5  u_rotator.row_vtaps[38] -> u_blk_queue.g_entry[3].entry[97] (scan input)
    tullow_mc setup  +32.9  pred_ready -> u_front.u_merge.pred_data[35]
    tullow_mc hold   +12.8  u_front.u_completion_queue.g_slot[11].slot_word[42] -> g_slot[4].slot_word[46] (scan input)

The partition's boundary inputs, whose +4.4 ps at ``l2rsp_data[99]`` was release 2.1's thinnest margin, no longer
lead the hold list. Every timing target of release 3.0 holds at both levels.

Area, spares and checks
-----------------------

The partition keeps its outline (163.62 x 109.08 um core, 54.2%) and the top's die is 475.20 x 238.68 um (113,421
um2, 52.0%), both inside the specification's ranges. The partition has 288 spares in 18 groups (0.68%, farthest
cell 32.4 um) and the top 360 in 36 groups (farthest 33.7 um). The floorplan checks (25 and 66 items), the scan
shift of both netlists (4 and 20 chains), the Vt check, flat timing and the four-state reset check pass. The reset
sweep on the netlists, the hand-off SDC comparison and the hand-off were not run.

Leakage
-------

``make report-vt`` gives 587.9 uW of standard-cell leakage for the whole block at the slow corner, against 570 uW
(release 2.1: 559.2 uW). Each partition gives 111.7 uW (release 2.1: 106.5) and the top's own cells 141.1 uW (133.1).
The partition grew by about 2.5 uW with the spares after the tree and 1.0 uW with the boundary hold margin and the
spare flops' clock buffers (``runs/spares_after_tree.rst``), and by 1.7 uW with the RTL change. Before its leakage
stage the partition leaks 128.3 uW, and the stage swaps 2,624 of 5,077 LVT cells to RVT. A trial with the stage's
setup floor at 27 ps instead of 30 saved only 0.1 uW at the partition, so the floor is not what holds the figure.
The clock trees stay LVT as the specification sets them (104.0 uW of the 587.9).

The same report on release 2.1's layouts (release run 2.1's build, ``make report-vt`` with ``VT_INTERP_LAYOUT``,
``VT_TOP_LAYOUT``, their SPEF and ``VT_REPORTS`` pointed at it) places the difference:

================================ ======================== ========================
Partition cells (each)           Release 2.1              This layout
================================ ======================== ========================
Logic, LVT                       1,640, 13.5 uW           2,453, 19.0 uW
Logic, RVT                       36,739, 71.4 uW          36,443, 71.4 uW
Clock tree, LVT                  855, 18.1 uW             736, 18.2 uW
Hold buffers, RVT                2,967, 3.2 uW            2,627, 2.9 uW
================================ ======================== ========================

Each partition keeps 813 more LVT logic cells after the leakage stage (5.5 uW, 22 uW over four copies), and its
stage starts from 5,077 LVT candidates against release 2.1's 3,106. The layout flow's repairs therefore leave about
2,000 more LVT cells in the partition than before, which is more than the whole miss. At the top the LVT logic adds
3.7 uW, the RVT logic 3.4 uW (the larger L2) and the clock tree 1.4 uW. The partition's setup repair in the clock tree step resized 10,492 cells and
inserted 901 buffers, against 9,019 and 581 in release run 2.1, and its worst endpoint moved to the rotator's way
registers (``u_rotator.row_ways[2]``), which the head rule's window reductions feed. A partition built from the same commit without the
boundary inputs' hold margin in its flow constraints (``make route-interp THREADS=8`` in a separate checkout) starts
its leakage stage with 4,736 LVT candidates and ends at 109.6 uW, so the margin costs 2.1 uW a partition (8.5 uW for
the block). The other 3.1 uW a partition against release 2.1, from the head rule's window reductions or from the
spares placed in the tree step, were not separated in this session.

Power
-----

Sign-off's workload power is 34.54 mW for each partition (26.27 mW of it in the L1 banks) and 117.63 mW for the
top's own cells and memories, 255.78 mW in all. The standard cells take 44.30 mW, 14.292 pJ per interpolated sample
at 3444 samples per kilocycle, against release 2.1's 14.107 pJ (``scripts/power_per_sample.py``; release 2.1's
figure from its release run's sign-off reports). Each partition's cells take 8.264 mW against 7.972 mW, 3.7% more
for 1.9% more samples.

Throughput
----------

Both sign-off runs give 3444 interpolated samples per kilocycle on the workload, with the AXI port at 75%, as the
bench run of the run record of the workload throughput.

Checks run again
----------------

After commit ``e32cbf1``, with the same layouts::

    signoff run signoff/tullow_mc.toml --only gatesim --out build/signoff/top_gatesim
    signoff run signoff/tullow_mc.toml --only mutants --out build/signoff/top_mutants
    signoff run signoff/mc_interp.toml --only coverage --out build/signoff/interp_coverage

The gate-level check passes all 24 items. The mutant check, run again after the full disk and on the RTL of commit
``7d4cfa0`` (before the assertion's change, which no mutant draw touches), passes: 100.0% of the main draw and 95.0%
of the control draw are caught by the design's own bench. Its one survivor, ``woken_valid[0]`` stuck at 0 in
``mc_l2_arb``'s wake register index, looks equivalent by reading the RTL: it changes ``wake_index`` only while
``woken_valid`` is 1, when ``wake_take`` is 0, and ``wake_index`` is read only under ``wake_take``. No proof of
that was run, and no test kills it. The partition's coverage check passes with no
line or branch uncovered. With these, every sign-off check of both levels passes except ``record`` and ``levels``,
which need a recorded release run, and the throughput goal, which stays open.
