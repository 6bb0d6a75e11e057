Repair after global routing of the top
======================================

The top ran no repair after global routing, and its tree step kept 20 ps of
hold margin instead. After the tree the flow read ``pred_valid`` 16.4 ps over
its budget from the clock pin and one ``pred_data`` hold 4.3 ps short, and
both were met only on the routed wires. Every run below starts from the
layout of commit 8d40fd4, with the partition and the top's netlist unchanged,
restarts from the stage that changed, and uses 8 threads.

Cause
-----

With the stock repair turned back on, global routing read the baseline tree
as follows::

    repair_design -verbose
    [INFO RSZ-9914] 875 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 1912 long wires.
    [INFO RSZ-9972] Found 5394 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 5374 buffers in 5145 nets.
    ...
    repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 515 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 2371 hold buffers.
    The worst path runs from pred_ready to u_front.u_merge.pred_data[57]$_DFFE_PP_/D, with slack -117.347.

Two causes lie behind this, and neither is a limit of the design.

The router cures crosstalk on its own. Without a sign-off aim it still
sharpens the edges of nets into and over hardened blocks to about 72 ps, far
under the 320 ps of the libraries, and the constraints set no slew limit.
With that cure turned off, the same repair found nothing to do (0 buffers, 0
cells resized). Every net that it had buffered was a crosstalk cure, so the
12,800 nets at the frozen RTL most likely were as well (not rerun).

The flow's wire estimates came from the platform's layer values, not from
the extraction rules that the final parasitics come from. They read the
clock root net at 24 to 28 fF against 17 fF extracted, which made the port
pocket's clock 43 to 60 ps late at the slow corner. The ports timed from the
clock pin carry that delay in full:

=================================== ============ ============ ============
``pred_valid`` path, slow corner    Tree         Global route Routed
=================================== ============ ============ ============
Pocket clock arrival, layer values  465.4        482.3        422.4
Slack, layer values                 -16.4        -34.4        27.0
Pocket clock arrival, rules         419.9        419.8
Slack, rules                        28.8         28.9
=================================== ============ ============ ============

The hold miss had the same cause. The reference pin of the output delays
lies on a gated branch whose estimate grew more than the pocket's, and hold
on ``pred_data`` read -31.9 ps at global route against -1.9 ps on the
extracted wires with the flow's constraints. With the rules, global route
read +1.7 ps. Across the worst hold ends the estimate from the rules was
within -4.2 to +2.9 ps of the extracted result.

Fix
---

Global routing repairs design rules and timing again. Two settings of the
router go with it, in ``tools/``:

- The estimates of the tree step and of global routing use the extraction
  rules (``flow/estimates.tcl``, ``flow/top_cts_prepare.tcl``).
- The crosstalk cures are off from global placement on
  (``flow/place_prepare.tcl``). The setting is kept in the database.

The hold margin is back at 10 ps, since global routing now repairs hold on
estimates that foretell extraction. With 5 ps the layout missed hold at an
input port at sign-off (see below).

Added cells
-----------

Synthesis gives 31,566 cells. The table counts every cell but taps, fill and
macros. A repeater is a buffer on a signal net, whose net tree is put with
the partitions where it reaches a partition pin and with the memories where
it reaches a memory pin.

================================== ========== ========== ==========
Cells                              Baseline   run4       run5
================================== ========== ========== ==========
Placed, all                        52,974     52,974     37,611
Placed repeaters on partition nets 3,984      3,984      1,173
Placed repeaters on memory nets    5,055      5,055      109
Placed repeaters in the top        11,737     11,737     2,239
Routed, all                        61,534     51,078     43,223
Repeaters on partition nets        3,691      2,553      1,257
Repeaters on memory nets           6,090      2,349      112
Repeaters in the top               12,889     7,441      2,905
Repeaters on port nets             140        136        13
Hold buffers                       5,513      4,772      4,268
Clock buffers                      998        914        935
Port buffers                       290        285        332
================================== ========== ========== ==========

The repeaters of timing-driven placement were crosstalk cures. With only that
cure turned off, placement grew the cells by 6.9% of area instead of 28.8%,
and with only the extraction rules by 27.5%. The partition nets hold a fifth
of the placed repeaters, and most sat on the top's own nets and on the
memories' nets. The hold buffers followed the margin: in run4 the tree
step's repair set 1,857 and global routing 2,916.

Results
-------

The baseline is the layout of commit 8d40fd4, without repair after global
routing. run4 repairs after global routing, with the extraction rules and
without the crosstalk cures from the tree step on, on the baseline's
placement. run5 also leaves the cures out of placement, and is the flow as
committed.

=============================================== ============ ============ ============
Figure                                          Baseline     run4         run5
=============================================== ============ ============ ============
Setup and hold WNS after the tree (ps)          -16.4, -4.3  8.6, -7.4    8.4, 5.1
Setup and hold WNS at global route (ps)         -51.1, -31.9 -3.0, 3.4    -11.1, 4.6
Global route tracks over adjusted capacity      1,386        1,754        1,200
Router markers                                  0            0            0
Sign-off setup and hold slack (ps)              17.6, 11.6   23.0, 9.3    26.6, 7.5
Sign-off electrical                             pass         pass         pass
Flat setup, slow corner (ps)                    6.7          13.3         11.9
``pred_valid`` from the clock pin (ps, 578)     551.0        577.6        570.4
``cmd_ready`` from the clock pin (ps, 628)      583.6        619.9        600.9
Flat skew (ps, 100)                             90.9         83.9         93.7
Cell area (um2)                                 9,152        7,904        7,319
=============================================== ============ ============ ============

