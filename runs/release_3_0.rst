Release run 3.0
===============

The release run built both levels from RTL to GDS from a clean checkout of commit ``7c4dc58``, and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one go (14:02 to 16:17 UTC on 25 December 2026). It was
followed by ``make handoff``, a search of the hand-off for a commit named dirty, ``make sdc-compare-handoff``,
``make fault-handoff``, ``make fault-handoff-sdc``, ``make fault-sdc-compare``, ``make fault-flat-ports``,
``make fault-power-per-sample``, ``make fault-status-sample``, ``make fault-spares``, ``make report-top``,
``make report-vt``, ``make picture-spares`` and ``make pictures``, all at 8 threads, which ended at 16:19. The build
folder was a link to an empty folder under ``/var/cache``. The sign-off steps used the everyday bars, since the
throughput goal is open and fails the release bars by definition. ``--record`` wrote both configurations' figures to
``runs/signoff.csv``. The run's summary line was::

    signoff: every step passed

Both final DEFs equal those of the development build of the same commit in the working build folder byte for byte
(partition ``ebf98bda``, top ``409da705``, sha256), whose making ``runs/power_recovery_3_0.rst`` describes. The
hand-off constraints are written before the first sign-off run, so that they name the release commit:
every delivered SDC names commit ``7c4dc5815345``, and no delivered file names a dirty commit.

Verdicts
--------

=============================== ==========================================================================================
Step                            Result
=============================== ==========================================================================================
``check-bumps``                 PASS
Sign-off of ``mc_interp``       SIGNOFF PASS mc_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                                faults, record
Sign-off of ``tullow_mc``       SIGNOFF OPEN tullow_mc (not signed off): 28 passed; open: goals; not applicable: frozen,
                                antenna, rebuilt, faults, record
Four-state reset check          PASS (4 runs)
Reset sweep on the netlists     PASS at both levels
Scan shift                      PASS, 4 chains of the partition and 20 of the top (18 and 106 spare flops left off the chains)
Flat timing                     PASS in both modes at both corners: setup +25.2 ps, hold +6.4 ps, skew 83.7 ps, insertion 516.3 ps
Floorplan check                 PASS, 25 of 25 (partition), 66 of 66 (top)
Vt check                        PASS, no SLVT cell in any netlist or layout
``sdc-compare``                 PASS at both levels
Model tests                     51 passed
Status sampling check           PASS
Power per sample                PASS, 13.671 pJ against at most 14.107 pJ
``make handoff``                PASS, ``build/handoff`` with ``MANIFEST.csv``
``make sdc-compare-handoff``    PASS, the delivered SDC on the delivered SPEF within 0.4 ps (partition) and 1.8 ps (top) of sign-off at every port
``make fault-handoff``          PASS: the manifest check failed on an empty Liberty view
``make fault-handoff-sdc``      PASS: the manifest check failed on an SDC that sources a file
``make fault-sdc-compare``      PASS: the comparison failed on the SDC with a swapped reference register (346 port slacks), and only there
``make fault-flat-ports``       PASS: flat timing failed ``cmd_ready``'s hold on the tightened budget, and nothing else changed
``make fault-power-per-sample`` PASS: the power check failed under a bound of 1.4107 pJ
``make fault-status-sample``    PASS: the check failed at the beat one cycle before the sample cycle and at two reads in a row, and only there
``make fault-spares``           PASS: the floorplan check failed on a partition without spares
=============================== ==========================================================================================

Sign-off ran every check of both configurations. The partition's bench, gate-level (24 of 24), coverage (100% of
lines and branches) and mutant checks (100% of the main draw, 85% of the control draw) ran with its two extra
benches, the L1 hit bench and random seed 5 of the workload bench. The top's mutant check gave 100% and 95%, its one
survivor ``woken_valid[0]`` stuck at 0 in ``mc_l2_arb``'s wake index logic, as on the first layout. The throughput
goal alone is open (3444 against 4000, pending list).

Against release 2.1
-------------------

