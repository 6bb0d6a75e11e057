The lean flow of the top
========================

Release 1.1 (commit ``30810d6``) routed the top with 64,998 cells and 9,506.5 um2 of cell area and ran no
repair after global routing. The flow with repair after global routing (``TOP_ROUTE_REPAIR=1``,
``top_route_18``) routed it with 45,894 cells, but sign-off failed its clock slew, and ``pred_valid`` came out
4.1 ps inside its pin budget. This record covers the work that made that flow the top's only flow. The RTL,
the partition and both outlines are unchanged. Every run restarts from the stage that changed, with 8
threads, on the partition of the release build. Runs are named as in ``runs.csv``.

Start
-----

``top_route_19`` is the repair flow made the default (commit ``0c20b18``'s settings without its new steps).
It reproduced ``top_route_18`` exactly: 45,894 cells, 7,632.1 um2, flat skew 91.6 ps, ``pred_valid``
573.9 ps and ``cmd_ready`` 616.3 ps from the clock pin. ``scripts/report_gated_clocks.tcl`` times the
routed top at the typical corner and lists each leaf behind a clock gate. It reads the merge output FIFO's
leaf at 62.7 ps, where sign-off's own extraction read 65.2 ps.

The spread clock leaf
---------------------

The leaf ``clknet_leaf_3__13330_`` under ``u_front.u_merge.u_out_fifo.g_slot[2].u_gate`` held 17 pins over
x = 302.6 to 384.3 um in the database of the tree step, before any repair or routing. The same span stood
after global and detailed routing, so the builder itself had gathered registers that placement spread out.
Placement pulls the output FIFO's registers towards the pocket at the east end, where the FIFO's data
leaves, while the gate stands at x = 350. Neither the gate's placement nor a gated net's treatment in the
builder caused it: the builder fills a leaf up to its fanout and slew aims with no bound on the leaf's span.
The arbiter entry's leaf that failed in ``top_route_12`` (82.0 ps) belonged to the earlier flow and was not
traced again.

The builder now gets ``-sink_clustering_max_diameter 45`` (``CTS_CLUSTER_DIAMETER``, through
``tools/pnr_cts.tcl``). A bound of 30 um (``top_route_20``) left the worst gated leaf at 47.7 ps with 872
gated leaves, and 45 um at 49.4 ps with 814 (``top_route_22``); the looser bound was kept. The gated leaves with the worst slew and the widest span, before (``top_route_19``)
and after (``top_route_32``), at the typical corner (span: both extents of the box over the leaf's driver and
sinks, added):

============================================================== ====== ======== =====
Before: gate, leaf                                             Slew   Span     Sinks
============================================================== ====== ======== =====
``u_merge.u_out_fifo.g_slot[2]``, ``leaf_3__13330``            62.7   106.8    16
``u_completion_queue.g_slot[11]``, ``0__13344``                51.9   60.6     55
``u_completion_queue.g_slot[10]``, ``0__13343``                51.1   62.9     55
``u_dispatch.g_blk[0].u_window_gate``, ``leaf_2__13360``       50.4   125.4    28
``u_merge.u_out_fifo.g_slot[3]``, ``leaf_2__13331``            50.2   69.2     28
``u_dispatch.g_blk[1].u_window_gate``, ``leaf_1__13363``       39.3   120.6    11
============================================================== ====== ======== =====

============================================================== ====== ======== =====
After: gate, leaf                                              Slew   Span     Sinks
============================================================== ====== ======== =====
``u_merge.g_input[3].u_fifo.g_slot[1]``, ``leaf_0__13356``     49.2   14.0     33
``u_merge.g_input[3].u_fifo.g_slot[0]``, ``leaf_0__13355``     48.7   14.2     33
``u_merge.g_input[0].u_fifo.g_slot[1]``, ``leaf_0__13350``     48.7   13.1     33
``u_dispatch.g_blk[0].u_window_gate``, ``leaf_7__13360``       35.1   79.8     6
``u_parser.g_payload[5]``, ``leaf_0__13382``                   43.9   57.3     20
============================================================== ====== ======== =====

Slews are in ps and spans in um. The top has 173 clock gates, with 432 gated leaves before and 814 after.
No gated leaf is over 55 ps after, against one before. The widest span after is a leaf of six sinks whose
driver stands apart from them; the builder's bound counts the sinks alone.

Where the skew and the pin budgets go
-------------------------------------

On ``top_route_19`` the flat run at the slow corner put the top's registers at 442.3 to 533.9 ps, the pocket
at 443.0 ps and the partitions' registers at 482.0 to 523.5 ps. The latest were the merge output FIFO's
slot 2, the parser's payload row 7 and the dispatcher's taps, all behind clock gates. With the leaves bounded
(``top_route_20``) the latest became the L2's data banks 2 and 6, one tag array, the output FIFO's slot 3
and 45 ungated registers, among them the core reset synchronizer. ``pred_valid`` takes 81.6 ps from its register's clock pin to its output and 49.3 ps through
its gate and port buffer, so with the pocket aimed 78 ps before the latest register, the sum of skew and
``pred_valid`` is fixed by the latest register plus 131 ps. Both margins could only come from clocking the
latest registers earlier and setting the pocket by its budgets. What was tried, in order:

- ``top_route_20``: the clock root. The clock pin stands at the south-west corner (the architecture's
  floorplan), 165 um along the south edge from the tree's first buffer, under ``u_interp0``. A script moved
  that buffer to the pin and sized it up, but legalization put it back beside the partition, and the root
  arrival stayed at 86 ps. Not kept.
- ``top_route_22``: the memories' clock. Each memory clock buffer hangs on the net above the nearest register
  leaf, and its wire to the macro pin loaded that net's driver, which the builder had sized without it (a
  BUFx4 with ten loads took 80 ps). That driver is now sized to a BUFx12 (``MEMORY_PARENT_BUFFER``), and the
  L2 banks and tag arrays no longer are the latest. Standing the memory buffer beside the leaf instead
  (``top_route_21``) left 27 router markers and was not kept.
