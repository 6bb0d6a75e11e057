Setup ECO of the routed top
===========================

The release layout of the top (commit 3cfb5bc) missed setup at one endpoint in
its sign-off, at the slow corner of the functional mode::

    fail setup/func/SS: -0.002181 ns (at least 0), u_front.u_dispatch.phase[0]$_DFFE_PP_/QN to
    u_front.u_dispatch.u_coef_table.u_macro/wd_in[61]; 1 of 26741 endpoints miss

This record covers the ECO that closes it on a copy of the release build. The
release layout itself was not changed.

Cause
-----

The path runs from the dispatcher's phase register through the shared select
tree of the coefficient table's write data, seven buffers deep with 8 to 15
loads each, then through an OA332, an AND4 and an AND3 gate, three buffers and
an inverter. It ends at the table's
``wd_in[61]`` with the memory's 50 ps setup and the 10% derate of the
typical-only memory view. The release flow repairs nothing after global
routing, and the sign-off's extraction put the routed path 2.2 ps short. The
same path read -2.3 ps with the sign-off's slow parasitics in the router's
timer, and -23.7 ps with the flow's final SPEF, which is the more pessimistic
of the two on this path.

ECO
---

``make eco-top`` runs ``flow/eco.tcl`` on ``6_final.odb`` with the slow
corner, the functional constraints and the parasitics of ``ECO_SPEF`` (the
sign-off's slow corner by default). The round follows the usual order:
the fill is removed, an incremental global route is opened, setup is
repaired, the changed cells are legalized with every other cell locked, the
wires of nets on changed or moved cells are destroyed, and the route is
closed and routed in detail. Fill and supply connections follow. Setup
repair may only size, swap thresholds and swap pins, with 5 ps in hand
(``ECO_SETUP_MARGIN``), so no cell is added or removed and the clock tree
stays as routed. The result is written as ``6_1_fill.odb`` of the flow
variant ``eco`` and finished by the flow's final report and GDS merge, and
its DEF, GDS, netlist and SPEF replace those of ``route-top`` in
``build/tullow_mc/final``.

The run was::

    make eco-top ECO_SPEF=<release build>/signoff/tullow_mc/parasitics/SS.spef THREADS=4

It changed one cell, moved none and routed 8 nets again::

    eco: before, worst setup slack -2.3 ps, TNS -2.3 ps
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco:   _39578_ OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
    eco: 8 nets to route again
    eco: after, worst setup slack 12.6 ps on the parasitics read before

The LVT cell has the RVT cell's footprint and pins, so the new wires differ
from the old only where the router chose again. Detailed routing left the
same 32 cut-spacing markers on the power grid's V6 vias as the release's
route (the reports are identical). The netlist differs from the release's in
that one cell.

Results
-------

Sign-off ran on the ECO layout with ``--only slack,electrical,clocks,routing``
(``build/signoff/eco_1``).

============================================ ============ ============
Figure                                       Release      ECO
============================================ ============ ============
Sign-off setup, failing path, SS (ps)        -2.2         16.9
Sign-off worst setup, SS (ps)                -2.2         13.5
Sign-off worst hold, FF (ps)                 1.1          1.1
Sign-off slack                               fail         pass
Sign-off electrical                          pass         pass
Sign-off clocks                              pass         pass
Sign-off routing                             pass         pass
Flat setup, failing path, slow (ps)          -23.7        -4.3
Flat hold, scan shift, fast (ps)             -0.35        -0.35
``make flat-timing``                         fail         fail
============================================ ============ ============

The release's figures come from its whole sign-off run, and its flat timing
was run on its final netlist and SPEF with the same target. Both sign-off
runs read the same worst hold and the same setup at the typical and fast
corners.

Flat timing still fails, for two reasons. It reads the top's parasitics
from the flow's final SPEF, which puts the ECO's path at -4.3 ps where the
sign-off's extraction reads +16.9 ps, so the ECO was aimed at the wrong
parasitics for this check. A second round with ``ECO_SPEF`` set to the flow's
SPEF would size the path further. A trial of that round on the release
layout, outside the build, changed six cells on the path (five threshold swaps
and one smaller cell), routed 22 nets again and read 7.1 ps on the flow's
parasitics afterwards. It was not finished, signed off or kept. The hold of -0.35 ps at the fast corner in
both modes, on the scan input of ``u_front.u_parser.g_payload[5].row_word[6]``,
is the release's own. The ECO times the slow corner only and does not touch
it, and sign-off reads at least 1.1 ps of hold on its own parasitics.

Not checked
-----------

Only the four sign-off checks above ran on the ECO layout. DRC, LVS, power,
IR drop, equivalence and the gate-level runs were not repeated, although the
netlist changed in one cell's threshold only. The corner parasitics and the
top's timing views (``spef-top``, ``views-top``) are still extracted from the
base variant's database, so the hand-off was not rebuilt.

The release's whole sign-off also failed drc on rule V6.S.1-2-3 (20 markers
from (312.91, 114.89) on). These are the power grid's V6 vias, at the same
places as the 32 cut-spacing markers that the router reports on VSS both in
the release route and after the ECO. The ECO does not change the grid, so that
failure stands.
