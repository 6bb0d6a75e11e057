Tullow-MC integration notes
===========================

``tullow_mc`` is a hard block, placed once beside each decode core. It has two asynchronous clocks, two asynchronous
resets, a 64-bit command stream and a 64-bit prediction stream on its east edge, a read-only AXI4 port on its north
edge and 20 scan chains on its south edge. Its die is 472.0 x 237.1 um at commit ``24d4c38`` (the specification,
section Floorplan, gives how it is sized), and it holds four copies of the partition ``mc_interp``. These notes say what
you need to place and connect it. The ports and their behaviour are in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - Chip spine, the drop at the block's corner
     - Southwest corner, with ``core_rst_n``
   * - ``fabric_clk``
     - 800 MHz (1.25 ns)
     - The interconnect's clock, the one that times the AXI port
     - North edge, with the AXI pins and ``fabric_rst_n``

The two clocks are asynchronous to each other, and the block needs no phase relation between them. Neither is
divided or gated outside the block. In scan shift you drive both pins at 100 MHz (10 ns) from the test clock.

Inside the block the core clock must reach every register within 590 ps of the pin, with at most 100 ps of skew
across the top and its four partitions (the specification's limits, measured by ``make flat-timing``). The chip
balances its own trees against the block's mean insertion delay, to which the port budgets below refer.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. You may assert and release each one at any time,
in any order and with any overlap, because the block synchronizes both edges of each pin in its own domain. Each pin
must stay low for at least 20 ns (16 ``fabric_clk`` cycles), alone or together. The specification, section Resets,
derives that length.

``fabric_rst_n`` must be asserted together with a reset of the attached interconnect port that drops every burst
outstanding on it. Every burst uses ID 0, so the block cannot tell old read data from new after a reset of its AXI
side alone. A core reset alone needs nothing from the interconnect, because the block finishes and discards its
outstanding bursts itself.

After a core reset the coefficient sets, the mode and the references must be written again. ``cmd_ready`` rises about
132 ``core_clk`` cycles after the pin rises, once the L2 has cleared its tags. In scan shift both pins are held at 1.

The reset pins are timed as asynchronous inputs. Each gets 450 ps of input delay from its clock's edge at the pin, and
the path from the pin to the synchronizers is bounded to 1111 ps in all, with no hold check.

Port timing
-----------

The port budgets are given in the specification, section Timing budgets. Each budget counts from the mean clock arrival
at the block's registers on that port's path, not from the clock pin, because the chip balances the trees of
neighbouring blocks at the spine. The block's SDC therefore refers its port delays to that mean arrival, and you must
source it again once the clock tree is built. An input driver of ``BUFx4_ASAP7_75t_R`` and an output load of 10 fF are
assumed.

If your side references the prediction port to the block's clock pin instead, the block must deliver ``pred_*``
within 1111 - 500 - 33 = 578 ps of the clock edge at the pin (insertion delay, clock-to-output and wire), and
``cmd_ready`` within 628 ps. The registers of these outputs stand beside the east pins on an early branch of the
clock tree for that reason. The flat timing script reports both figures (``make flat-timing``). On the routed top of
commit ``24d4c38`` they read 551.0 ps and 583.6 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``axi_*``, ``fabric_clk``, ``fabric_rst_n``
     - North, over the centre strip
   * - ``cmd_*``, ``pred_*``
     - East, within 20 um of mid height
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South, over the centre strip
   * - ``core_clk``, ``core_rst_n``
     - Southwest corner

AXI port
--------

The port is an AXI4 read master. It has no write channels, and ARLOCK, ARQOS, ARREGION and ARUSER are not ports, so
your interconnect should see them as 0. Every request is one burst of four 16-byte beats (``axi_arlen`` 3,
``axi_arsize`` 4, INCR), 64-byte aligned, so a burst never crosses a 4 KB boundary. ``axi_arcache`` is 0011 (normal,
non-cacheable, bufferable) and ``axi_arprot`` 0. Every burst uses ID 0, so the interconnect returns the bursts in
order.

Up to 32 bursts are outstanding, counted from the cycle their address is presented. ``axi_arvalid`` stays high with
its address until accepted, and is withdrawn only by ``fabric_rst_n``. ``axi_rready`` is normally 1 and falls only when
the block's 64-beat fill FIFO is nearly full. The block counts bursts by ``axi_rlast`` and lines by beats, so every
burst must return exactly four beats with ``axi_rlast`` on the fourth. Any response other than OKAY marks the line as
unreadable, and the blocks that read it are answered with an error. The line is not fetched again until a reference
write or a core reset.

The specification, section Throughput, estimates that four samples a cycle need about 63% of the port's 14.2 bytes
per core cycle, or 0.14 lines a cycle. At that rate 32 outstanding bursts cover a round trip of up to about 228 core
cycles (about 200 ``fabric_clk`` cycles), and a longer one lowers the throughput.

Scan
----

The block has 20 scan chains, and the chain table is in the specification, section Scan. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain i. Chain 3 is clocked by ``fabric_clk`` and every other chain by ``core_clk``,
so you shift them with both clock pins driven. Chains 4 to 19 run through the partitions.

``scan_en`` reaches every scan flop and clock gate through buffers only, with no register on the way, so it is timed
at the 10 ns shift clock with 4000 ps of input delay, and the scan ports with 4000 ps in and out. Hold it at 0 in
functional mode and at 1 for the whole shift. Both reset pins must be
held at 1 while you shift. A chain inverts its data when its flops and inverters add up to an odd number, so take each
chain's polarity from the stitched netlist. The flops of the reset synchronizers are not on any chain. Only shift is
constrained and checked, and no capture mode is delivered.

Power
-----

The block has one voltage domain with two supplies, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. It has no
power switches, retention or isolation. Its supply pins are the M9 straps of its power mesh (2 um straps of M8 and M9
on a 6 um pitch), and M8-M9 carry power only. Sign-off feeds the block from bumps on a 40 um grid for each rail, with
a 16 um pad over the two or three M9 straps of its rail beneath it (``make bumps`` writes their feed points from the
routed grid).

The static drop may be at most 2.5% of the supply per rail (15.75 mV). Because the drops of the two levels add, the
share is 0.75% (4.7 mV) inside each partition and 1.75% (11.0 mV) across the top. The drop is computed with these
memory powers, which are assumptions, not measured figures:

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

The memories therefore add 127 mW. The cells' power comes from the activity of the sustained workload run.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Make target
   * - GDS
     - ``tullow_mc`` (partition merged), ``mc_interp``
     - ``route-top``, ``route-interp``
   * - LEF
     - ``tullow_mc``, ``mc_interp``
     - ``views-top``, ``views-interp``
   * - Liberty (slow, typical, fast)
     - ``tullow_mc``, ``mc_interp``
     - ``views-top``, ``views-interp``
   * - Netlist
     - ``tullow_mc``, ``mc_interp``
     - ``route-top``, ``route-interp``
   * - SPEF
     - ``tullow_mc``, ``mc_interp``
     - ``route-top``, ``route-interp``
   * - SDC (``func``, ``scan_shift``)
     - ``tullow_mc``, ``mc_interp``
     - ``route-top``, ``route-interp``
   * - ASAP7 set-up without SLVT
     - both
     - ``platform``

``make handoff`` builds all of them and collects them in ``build/handoff``. The partition's LEF and Liberty views are
written from its routed layout with extracted parasitics, one corner a session. The top's views are written the same
way, with the partition's view of the same corner, and time the functional mode only (``scan_en`` held at 0). Both
levels were routed to GDS at commit ``e512279`` (runs ``interp_route_4`` and ``top_route_7``), so every view above
exists for that RTL, but none is released, since the top has not passed sign-off. Every timing figure rests on typical-only memory views derated by 10%, so it is an estimate.

Not signed off
--------------

The block is not signed off. These items are open:

* The sustained throughput is below its target of 4000 interpolated samples per kilocycle, which the pending list
  records with its figure.
* The top's whole sign-off run is open on that goal alone (run ``top_signoff_5``). Every other check passes at both
  levels, static IR drop, DRC and LVS included.