- ``top_route_24``: ``CTS_SLEW_LIMIT`` 55 instead of 70 made the tree deeper, ``u_interp3``'s registers came
  58 ps after ``u_interp0``'s and flat skew read 114.1 ps. Not kept.
- ``top_route_25`` and ``top_route_26``: balancing the partitions' clock pins. Repeated branches aimed at the
  earliest pin arrival missed their aims by up to 40 ps and loaded the trunk; a buffer beside each pin
  sharpened the pins' edges but made every partition about 20 ps later (flat skew 97.8 ps, ``pred_valid``
  578.3 ps). Neither was kept; the clock round below balances the partitions with the rest, and their first
  registers now lie within 13.5 ps of each other (57 ps in release 1.1). A partition tree with less than its
  206 ps of insertion was not tried, since the partition's registers were no longer the latest once the tree
  was trimmed, and the partition stays as signed off.
- ``top_route_27`` to ``top_route_32``: the clock round of the ECO stage (``flow/eco_clock.tcl`` with
  ``flow/clock_trim.tcl``), on the routed layout's own extraction at the slow corner. It reads how far the
  prediction outputs and ``cmd_ready`` arrive from their pin budgets less 9 ps, and from that the earliest the
  pocket may be clocked. It then sizes up tree buffers above every register, memory and partition that is
  clocked more than 88 ps after that point, those above the most late ones first, keeping a larger cell only
  where the summed lateness falls and the latest arrival does not rise. A partition counts at its pin plus
  236 ps, its latest register in flat timing. Last it resizes the pocket's branch, one buffer or all its leaf
  buffers together, until the outputs sit just inside their budgets, and trims once more without touching the
  pocket's path. Legalizing its larger cells and routing them again moved the pocket by up to 9 ps
  (``top_route_31``: ``pred_valid`` 575.6 ps in flat timing where the round had read 567.4 ps), so the round
  runs twice, the second time on the first one's routed layout. In ``top_route_32`` the two rounds sized the
  trunk buffers ``clkbuf_2_0_0`` and ``clkbuf_3_0__f`` to BUFx16f, the pocket's three leaf buffers to BUFx16f
  and one of its repeaters down to BUFx8: the latest register went from 535.9 to 523.9 ps, and the
  partitions' registers lie at 470.7 to 521.8 ps.
  The first version (``top_route_27``) aimed at a fixed arrival and also sped up the pocket through the
  shared trunk, which left flat skew at 100.4 ps and the prediction outputs' hold 17.5 ps short in flat
  timing. The second (``top_route_28``) set the pocket's mean arrival from the outputs' measured delay and
  left ``pred_valid`` at 573.5 ps, since flat timing read the pocket 4 ps later than the round and a slower
  leaf edge lengthens the registers' clock to output. In ``top_route_29`` the outputs' own arrivals became
  the round's measure; sizing the pocket's leaf buffers one by one left their edges unequal and the pocket's
  first register 12 ps before its mean (flat skew 102.9 ps), so the leaves are now sized together and the
  last trim counts from the pocket's first register. That version gave flat skew 89.0 ps and ``pred_valid``
  572.2 ps, and sign-off's slack, clocks and electrical checks passed on it.

