Tullow-MC integration notes
===========================

``tullow_mc`` is a hard block, and the chip places two instances of it, one beside each decode core. Each instance has
two asynchronous clocks, two asynchronous resets, a 64-bit command stream and a 64-bit prediction stream on its east
edge, a read-only AXI4 master on its north edge and 20 scan chains on its south edge. Its die is 475.20 x 238.68 um
and its core 473.04 x 236.52 um, of which the cells and macros of both levels use 51.9%. It holds four copies of the
partition ``mc_interp``, each 165.78 x 111.24 um. The ports and their behaviour are in the interface specification,
and the design behind them is in the specification.

``make handoff`` delivers release 4.0, built from commit ``0dc74e7`` (run record Release run 4.0). The block is not
signed off. The release run's sign-off of each level ends with these verdicts:

.. code-block:: text

   SIGNOFF PASS mc_interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tullow_mc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The one open item of sign-off is the throughput goal, at 3444 interpolated samples per kilocycle against 4000. Every
other check passed. Of the project's own checks, four-state, scan shift, flat timing, floorplan, Vt, the status
sampling check, power per sample and the reset sweep on both netlists passed, and the comparison of the hand-off SDC with
sign-off fails on one path of the top, from ``fabric_rst_n`` to ``axi_arvalid`` (section Hand-off views). Section
Estimates and open items lists what stays open.

The figures in these notes come from release run 4.0, commit ``0dc74e7``: its routed layouts, its hand-off views and
flat timing of its final netlists and parasitics. Each names the make target or script that gives it, so you can
refresh it from a new build. Where the release run did not record a figure, the notes name the target that prints it.

Pins
----

Every signal pin sits on an edge of the outline, on M4 or M6 on the east edge and on M5 or M7 on the north and south
edges. Positions are in um from the block's lower left corner, unmirrored. The pin placement step places each
interface within its region, and the pin map script lists where each pin landed.

.. list-table:: Pin map (regions of the pin placement step on the die of release 4.0; ``python3 scripts/pin_map.py build/handoff/tullow_mc/tullow_mc.lef`` lists every pin centre)
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Region
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - South
     - x = 1.0 to 4.0, the southwest corner
   * - Commands
     - ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_last``, ``cmd_ready``
     - East
     - y = 99.3 to 139.3, around mid height
   * - Prediction
     - ``pred_valid``, ``pred_data[63:0]``, ``pred_last``, ``pred_resp``, ``pred_ready``
     - East
     - y = 99.3 to 139.3, around mid height
   * - AXI read and address channels, fabric clock and reset
     - ``axi_*`` (``axi_rid[3:0]`` unread), ``fabric_clk``, ``fabric_rst_n``
     - North
     - x = 167.8 to 307.4, over the centre strip
   * - Scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - South
     - x = 167.8 to 307.4, over the centre strip
   * - Supplies
     - ``VDD``, ``VSS``
     - M9 straps over the whole block
     - Section Power

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 900 MHz (1.111 ns), 100 MHz in scan shift
     - The drop of the decode core's clock spine at the block's southwest corner
   * - ``fabric_clk``
     - 800 MHz (1.25 ns), down to 525 MHz, 100 MHz in scan shift
     - The clock of the interconnect port that the AXI master uses

The two clocks are asynchronous to each other, and the block needs no phase relation between them. Neither may be
divided or gated outside the block. With ``core_clk`` at 900 MHz, ``fabric_clk`` may run at any frequency from 525 to
800 MHz. The reset of the clock-crossing FIFOs needs each clock's period below 1.75 times the other's
(specification, section Resets), which holds down to 514 MHz, and the limit of 525 MHz leaves 2% of that condition
for clock jitter and spread-spectrum down-spread. Below about 700 MHz the AXI port cannot carry the reference data
for four samples a cycle, so the throughput falls with ``fabric_clk`` (specification, section Throughput).