The slacks at global route are the flow's constraints, timed again from the
saved routes on estimates from the rules, except the baseline's, which used
the layer values. The repair's own last figures were -1.5 ps (run4) and
-2.6 ps (run5), on ``pred_valid``. run5's -11.1 ps is an input path from
``pred_ready`` into a pocket register, which the routed layout meets. No global route
overflowed the full capacity. The baseline's sign-off figures are those of
``top_signoff_5`` on the same layout. Each later sign-off ran only the slack
and electrical checks (``build/signoff/flow_2`` for run4, ``flow_3`` for run5).

The ports timed from the clock pin are now closed by the flow, at the flow's
budget, so ``pred_valid`` and ``cmd_ready`` come out nearer their budgets than
before, when the pessimistic estimates left room by accident.

Other runs
----------

- run2 and run3 estimated placement from the rules too. The routed top had
  41,775 cells at a hold margin of 5 ps. run2 (margin 10) failed flat timing
  with ``pred_data[42]`` 0.6 ps over its budget, and run3 (margin 5) failed
  sign-off hold on ``cmd_data[0]`` into the parser's skid buffer by 3.2 ps at
  the slow corner and 6.5 ps at the fast one. That port's net runs 113 um from
  the east pin to its input buffer, and global route read it at 22.7 fF
  against 12.7 fF extracted, so hold repair saw 26 ps in hand.
- run1 had the settings of run4 and gave the same layout.

Not checked
-----------

Only the slack and electrical checks of sign-off ran on these layouts. The
whole run, the gate-level runs, equivalence, the scan shift check and the
floorplan check were not repeated. The partition was not rebuilt. The
estimate of long port nets at global route stays about twice the extracted
capacitance, so input hold at ports rests on the hold margin.

On the RTL with the L2's wake registers
---------------------------------------

The flow was run again on the final RTL (commit fde9b9b, ``top_route_13`` in the runs table). The tree step chose
the pocket's tap from ``clknet_leaf_1_core_clk``, 173 um away, for an estimated arrival of 440.6 ps against a target
of 443.3 ps. After routing, the top's own timing puts the pocket registers at 470 ps, with 111.6 ps in the first
pocket buffer's long wire, and flat timing reads every level's registers about 80 ps later than on the earlier flow::

    flat: core_clk top, 11303 registers, insertion 507.2 to 547.5 ps
    flat: pred_valid from the clock pin 662.6 ps: insertion 529.2, clock to output 81.0, wire 52.3 (budget 578)
    fail setup/func/SS: -0.019031 ns (at least 0), pred_ready to u_front.u_merge.pred_data[55]$_DFFE_PP_/D

The clock check passed on this layout, and the grant path to the tag arrays met with 7.0 ps in flat timing. The same
RTL with the earlier flow (commit 73a83d9 before the grant change, ``top_route_12``) gave pred_valid 557.9 ps and
cmd_ready 595.3 ps, but failed the clock slew limit at one arbiter entry's gated clock (82.0 ps against 60 at the
typical corner). There was no time left to find why the pocket's branch came out late with the rule-based
estimates, so the flow of this record is kept behind ``TOP_ROUTE_REPAIR=1`` and the release is built with the
earlier settings. The repair after global routing therefore stays open.

Release 1.2: the only flow
--------------------------

Repair after global routing became the top's only flow in release 1.2, with the switch removed
(``runs/top_lean.rst``). The clock slew failure above was traced to the tree builder's leaves, which had
no bound on their span, and the pin budgets and skew are now set by a clock round in the ECO stage. The
cells that layout added, counted by ``scripts/count_added_cells.tcl`` (``make report-top``) on the final
databases of release 1.1, of the first run of the repair flow as default (``top_route_19``) and of the
release 1.2 flow (``top_route_32``), with cell area in um2:

================================== ==================== ==================== ====================
Cells                              Release 1.1          ``top_route_19``     ``top_route_32``
================================== ==================== ==================== ====================
Logic from synthesis, sized        34,867 (6,661.5)     34,665 (6,655.3)     34,641 (6,652.2)
Repeaters on partition nets        6,004 (579.6)        2,207 (190.5)        2,119 (173.6)
Repeaters on memory nets           6,614 (732.4)        344 (27.8)           332 (27.3)
Repeaters on port nets             260 (21.9)           42 (2.4)             110 (5.8)
Repeaters on the top's own nets    10,104 (873.8)       3,413 (253.9)        3,340 (242.9)
Hold buffers                       5,883 (451.3)        3,936 (318.2)        1,098 (86.5)
Clock buffers                      978 (156.6)          945 (152.7)          1,314 (183.9)
Port cells                         288 (29.4)           342 (31.3)           342 (31.0)
All                                64,998 (9,506.5)     45,894 (7,632.1)     43,296 (7,403.2)
================================== ==================== ==================== ====================

The counts differ in kind from the table above, which split placement from routing and counted the
logic apart: here a repeater is any buffer or inverter that layout added on a signal net, sorted by what
its net tree reaches, and every other cell that synthesis gave counts as logic, at its final size.
The hold buffers fell most, because the top's scan chains are now stitched again by clock leaf once the
tree stands; the clock buffers rose with the bound on the leaves' span.
