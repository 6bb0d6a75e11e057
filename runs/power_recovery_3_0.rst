Leakage and power per sample of the release 3.0 design
======================================================

The first layout of the release 3.0 design (``runs/first_layout_3_0.rst``, commit ``9382b8f``) missed two of the
release's power bounds: standard-cell leakage of the whole block at the slow corner (587.9 uW against 570 uW) and the
workload's standard-cell power per interpolated sample (14.292 pJ against release 2.1's 14.107 pJ). This record
gives what was read on that layout and on release run 2.1's, the two changes that follow from it, and the layout
that carries them.

What was read
-------------

Both layouts were read in the working build folders after their leakage stages: the first layout's
(``build/mc_interp/flow/results/asap7/mc_interp/leakage/6_1_fill.odb`` and the top's ``eco`` variant) and release
run 2.1's. Leakage is the timer's power report of each instance at the slow corner (``report_power -instances``, as
the leakage stage reads it), summed by kind of cell; workload power is sign-off's per-instance power report
(``power/instances.tsv`` of each level's sign-off run), summed the same way. The scripts were one-off and are not
kept in the repository.

Leakage by kind of cell
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: One partition after its leakage stage, slow corner: the main kinds of cell, and the total
   :header-rows: 1

   * - Cells
     - Release run 2.1
     - First layout (``9382b8f``)
   * - LVT logic (not clock, gate or flop)
     - 1,521, 10.98 uW
     - 2,170, 15.73 uW
   * - LVT repair buffers
     - 37, 0.32 uW
     - 208, 1.31 uW
   * - LVT clock gates
     - 203, 5.23 uW
     - 203, 5.21 uW
   * - LVT clock buffers
     - 652, 12.76 uW
     - 527, 12.92 uW
   * - RVT flops
     - 10,761, 41.66 uW
     - 10,916, 42.05 uW
   * - RVT logic
     - 23,430, 25.98 uW
     - 22,841, 25.49 uW
   * - Total
     - 106.4 uW
     - 111.7 uW

The partition's whole rise is its LVT logic and repair buffers (+5.7 uW), which is the 813 more LVT logic cells
named in the first layout's record. Every one of the 2,378 LVT logic cells that the stage left lies on a path with
20 to 80 ps of setup slack in the stage's own timing (2,045 of them under 40 ps), so no lower floor frees many of
them: the stage run again on the same layout with a floor of 20 ps instead of 30 saved 1.06 uW more and left the
worst path at 20.1 ps. Their paths are mostly the filters' products and partial sums, as in release 2.1.

The clock gates are the largest share that the stage cannot touch. Each LVT ``ICGx1`` leaks 25.6 nW on average at
the slow corner, 203 gates 5.2 uW in each partition and 189 gates 5.2 uW at the top, 26.0 uW of the block's
587.9 uW. The slow-corner library gives the RVT gate 2.24 nW against 15.27 nW for the LVT gate (the mean of their
leakage states). The stage keeps gates as it finds them, since a swap after the tree would move the clock of every
register behind the gate. Nothing in the requirements binds the gates to LVT; they ask for RVT and LVT everywhere,
the clock tree included, and the specification names the tree's buffers LVT.

Workload power of the partition's cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: One partition, sign-off's workload power at the typical corner (mW)
   :header-rows: 1

   * - Cells
     - Release run 2.1
     - First layout
   * - Flops
     - 4.176
     - 4.349
   * - Clock tree and gates
     - 1.874
     - 1.954
   * - Logic
     - 1.404
     - 1.394
   * - Repair and port buffers
     - 0.440
     - 0.492
   * - Hold buffers and spares
     - 0.078
     - 0.075
   * - All cells
     - 7.972
     - 8.264

The flops of ``u_l1_ctrl`` take 2.253 mW of the 4.349 (release 2.1: 2.099). Each flop that is clocked in every
cycle takes about 1.07 uW, almost all of it at its clock pin, while a gated flop takes a few nW: the 2,304 flops of
the L1 tags, behind their gates, take 0.013 mW together. The change of the sixth throughput attempt added 144
ungated flops (``head_window`` and ``head_rows``, 0.153 mW), and among the registers that were ungated before, two
load far less often than every cycle:

* ``block_window`` (128 flops, 0.136 mW) loads only when a block starts (``start_take``).
* The miss request queue, ``request_tile`` and ``request_id`` (8 entries of 30 flops, 0.248 mW), writes one entry for
  each L1 miss.

Both are multiplexer-enabled registers, which the specification's rule on clock gating (section Clock gating, a gate
for registers that are loaded now and then) covers. ``read_window`` and ``head_window`` are computed anew in every
cycle from the block at the read pointer, and the line state registers (use counts, valid, pending, error: 7 flops
a line) would need a gate for each line, 128 gates whose own power and leakage would take most of the saving; they
stay as they are.

The changes
-----------

* RTL (``mc_l1_ctrl``): a clock gate for ``block_window`` that opens on ``start_take``, and one for each of the
  eight request queue entries that opens when a miss is written to it, each also open in reset and under
  ``scan_en`` as the specification's rule has it. The function is unchanged.
* Flow: the floorplan step gives every clock gate the RVT master of its footprint (``flow/clock_gate_vt.tcl``,
  ``CLOCK_GATE_CELL``), before placement, so that placement, the tree builder and every repair time the gate as it
  stays. The specification's section Clock gating says so.

The layout that carries them
----------------------------

Both levels were laid out again in the working build folder with the changes (``make leakage-interp``, then
``make eco-top``, at 8 threads), and then twice more at the top alone as its ECO settings changed (below). These are
development builds, not a release run; release run 3.0 (``runs/release_3_0.rst``) gives the figures of record.

.. list-table:: One partition after its leakage stage, slow corner, working build of commit ``9c3aaaa``
   :header-rows: 1

   * - Cells
     - First layout (``9382b8f``)
     - With the changes
   * - Clock gates
     - 203 LVT, 5.21 uW
     - 212 RVT, 0.79 uW
   * - LVT logic
     - 2,170, 15.73 uW
     - 1,978, 14.21 uW
   * - LVT repair buffers
     - 208, 1.31 uW
     - 94, 0.57 uW
   * - RVT hold buffers
     - 2,627, 2.86 uW
     - 3,602, 3.97 uW
   * - All standard cells
     - 111.7 uW
     - 106.5 uW

The stage started from 126.0 uW and 4,915 LVT candidates (first layout: 128.3 uW and 5,077). The top's own cells
came to 135.5 uW after their stage (141.1 uW on the first layout), its 189 clock gates to 0.76 uW (5.22 uW). Each
partition holds 975 more hold buffers than on the first layout, 1.1 uW of them; which change of the tree they
follow was not traced. The partition's workload power falls from 34.54 mW to 34.03 mW, its cells' share from
8.264 mW to 7.755 mW, and the standard cells' power per sample, with the top's cells at 11.339 mW (sign-off's power
check on the first of these top builds), comes to about 13.67 pJ against the bound of 14.107 pJ.

Two findings on the way
^^^^^^^^^^^^^^^^^^^^^^^

* The first form of the request queue's gates wrote each entry of the unpacked array ``request_tile`` from its own
  process. Sign-off's ``rtl`` check then read the array as a memory with eight write ports and stopped
  (``$mem_v2``, no Liberty cell). The entries are now registers of their own generate blocks, read through a packed
  array (commit ``6ec03e3``). The function is the same; the unit benches and the four-state check pass on both forms.
* The RTL change moved the partition's mutant draw, and continuous integration's mutant check of the partition failed
  at 24 of 30 (the bar is 26). Of the six survivors, three are answered by tests: the L1 hit bench
  (``tests/l1_hits``) catches a tag gate's clock held low and the tag's list bit taken from the neighbouring queue
  slot, which change which lines hit but not the samples, and random seed 5 of the workload bench catches a head
  window column bit inverted. Sign-off runs both as extra benches of the partition. More runs of the workload bench on
  continuous integration's mutant build (random seeds 3 to 40; directed, edges, axi_errors, l1_lru, l2_hits,
  workload and fifo_full at AXI latencies 3, 4, 60 and 150; the three reset tests, l1_lru, l2_hits, edges and
  directed at seeds 2 to 4) caught none of
  the other three: an L1 bank's chip enable held on, an extra bank read enable held on, and a filter gate's
  reset term held off. In the partition's next sign-off run the first two were set aside as reads that no output
  uses and the third was proved equivalent, as the mutant check provides, and their replacements were caught: 100%
  of the main draw. The control draw stayed at 85% (17 of 20, bar 14); its three survivors are a use count bit, a
  use count decrement and the rotator's block gate's reset term.

