Release run 2.1
===============

The release run built both levels from RTL to GDS, and the ECO top from the routed release 2.0 top, from a clean
checkout of commit ``8875724``, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one go (03:06 to 05:13
UTC on 25 December 2026). It was followed by ``make handoff``, a search of the hand-off for a commit named dirty,
``make fault-handoff``, ``make fault-handoff-sdc``, ``make sdc-compare-interp``, ``make sdc-compare-top``,
``make sdc-compare-handoff``, ``make fault-eco-paths``, ``make fault-mask-changes``, ``make fault-status-sample``,
``make report-vt``, ``make report-top``, ``make fault-spares``, ``make fault-flat-ports``,
``make fault-sdc-compare`` and ``make picture-spares``, all at 8 threads, which ended at 05:13, the last of them run beside the ECO sign-off checks once their inputs stood. The build folder
was a link to an empty folder under ``/var/cache``. The sign-off steps used the everyday bars, since the throughput
goal is open and fails the release bars by definition. ``--record`` wrote the three configurations' figures to
``runs/signoff.csv``. The run's summary line was::

    signoff: every step passed

The three final DEFs equal those of the development builds byte for byte: the partition's and release 2.0's top
equal release run 2.0's (``d1afa88``), and the ECO top equals the development build of commit ``759afba``
(``runs/eco_status_clear.rst``). The hand-off constraints are written before the first sign-off run, so that they
name the release commit: every delivered SDC names commit ``88757244e7af``, and no delivered file names a dirty commit.

Verdicts
--------

