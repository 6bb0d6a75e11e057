First placement of the partition
================================

The partition was placed through global placement at 54% utilization on a
154.8 x 103.1 um core, with scan flops swapped in after the floorplan and four
chains stitched by location after a first global placement.

Placed timing at the slow corner, with 5% derates, 33 ps of setup
uncertainty, scan flops and clock gates, met on the first run::

    worst slack max 48.9
    worst slack min 23.4
    placed: 33053 cells, 4 macros

The worst paths end in the filters' adder trees (``u_vfilter.partial``,
``u_hfilter.partial`` and ``u_hfilter.product``), about 1000 ps from the
clock edge.

Cause and fix
-------------

The floorplan check then reported chain 1 broken after 1,639 flops. The
chain was intact: repair had put a ``CKINVDCx20`` inverter on a flop output
that also feeds the next scan input, and the check followed only buffers and
inverters named ``BUF``, ``INV`` and ``HB``. The check now follows ``CKINV``
cells too, and all four chains close.

============================== ======= =======
Check item                     Before  After
============================== ======= =======
chains ending at scan_out      3 of 4  4 of 4
scan flops on chains           8,382   8,991
============================== ======= =======

Global routing of the placed partition converges with no overflow and 24%
of the tracks used (M4 34%, M6 29%). The tightest spot is the logic column
west of the L1 banks at mid height, where both west-facing banks bring their
pins. Clock tree, routing and sign-off have not been run.
