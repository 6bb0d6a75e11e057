Release run 1.3
===============

The release run built both levels and the ECO top from a clean checkout of commit ``6ad88b0`` and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one go (16:29 to 17:45 UTC on 24 December 2026). It was
followed by ``make handoff``, ``make fault-handoff``, ``make fault-handoff-sdc``, ``make sdc-compare-interp``,
``make sdc-compare-top`` (on the release top, then on the ECO top with its layout, sign-off folder and SDC),
``make sdc-compare-handoff``, ``make report-vt`` (on the release top, then on the ECO top), ``make report-top``,
``make pictures`` and ``make fault-sdc-compare``, all at 8 threads. The build folder was a link to an empty folder
under ``/var/cache``. The sign-off steps used the everyday bars, since the throughput goal is open and fails the
release bars by definition. ``--record`` wrote each configuration's figures to ``runs/signoff.csv``, which came out
unchanged, since the records of commits ``7fac712`` (partition and top) and ``49e2686`` (ECO) had been written from
the same layouts. The run's summary line was::

    signoff: every step passed

A run of commit ``7d8b3ba`` had started at 16:11 and was stopped during the top's sign-off, with the partition
signed off (SIGNOFF PASS), when the hand-off parasitics were changed (run record Hand-off SDC against sign-off,
section Delivered parasitics). The release is the run above.

The release 1.2 top
-------------------

``make`` rebuilt the release 1.2 top from its unchanged RTL, scripts and flow. Its final DEF is release 1.2's byte for
byte, which ``make eco-bipred`` checks before it edits anything::

    start sha: dcd4763886b340ca28731c93ea21333d4ef8c9013c8e30712434c2fe13561ed2
    dcd4763886b340ca28731c93ea21333d4ef8c9013c8e30712434c2fe13561ed2  build/tullow_mc/final/tullow_mc.def

Verdicts
--------

================================ =========================================================================================
Step                             Result
================================ =========================================================================================
``check-bumps``                  PASS
Sign-off of ``mc_interp``        SIGNOFF PASS mc_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                                 faults, record
Sign-off of ``tullow_mc``        SIGNOFF OPEN tullow_mc (not signed off): 28 passed; open: goals; not applicable: frozen,
(release 1.2 top)                antenna, rebuilt, faults, record
Sign-off of the ECO top          SIGNOFF OPEN tullow_mc_bipred_offset (not signed off): 29 passed; open: goals; not
                                 applicable: antenna, rebuilt, faults, record
Four-state reset check           PASS (4 runs) on the release RTL, PASS (4 runs) on the patched RTL
Reset sweep on the netlists      PASS at both levels, PASS on the ECO top
Scan shift                       PASS, 4 chains of the partition, 20 chains of the top, 20 of the ECO top
Flat timing                      PASS in both modes at the slow and the fast corner, on the release top and the ECO top
Floorplan check                  PASS, 23 of 23 (partition), 62 of 62 (top), 62 of 62 (ECO database)
Vt check                         PASS, no SLVT cell in any netlist or layout
``make handoff``                 PASS, 33 files in ``build/handoff`` with ``MANIFEST.csv``: the ECO top's views beside
                                 the partition's; every SDC resolved and timed exactly as its source, and no SDC reads
                                 a file
``make fault-handoff``           PASS: the manifest check failed on an emptied Liberty view
``make fault-handoff-sdc``       PASS: the manifest check failed on the top's functional SDC as ``constraints/`` holds
                                 it, which sources the sign-off helper
``make sdc-compare-interp``      PASS, every port within 1.5 ps of sign-off's
``make sdc-compare-top``         PASS, release top within 2.4 ps, ECO top within 0.8 ps
``make sdc-compare-handoff``     PASS, the delivered SDC on the delivered SPEF: partition within 1.5 ps, ECO top
                                 within 0.8 ps
``make fault-sdc-compare``       PASS: the comparison failed on the SDC with a swapped reference register (346 port
                                 slacks over 3 ps), and only there
================================ =========================================================================================

The open item of both tops is the throughput goal, each with its own pending row::

    fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]

The ECO configuration's frozen and goal items::

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/V7, layer/V8, layer/M9: 0 changes
          listed: 0 frozen.except names that match no change
    OPEN  goals        4 of 5 items passed
          cells_moved 0 (at most 0), cells_added 95 (at most 400), die area within the specification's range
          fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]

The top's slack check, under the pending row on output budgets that starts with ``tool:``, passed 36 of 36 items,
as it did in release 1.2.

Figures
-------

