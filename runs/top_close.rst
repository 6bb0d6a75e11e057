Closing the top on the final RTL
================================

The release layout of the top (commit 3cfb5bc) failed sign-off on one setup endpoint (-2.2 ps), on 20 V6
spacing markers in its power grid, and the project's flat timing on the same path (-23.7 ps) and on a scan
input of the parser (-0.4 ps of hold). Three changes to the flow close it. The RTL, the partition and both
outlines are unchanged. All runs below were made at 8 threads on one machine, and the flow gave the same
layout again when it was repeated from the floorplan.

Power grid
----------

The router's report named the 32 cuts behind the markers, all on VSS and all at the channel between the east
partitions::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (312.8940, 114.8890) - (312.9260, 114.8970) on Layer V6

Each of the eight M7 straps of the core grid that cross that channel met the channel's VSS M6 strap
(114.849 to 115.137 um) with the usual 3 x 2 array of cuts, and then with two more 1 x 2 arrays on the
strap's lowest and highest 48 nm, 8 nm from the first array's cuts. The partitions' macro grid, drawn over
the outline of each mirrored east partition, carried its own straps 1.92 um past the partition's edge into
the channel, and the extra arrays came with it. The west channel, beside partitions that are not mirrored,
had none.

The partitions' grid now spans their supply pins (``-grid_over_pg_pins``). A trial of both grids on the same
floorplan showed that this removes exactly the 32 cuts and, past each partition's last supply pin, 1,512 of
the 343,903 V7 cuts. Nothing else in the grid changed. The router then reported no marker, and sign-off's
drc passed. Note that sign-off's deck runs on a draw of 231 of the die's 1,152 windows.

ECO stage
---------

The flow now ends with an ECO stage (``flow/eco.tcl``, run by ``route-top``). Each round is a session with one
corner, the flow's layout constraints (scan_en free, and the prediction port's budget from the clock pin),
the flow's cell choice and parasitics that it extracts itself. The setup round, at the slow corner, may only
size cells, swap their threshold or swap pins, with 5 ps in hand. The hold round, at the fast corner, adds
delay buffers with 3 ps in hand. The changed cells are legalized with every other cell locked, their nets
are routed again, and the layout is finished as the flow variant ``eco``. A round with nothing under its
margin keeps the layout.

The hold round leaves the ports to sign-off. Port budgets count from the mean clock arrival of the layout's
registers. In the top's own session the partitions are timing views, so the mean is that of the top's
registers alone, and the first trial read the ``pred_data`` outputs 14.1 ps short of hold and added 686
buffers to them. Sign-off, which takes the mean over every register, reads them with margin. The round
therefore repairs paths between registers only.

Port pocket
-----------

With the grid and the ECO, flat timing still failed on skew::

    flat: core_clk over every level, insertion at most 525.6 ps (limit 590), skew 101.8 ps (limit 100)

The earliest registers were the port pocket's (423.8 ps), whose branch is aimed on the placement's
estimates. The latest were one L2 miss entry's (525.6 ps). The routed layout had moved the latest register
16.8 ps further from the pocket than the aim of 85 ps. The aim is now 78 ps. The branch's tap is chosen
among discrete tree nets, so the pocket moved by only 1.8 ps, but with the new aim the latest register fell
to 522.8 ps and the skew to 98.4 ps.

Results
-------

=========================================== ================== ==================
Figure                                      Release (3cfb5bc)  Final flow
=========================================== ================== ==================
Sign-off setup slack, slow corner           -2.2 ps            +21.4 ps
Sign-off hold slack, fast corner            +1.1 ps            +5.2 ps
Sign-off DRC                                20 V6 markers      0
Flat setup between registers, slow          -23.7 ps           +7.5 ps
Flat hold between registers, fast           -0.4 ps            +8.0 ps
Flat skew, slow                             88.4 ps            98.4 ps
``pred_valid`` from the clock pin           564.8 ps           558.3 ps
``cmd_ready`` from the clock pin            578.5 ps           596.2 ps
Static drop                                 1.55%              1.55%
Placed and routed cells                     64,310             64,998
=========================================== ================== ==================

The ECO's setup round read -1.3 ps before and +7.5 ps after, with five cells changed and 17 nets routed
again. The hold round found +8.6 ps between registers and kept the layout. The whole sign-off of the top on
this layout (``build/signoff/tullow_mc``) passed 28 checks. It failed ``record`` on the cell area (9,506.5
against 9,151.7 um2), and the throughput goal stays open. The partition's whole sign-off on the same build
gives SIGNOFF PASS. The final figures of both levels come from the clean checkout in ``runs/release.rst``.

Repair after global routing
---------------------------

The same flow with ``TOP_ROUTE_REPAIR=1`` (repair after global routing, rule estimates from the tree on,
10 ps of hold in hand) was run beside it. Flat timing passes there, with more setup in hand and fewer cells,
but the pocket is close to its budget and sign-off fails clock slew at two registers:

=========================================== ================== ==================
Figure                                      Default            TOP_ROUTE_REPAIR=1
=========================================== ================== ==================
Placed and routed cells                     64,998             45,911
Flat setup between registers, slow          +7.5 ps            +26.8 ps
Flat skew, slow                             98.4 ps            91.6 ps
``pred_valid`` from the clock pin           558.3 ps           573.9 ps (578)
``cmd_ready`` from the clock pin            596.2 ps           616.3 ps (628)
Sign-off clocks                             pass               fail
=========================================== ================== ==================

::

    fail slew/func/TT: 65.172 ps (at most 60), u_front.u_merge.u_out_fifo.g_slot[2].slot_word[54]$_DFF_P_/CLK; 2 of 11587 pins over

The failing leaf net belongs to the merge's output FIFO behind its clock gate. Its 16 registers spread over
82 um, from the east channel to the pocket, and its wire is 118.6 um long, where the default flow's leaf of
that gate holds 30 registers within 8 um. The pocket stands 443.0 ps from the clock pin, as aimed, but the
whole tree is about 11 ps later than in the default flow. Setup (+43.4 ps), hold (+6.1 ps), drc and the
rest of that sign-off passed, apart from ``record`` and the open goal. ``levels`` failed and the power figure
(117.4 mW) leaves out the partitions, because that trial borrowed the partition's sign-off report from the
default build instead of judging its own partition GDS. The default flow therefore stays without repair after
global routing, and its last violations are closed by the ECO stage.

Not checked
-----------

The repair-flow layout was not finished, and the cause of its spread leaf was not traced beyond the
placement of those registers.