Other changes
-------------

- The top's own scan chains are stitched again by clock leaf once the tree stands (``flow/scan_restitch.tcl``).
  Stitched by location before the tree, one hop in two or three joined flops on different leaves, and hold
  repair put 3,681 of its 4,621 buffers on the shift paths (``top_route_22``). Now 10,667 of 11,567 hops stay on
  one leaf, and the layout holds 1,098 hold buffers. The chains keep their ports, clocks and lengths and each
  its last flop; the floorplan check traces all four on the routed database, and the scan shift check passes
  all 20 chains.
- The first version of that step also moved each chain's end to the new last flop, by rewiring the first
  cell on the way to the scan output. That way shared cells with functional logic: ``scan_out[0]`` was reached
  through the inverter that also gives ``u_fill_fifo.fill_data[88]``'s true output to the logic, and
  ``scan_out[1]`` through a buffer with three loads. The rewired layouts (``top_route_23`` to ``top_route_30``)
  computed wrong samples: sign-off's workload run on the final netlist (power, and gatesim on a copy of the
  configuration in ``build/checks/wl``) failed at output beat 8 with ``038702a902ea0209`` for
  ``039a02a2038b0214``, where ``top_route_19``'s layout passed. The step now keeps each chain's last flop and
  leaves its way to the port alone, and ``top_route_31`` passes the same run. The timing figures of the
  faulty layouts are kept in the table of runs; their netlists are not usable.
- The route ends by mending its last markers (``flow/route_finish.tcl``, ``tools/pnr_route.tcl``). Runs ended
  with 14 to 27 spacing markers on M4 at the east tag array's pins, on write data nets that run to both tag
  arrays. ``finish_route`` alone left them; routing the three to six nets that they name again cleared them
  each time.

- The ECO's setup round first mends slew and load limits on signal nets. In ``top_route_30`` global routing
  sent a net of four pins within 25 um (``_04949_``, from a parser payload register) 242 um round the crowded
  mouth of the east channel, up to the die's north edge and back, and sign-off's electrical check failed five
  pins at up to 512 ps of slew at the slow corner. ``repair_design`` in the setup round buffered it, with two
  cells added and four nets routed again.

Cells
-----

Counted by ``scripts/count_added_cells.tcl`` on each final database (``make report-top``); the totals equal
sign-off's placed cells and cell area. A repeater counts with the partitions where its net tree reaches a
partition pin, else with the memories, else with the ports.

================================== ==================== ==================== ====================
Cells (cell area in um2)           Release 1.1          ``top_route_19``     ``top_route_32``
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

Results
-------

=============================================== ============ ================= =================
Figure                                          Release 1.1  ``top_route_19``  ``top_route_32``
=============================================== ============ ================= =================
Flat setup between registers, slow (ps)         7.5          26.8              46.0
Flat skew over every level, slow (ps, 95)       98.4         91.6              84.5
``pred_valid`` from the clock pin (ps, 573)     558.3        573.9             570.3
``cmd_ready`` from the clock pin (ps, 623)      596.2        616.3             614.7
Worst gated leaf slew, typical (ps, 60)         (pass)       62.7              49.2
=============================================== ============ ================= =================

The targets in brackets are 5 ps inside the specification's limits. The whole sign-off of both levels is the
release run (``runs/release_1_2.rst``).

Not checked
-----------

The clock round's figure for a partition (its pin plus 236 ps) is one number for all four; flat timing read
230 to 236 ps behind the pins, depending on the pins' edges. The flat timing run counts port paths from the
mean over every level, where sign-off counts from its own mean: flat timing read the prediction outputs'
hold 3.4 ps short at the fast corner on ``top_route_32``, and it judges only paths between registers.