=============================== ===================== ===================== =====================
Figure                          ``mc_interp``         Release 1.2 top       ECO top (release 1.3)
=============================== ===================== ===================== =====================
Setup slack, slow corner        +53.5 ps              +56.6 ps              +56.6 ps
Hold slack, fast corner         +6.4 ps               +4.7 ps               +3.0 ps
Clock latency, skew             206.0 ps, 29.3 ps     472.2 ps, 82.7 ps     472.3 ps, 82.6 ps
Static drop                     0.37%                 1.55%                 1.55%
Power on the workload           34.19 mW              253.94 mW             253.94 mW
Clock tree's power              1.80 mW               2.58 mW               2.58 mW
Synthesized cells               36,162                34,867                34,730
Placed and routed cells         42,031                43,296                43,324
Cell area                       7,328.0 um2           7,403.2 um2           7,405.4 um2
Wire length                     289,342 um            746,516 um            747,212 um
Wire capacitance, sign-off      45.67 pF              134.19 pF             134.35 pF
DRC, router                     0, 0                  0, 0                  0, 0
Bench, coverage, mutants        pass, 100%/100%,      pass, 100%/100%,      pass, 100%/100%,
                                93% and 85%           100% and 100%         100% and 100%
=============================== ===================== ===================== =====================

The ECO added 95 cells (one register), removed 67, resized none and moved none, and sign-off counts 255 nets
rerouted. The ECO top's final DEF is the same file, byte for byte, as that of the development build of commit
``49e2686`` (``runs/eco_bipred_offset.rst``). The partition's final DEF and netlist equal, byte for byte, those in
the build folder of release run 1.2 (sha256 beginning ``009370e4`` and ``2f1fdafb``). The workload gave 3379 samples per kilocycle, 72% AXI use and 8636 cycles at every level. The power counts
each partition with the 34.19 mW of its own sign-off run, and the memories at what their Liberty states.

Flat timing across both levels at the slow corner:

=============================================== ================= =================
Flat figure                                     Release 1.2 top   ECO top
=============================================== ================= =================
Setup between registers                         +46.0 ps          +46.0 ps
Hold between registers, fast corner             +8.0 ps           +8.0 ps
Insertion at most, skew (``core_clk``)          523.9, 84.5 ps    524.0, 84.4 ps
``pred_valid`` from the clock pin (target 573)  570.3 ps          570.5 ps
``cmd_ready`` from the clock pin (target 623)   614.7 ps          614.8 ps
=============================================== ================= =================

``make report-top`` counted 43,296 cells on the release top, 1,098 of them hold buffers and 1,314 clock buffers. Its
worst gated clock leaf reads 47.4 ps at the typical corner on the hand-off SPEF, where release 1.2 read 49.2 ps on
the layout tool's extraction.

Hand-off SDC against sign-off
-----------------------------

The largest port slack differences from sign-off, in ps. Both modes give the same figures, and no port is short.
The release top's row is ``make sdc-compare-top``; the partition's and the ECO top's are ``make sdc-compare-handoff``,
the delivered SDC on the delivered SPEF, which gave the same figures as ``make sdc-compare-interp`` and the ECO top's
``make sdc-compare-top`` on sign-off's own parasitics.

============== ====== ============================= ============================
Level          Corner Setup                         Hold
============== ====== ============================= ============================
mc_interp      slow   -1.5 (``ipred_data[22]``)     +1.5 (``l2rsp_data[102]``)
mc_interp      fast   -0.1 (``scan_out[3]``)        +0.1 (``blk_valid``)
Release top    slow   -2.2 (``cmd_data[58]``)       +2.4 (``scan_out[5]``)
Release top    fast   -1.9 (``scan_in[1]``)         +1.9 (``scan_out[9]``)
ECO top        slow   -0.7 (``cmd_data[58]``)       +0.8 (``scan_out[5]``)
ECO top        fast   -0.3 (``scan_in[1]``)         +0.3 (``scan_out[9]``)
============== ====== ============================= ============================

The delivered SPEF of every level is line for line the SPEF that sign-off extracted in this run (only the date line
differs). What remains at the release top is the reference arrival: the copy counts from the register nearest the
mean in the layout tool, and sign-off picks another one whose early arrival lies about 2 ps away.

Vt mix and leakage
------------------

``make report-vt`` on the release layouts gave the figures of release 1.2 (``runs/vt_mix.rst``). On the ECO top:

========================= ========= ========= ================ ============== ================= ================
Level                     LVT cells RVT cells LVT cell area    Clock tree     Leakage, slow     Leakage, typical
========================= ========= ========= ================ ============== ================= ================
``mc_interp`` (each)      4,985     37,046    697.9 um2        704 LVT        123.9 uW          10.5 uW
ECO top (own cells)       9,245     34,079    1,070.0 um2      1,314 LVT      176.9 uW          15.6 uW
Whole block               29,185    182,263   3,861.8 um2      4,130 LVT      672.5 uW          57.7 uW
========================= ========= ========= ================ ============== ================= ================

Every hold buffer is RVT: 2,844 in each partition and 1,098 in the top. The slow corner is SS at 100 C and 0.63 V,
the typical one TT at 25 C and 0.70 V. The 29 memories add 3,738.1 uW at both corners from their typical-only
Liberty, an estimate.

Not checked
-----------

Sign-off's DRC ran its deck on a draw of 231 of the top's 1,152 windows and 41 of the partition's 204, at each
top. The release bars were not applied. The typical corner has no hand-off SDC and was not compared. ``make
pictures`` redrew the layout pictures with the same pixels as release 1.2's; only the PNG time stamp differs, so
they were not committed again.
