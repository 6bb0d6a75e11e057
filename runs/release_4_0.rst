Release run 4.0
===============

The release run built both levels from RTL to GDS from a clean checkout of commit ``0dc74e7`` with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which began at 04:20 UTC on 26 December 2026. The build folder was
a link to an empty folder under ``/var/cache``. The layout of both levels and both sign-off runs ran to their end
(the top's at 06:39 UTC), with the everyday bars, since the throughput goal is open and fails the release bars
by definition. ``--record`` wrote both configurations' figures to ``runs/signoff.csv``. To finish within the working
session, the project's checks that ``make signoff`` runs after the two sign-off runs were started beside the top's
sign-off, on the same build folder with the commands of ``make signoff``, and ``make signoff`` was stopped once the
top's sign-off had ended. ``make power-per-sample``, ``make sdc-compare-interp`` and ``make sdc-compare-top``, which
read the sign-off reports, ran after it, and ``make pictures`` drew the top's pictures in ``doc/images`` from the run's
layout. ``make handoff``, the fault targets and ``make picture-spares`` were not run in this release run; release run
3.0 ran them on the same flow and scripts.

Both final DEFs equal those of the working build byte for byte (partition ``ebf98bda``, release 3.0's own, and top
``a0ea32bf``, sha256).

Verdicts
--------

=============================== ==========================================================================================
Step                            Result
=============================== ==========================================================================================
``check-bumps``                 PASS
Sign-off of ``mc_interp``       SIGNOFF PASS mc_interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
                                faults, record
Sign-off of ``tullow_mc``       SIGNOFF OPEN tullow_mc (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
                                antenna, rebuilt, faults, record
Four-state reset check          PASS (4 runs)
Reset sweep on the netlists     PASS at both levels
Scan shift                      PASS, 4 chains of the partition and 20 of the top (18 and 37 spare flops left off the chains)
Flat timing                     PASS in both modes at both corners: setup +27.1 ps, hold +7.2 ps, skew 91.9 ps, insertion 521.7 ps
Floorplan check                 PASS, 25 of 25 (partition), 66 of 66 (top)
Vt check                        PASS, no SLVT cell in any netlist or layout
``sdc-compare``                 FAIL at the top on one path: the hand-off SDC reads ``fabric_rst_n`` to ``axi_arvalid`` with up to
                                184.0 ps more slack than sign-off (``axi_arvalid`` +30.8 ps slow, +107.0 ps fast); every other
                                port within 1.8 ps. PASS at the partition, within 0.4 ps
Model tests                     60 passed
Status sampling check           PASS
Power per sample                PASS, 13.663 pJ against at most 14.107 pJ
=============================== ==========================================================================================

Sign-off ran every check of both configurations but the lock, which it marks not applicable because the clone lay
outside the folder that holds the locked limits; ``signoff lock`` in the working tree passed. The partition's bench,
gate-level (24 of 24), coverage (100% of lines and branches) and mutant checks (100% of the main draw, 85% of the
control draw) ran with its two extra benches. The top's mutant check gave 100% and 100%: release 3.0's survivor
``woken_valid[0]`` stuck at 0 in ``mc_l2_arb`` is now caught by the ``directed`` run, and the wake choice mutant that
the repair exposed by the new ``l2_hits`` case. Its gate-level check passed
every run on both netlists from four starts, the ``queued_read`` sweep and the ``weights`` case among them. The
throughput goal alone is open (3444 against 4000, pending list).

Against release 3.0
-------------------

================================================= ================================== ==================================
Figure                                            Release 3.0                        Release 4.0
================================================= ================================== ==================================
Throughput, bench run (seed 1), mean of six seeds 3444, 3324                         3444, 3324
Cells, cell area, partition (each)                43,277, 7,487.1 um2                43,277, 7,487.1 um2
Cells, cell area, top                             44,563, 7,706.5 um2                44,921, 7,753.6 um2
Utilization at sizing, partition and top          54.0%, 51.9%                       54.0%, 51.9%
Spares, partition and top                         288 (0.67%), 340 (0.76%)           288 (0.67%), 370 (0.82%)
Sign-off setup, partition and top                 +32.9, +25.5 ps                    +32.9, +36.2 ps
Sign-off hold, partition and top                  +8.6, +11.1 ps                     +8.6, +7.8 ps
Flat setup and hold                               +25.2, +6.4 ps                     +27.1, +7.2 ps
Flat skew, insertion delay                        83.7, 516.3 ps                     91.9, 521.7 ps
``pred_*``, ``cmd_ready`` from the clock pin      572.2, 614.3 ps                    571.1, 599.5 ps
Worst port hold from the reference (flat)         +6.4 ps (``pred_data[2]``)         +7.2 ps (``pred_data[44]``)
Standard-cell leakage, SS 100 C                   561.5 uW                           561.9 uW (bound 570)
Power, whole block on the workload                253.98 mW                          253.94 mW
Standard-cell power per sample                    13.671 pJ                          13.663 pJ (bound 14.107)
Partition verdict                                 SIGNOFF PASS                       SIGNOFF PASS
Top verdict                                       SIGNOFF OPEN (throughput)          SIGNOFF OPEN (throughput)
================================================= ================================== ==================================

Layout
------

The partition's RTL did not change, and its final DEF equals release 3.0's (``ebf98bda``, sha256). The top was laid
out again from RTL. Its first layout with all three repairs (commit ``42d1ed5``) needed two changes of the flow:

- The repair after global routing folded ``pred_ready``'s input buffer into an AND2 of the merge (``remap18338``),
  and sign-off's electrical check failed on ``port_buffers``. The top's global routing step now holds every port's
  buffer (347) as it is through its repair (commit ``bc953e8``, with the hook's list made global in ``dd73921``).
- The fast hold round left ``u_front.u_merge.pred_data[17]`` to ``u_out_fifo.g_slot[1].slot_word[28]/SI`` short
  (flow view -5.3 ps, sign-off -3.8 ps in both modes at FF) and gained nothing in 30 passes, where the scan chain
  passes from the early port pocket's leaf to a later one. The hold rounds now put up to four buffers at a short scan
  input; one took it to +6.4 ps (commit ``448d7cc``).

Continuous integration then refused the bound of the new path from ``fabric_rst_n`` to ``axi_arvalid``: sign-off
holds every ``set_max_delay`` to the core period, and the 1250 ps bound failed its ``sdc`` check in the early run. The
functional constraints now bound the path with the reset pins' 1111 ps and give the fabric pin 200 ps of input delay
(commit ``9ae6c67``). A release run with those constraints in the layout flow too placed the top otherwise: global
routing began 6,104 tracks over (1,598 before), the parser's clock gate enables were 970 ps late on 81 fF nets after
routing, and 132 slew violations outlived the ECO stage. That run was stopped. The layout constraints keep the
tighter bound of the first layout (commit ``0dc74e7``), so the flow places and routes the top as it did for
``42d1ed5``, while sign-off and the hand-off use the functional constraints. This run's top DEF equals that of the working build made with the same layout constraints before the release
(``a0ea32bf``, sha256), on which sign-off's slack check and flat timing had already passed.

Worst paths
-----------

Each level's worst setup path at the slow corner and worst hold path at the fast corner in ``func``, from sign-off's
reports (``build/signoff/LEVEL/timing/func/SS/setup.rpt`` and ``FF/hold.rpt``):

================ ======== ================================================ ============================================ =======
Level            Check    Startpoint                                       Endpoint                                     Slack
================ ======== ================================================ ============================================ =======
``mc_interp``    setup    ``u_vfilter.slot_taps[29]``                      ``u_vfilter.product[1][3][22]``              +32.9 ps
``mc_interp``    hold     ``u_l1_ctrl.read_window[24]``                    ``u_l1_ctrl.block_window[24]``               +8.6 ps
``tullow_mc``    setup    ``u_front.u_merge.stage1_weight0[1]``            ``u_front.u_merge.stage2_product0[0][22]``   +36.2 ps
``tullow_mc``    hold     ``u_front.u_merge.pred_data[17]``                ``...u_out_fifo.g_slot[1].slot_word[28]/SI`` +7.8 ps
================ ======== ================================================ ============================================ =======

The top's setup path runs through one of the merge's 9-bit by 16-bit multipliers. Its hold path is the scan input
that the ECO's new step lengthened with one buffer; it is the worst in both modes. The new path from
``fabric_rst_n`` to ``axi_arvalid`` keeps +179.2 ps at the slow corner under the reset pins' bound. An excerpt of the
top's setup path, in ns::

    u_front.u_merge.stage2_product0[0][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1.4597 ^   data arrival time
    u_front.u_merge.stage2_product0[0][22]$_DFF_P_/CLK                      1.5248 ^
    clock uncertainty -0.0330, clock reconvergence pessimism +0.0285, library setup time -0.0245
                                                                           1.4959     data required time
                                                                           0.0362     slack (MET)

What missed or went unchecked
-----------------------------

- ``make sdc-compare-top`` fails on the new path from ``fabric_rst_n`` to ``axi_arvalid``: the hand-off SDC reads it
  with more slack than sign-off (``axi_arvalid`` +30.8 ps slow, +107.0 ps fast; ``fabric_rst_n`` +184.0 ps slow and
  +107.0 ps fast). Every other port lies within 1.8 ps. ``make signoff`` would stop its run of project checks there
  with a failure. The cause was not traced.
- The throughput goal stays open at 3444 against 4000 (mean of six seeds 3324, ``bash tests/throughput/run.sh --ctus 8
  --seeds "1 2 3 4 5 6"``, the same figures as release 3.0 at every latency).
- The top's cell area, 7,753.6 um2, lies 53.6 um2 over the lean flow's target of 7,700 um2 (release 1.2); the repairs
  added 47.1 um2 after layout. The outline's range and utilization within half a point of 52% hold.
- The layout constraints hold the path from ``fabric_rst_n`` to ``axi_arvalid`` tighter than sign-off, because
  the looser bound gave a congested placement (section Layout). How close the top sits to that cliff was not
  studied.
- The run's clone lay outside the folder that holds the locked limits, so both sign-off runs report the lock check
  as not applicable. ``signoff lock`` in the working tree passed ("LOCK PASS", 0 of 10 locked files missing or
  changed).
- Continuous integration of commit ``9ae6c67`` took 48 minutes beside an earlier release attempt and this run's layout
  (aim 20).
- The reset runs at the low end of the ``fabric_clk`` range (525 MHz) ran once outside sign-off, with seed 1.
- ``runs/signoff.csv`` still holds the rows of the retired ECO configurations of releases 1.3 and 2.1.