=============================== ==========================================================================================
Step                            Result
=============================== ==========================================================================================
``check-bumps``                 PASS
Sign-off of ``mc_interp``       SIGNOFF PASS mc_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                                faults, record
Sign-off of ``tullow_mc``       SIGNOFF OPEN tullow_mc (not signed off): 28 passed; open: goals; not applicable: frozen,
(release 2.0's top)             antenna, rebuilt, faults, record
Sign-off of the ECO top         SIGNOFF OPEN tullow_mc_status_clear (not signed off): 29 passed; open: goals; not
                                applicable: antenna, rebuilt, faults, record
Four-state reset check          PASS (4 runs) on the RTL, and PASS (4 runs) on the patched copy
Reset sweep on the netlists     PASS at both levels, PASS on the ECO top
Scan shift                      PASS, 4 chains of the partition and 20 of the top, PASS, the same 20 chains on the ECO top
Flat timing                     PASS on release 2.0's top, PASS in both modes at both corners on the ECO top
Floorplan check                 PASS, 25 of 25 (partition), 64 of 64 (top)
Vt check                        PASS, no SLVT cell in any netlist or layout, the ECO top included
ECO: patched model tests        51 passed
ECO: status sampling check      PASS
ECO: new paths                  PASS, 12 spares, worst setup +48.3 ps (floor 25), worst hold +34.9 ps (floor 5)
ECO: mask change list           PASS, 2,434 changed shapes on M2, V1, V2, M3, V3, M4, V4 and M5; 217,922 placements
                                compared, none in only one layout
``make handoff``                PASS, 36 files in ``build/handoff`` with ``MANIFEST.csv``: the ECO top, release 2.0's partition, both spare
                                maps and the mask change list (a first attempt, started before the sign-off had
                                written the mask change list, stopped on its absence; see below)
``make fault-handoff``          PASS: the manifest check failed on an emptied Liberty view
``make fault-handoff-sdc``      PASS: the manifest check failed on an SDC that sources a file
``make sdc-compare-interp``     PASS, every port within 0.8 ps of sign-off
``make sdc-compare-top``        PASS, every port within 1.8 ps of sign-off (release 2.0's top)
``make sdc-compare-handoff``    PASS, the delivered SDC on the delivered SPEF within 0.8 ps (partition) and 1.2 ps (ECO top)
                                of sign-off at every port
``make fault-eco-paths``        PASS: the path check failed under a setup floor of 2000 ps
``make fault-mask-changes``     PASS: the list failed on a cell moved by a site, and passed the unchanged and M2-only
                                copies
``make fault-status-sample``    PASS: the check failed at the beat one cycle before the sample cycle and at two reads in a
                                row, and only there
``make fault-spares``           PASS: the floorplan check failed on a partition without spares
``make fault-flat-ports``       PASS: flat timing failed ``cmd_ready``'s hold on the tightened budget, and nothing else
``make fault-sdc-compare``      PASS: the comparison failed on the SDC with a swapped reference register, and only there
=============================== ==========================================================================================

Sign-off ran every check of each configuration. The ECO top's ``frozen`` check compared it with release 2.0's final
DEF (16 of 16 items), its ``equiv`` check proved it equal to the resynthesized patched netlist, and its bench,
gate-level, coverage (100% of lines and branches) and mutant (30 of 30, 20 of 20) checks ran on the patched copy.
Its goals gave 0 cells added, removed, resized and moved and 35 nets rerouted; the throughput goal alone is open
(3379 against 4000, pending list).

Against release 2.0
-------------------

================================================= ================================== ==================================
Top                                               Release 2.0                        Release 2.1 (ECO)
================================================= ================================== ==================================
Final DEF                                         as release run 2.0 (``d0faea55``)  ``debd44a2``
Spares used                                       none                               12: 5 INV, 3 NAND2, 3 AOI21, 1 NOR2
Cells added, removed, resized, moved                                                 0, 0, 0, 0
Nets rerouted (sign-off's count)                                                     35
Layers changed                                                                       M2 to M5, V1 to V4 (2,434 shapes)
Cells, cell area                                  43,285, 7,425.4 um2                43,285, 7,425.4 um2
Sign-off setup and hold                           +31.4, +9.9 ps                     +31.4, +9.9 ps
New paths through the spares (slow setup, fast                                       +48.3, +34.9 ps
hold, layout tool)
Worst port hold from the mean arrival             +31.4, +15.9 ps (``pred_valid``)   +31.4, +15.9 ps (``pred_valid``)
Flat skew, ``pred_*``, ``cmd_ready``              86.8, 569.5, 607.7 ps              87.0, 569.5, 607.7 ps
Power, whole block on the workload                254.42 mW                          254.45 mW
Verdict                                           SIGNOFF OPEN (throughput)          SIGNOFF OPEN (throughput)
================================================= ================================== ==================================

The two tops' sign-off setup and hold are the same paths: from ``u_front.u_merge.entry[36]`` to ``ipred_ready[1]``
for setup, and at ``axi_rdata[77]``'s register for hold. The ECO adds 0.03 mW on the workload, within the 0.1 mW that
release 2.1 allows.

What missed or went unchecked
-----------------------------

- Power on the workload stays above release 1.3's 253.94 mW, a bound of release 2.0 that release 2.1 cannot mend
  without a new base layer; the cause is the spare cells placed ahead of the clock trees (``runs/power_rise.rst``).
- The throughput goal stays open at 3379 against 4000 (pending list).
- The read-error beats next to a status read's sample cycle are checked on the dispatcher and the miss unit alone,
  on RTL (``make status-sample``), since no command stream reaches them.
- The ECO's new paths are timed by the layout tool on the ECO top's extraction; sign-off's worst paths on the ECO
  top are release 2.0's own.
- ``runs/signoff.csv`` still holds the rows of the retired ECO configuration of release 1.3.
- ``make handoff`` listed the mask change list among its prerequisites before the Makefile named it, so on its own it
  did not build the list. In the release run the sign-off had written it first, and the hand-off copied it; a first
  hand-off started before that point stopped on the missing file. Commit ``66ed542`` names the list's variables
  ahead of the hand-off rule.
- The sequence ran ``make handoff`` and its checks after ``make signoff`` had written every input they read, but in
  a second script, beside the last of the sign-off's own checks.
- The step logger of the run's sequence printed ``rc=0`` for every step, since the time stamp reset the status
  before it was printed; each step's own PASS or FAIL line above was read instead.