The ``core_clk`` tree starts at the pin in the southwest corner and reaches the farthest partition and the L2 banks a
diagonal away. Inside the block every ``core_clk`` register must be reached within 590 ps of the pin, with at most
100 ps of skew over the top and its four partitions (the specification's limits). The port budgets of the SDC count
from the mean clock arrival at the top's registers, not from the pin, and that mean arrival is the one latency of
the block to assume at chip level. Balance your tree so that the ``core_clk`` pin is reached earlier than your own
registers by it. The Liberty views already carry each internal clock path in their arcs, so a chip timing run with
the views needs no latency of its own for the block.

.. list-table:: ``core_clk`` latency to assume at chip level (``make flat-timing``, line ``flat: core_clk reference``, release run 4.0, commit ``0dc74e7``)
   :header-rows: 1

   * - Corner
     - Slow
     - Fast
   * - Mean arrival over the top's registers
     - 461.7 ps
     - 280.4 ps

The mean arrival lies midway between the early and late arrival of each register, as sign-off counts it. It counts
from an ideal edge at the input of the ``BUFx4_ASAP7_75t_R`` that the SDC sets as the driver of the clock pin, and the
hand-off SDC counts its port budgets from the register whose arrival lies nearest it (section Hand-off views). In the
same run flat timing reads at most 521.7 ps of ``core_clk`` insertion and 91.9 ps of skew over every register of both
levels, the worst of both corners, with the late arrival taken as the insertion. ``make flat-timing`` prints the
``fabric_clk`` reference in the same way, and the comments of the delivered SDC give it too: 172.1 ps at the slow and
99.8 ps at the fast corner in release run 4.0.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. You may assert and release each one at any time,
in any order and with any overlap, because the block synchronizes both edges of each pin in its own domain. Each pin
must stay low for at least 20 ns (16 ``fabric_clk`` cycles at 800 MHz), alone or together, and both clocks must run
throughout, because either pin resets the clock-crossing FIFOs on both sides. The specification, section Resets,
derives that length. At power-up, with the pins low, ``cmd_ready`` and ``pred_valid`` are undefined at the first
three ``core_clk`` edges, so hold ``cmd_valid`` and ``pred_ready`` low until the fourth. ``axi_rready`` is undefined
at the first three ``fabric_clk`` edges in the same way, while the interconnect port is in reset with the pin.

The interconnect port of an instance must be reset together with that instance's ``fabric_rst_n``, and the reset
must drop every burst outstanding on the port. Every burst uses ID 0, so the block cannot tell old read data from new
after a reset of its AXI side alone. A core reset alone needs nothing from the interconnect, because the block
finishes and discards its outstanding bursts itself. After a core reset the coefficient sets, the mode and the
references must be written again. ``cmd_ready`` rises on the 132nd ``core_clk`` edge after the pin rises (the 133rd
when a synchronizer's first stage resolves late), so the first beat can be taken on the next edge.

Both reset pins are timed as asynchronous inputs, ``core_rst_n`` with 450 ps and ``fabric_rst_n`` with 200 ps of
input delay from its clock's edge at the pin, and every path from a pin is bounded to 1111 ps, with no hold check.
``fabric_rst_n`` also gates ``axi_arvalid`` through logic alone, so that the port is 0 at every edge of a reset,
power-up included. That path falls under the same bound, less the port's 650 ps output budget, which leaves it
228 ps inside the block, and the views carry it as a combinational arc. The pin is placed on the north edge with the
AXI pins. Drive it from a ``fabric_clk`` register within its input delay, so that ARVALID is 0 from the first edge
after the pin falls. In scan shift both pins are held at 1.

Port timing
-----------

The specification, section Timing budgets, gives the budgets, which count from the mean clock arrival above. Inputs
are assumed to be driven by ``BUFx4_ASAP7_75t_R`` and outputs to carry 10 fF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, ``func``
     - ``scan_shift``
   * - ``cmd_valid``, ``cmd_data``, ``cmd_last`` in, ``cmd_ready`` out
     - ``core_clk``
     - 450 ps
     - 4000 ps
   * - ``pred_ready`` in, ``pred_valid``, ``pred_data``, ``pred_last``, ``pred_resp`` out
     - ``core_clk``
     - 500 ps
     - 4000 ps
   * - ``axi_ar*``, ``axi_r*``
     - ``fabric_clk``
     - 650 ps
     - 4000 ps
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out (chain 3 on ``fabric_clk``)
     - ``core_clk``
     - 450 ps in, 500 ps out
     - 4000 ps

Seen from the pins, the Liberty views give each input's setup and hold and each output's clock-to-output delay,
referred to the clock edge at the pin. A negative setup time means that the data may arrive after the edge at the
pin, because the registers are clocked later. ``python3 scripts/pin_budgets.py`` lists these arcs for every port from
the ``func`` views of ``make handoff``, at the slow and the fast corner, with a 20 ps slew on the clock and data pins
and 10 fF on each output. Release run 4.0 did not record them.

The 69 output registers of ``pred_*`` and ``cmd_ready`` stand in a pocket of rows at the east end of the east channel,
beside their pins, on a branch of ``core_clk`` of their own. They are clocked early so that the block also meets a
budget referred to the clock pin, for a chip that times the prediction port from the pin rather than from the mean
arrival. From the edge at the pin, ``pred_*`` must then leave within 1111 - 500 - 33 = 578 ps and ``cmd_ready``
within 1111 - 450 - 33 = 628 ps.

The clock tree step aims the branch 78 ps before the latest register on the placement's estimates. The ECO stage then
sets it on the routed layout, in a clock round that runs twice. The round resizes the branch's buffers until the
outputs leave as late as both bounds allow, less 10 ps, and sizes up buffers of the rest of the tree until every
register, memory and partition is clocked within 88 ps of the pocket.

.. list-table:: Pin-referenced bound of the east outputs (``make flat-timing``, ``func``, release run 4.0, commit ``0dc74e7``)
   :header-rows: 1

   * - Output
     - From the clock pin
     - Budget
   * - ``pred_valid``, the latest of ``pred_*``
     - 571.1 ps
     - 578 ps
   * - ``cmd_ready``
     - 599.5 ps
     - 628 ps

The flat figures are taken under the SDC's conditions, with ``BUFx4_ASAP7_75t_R`` driving the clock pin. The flat
timing log splits each total into insertion, clock to output and wire.

AXI port
--------

The port is an AXI4 read master. It has no write channels, and ARLOCK, ARQOS, ARREGION and ARUSER are not ports, so
your interconnect should see them as 0. Every request is one burst of four 16-byte beats (``axi_arlen`` 3,
``axi_arsize`` 4, INCR), 64-byte aligned, so a burst never crosses a 4 KB boundary. ``axi_arcache`` is 0011 (normal,
non-cacheable, bufferable) and ``axi_arprot`` 0. Every burst uses ID 0, so the interconnect returns the bursts in
order.

Up to 48 bursts are outstanding, counted from the cycle their address is presented. The first R beat of a burst can
come on the fabric edge after its address was taken, so a model or a cache in front of the block may answer at once.
``axi_arvalid`` stays high with
its address until accepted, and is withdrawn only by ``fabric_rst_n``. ``axi_rready`` is normally 1 and falls only when
the block's 64-beat fill FIFO is nearly full. The block counts bursts by ``axi_rlast`` and lines by beats, so every
burst must return exactly four beats with ``axi_rlast`` on the fourth. Any response other than OKAY marks the line as
unreadable, and the blocks that read it are answered with an error. The line is not fetched again while the L2
holds it, which ends at a reference write, at a core reset, or when the L2 replaces the line.

The sustained workload of the testbench reads 3.02 bytes of reference data per interpolated sample, so four samples a
cycle would need 85% of the port's 14.2 bytes per core cycle, or 0.19 lines a cycle (run record of the workload
throughput, ``make throughput``; specification, section Throughput). At that rate 48 outstanding bursts cover a round
trip of up to about 250 core cycles, and a longer one lowers the throughput.

Status word
-----------

Read bits 19:16 of the status word once after each core reset, with the first status read and before the first
block. They hold the status revision, 2 from release 4.0, 1 in release 2.1 and release 3.0,
and 0 in release 2.0 and earlier. The revision tells your driver how the two error flags behave and where the block
packet's weights and offset lie (interface specification, section Command packets). It changes whenever what your
driver sends or sees at the ports changes, so a new layout or RTL revision with the same behaviour keeps it.

Revision 2 is not compatible with a driver for revisions 0 and 1. Its block packet carries 9-bit weights in new bit
positions, and the block takes an old packet without an error answer and predicts with the wrong weights and
offset. A driver must check for revision 2 before it sends a block.

From release 2.1, bit 0 (read error) and bit 1 (bad packet) clear on read. Each status read reports the errors since
the read before it, and every error is reported by exactly one read. A status read waits until every block ahead of
it has been answered, so a read sent behind the last block of a frame reports that frame's errors, and errors of
later blocks go to the next read. That makes per-frame counts possible, and tells a transient fault (a bit that is
set in one frame) from a lasting one (set frame after frame). Note these points:

- Every status read clears the flags, whoever sends it. If more than one agent reads status, one of them must read
  it and pass the flags on, or the others lose errors.
- Bit 0 counts fetches with an error response, not blocks. A block that reads an error line still held in the L2 is
  answered with status 5 but raises no flag. To count the blocks that had a read error, count the answers with
  status 5 on the prediction stream. A picture that is loaded as two references is held twice in the L2, so its
  error line is fetched, and sets bit 0, once through each reference.
- The error line stays in the L2 until a reference write, a core reset, or until the L2 replaces it. After that the
  line is fetched again, so a lasting fault sets bit 0 again in a later frame that reads the line, for example after
  the reference writes of the next frame.

In release 2.0 and earlier (revision 0), both flags stay set until a core reset, and a core reset also loses the
coefficient table, the modes and the references. A driver for those releases can only learn that an error has
happened since reset. It counts read errors from the status 5 answers and bad packets from the status 1 and 2
answers.

Scan
----

The block has 20 scan chains. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. Hold ``scan_en`` at 0 in
functional mode and at 1 for the whole shift, and hold both reset pins at 1 while you shift. Drive both clock pins at
the shift clock, because chain 3 runs on ``fabric_clk``. ``scan_en`` reaches every scan flop and clock gate through
buffers only, and opens every clock gate. The flops of the reset synchronizers are not on any chain. Only shift is
constrained and checked, and no capture mode is delivered.

Each scan flop passes its inverted output on, so a chain inverts when its flops and inverters add up to an odd number.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0, 1, 2 (top)
     - ``core_clk``
     - The top's own ``core_clk`` flops, 3918 each
   * - 3 (top)
     - ``fabric_clk``
     - The top's ``fabric_clk`` flops, 287
   * - 4 to 19 (partition p holds chains 4p + 4 to 4p + 7)
     - ``core_clk``
     - The partition's flops, 2747 on its first chain and 2748 on the other three

``tests/scan/run.sh`` prints each chain's length and whether it inverts, on a level's final netlist. In release run
4.0 it passed on the four chains of the partition and the 20 of the top, with every spare flop off the chains. Chains
3, 4, 8, 12 and 16 invert (the fabric chain and each partition's first), and the others do not. A full load takes
3918 shift cycles. The chip's
shift timing uses the scan-shift views (``tullow_mc_scan_shift_*.lib``), which ``make views-top`` writes beside the
functional ones from the routed top, the partition's view of the same corner and the shift mode's SDC. In them both
resets are held at 1 and ``scan_en`` is left free, because the timer passes no clock through a clock gate whose test
enable is held at 1. Every other port keeps the arcs of the functional views, ``scan_en`` gains arcs to both clocks,
and the reset pins have none. ``python3 scripts/pin_budgets.py`` on the ``scan_shift`` views lists these arcs at the
slow and the fast corner.

Spare cells
-----------

Both levels hold groups of spare cells, placed in free sites once the clock tree is built, so that a late logic fix
can be made in the metal layers alone. ``make spares-interp`` and ``make spares-top`` list them from each level's final DEF,
and ``make handoff`` delivers the lists as ``mc_interp.spares.csv`` and ``tullow_mc.spares.csv``. Each row gives the
instance, its cell, its kind, its group, the placement origin in um and the orientation. The grid and the contents
of a group are given in the specification, section Floorplan.

To make a fix, you take the cells from the group nearest the logic that you change. The group's number is part of
every instance name (``spare_07_nand2_0`` is a NAND of group 7), and the group's two tie nets are ``spare_07_high``
and ``spare_07_low``. Each spare input that the fix uses is moved from its tie net to the fix's net, and each
output it uses is connected, since every spare output is left open. Leave the unused inputs on their tie nets. The
gates, the tie cells and the tie nets are dont_touch in the layout database, so clear that mark on the cells and
tie nets that you change.

A spare flop is already clocked by ``core_clk`` from the nearest leaf of the tree ahead of the clock gates, with D, SI
and SE tied low. A fix
moves D to its data and connects QN. The flop is on no scan chain, so the fix leaves the chains as delivered and the
flop that it takes into use is not scan-tested.

Release 4.0 uses no spare cell. Each partition holds 288 spares and the top 370 (``make check-floorplan``,
release run 4.0), and every one of them is free.

Power
-----

The block has one voltage domain with two supplies, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. It has no power
switches, retention or isolation. Its supply pins are its top-level power mesh: 78 vertical M9 straps of ``VDD`` and 79
of ``VSS``, 2 um wide on a 6 um pitch, with the two nets interleaved (``VSS`` from x = 2.08 um, ``VDD`` from
x = 5.08 um). M8 carries the same mesh horizontally, and M8 and M9 carry power only.

Sign-off feeds each net from 16 um bumps on a grid of 42 um by 40 um, with every M9 strap under a pad fed along its
length. The two nets' grids are offset by half a pitch, so their pads never touch. ``make bumps`` writes the feed
points from the routed grid.

.. list-table:: Bump feed points (``signoff/tullow_mc.bumps.toml``, which ``make check-bumps`` found equal to the grid of release run 4.0)
   :header-rows: 1

   * - Net
     - Pads
     - First pad centre
     - Feed points
   * - ``VDD``
     - 66 (11 x 6)
     - x = 24.1 um, y = 20.0 um
     - 1584
   * - ``VSS``
     - 55 (11 x 5)
     - x = 45.1 um, y = 40.0 um
     - 1320

The committed file matches the grid of the release 4.0 layout, because ``make check-bumps`` passed on it in the
release run.

The static drop may be at most 2.5% of the supply on each rail (15.75 mV), counted from the bumps. The drops of the two
levels add, so the limit is shared out between them. The figures below come from the sign-off runs of the release
build, with the bump feed points above.

.. list-table:: Static drop (sign-off of release run 4.0, commit ``0dc74e7``)
   :header-rows: 1

   * - Level
     - Share of 2.5%
     - Used
   * - ``mc_interp``, from its M6 pins
     - 0.75% (4.7 mV)
     - 0.37% (2.6 mV)
   * - ``tullow_mc``, from the bumps to the partitions' pins and the top's cells
     - 1.75% (11.0 mV)
     - 1.54% (10.8 mV)
   * - Both levels
     - 2.5% (15.75 mV)
     - 1.91% (13.4 mV)

Sign-off gives each drop as a share of 0.7 V, the kit's nominal supply, while the millivolt limits above count from
0.63 V. Counted from 0.63 V, the drops are 0.41%, 1.71% and 2.12%, still within each share. The drop from the chip's
supply to the bumps is not part of these figures. The memories' powers below are assumed, not
measured, and the drop rests on them.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Power each
     - Total
   * - ``fakeram_256x64`` (L1 banks)
     - 16
     - 4 mW
     - 64 mW
   * - ``fakeram_256x128`` (L2 data)
     - 8
     - 6 mW
     - 48 mW
   * - ``fakeram7_128x64``, ``fakeregfile_128x64`` (coefficients, L2 tags)
     - 3
     - 3 mW
     - 9 mW
   * - ``fakeregfile_64x64`` (fill FIFO)
     - 2
     - 3 mW
     - 6 mW

Routing over the block
----------------------

The block routes signals on M1 to M7, and its abstract blocks M1 to M9 over the whole outline. M8 and M9 hold the
block's power mesh and nothing else. No chip signal may cross the block on any layer, so route every signal around
it. Your power grid joins the block only at its M9 straps, through the bumps above them or through M9 wires of the
same net.

Two instances
-------------

Both instances are identical and use the same views. Each is clocked, reset and tested on its own, so the chip
connects each one to its own decode core.

.. list-table::
   :header-rows: 1

   * - What
     - Shared between the instances
     - Reason
   * - ``core_clk``
     - No. Each takes the spine drop of its own decode core at its southwest corner
     - The tree and port budgets of each instance are balanced to its own pin
   * - ``fabric_clk``
     - It may be, if both AXI ports sit on one interconnect clock
     - The block needs no phase relation between the clocks
   * - ``core_rst_n``
     - It may be
     - A core reset needs nothing from the interconnect
   * - ``fabric_rst_n`` and the interconnect port's reset
     - Only together. Never reset an interconnect port without the ``fabric_rst_n`` of the instance on it
     - Every burst uses ID 0, so an instance cannot tell old read data from new
   * - AXI port
     - No. Each instance needs its own port, or IDs that the interconnect keeps apart
     - Both issue ID 0 and rely on in-order return
   * - Command and prediction streams
     - No
     - Each stream carries one decode core's blocks and answers
   * - ``scan_en`` and the shift clock
     - They may be
     - Both instances shift alike
   * - ``scan_in``, ``scan_out``
     - No. Each chain end is the instance's own
     - Chains may be joined outside the blocks only by the chip's own test logic
   * - ``VDD``, ``VSS``
     - Yes, one domain
     - Each instance draws its own bumps, and the 2.5% counts from them

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into ``build/handoff``, one folder a level,
and writes ``build/handoff/MANIFEST.csv``. The manifest names each file with its level, kind, corner, mode, the make
target that made it, its size and its SHA-256 checksum. ``make check-handoff`` fails when a listed file is missing,
empty or changed, or when a delivered SDC reads a file or calls the sign-off helper. ``make fault-handoff`` shows it
failing on a copy with one emptied view, and ``make fault-handoff-sdc`` on a copy that holds the top's functional SDC
from ``constraints/`` in place of the hand-off one. To rerun one view, run its target and then ``make handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Make target
   * - GDS, the partition merged into the top
     - ``LEVEL.gds``
     - ``route-interp``, ``route-top``
   * - Netlist with scan chains and the clock tree
     - ``LEVEL.v``
     - ``route-interp``, ``route-top``
   * - SDC of each mode at the slow and the fast corner, resolved on the routed layout
     - ``LEVEL.func.slow.sdc``, ``LEVEL.func.fast.sdc``, ``LEVEL.scan_shift.slow.sdc``, ``LEVEL.scan_shift.fast.sdc``
     - ``sdc-interp``, ``sdc-top``
   * - SPEF at each extraction corner
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``spef-interp-handoff``, ``spef-top``
   * - LEF abstract
     - ``LEVEL.lef``
     - ``views-interp``, ``views-top``
   * - Liberty, slow, typical and fast
     - ``mc_interp_CORNER.lib`` (both modes), ``tullow_mc_CORNER.lib`` (``func``),
       ``tullow_mc_scan_shift_CORNER.lib``
     - ``views-interp``, ``views-top``
   * - Set-up and view list
     - ``LEVEL.views.csv``, and ``setup/setup_level.py`` with ``setup/make_platform.py``
     - ``setup-interp``, ``setup-top``
   * - Spare map
     - ``LEVEL.spares.csv``
     - ``spares-interp``, ``spares-top``

Both levels are built from the RTL, and the hand-off takes the top from ``route-top``, ``spef-top``, ``sdc-top`` and
``views-top``. The scripts of a metal-only ECO on the routed top's spare cells stay in the repository for a late fix
(``make metal-eco`` with ``METAL_ECO_PATCH`` and ``METAL_ECO_START``, ``make eco-paths``, ``make mask-changes``).

Each SPEF is extracted by OpenROAD from the level's final DEF in a session of its own, with the ASAP7 platform's
extraction rules and via resistances. That is the extraction that sign-off times with, and it gives sign-off's SPEF
line for line. The platform holds one RC model, so the three corners carry the same wire values. The Liberty views of
both levels are written on the delivered SPEF, and so the top is built, signed off and handed off on the same
partition parasitics that you receive. Each Liberty view is written in a session of its own with one corner's
libraries and parasitics, from a copy of the mode's SDC without its ``set_driving_cell`` line, so that no arc counts
the driver of a port. The partition's views keep ``scan_en`` free and serve both modes. The top has views of each
mode, written with the partition's view of the same corner. Its functional views hold ``scan_en`` at 0, and its shift
views are written as section Scan describes.

The SDC files in ``constraints/`` count the port budgets from the mean clock arrival through ``at_mean_arrival``, a
procedure of the sign-off command's own Tcl file, which they source. The hand-off SDC is written without that file, once
for each mode at the slow and at the fast corner. Each copy is made on the routed layout of its own level at its
corner, with that corner's libraries and SPEF and the clock tree built, as sign-off reads the SDC there. For each clock
the procedure names the register whose arrival lies nearest the mean, and the copy holds that register's clock arrival
as a number in each port delay, with the clock named and no reference pin:

.. list-table:: Port delays of the hand-off SDC
   :header-rows: 1

   * - In ``constraints/``
     - In the hand-off SDC
   * - ``set_input_delay -max D``
     - D plus the register's late arrival
   * - ``set_input_delay -min D``
     - D plus the register's early arrival
   * - ``set_output_delay -max D``
     - D less the register's late arrival
   * - ``set_output_delay -min D``
     - D less the register's early arrival

That is how sign-off reads a reference pin. It takes the register's arrival on the side of the data path, late for
setup and early for hold, and gives no credit for the clock path that the register shares with the port's own
register. A timer that reads the reference pin as a capture clock takes the other side at an output and gives that
credit, and so reads the outputs' slack below sign-off's (run record Hand-off SDC against sign-off). Written as
numbers, the budgets read alike in every timer. The source line and the lines that called the procedure become
comments that name each register with the mean arrival and the register's early and late arrival, and the functional
SDC holds ``scan_en`` at 0 without the flow's switch. Every other line is the same as in ``constraints/``. A header
gives the commit, the SHA-256 checksum of the level's DEF and the corner. Time each copy at its own corner only, with
propagated clocks. The numbers belong to the layout, so a new layout needs a new hand-off.

Both modes of a level use the same registers. Their arrivals include the ``BUFx4_ASAP7_75t_R`` that the SDC sets on
the clock pins, as the latency of section Clocks does. ``make sdc-interp sdc-top`` writes the copies, and the comments
of each name its registers with their arrivals. Release run 4.0 does not list them. Sign-off
picks its own register at each corner on its own extraction, which may be another one. The copy counts from the
arrival, not from the register, so the pick moves a port by no more than the two arrivals differ.

``make sdc-compare-interp`` and ``make sdc-compare-top`` time every hand-off SDC in the layout tool on the level's
layout and compare each port's setup and hold slack with those of the level's sign-off run in ``build/signoff``. Sign-off
keeps the worst path to each endpoint, so an output's slack is that of its own path and an input's is the least slack of
the endpoints whose worst path starts at it. The check reads its own timing the same way. It fails on a port that
differs by more than 3 ps or is short, and on a missing report, port or line that it can't read. It reads sign-off's
own parasitics from the sign-off folder unless you give others. To compare another layout of the top, give it that
layout, its parasitics (a folder of ``tullow_mc_slow.spef`` and ``tullow_mc_fast.spef``, or sign-off's own) and its
sign-off folder:

.. code-block:: text

   make sdc-compare-top TOP_COMPARE_LAYOUT=LAYOUT.odb TOP_COMPARE_PARASITICS=FOLDER TOP_COMPARE_SIGNOFF=SIGNOFF_FOLDER

``make sdc-compare-handoff`` runs the same check as a chip team would time the block: each level's delivered SDC on
its delivered SPEF, both read from ``build/handoff``, on each level's final layout, against its sign-off folder.

``make fault-sdc-compare`` writes the top's functional SDC of the slow corner again with ``core_clk`` counted from
the register of ``pred_data[33]``, which the port pocket clocks early, and passes only if the comparison fails on that
copy alone. In release run 3.0 it failed on 346 port slacks over 3 ps, and only there. Release run 4.0 did not run
it.

In release run 4.0, ``make sdc-compare-interp`` and ``make sdc-compare-top`` found every port of the hand-off SDC
within 0.4 ps of sign-off in the partition, and every port of the top but one path within 1.8 ps, in both
modes at both corners. The exception is the new path from ``fabric_rst_n`` to ``axi_arvalid``, which the hand-off
SDC reads with more slack than sign-off (``axi_arvalid`` +30.8 ps at the slow and +107.0 ps at the fast corner,
``fabric_rst_n`` up to +184.0 ps), so the comparison fails there. Take that path's slack from sign-off (+179.2 ps at
the slow corner) and not from the hand-off SDC. ``make sdc-compare-handoff``, the same check on the delivered files, was not run in release run 4.0; in
release run 3.0 it gave the figures of the working files, since the delivered SPEF is sign-off's line for line.

Time the block in a timer that takes each input of a gate alone, as sign-off does. The layout tool by default times a
net that drives several inputs of one gate as switching on all of them together, which moved single ports by up to
11.5 ps (run record Hand-off SDC against sign-off). The tools notes give its setting.

Every ``pred_*`` output and ``cmd_ready`` keeps at least 5 ps of hold counted from the mean arrival over the top's
registers, which is the reference of the specification's budgets, at both corners in both modes. You can therefore
budget the receiving side's hold from the hand-off SDC as it stands. Flat timing of release run 4.0 judges every port
against that reference and gives these worst hold slacks:

.. list-table:: Worst port hold from the mean arrival (``make flat-timing``, release run 4.0, commit ``0dc74e7``)
   :header-rows: 1

   * - Ports
     - Slow
     - Fast
   * - ``pred_*`` and ``cmd_ready``
     - +13.3 ps (``pred_data[32]``)
     - +7.2 ps (``pred_data[44]``)
   * - Inputs
     - +41.6 ps (``axi_rdata[68]``)
     - +23.2 ps (``axi_rdata[68]``)

The set-up script builds the ASAP7 set-up without SLVT from the installed kit and lists the views that a level loads:

.. code-block:: text

   python3 scripts/setup_level.py tullow_mc --out build/setup/tullow_mc --handoff build/handoff

It copies the kit from ``$FLOW_HOME/platforms/asap7`` (``--kit`` names another) without any SLVT file, sets the Vt
list to LVT and RVT, and writes ``LEVEL.views.csv`` with the technology and cell LEFs, the Liberty of each corner,
the cell GDS, the extraction rules and, for the top, the partition's hand-off views. Paths start with ``$PLATFORM``
(the copy) or ``$HANDOFF`` (the hand-off folder). The script fails when a listed file is missing or empty.

Estimates and open items
------------------------

Every memory has a typical timing view only, which every corner uses with a 10% derate. Every timing figure above
that a path through a memory or its clock reaches is therefore an estimate, and so are the Liberty views. The top's
views, its sign-off timing and its pin-referenced arcs rest on the partition's abstract and Liberty. The flat figures
(clock arrival, skew and the east outputs) time both levels' netlists with their parasitics, without the abstract. The
static drop and the power rest on the assumed memory powers above.

Flat timing of release run 4.0 (``make flat-timing``) passes in both modes at both corners. It leaves +27.1 ps of
setup and +7.2 ps of hold, ports included. It judges every port against the budgets of the SDC, counted from the
mean arrival over the top's registers (section Clocks), and every port passes (section Hand-off views). Two figures
lie close to their targets: the latest ``pred_*`` output (``pred_data[0]``) leaves 571.1 ps after the edge at the clock pin, against
the release's aim of 573 ps and the limit of 578 ps, and the skew over every register is 91.9 ps, against the
release's aim of 95 ps and the limit of 100 ps.
Typical-corner flat timing was not run.

Sign-off reads a port budget's reference register on the data's own side, early for hold, with no credit for a
shared clock path, so its reading of the east outputs' hold differs from the budget counted from the mean arrival.
Flat timing judges every port from the mean arrival, as the specification states the budgets, and is the project's
check of them.

Sign-off's DRC deck runs on a draw of each level's windows. The router's own check of every wire reports no violation
at either level.

Only scan shift is timed and simulated, and scan capture is not delivered. The block is not signed off, because the
sustained throughput misses 4000 samples per kilocycle (3444 in release run 4.0, the sign-off bench's
``+test=workload``). That miss stands in the pending list with its figure and cause. With 4 fabric cycles of AXI
latency the workload reaches 3963 (``make throughput``, run record of the workload throughput), so the partitions' own
pipeline holds it below 4000.
