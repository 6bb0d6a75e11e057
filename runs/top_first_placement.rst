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

The RTL changed between the two runs too. In ``top_place_4`` one path is
left, from ``u_front.u_dispatch.list`` to
``u_front.u_dispatch.g_blk[1].last_y[11]``, 1220 ps long. Half of it is a
chain of wire buffers, because the block register of partition 1 sits by that
partition's port edge in the northwest while its logic sits in the dispatcher
on the east side. It needs a register stage in the RTL, not a setting.

Global routing leaves 330 tracks of overflow, 0.1% of the die, all in the
centre strip. The tightest spot is the logic region under the north L2 bank
row, near the tag arrays. Clock tree, routing and sign-off have not been run.
