First placement of the top
==========================

The top was placed through global placement with the four partitions as
blocks, using each partition's abstract from its placed database. The
abstract's timing is therefore an estimate.

Cause and fix
-------------

The first run stopped in detailed placement::

    [WARNING DPL-9532] 251 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The strips between the partitions and the core edge, and the channel
between stacked partitions, were blocked, but their rows stayed, and tap
insertion put taps on them. Those areas now lose their rows before taps are
inserted, so they hold no cell at all.

The floorplan check then failed the channel between stacked partitions at
12.01 um: placement on the row grid moved the north partition by 0.01 um.
The stack gap is now 11.88 um, 44 rows.

The placed timing was led by ``scan_en`` into the partitions (-178.7 ps),
which the flow timed at 1111 ps because it leaves ``scan_en`` free. In
sign-off ``scan_en`` is constant in func and shifts at 10 ns, so the flow now
gives its paths nine cycles.

================================ ============ ============ ============
Run                              WNS (ps)     TNS (ps)     Hold (ps)
================================ ============ ============ ============
top_place_3, scan_en at 1111 ps  -178.7       -1878.6      16.3
top_place_4, scan_en at 9 cycles -182.4       -182.4       20.3
================================ ============ ============ ============

The RTL changed between the two runs too. In ``top_place_4`` one path was
left, from ``u_front.u_dispatch.list`` to
``u_front.u_dispatch.g_blk[1].last_y[11]``, 1220 ps long. Half of it is a
chain of wire buffers, because the block register of partition 1 sits by that
partition's port edge in the northwest while its logic sits in the dispatcher
on the east side. It needs a register stage in the RTL, not a setting. With
the next RTL, which changed the dispatcher's block registers, the path met.

With the next RTL the top's own cells shrank, and so did the core. The fill
FIFO halves, centred in the band between the bank rows, then stood 14.6 um
from each row, too wide for a channel and too narrow for logic, and the
floorplan check failed them. The memories in the band are now placed by the
same rule that the check applies: centred where both gaps reach 15 um, else
on the south row, else under a channel of 11.88 um that is kept free of
cells. The check passes, and setup slack at placement fell from 38.9 ps to
4.5 ps, because the FIFO halves moved down against the south row.

In ``top_place_6`` the latest paths end in the L2 request arbiter
(``u_l2.u_ctrl.u_arb.boundary_tile``, 4.5 ps) and at the tag arrays' read
address (``u_l2.u_ctrl.u_tags_low.u_macro/raddr_in``, 27.2 ps), with ideal
clocks.

Global routing of ``top_place_4`` leaves 330 tracks of overflow, 0.1% of the die, all in the
centre strip. The tightest spot is the logic region under the north L2 bank
row, near the tag arrays. Clock tree, routing and sign-off have not been run.
