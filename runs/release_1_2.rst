Release run 1.2
===============

The release run built both levels from a clean checkout of commit ``0d555b6`` to GDS and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one go (07:18 to 07:56 UTC), followed by ``make handoff``,
``make fault-handoff``, ``make fault-handoff-sdc``, ``make report-top`` and ``make pictures``. The build folder
was a link to an empty folder under ``/var/cache``. The sign-off steps used the everyday bars, since the top's
throughput goal is open and fails the release bars by definition. ``--record`` wrote each level's figures to
``runs/signoff.csv``, which came out unchanged: the record of commit ``7fac712`` had been written from the same
layout, so the record check reads not applicable in this run. The run's summary line was::

    signoff: every step passed

Verdicts
--------

================================ =========================================================================================
Step                             Result
================================ =========================================================================================
``check-bumps``                  PASS
Sign-off of ``mc_interp``        SIGNOFF PASS mc_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                                 faults, record
Sign-off of ``tullow_mc``        SIGNOFF OPEN tullow_mc (not signed off): 28 passed; open: goals; not applicable: frozen,
                                 antenna, rebuilt, faults, record
Four-state reset check           PASS (4 runs)
Reset sweep on the netlists      PASS at both levels
Scan shift                       PASS, 4 chains of the partition, 20 chains of the top
Flat timing                      PASS in both modes at the slow and the fast corner
Floorplan check                  PASS, 23 of 23 (partition) and 62 of 62 (top)
Vt check                         PASS, no SLVT cell in either netlist or layout
``make handoff``                 PASS, 29 files in ``build/handoff`` with ``MANIFEST.csv``; every SDC resolved and
                                 timed exactly as its source, and no SDC reads a file
``make fault-handoff``           PASS: the manifest check failed on an emptied Liberty view
``make fault-handoff-sdc``       PASS: the manifest check failed on the top's functional SDC as ``constraints/`` holds
                                 it, which sources the sign-off helper
================================ =========================================================================================

The top's one open item::

    fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]

The hand-off SDC fault was shown with::

    FAIL tullow_mc/tullow_mc.func.sdc (sdc, stage sdc-top): line 30 reads a file (source, /opt/signoff/sdc.tcl): ...
    manifest: FAIL 1 of 29 listed files
    fault: PASS (the manifest check failed on an SDC that sources a file)

Figures
-------

=============================== ===================== =============================================
Figure                          ``mc_interp``         ``tullow_mc``
=============================== ===================== =============================================
Setup slack, slow corner        +53.5 ps              +56.6 ps
Hold slack, fast corner         +6.4 ps               +4.7 ps
Clock latency, skew             206.0 ps, 29.3 ps     472.2 ps, 82.7 ps (sign-off's own reference)
Static drop                     0.37%                 1.55%
Power on the workload           34.19 mW              253.94 mW, every level counted
Clock tree's power              1.80 mW               2.58 mW
Synthesized cells               36,162                34,867
Placed and routed cells         42,031                43,296
Cell area                       7,328.0 um2           7,403.2 um2
Die                             165.78 x 111.24 um    474.12 x 238.14 um (112,907 um2)
DRC, router                     0, 0                  0, 0
Bench, coverage, mutants        pass, 100%/100%,      pass, 100%/100%, 100% and 100%
                                93% and 85%
=============================== ===================== =============================================

The workload gave 3379 samples per kilocycle, 72% AXI use and 8636 cycles at both levels.

The top's power counts each partition with the 34.19 mW of its own sign-off run, and the SRAMs and register
files at what their Liberty states. The clock trees take 2.58 mW at the top and 1.80 mW in each partition,
9.80 mW of 253.94 mW (3.9%); release 1.1 read 256.19 mW, with 2.67 mW in the top's tree (3.9% in all).

Flat timing across both levels at the slow corner gives setup +46.0 ps between registers, insertion 523.9 ps at
most and skew 84.5 ps, ``pred_valid`` 570.3 ps and ``cmd_ready`` 614.7 ps from the clock pin (targets 95, 573 and
623 ps). At the fast corner the worst hold between registers is +8.0 ps. Port paths are printed there, not
judged: the prediction outputs read 3.4 ps short of hold at the fast corner against the mean over every level,
where sign-off passes them with 23.3 ps. Sign-off's worst hold, 4.7 ps at the fast corner, is the input path from
``cmd_data[12]`` into the parser's skid buffer.

``make report-top`` counted 43,296 cells and 7,403.2 um2 of cell area, 1,098 of them hold buffers and 1,314 clock
buffers, and the worst gated clock leaf at 49.2 ps at the typical corner (``runs/top_lean.rst`` has the table).
The top's final DEF is the same file, byte for byte, as that of the development build ``top_route_32``, so the
flow repeated exactly at 8 threads.

Vt mix and leakage
------------------

The Vt mix was reported after the release run, on its layouts, with ``make report-vt`` (``runs/vt_mix.rst``).
The block holds 29,185 LVT and 182,235 RVT standard cells (3,861.8 and 32,853.4 um2). Every clock tree cell is
LVT, 704 in each partition and 1,314 in the top, and every hold buffer is RVT, 2,844 in each partition and 1,098
in the top. The standard cells leak 672.5 uW at the slow corner (SS, 100 C, 0.63 V) and 57.7 uW at the typical
one, 47% and 55% of it in LVT cells. The 29 memories add 3,738.1 uW at both corners from their typical-only
Liberty, an estimate.

Before and after
----------------

============================================== ================== ==================
Top                                            Release 1.1        Release 1.2
============================================== ================== ==================
Placed and routed cells                        64,998             43,296
Cell area                                      9,506.5 um2        7,403.2 um2
Sign-off setup, hold                           +21.4, +5.2 ps     +56.6, +4.7 ps
Flat skew, ``pred_valid``, ``cmd_ready``       98.4, 558.3,       84.5, 570.3,
                                               596.2 ps           614.7 ps
Power, whole block                             256.19 mW          253.94 mW
============================================== ================== ==================

Not checked
-----------

Sign-off's DRC ran its deck on a draw of 231 of the top's 1,152 windows and 41 of the partition's 204. The release
bars were not applied.
