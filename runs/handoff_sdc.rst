Hand-off SDC against sign-off
=============================

Release 1.2 delivered one SDC per mode and level, in which every port delay named the register nearest the mean clock
arrival at the slow corner as a reference pin. Timed with it in the layout tool on the release layouts, every
``pred_data`` bit, ``pred_last`` and ``pred_resp`` read hold up to 7.7 ps short at the slow corner, where sign-off
reads +32.6 ps, and ``cmd_data[49]`` read 2.0 ps short at the fast corner, where sign-off reads +4.8 ps. This run
traced the differences with both timers on the same layouts and changed the hand-off so that it reproduces sign-off's
port slacks.

The build folder was a copy of the release build. Its top sign-off folder held the run of release 1.1's layout
(64,998 cells), so the top's slack was run again on the release layout. Its top SPEF files had been extracted before
the final layout (the timer gave 1,001 warnings of pins missing from them), so ``make spef-top`` extracted them again. The
partition's sign-off folder was the release's own, and a second run of its slack gave every slack line again.

Causes
------

Three causes add up. The first is how the timers read a reference pin at an output. Sign-off takes the reference
register's arrival on the data's own side, early for hold, with no credit for the clock path that it shares with the
port's register. The layout tool takes it as a capture clock, late for hold, with that credit. Sign-off at the slow
corner, ``pred_data[33]``, hold::

    390.0002 ^ u_front.u_merge.pred_data[33]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    482.0955   data arrival time
    441.5112 ^ u_l2.u_ctrl.u_arb.boundary_tile[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      8.0000  449.5112   clock uncertainty
      0.0000  449.5112   clock reconvergence pessimism
     32.5843   slack (MET)

The layout tool with the release hand-off SDC, same layout and corner::

    389.5040 ^ u_front.u_merge.pred_data[33]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    481.9008   data arrival time
    505.4675 ^ u_l2.u_ctrl.queue[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      8.0000  513.4675   clock uncertainty
    -23.8654  489.6021   clock reconvergence pessimism
     -7.7014   slack (VIOLATED)

With sign-off's register and sign-off's own parasitics the layout tool still reads -5.0 ps (late arrival 502.9 ps,
23.8 ps of credit), so the register accounts for little of the 40 ps. At inputs both timers take the data's side and
give no credit, and there they agree within 0.3 ps. Counted from the mean arrival of 472.2 ps, as the specification
states the budget, ``pred_data[33]`` has +1.9 ps. Sign-off's reading credits every output with half the spread
between the reference register's early and late arrival, 30.7 ps for that register at the slow corner. The pending
list holds this as a fault of the command, although nothing fails under it.

The second cause is the reference register itself. The release hand-off kept the slow corner's register at the fast
corner, and sign-off picks another one there. Sign-off at the fast corner, ``cmd_data[49]``, hold::

    261.1588 ^ u_l2.u_ctrl.u_arb.g_port[1].g_entry[14].id_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    318.3214   data arrival time
      4.8124   slack (MET)

The layout tool with the release hand-off SDC::

    255.3031 ^ u_l2.u_ctrl.queue[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    310.2553   data arrival time
     -2.0423   slack (VIOLATED)

In the partition, the slow corner's register that sign-off picks, ``u_out_fifo.ipred_data[13]``, is itself a port
register, so a reading with common-path credit moved the ``ipred_*`` outputs by up to 29 ps with the pick.

The third cause is the layout tool's timing of gates whose inputs share a net. It times a net on several inputs of
one gate as switching on all of them together, where sign-off times each input alone. On the path from ``pred_ready``,
both with sign-off's parasitics::

    sign-off      10.8433   71.4354   92.2521 1248.8361 v _43100_/Y (OA332x2_ASAP7_75t_L)
    layout tool   10.8433   71.9603  103.4681 1260.1721 v _43100_/Y (OA332x2_ASAP7_75t_L)

Net ``net7798`` drives A1, B1 and C1 of ``_43100_``. Timed one input at a time, the layout tool agrees with sign-off.

A fourth difference stays. The level's own SPEF, which the hand-off delivers, comes from the layout tool's extraction,
and with the same rules it reads 144.0 pF of wire capacitance on the top against 134.2 pF in sign-off's extraction, 12%
more on the median net. ``cmd_data[36]`` shows it on its input net::

    sign-off's SPEF   9.9299   51.9305   14.1404  969.6074 ^ cmd_data[36] (in)
    level's SPEF     12.3532   60.1632   17.7435  973.2104 ^ cmd_data[36] (in)

Fix
---

``make sdc-interp`` and ``make sdc-top`` now write one SDC per mode and corner, ``LEVEL.MODE.CORNER.sdc`` for the
slow and the fast corner. Each port delay holds the picked register's arrival at that corner as a number, the late
arrival in ``-max`` and the early one in ``-min``, added to an input's delay and taken from an output's, with no
reference pin. Every timer then counts the budgets from where sign-off does, with no common-path credit. The hand-off
manifest lists the four SDC files of each level with their mode and corner.

``make sdc-compare-interp`` and ``make sdc-compare-top`` time each delivered SDC in the layout tool and compare every
port's setup and hold slack with the level's sign-off folder. They time gate inputs one by one through the tools'
timing hook. The layout, the parasitics and the sign-off folder are make variables, so the same check serves an ECO.
By default the check reads sign-off's own parasitics. ``make fault-sdc-compare`` counts ``core_clk`` from the
register of ``pred_data[33]`` in the top's functional SDC of the slow corner and passes only if the comparison fails
there alone::

    FAIL func/slow: 687 port slacks, largest differences setup +198.8 ps (cmd_valid), hold +52.3 ps (scan_out[5])
    fault: 346 port slacks of func/slow differ by more than 3 ps
    fault: PASS (the comparison failed on the SDC with a swapped reference register, and only there)

Before and after
----------------

The largest differences from sign-off's port slack, in ps, with the port. Before is the release hand-off SDC in the
layout tool, on the level's SPEF with the tool's own default timing. After is the new hand-off SDC of commit
``82d6aba`` under ``make sdc-compare-*``, on sign-off's parasitics. Both modes give the same figures, so one row serves
both.

============ ====== =========================== =========================== ============================ =============================
Level        Corner Setup, before               Hold, before                Setup, after                 Hold, after
============ ====== =========================== =========================== ============================ =============================
mc_interp    slow   -36.1 (``ipred_data[9]``)   -36.6 (``scan_out[2]``)     -2.4 (``ipred_data[22]``)    +1.6 (``l2rsp_data[102]``)
mc_interp    fast   -19.3 (``ipred_data[9]``)   -18.2 (``scan_out[2]``)     -0.9 (``scan_out[3]``)       +0.1 (``blk_valid``)
tullow_mc    slow   -44.4 (``scan_out[1]``)     -47.1 (``scan_out[14]``)    -2.7 (``cmd_data[58]``)      +2.8 (``axi_rdata[83]``)
tullow_mc    fast   -29.2 (``scan_out[1]``)     -20.3 (``scan_out[14]``)    -2.3 (``scan_in[1]``)        +1.7 (``scan_out[9]``)
============ ====== =========================== =========================== ============================ =============================

Before, 66 of the top's outputs were short at the slow corner and one input at the fast corner. After, no port of
either level is short. The copies take the reference arrival from the level's own SPEF, whose clock tree reads about
2 ps later than sign-off's extraction, and that is most of what remains: written from sign-off's registers and
parasitics, the top's copies agree within 0.4 ps.

Timed on the level's own SPEF, the new SDC gives these differences, which come from the extraction:

============ ====== =============================== ===============================
Level        Corner Setup                           Hold
============ ====== =============================== ===============================
mc_interp    slow   +11.9 (``l2rsp_data[220]``)     -9.9 (``scan_out[2]``)
mc_interp    fast   +9.9 (``l2rsp_data[220]``)      +23.8 (``l2rsp_valid``)
tullow_mc    slow   -14.6 (``cmd_data[36]``)        +10.6 (``scan_out[1]``)
tullow_mc    fast   +8.9 (``scan_out[14]``)         -7.8 (``cmd_data[17]``)
============ ====== =============================== ===============================

The 23.8 ps of ``l2rsp_valid`` is not a timing difference of its own: on that SPEF the worst path to
``u_l1_banks.fill_id[1]`` starts at ``l2rsp_id[1]``, so the input is counted at its next endpoint. Sign-off records
one path per endpoint, and an input is read through them.

Commands
--------

========================================================================================== =============
Command                                                                                    Time
========================================================================================== =============
``signoff run signoff/tullow_mc.toml --only slack -j 4 --out``, a folder of its own        3 min 6 s
``signoff run signoff/mc_interp.toml --only slack -j 4 --out``, a folder of its own        3 min 26 s
``make spef-top THREADS=4``                                                                11 s
``make sdc-interp THREADS=4``                                                              8.6 s
``make sdc-top THREADS=4``                                                                 11.1 s
``make sdc-compare-interp THREADS=4 INTERP_COMPARE_SIGNOFF=FOLDER``                        9.7 s
``make sdc-compare-top THREADS=4 TOP_COMPARE_SIGNOFF=FOLDER``                              12.1 s
``make fault-sdc-compare THREADS=4 TOP_COMPARE_SIGNOFF=FOLDER``                            13.7 s
``make handoff fault-handoff fault-handoff-sdc THREADS=4``                                 6.0 s
========================================================================================== =============

The first ``make handoff`` took 31.5 s, since the top's views followed its new SPEF files. A third slack run of the
top, with the pending row in place, passed 36 of 36 items and noted that nothing fails under the row.

Each make call got ``-o`` with the ECO's ``6_final.gds`` and the partition's LEF abstract: the ECO stage's checksum covers the whole Makefile, so the
changed hand-off rules would otherwise have routed the top's ECO again. ``make handoff`` lists 33 files and passes its
check, and both fault targets pass.

Delivered parasitics
--------------------

The fourth difference, the extraction, stayed open after the fix above: timed on the delivered SPEF, the ECO top's
hand-off SDC was 14.0 ps from sign-off's at ``cmd_data[36]`` (setup, slow corner) and failed the comparison on 567
port slacks, though no port was short. The cause lies in the extractor alone. The ECO top's final DEF, read with the
platform's LEF files and the same rules file and via resistances, gives in each tool:

============================================== ================= ======================== ==================
Extraction of the same DEF                     Wire capacitance  ``cmd_data[36]``         Against sign-off's
============================================== ================= ======================== ==================
Sign-off's ``parasitics/SS.spef``              134.35 pF         9.42 fF
OpenROAD, ``scripts/extract_handoff.tcl``      134.35 pF         9.42 fF                  identical but the date line
The layout tool, the same commands             144.21 pF         11.85 fF                 +7.3% in all, +13.9% median net
============================================== ================= ======================== ==================

So the hand-off parasitics of both levels now come from OpenROAD's extractor on the level's final DEF
(``make spef-interp-handoff``, ``make spef-top``, ``make spef-bipred``), and the hand-off SDC is resolved on them.
The partition's own SPEF gives sign-off's ``parasitics/SS.spef`` line for line as well. The partition's timing views
stay on the layout tool's extraction, since the top was built and signed off with them; the top's views follow the
new SPEF. ``make sdc-compare-handoff`` times each level's delivered SDC on its delivered SPEF, both read from
``build/handoff``, against the sign-off of the layout that the hand-off holds: the release partition and the ECO top.

Largest port slack differences from sign-off in ps, on the development build of the commit that made the change (the
partition and the ECO top; the release top's sign-off folder there was older than its layout, so the release top
was not compared). Both modes give the same figures, and no port is short:

============ ====== ============================= ============================ =================================
Level        Corner Setup                         Hold                         Before, on the delivered SPEF
============ ====== ============================= ============================ =================================
mc_interp    slow   -1.5 (``ipred_data[22]``)     +1.5 (``l2rsp_data[102]``)   +11.9 setup, -9.9 hold
mc_interp    fast   -0.1 (``scan_out[3]``)        +0.1 (``blk_valid``)         +9.9 setup, +23.8 hold
ECO top      slow   -0.7 (``cmd_data[58]``)       +0.8 (``scan_out[5]``)       -14.0 setup, +10.3 hold
ECO top      fast   -0.3 (``scan_in[1]``)         +0.3 (``scan_out[9]``)       -7.5 setup, -6.9 hold
============ ====== ============================= ============================ =================================

The same SDC on sign-off's own parasitics gives the same figures, since the files agree. The comparison had failed
on the layout tool's SPEF, as listed in the last column, which shows it failing on wrong parasitics.

Not checked
-----------

The typical corner has no hand-off SDC and was not compared. An input that is not the start of any endpoint's worst
path has no slack in sign-off's folder, and the check then fails on it as missing. The hand-off extraction depends on
OpenROAD reading the level's DEF with the platform's LEF files; a DEF that it reads differently from sign-off would
go unnoticed until the comparison fails.
