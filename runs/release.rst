Release run 1.0
===============

The release run built both levels from a clean checkout of commit ``3cfb5bc`` to GDS and ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in one go (20:49 to 22:17 UTC), followed by ``make handoff``. The
build folder was a link to an empty folder under ``/var/cache``, and ``HOME`` was an empty folder. The sign-off
steps held both levels to the release bars, under which nothing may be open. The run's summary line was::

    signoff: FAIL bumps sign-off-partition sign-off-top flat-timing

Verdicts
--------

================================ =========================================================================================
Step                             Result
================================ =========================================================================================
``check-bumps``                  FAIL: ``signoff/tullow_mc.bumps.toml`` held the feed points of the earlier 471.96 um die;
                                 the release grid has one more VSS strap (1320 VSS points against 1280)
Sign-off of ``mc_interp``        SIGNOFF FAIL, 28 checks pass, ``record`` fails alone: ``runs/signoff.csv`` held the
                                 bench figures of the earlier L2 (3286, 69%, 9348 cycles against 3379, 72%, 8636)
Sign-off of ``tullow_mc``        SIGNOFF FAIL, 25 checks pass; ``slack``, ``drc``, ``goals``, ``record`` and ``levels``
                                 fail (below)
Four-state reset check           PASS (4 runs)
Reset sweep on the netlists      PASS at both levels (synthesized and routed, three random starts and all ones)
Scan shift                       PASS, 4 chains of the partition, 20 chains of the top (54,939 flops)
Flat timing                      FAIL: setup -23.7 ps at the slow corner, hold -0.4 ps at the fast corner
Floorplan check                  PASS, 23 of 23 (partition) and 62 of 62 (top)
Vt check                         PASS, no SLVT cell in either netlist or layout
``make handoff``                 PASS, 29 views in ``build/handoff`` with ``MANIFEST.csv``
================================ =========================================================================================

The top's failing items::

    fail setup/func/SS: -0.002181 ns (at least 0), u_front.u_dispatch.phase[0]$_DFFE_PP_/QN to
         u_front.u_dispatch.u_coef_table.u_macro/wd_in[61]; 1 of 26741 endpoints miss
    fail rule/V6.S.1-2-3: 20 of 'Min. spacing between V6 : 45nm' at (312.91, 114.89) in tullow_mc, ...
    fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]
    fail synth_cells: 34867, recorded as 31566 (within 631)       (and the three bench figures)
    fail mc_interp: build/signoff/mc_interp/report.json says FAIL

Figures
-------

=============================== ===================== ======================================
Figure                          ``mc_interp``         ``tullow_mc``
=============================== ===================== ======================================
Setup slack, slow corner        +53.5 ps              -2.2 ps (one endpoint)
Hold slack, fast corner         +6.4 ps               +1.1 ps
Clock latency, skew             206.0 ps, 29.3 ps     465.1 ps, 77.3 ps (sign-off's own reference)
Static drop                     0.37%                 1.55% (with the stale feed points)
Power                           34.19 mW              255.52 mW
Synthesized cells               36,162                34,867
Placed and routed cells         42,031                64,310
Die                             165.78 x 111.24 um    474.12 x 238.14 um (112,907 um2)
DRC, router                     0, 0                  20 V6 spacing markers, 0
Bench, coverage, mutants        pass, 100%/100%,      pass, 100%/100%, 100% and 95% (one survivor)
                                93% and 85%
Workload                        3379 samples per kilocycle, 72% AXI use, 8636 cycles
=============================== ===================== ======================================

Flat timing across both levels at the slow corner gives insertion 513.8 ps at most and skew 88.4 ps, pred_valid
564.8 ps and cmd_ready 578.5 ps from the clock pin (budgets 578 and 628). Its two misses are the path of the top's
sign-off miss, 23.7 ps short in flat timing, and a scan input of the parser's payload register, 0.4 ps short of hold
at the fast corner in both modes.

After the run
-------------

* The bump file was renewed from the release layout (commit ``5d815ea``) and the top's power and drop checks were
  run again on a copy of the release build with it (``--only power,ir``). Both pass, with VSS at 1320 points. That
  run reads 118.77 mW and a drop of 1.04%, because without the levels check it counts the partitions' cells at
  the top's activity rather than at the partition's own 34.19 mW, so the release figure stays the whole run's
  1.55%.
* ``runs/signoff.csv`` was renewed with the sign-off command's ``--record`` from the partition's bench check (commit
  ``3470b6d``) and from the top's bench and size checks (commit ``66968ad``).
* The partition's whole sign-off was run again with ``--release`` on a copy of the release build, at commit
  ``66968ad``, whose inputs differ from ``3cfb5bc`` only in the record, the bump file and a timed case added to the
  ``l2_hits`` run. It gave ``SIGNOFF PASS mc_interp: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults``, with every figure as in the release run. The lock check had nothing to compare there, because
  that copy's folder has no locked limits beside it. The release run's lock check passed on the same limits files.

Not done
--------

The top was not routed again, so its setup miss, its 20 DRC markers and the flat-timing misses stand in the release.
The V6 markers lie around (312.9, 114.9) um, in the channel between the east partitions, which the earlier
layouts, 2.16 um narrower, did not show. No ECO was applied to the release layout.