The top's ECO settings
^^^^^^^^^^^^^^^^^^^^^^

The first top built on the new partition missed two targets, and its ECO stage's settings changed (commit
``7c4dc58``), each from what its reports showed:

* Sign-off setup read +23.4 ps, on the merge path from ``u_front.u_merge.entry[36]`` to ``ipred_ready[0]``, which
  the ECO's own extraction read at 32.7 ps. The setup round's margin went from 25 to 40 ps, so that the round repairs
  that path on its own reading. It reached 34.1 ps there, and sign-off then read +25.5 ps on the same path.
* Flat skew read 99.2 ps against the release's 95. The clock round counts each partition at its pin plus a fixed
  figure for its latest register, 236 ps since the lean flow; flat timing now read the partitions' latest registers
  255 to 260 ps behind their pins (the partition alone, from its pin: 232.8 ps against release 2.1's 227.1 ps). The
  figure went to 256 ps, and flat skew read 87.8 ps.
* ``pred_valid`` then read 573.6 ps from the clock pin in flat timing against the release's 573. The pin margin of
  the clock round went from 8 to 10 ps, and flat timing read 572.2 ps with skew 83.7 ps.

With these, the working build read sign-off setup +32.9 ps and hold +8.6 ps at the partition (its full sign-off,
without ``--record``, failed only the ``record`` check), +25.5 ps and +11.1 ps at the top (slack check alone), and
flat setup +25.2 ps, hold +6.4 ps, insertion delay 516.3 ps and ``cmd_ready`` 614.3 ps. The top's setup margin is
0.5 ps over its target; the flow's and sign-off's readings of the merge path differ by about 9 ps, which no setting
of the round removes.
