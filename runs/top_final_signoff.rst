Sign-off of the top at the RTL freeze
======================================

The top of commit f26a6b4, the frozen RTL, was rebuilt with the partition of
the same commit from a checkout in its own folder, from synthesis to GDS. It
took four changes to route it clean: no repair after global routing, a hold
margin of 20 ps after the tree, the tag arrays set on the M5 track grid, and
the new power grid. The whole sign-off run of that layout, with ``--record``,
gives the verdict below.

The verdict is SIGNOFF FAIL: 24 checks pass, drc, routing, slack, electrical,
lvs and power among them. ir failed only on its pending row, which the new
grid made stale and which is now removed. levels failed because the
partition's run was made in the first checkout and the top's in a second one
with a copy of the partition's build, so the top's folder holds no run of the
partition. gatesim and goals are open on the pending list.

Timing by stage
---------------

======================================== ============ ============ ============
Stage (slow setup, fast hold)            Setup (ps)   Hold (ps)    Cells
======================================== ============ ============ ============
Synthesis estimate, before repair        -2468.4                   31,583
Global placement, ideal clocks           -30.1        20.7         51,830
Clock tree                               45.6         19.1
Flat, routed, slow corner                6.6
======================================== ============ ============ ============

Synthesis reads the L2's ``t2_set`` to the tag arrays' ``wmask_in`` as the
worst path, 2468 ps short, but 2321 ps of it is one gate that drives all 64
mask pins before any buffering. At 87be501 the same estimate read -2467.5 ps
with the same 1175 ps of logic, and that layout met timing. After placement
the mask path has 23.6 ps in hand, and the worst paths run from the L2
arbiter's ``entry_line`` registers through the grant select to the tag arrays'
``raddr_in``::

    u_l2.u_ctrl.u_arb.entry_line[6]$_DFFE_PP_/CLK ... u_tags_low.u_macro/raddr_in[5]
    1058.1 arrival, 1028.0 required, -30.1 slack (VIOLATED)

The tree step repairs them, so no RTL change was needed for timing.

Cause and fix
-------------

The first routes of the new RTL stopped in global routing::

    [INFO RSZ-0038] Inserted 15582 buffers in 12781 nets.
    [ERROR GRT-0232] Routing congestion too high.

The repair after global routing buffered three times as many nets as at
87be501 (5,499 buffers in 3,687 nets), most of them for wire length, and the
strips between the west partitions and the bank rows overflowed. Flipping the
north partitions, so that their L2 ports face the band, moved the overflow to
the west strip and was dropped. That repair is now left out. The placement and
tree steps have repaired slew and timing by then. Hold then lost 7.5 ps in
routing and missed by 2.7 ps on two scan paths of the L2 arbiter, so the tree
step keeps a hold margin of 20 ps instead of 10.

Detailed routing then left about 700 M4 markers, all at the pin edges of the
two tag arrays, also with the grid of 87be501. Their pins are 24 nm squares on
the outer edges. At 87be501 each pin column lay 4 nm outside an M5 track; the
wider band now centres them elsewhere. The west array is set on the M5 track
grid and the east one 24 nm off it, which restores that alignment. The router
then ends with no marker.

The static drop at 87be501 was 3.92% on VDD and 4.15% on VSS. Taking the mesh
layers out of the solve (their resistance set near zero) took the worst VSS
drop from 2.25% to 0.67% on a grid with denser straps over the memories, so
most of the drop came from the bumps through M9 and M8. The grid was rebuilt
on the routed 87be501 layout and solved as sign-off does, one change at a
time:

============================================ ========= ========= =========
Grid on the 87be501 layout                   VDD (%)   VSS (%)   Kept
============================================ ========= ========= =========
As signed off (mesh 1.6 um every 10 um)      3.92      4.15
M7 straps every 10 um                        2.15      2.44      no
and M6, M7 over small memories               1.51      2.25      yes
and mesh of 2 um straps every 6 um           1.27      1.31      yes
the same with M7 every 20 um                 1.28      1.35      yes
without the straps over small memories       1.69      1.76      no
M6 over small memories every 2.16 um         1.28      1.49      yes
and no strap beyond their pin edges          1.28      1.35      yes
============================================ ========= ========= =========

The kept grid has M8 and M9 straps of 2 um, the deck's widest, every 6 um, M7
pairs every 20 um as before, and over the register files and the coefficient
table M5 every 1.08 um, M6 every 2.16 um and two M7 pairs, all ending at the
macros' pin edges. Each bump pad now covers two or three M9 straps of its rail.

Figures
-------

======================================== =========== =========== ============
Figure                                   87be501     f26a6b4     Limit
======================================== =========== =========== ============
Setup slack, slow corner (ps)            49.2        18.4        0
Hold slack, fast corner (ps)             2.8         2.2         0
Static drop, VDD and VSS (%)             3.92, 4.15  0.92, 0.98  1.75
Router markers                           0           0           0
Flat setup slack, slow corner (ps)                   6.6         0
Flat insertion, slow corner (ps)                     534.3       590
Flat skew, slow corner (ps)                          89.2        100
Prediction port from the clock pin (ps)  874.5       804.3       578
Die (um)                                 451.4 x     467.6 x
                                         226.8       234.9
======================================== =========== =========== ============

The drop figures are 6.4 mV on VDD and 6.9 mV on VSS, fed from the bumps. They
rest on assumed memory powers, so they are estimates, as are the timing
figures that touch the typical-only memory views.

The prediction port still misses its pin-referenced figure. Flat timing reads
804.3 ps from the clock pin to ``pred_data[19]`` at the slow corner (491.2
insertion, 87.1 clock to output, 226.1 wire) against 578 ps, and 477.7 ps at the
fast corner. The output registers were not moved to the east pins or given an
early clock in this round.

Not run
-------

The whole run before this one, on the layout with the M4 markers at the tag
arrays, was stopped after its slack and electrical checks (hold -2.7 ps on two
scan paths, slew over 320 ps at three pins), which led to the 20 ps hold
margin; the layout signed off here has no such miss. Neither level's whole run
was repeated after the pending list changed.

The top's whole run used the bench of f26a6b4. Gate-level runs from all ones
and from some random start states see a beat on the prediction port before the
first reset has acted; the bench of aee481d ignores such beats and passed the
partition's gate-level runs, but has not been run on the top. The bench file of
the checkout was swapped for that version for about 40 s while the mutants check
of this run was under way and then put back, so that check may have compiled
either version.

Flat timing and the scan shift simulations of both levels (``tests/scan/run.sh``,
4 and 20 chains) ran on this layout and pass, except the prediction port's
pin-referenced figure. ``make check-floorplan`` passes 23 of 23 at the partition
and 64 of 64 at the top. The four-state check was not run. Placing the ``pred_*``
and ``cmd_ready`` registers at the east pins with an early clock was not tried.
