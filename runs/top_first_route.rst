First routing of the top
========================

The top was taken through the clock tree, routing, fill and GDS with the
routed partition's views. The tree builder balances the partitions' clock
pins by the insertion delay that their views give, so the trunk reaches them
about 250 ps before the top's own registers. The memories are hung on the
register tree as in the partition.

Cause and fix
-------------

After the tree, global routing repair stopped with 292 failing endpoints
(-211 ps, -49,445 ps in all). None was a real path:

- ``core_rst_n`` to ``u_bridge_fabric_rst_sync.stage1`` missed its 1111 ps
  bound by 210 ps. The reset pins' input delays counted from the mean clock
  arrival, so their reference pin added the tree's 540 ps to a bound that
  ignores clock latency. They now count from the clock edge at the pin.
- ``scan_en`` into every ``fabric_clk`` register (``SE`` pins, -192 ps): the
  bound on crossings from ``core_clk`` is more specific than the flow's
  nine-cycle path on ``scan_en``. The flow file now gives it 9999 ps there.

Detailed routing then left two M4 spacing markers at the tag arrays, which
abutted the south bank row::

    violation type: Metal Spacing
        srcs: net:_11651_ inst:u_l2.u_xbar.g_bank\[1\].u_bank.u_macro
        bbox = (218.3800, 85.1040) - (218.4640, 85.1520) on Layer M4

The register files' lowest M4 pin lies 48 nm above their edge, so its wire
runs closer to the bank than M4 spacing allows. A routing blockage along the
edge shut that pin in (DRT-0073), so the register files now sit 0.54 um above
the bank row instead, with no cells in the gap.

================================ ============ ============
Run                              Before       After
================================ ============ ============
Failing endpoints at global route 292          0
Worst slack at global route (ps) -211.1       met
Router markers                   2            0
================================ ============ ============

A run with 25 ps of hold margin, to cover input ports in flat timing, took
9,100 hold buffers against 5,500 with 10 ps, and was dropped: flat timing
now judges only paths between registers, and sign-off judges the ports.

Results
-------

On the committed RTL both levels route with no marker, the top in about two
minutes from floorplan to GDS. Flat timing of the routed levels, with the partitions' own
netlists and parasitics:

================================ ============== ============== =======
Figure                           slow           fast           limit
================================ ============== ============== =======
Setup, registers (ps)            40.1           446.2          0
Hold, registers (ps)             26.5           7.6            0
Boundary setup into, out of (ps) 175.6, 164.5   636.0, 640.6   0
core_clk insertion (ps)          538.1          305.2          590
core_clk skew (ps)               71.3           35.7           100
pred_* from the clock pin (ps)   874.5          497.6          578
================================ ============== ============== =======

The prediction outputs miss the pin-referenced 578 ps at the slow corner:
519 ps of insertion, 63 ps clock to output and 293 ps of wire. The merge's
output registers sit at the west end of the channel between the east
partitions, which holds no cells, about 157 um from the pins. Insertion
alone is within 60 ps of the budget, so this figure cannot be met while the
top's registers are padded to the partitions' insertion delay.

The flat timing script failed, as it must, on a missing partition SPEF
(``FAIL no file ...``) and on an insertion limit lowered to 250 ps.
