First routing of the partition
==============================

The placed partition was taken through the clock tree, global and detailed
routing, fill and GDS, with repair at the slow and the fast corner. The tree
is built of LVT buffers with clock wires estimated on M5, its skew bounded to
40 ps, and the port budgets are read again once it stands.

Cause and fix
-------------

In the first run the four L1 banks were taken off the tree before it was
built, as the tree builder otherwise gives macros a tree of their own, and
were then hung on the nearest register leaf. That leaf lay 25 to 69 um from
each bank's clock pin, and the long wire made the banks late::

    network latency u_l1_ctrl.tile_x[5]$_DFFE_PP_/CLK      118.08 (fast, early)
    network latency u_l1_banks.g_bank[0].u_sram.u_macro/clk 375.82 (slow, late)

against 255 ps at the registers. Data into the banks then needed hold
buffers, and repair after the tree put in 2,519 of them. Each bank now gets
a BUFx8 beside its clock pin, driven from the net above that leaf, so the
bank is clocked with the registers (its pin arrives at 209 to 241 ps at the
slow corner, the registers at 176 to 248 ps).

================================ =============== ===============
After the clock tree             Bank on a leaf  Bank on its own
                                                 buffer
================================ =============== ===============
Hold buffers at the tree         2,519           1,420
Setup slack (ps)                 20.5            35.5
Hold slack (ps)                  10.0            10.0
================================ =============== ===============

Results
-------

The tree reaches the registers in 235 to 255 ps at the slow corner (19 ps
of skew, largest slew 70 ps). Global routing ends with 3 tracks of overflow
on 3 edges and detailed routing with no marker. From floorplan to GDS the partition takes
about a minute on eight threads.

The timing views of the routed partition, each corner in a session of its
own and without the ports' driving cell, read 18.5 ps of setup slack at the
slow corner. Their hold figures (down to -26 ps) come from the scan enable,
which the views leave free at the functional period; the modes hold it
constant.

The sign-off run of this layout is in the record of the first sign-off.