================================================= ================================== ==================================
Figure                                            Release 2.1                        Release 3.0
================================================= ================================== ==================================
Throughput, bench run (seed 1), mean of six seeds 3379, 3260                         3444, 3324
Cells, cell area, partition (each)                42,489, 7,370.8 um2                43,277, 7,487.1 um2
Cells, cell area, top                             43,285, 7,425.4 um2                44,563, 7,706.5 um2
Utilization at sizing, partition and top          53.8%, 51.8%                       54.0%, 51.9%
Spares, partition and top                         288, 340                           288 (0.67%), 340 (0.76%)
Sign-off setup, partition and top                 +31.9, +31.4 ps                    +32.9, +25.5 ps
Sign-off hold, partition and top                  +4.4, +9.9 ps                      +8.6, +11.1 ps
Flat setup and hold                               +31.2, +7.8 ps                     +25.2, +6.4 ps
Flat skew, insertion delay                        87.0, 498.8 ps                     83.7, 516.3 ps
``pred_valid``, ``cmd_ready`` from the clock pin  569.5, 607.7 ps                    572.2, 614.3 ps
Worst port hold from the reference (flat)         +15.9 ps (``pred_valid``)          +6.4 ps (``pred_data[2]``, fast)
Standard-cell leakage, SS 100 C                   559.2 uW                           561.5 uW (bound 570)
Power, whole block on the workload                254.45 mW                          253.98 mW
Standard-cell power per sample                    14.107 pJ                          13.671 pJ (bound 14.107)
Partition verdict                                 SIGNOFF PASS                       SIGNOFF PASS
Top verdict                                       SIGNOFF OPEN (throughput)          SIGNOFF OPEN (throughput)
================================================= ================================== ==================================

Worst paths
-----------

Each level's worst setup path at the slow corner and worst hold path at the fast corner in ``func``, from sign-off's
reports (``build/signoff/LEVEL/timing/func/SS/setup.rpt`` and ``FF/hold.rpt``):

================ ======== ================================================ ============================================ =======
Level            Check    Startpoint                                       Endpoint                                     Slack
================ ======== ================================================ ============================================ =======
``mc_interp``    setup    ``u_vfilter.slot_taps[29]``                      ``u_vfilter.product[1][3][22]``              +32.9 ps
``mc_interp``    hold     ``u_l1_ctrl.read_window[24]``                    ``u_l1_ctrl.block_window[24]``               +8.6 ps
``tullow_mc``    setup    ``u_front.u_merge.entry[26]``                    ``u_front.u_merge.ipred_ready[0]``           +25.5 ps
``tullow_mc``    hold     ``u_front.u_merge.g_input[1].u_fifo.write_ptr``  ``...u_fifo.g_slot[1].slot_word[64]``        +12.8 ps
================ ======== ================================================ ============================================ =======

The top's hold figure of +11.1 ps is its worst over every mode and corner. An excerpt of the top's setup path, in ns
(the launch register sits behind the merge's entry clock gate, now RVT)::

    u_front.u_merge.u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)        0.4089 ^
    u_front.u_merge.entry[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)         0.4986 ^
    u_front.u_merge.ipred_ready[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      1.4533 ^   data arrival time
    u_front.u_merge.ipred_ready[0]$_DFF_P_/CLK                         1.5323 ^
    clock uncertainty -0.0330, clock reconvergence pessimism +0.0349, library setup time -0.0553
                                                                       1.4789     data required time
                                                                       0.0255     slack (MET)

What missed or went unchecked
-----------------------------

- The throughput goal stays open at 3444 against 4000 (mean of six seeds 3324), after the three changes of the sixth
  attempt (``runs/throughput.rst``).
- The top's cell area, 7,706.5 um2, lies 6.5 um2 over the lean flow's target of 7,700 um2 (release 1.2); the release's
  area rule, the outline's range and utilization within half a point of 52%, holds.
- The top's setup target holds by 0.5 ps, on a path that the layout flow reads about 9 ps better than sign-off
  (``runs/power_recovery_3_0.rst``).
- ``make throughput`` and ``make fault-throughput`` do not build their bench at the release commit: the throughput
  monitor still took the L1 controller's request queue as an unpacked array. Commit ``2961eb0`` mends the monitor
  alone; the figures above (``bash tests/throughput/run.sh --ctus 8 --seeds "1 2 3 4 5 6"`` on it) equal the sixth
  attempt's, as the clock gating change leaves every cycle as it was.
- ``runs/signoff.csv`` still holds the rows of the retired ECO configurations of releases 1.3 and 2.1.
