First sign-off of the top
=========================

The routed top of commit 87be501, with the partition of the same commit,
went through the whole sign-off run, ``signoff run signoff/tullow_mc.toml``,
in 23 minutes, most of it in drc. The verdict was SIGNOFF FAIL: 22 checks
passed, and gatesim, structure, ir and drc failed.

======================================== =========== ============
Figure                                   Result      Limit
======================================== =========== ============
Setup slack, slow corner (ps)            50.2        0
Hold slack, fast corner (ps)             1.9         0
Clock latency, top registers (ps)        492         590
Clock skew, top registers (ps)           35.9        100
Port skew (ps)                           21.2
Clock slew at typical (ps)               48.1        60
Static drop, VDD and VSS (%)             6.8, 14.1   1.75
Power (mW)                               240.2
Router markers                           0           0
DRC markers (V6.S.1-2-3, M7.W.2)         4,871, 22   0
Placed cells, all levels                 58,233, 149,744
======================================== =========== ============

Cause and fix
-------------

The drop was worst in the centre strip, at the fill FIFO's register files
(98.5 mV on VSS) and along the north edge (47.7 mV on VDD). The grid joined
its M6 straps to the M8 mesh directly, but both layers run horizontally, so
vias fell only where an M8 strap lay over an M6 strap along its length: 24
stacks in the whole die. Those stacks also drew 1.6 um M7 pads, which broke
M7's 640 nm width limit, and bar cuts at 34 nm spacing, which broke V6's
45 nm::

    fail rule/V6.S.1-2-3: 4871 of 'Min. spacing between V6 : 45nm'
    fail rule/M7.W.2: 22 of 'Max. horizontal width of M7 : 640nm'

Upright M7 straps, a VDD and VSS pair of 0.544 um every 20 um, now join M6
to M8 in the core and over the partitions, with V6 cut at a 0.34 um pitch.

The 30 constant AXI outputs (line-aligned address bits, ARID, ARLEN, ARSIZE,
ARBURST, ARCACHE, ARPROT) and the unread ``axi_rid`` are fixed by the
specification and are now listed under ``[[allow]]``.

Every gate-level run stopped at the first clock edge on a partition
assertion, from a random start state before reset::

    %Error: mc_rotator.sv:443: Assertion failed in
    tb_tullow_mc.dut.u_u_interp2.u_rotator: row data arrived with the rotate stage full

Commit 861f4ba arms those assertions only after reset. It is not in this
layout, and the request FIFO's assertion in ``mc_axi_req_fifo.sv`` is not
armed yet, so gatesim stays on the pending list.

The check levels is open because the partition's run is open on gatesim,
and goals is open on the throughput figure.

The second run
--------------

With M7 straps the drop read 6.6% on VDD and 5.5% on VSS. With the mesh at
10 um and M5 straps at 1.08 um over the register files it reads 3.9% and
4.2%: 5 to 11 mV over plain logic, 15 to 24 mV over the L2 logic in the
band between the bank rows and 27 to 29 mV at the fill FIFO's register
files. The whole run of that layout, with ``--record``, passed 24 checks, drc
and structure among them (setup slack 49.2 ps, hold 2.8 ps), and failed
gatesim and ir. Its figures are in ``runs/signoff.csv``.

================================ ============ ============ ============
Static drop (%)                  First run    M7 straps    10 um mesh
================================ ============ ============ ============
VDD                              6.81         6.64         3.92
VSS                              14.07        5.48         4.15
================================ ============ ============ ============
