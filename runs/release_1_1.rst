Release run 1.1
===============

The release run built both levels from a clean checkout of commit ``30810d6`` to GDS and ran
``make signoff THREADS=8`` in one go (02:24 to 03:09 UTC), followed by ``make handoff``. The build folder was a link
to an empty folder under ``/var/cache``. The sign-off steps used the everyday bars, since the top's throughput goal
is open and fails the release bars by definition. The run's summary line was::

    signoff: every step passed

Verdicts
--------

================================ =========================================================================================
Step                             Result
================================ =========================================================================================
``check-bumps``                  PASS
Sign-off of ``mc_interp``        SIGNOFF PASS mc_interp: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                                 faults
Sign-off of ``tullow_mc``        SIGNOFF OPEN tullow_mc (not signed off): 29 passed; open: goals; not applicable: frozen,
                                 antenna, rebuilt, faults
Four-state reset check           PASS (4 runs)
Reset sweep on the netlists      PASS at both levels
Scan shift                       PASS, 4 chains of the partition, 20 chains of the top
Flat timing                      PASS in both modes at the slow and the fast corner
Floorplan check                  PASS, 23 of 23 (partition) and 62 of 62 (top)
Vt check                         PASS, no SLVT cell in either netlist or layout
``make handoff``                 PASS, 29 views in ``build/handoff`` with ``MANIFEST.csv``
================================ =========================================================================================

The top's one open item::

    fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]

Figures
-------

=============================== ===================== ======================================
Figure                          ``mc_interp``         ``tullow_mc``
=============================== ===================== ======================================
Setup slack, slow corner        +53.5 ps              +21.4 ps
Hold slack, fast corner         +6.4 ps               +5.2 ps
Clock latency, skew             206.0 ps, 29.3 ps     471.9 ps, 85.3 ps (sign-off's own reference)
Static drop                     0.37%                 1.55%
Power                           34.19 mW              256.19 mW
Synthesized cells               36,162                34,867
Placed and routed cells         42,031                64,998
Die                             165.78 x 111.24 um    474.12 x 238.14 um (112,907 um2)
DRC, router                     0, 0                  0, 0
Bench, coverage, mutants        pass, 100%/100%,      pass, 100%/100%, 100% and 100%
                                93% and 85%
Workload                        3379 samples per kilocycle, 72% AXI use, 8636 cycles
=============================== ===================== ======================================

Flat timing across both levels at the slow corner gives setup +7.5 ps between registers, insertion 522.8 ps at most
and skew 98.4 ps, ``pred_valid`` 558.3 ps and ``cmd_ready`` 596.2 ps from the clock pin (budgets 578 and 628). At
the fast corner the worst hold between registers is +8.0 ps.

The top's final DEF is the same file, byte for byte, as that of the development build of ``runs/top_close.rst``, so
the flow repeated exactly at 8 threads.

Not checked
-----------

Sign-off's DRC ran its deck on a draw of 231 of the top's 1,152 windows and 41 of the partition's 204. The release
bars were not applied.
