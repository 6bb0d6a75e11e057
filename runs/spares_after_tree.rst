Spare cells after the clock tree
================================

Release 2.0 added the spare groups right after global placement, so the clock tree was built around them. At the
partition that turned 76 buffers of the tree's free part into 146 and cost about 0.06 mW (run record Power rise of
release 2.0). The flow now adds the groups in the tree step: ``flow/cts_finish.tcl`` sources
``flow/spare_cells.tcl`` once the tree is built and the memories hang on it, ahead of the step's detailed placement
and timing repair, at both levels. The groups keep their grid, kinds and tie nets. Each group centres on the free
site for its flop nearest its grid point, and each of its cells takes the free site nearest that centre, so no placed
cell moves for them. Each spare flop's clock pin joins the leaf of ``core_clk`` ahead of the clock gates whose
nearest register is closest, found with the tree step's own leaf search.

Scan is as before. The spare flops' D, SI and SE stay on the group's low tie net. The partition's chains are
stitched after the first global placement, before the spares existed in either flow, and the top's chains are
stitched again by clock leaf after the tree from the ``scan_in`` ports, which never reaches a spare flop. The
floorplan check and ``make fault-spares`` now read the layout after the tree (``4_cts.odb``), the first that holds
the spares, and continuous integration builds the partition's tree before the check.

Builds
------

Every build ran ``make route-interp THREADS=4`` from its own checkout and build folder, was signed with
``signoff run signoff/mc_interp.toml --only power,slack,clocks,electrical --out build/signoff/interp_NAME`` and
grouped with ``SIGNOFF_OUT=build/signoff/interp_NAME openroad -exit scripts/power_groups.tcl``.

.. list-table::
   :header-rows: 1

   * - Build
     - Source
   * - Before
     - commit ``8d2a9c9``; its final DEF equals release 2.1's partition byte for byte
   * - First
     - commit ``e43822e``, every spare flop on its nearest free leaf
   * - Final
     - commit ``c3724a7``, with the far spare flops on buffers of their own and the boundary inputs' hold margin
       (run record Partition port hold)

The first build's spare flops sat up to 57.6 um from a register of their leaf, since the free part has only 2,287
of the partition's 10,865 clock sinks. Sign-off passed its clock slew check by 0.4 ps::

    slew/func/TT  59.618 ps (at most 60), spare_11_flop_0/CLK; 0 of 10861 pins over

``spare_11_flop_0`` hung 36.9 um from the BUFx8 leaf ``clknet_leaf_53_core_clk``, which carried two other spare
flops, one of them 34.4 um out. Where the leaf's nearest register lies more than ``SPARE_CLOCK_SPAN`` (20 um) from a
spare flop, a ``BUFx4_ASAP7_75t_L`` beside the leaf's buffer, fed from the same net, now drives the flop. In the
final build four of the 18 flops have one.

Partition
---------

Sign-off's figures at the typical corner on the workload for power, and at the slow (setup) and fast (hold) corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First
     - Final
   * - Power
     - 34.2451 mW
     - 34.2009 mW
     - 34.2251 mW
   * - Clock buffers and gates
     - 1.8718 mW
     - 1.8149 mW
     - 1.8301 mW
   * - Free part of the tree: buffers (BUFx4, x8, x12)
     - 146 (118, 9, 19)
     - 76 (1, 55, 20)
     - 80 (5, 55, 20), four of them the spare flops' own
   * - Gated part: buffers
     - 506
     - 425
     - 425
   * - Tree builder (``4_1_cts.log``)
     - 648 buffers, 6 levels
     - 497 buffers, 5 levels
     - 497 buffers, 5 levels
   * - Hold buffers
     - 2,967
     - 2,857
     - 3,378
   * - Setup, slow corner
     - +31.9 ps
     - +32.8 ps
     - +34.1 ps
   * - Hold, fast corner
     - +4.4 ps
     - +7.6 ps
     - 3,378S
   * - Worst clock slew at a register, typical
     - 43.2 ps
     - 59.6 ps
     - 52.8 ps (``spare_04_flop_0``, 19.5 um out)
   * - Spares, farthest cell from a group
     - 288 in 18 groups, 32.4 um
     - 288 in 18 groups, 32.5 um
     - 288 in 18 groups, 32.5 um

Release 1.3's partition read 34.1878 mW, and the power rise record's build without spares 34.1614 mW.
The tree after the change is release 1.3's: the builder made 497 buffers in 5 levels, and the free part has the
same 76 buffers, where release 2.0 had 146. The first build reads 34.2009 mW, 0.013 mW above release 1.3 and
0.044 mW under release 2.0, close to the trial of the power rise record (34.1972 mW). Its spare flops' clock pins
cost 0.0195 mW, as before. The final build reads 34.2251 mW. Its four spare clock buffers switch every cycle and
take the free part from 1.3221 to 1.3374 mW, and the boundary inputs' hold margin adds about 500 hold buffers and
0.012 mW (run record Partition port hold). The final build's floorplan check passes 25 of 25 on ``4_cts.odb``,
``make fault-spares`` fails the reach verdict as it should (43,811 cells beyond 40 um of 0 groups), and the scan
shift check passes on the final netlist with the 18 spare flops off the four chains.

The top
-------

Both tops were built with ``make route-top THREADS=4`` on their own partition and signed with
``signoff run signoff/tullow_mc.toml --only power,slack,clocks,electrical``, so each partition counts at the power of
its Liberty view, which is none. The before top has the RTL of commit ``8d2a9c9`` (the status word change), so it
is not release 2.1's top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``8d2a9c9``)
     - Final (``c3724a7``)
   * - Power, the top's own cells, memories and nets
     - 117.4322 mW
     - 117.3237 mW
   * - Clock buffers and gates
     - 2.6725 mW
     - 2.6768 mW
   * - ``core_clk`` free part: buffers, power
     - 223, 2.0714 mW
     - 169, 2.0322 mW
   * - ``core_clk`` gated part: buffers, power
     - 624, 0.3457 mW
     - 926, 0.3797 mW
   * - Tree builder, ``core_clk``
     - 825 buffers, 11 levels, 11,260 sinks
     - 1,067 buffers, 11 levels, 11,226 sinks
   * - Hold buffers
     - 1,949, 0.0909 mW
     - 1,315, 0.0969 mW
   * - Setup, hold (sign-off)
     - +25.4 ps, +8.0 ps
     - +20.3 ps, +10.4 ps
   * - Worst clock slew at a register, typical
     - 43.1 ps
     - 46.9 ps
   * - Spares
     - 340 in 34 groups
     - 350 in 35 groups, 6 flops behind their own buffer

At the top the groups moved by the placement alone: 33 grid points got a group in both, and two fill groups were
needed after the tree where one was before. The whole block reads 254.22 mW (four partitions and the top) against
254.41 mW before and 253.94 mW for release 1.3. The density pairs of the power rise record put the spread between
placements at about 0.2 mW at the top, so one pair of tops shows no more than that the change costs nothing there.

The final top passes the floorplan check (64 of 64, farthest cell 33.9 um from a group), the scan shift check on
its netlist (20 chains, 107 spare flops of all levels off them) and flat timing in both modes at both corners
(skew 77.8 ps, insertion at most 514.0 ps, ``pred_*`` hold at the fast corner +5.2 ps against the target of 5).
Its sign-off setup is +20.3 ps, from ``pred_ready`` into the port pocket's ``u_front.u_merge.u_out_fifo.count_q[0]``,
under the +25 ps that the release asks after leakage recovery; sign-off's slack check passes. The ECO stage's setup
round had left +30.2 ps in the router's timer, and its fast hold round left the east outputs at -8.8 ps against its
own 8 ps margin, which flat timing reads as +5.2 ps.

What was not checked
--------------------

- The first partition was not given a tree step with buffers for far flops and a port margin apart, so the 0.024 mW
  between the first and the final build is split between them by the power groups alone.
- Only one pair of tops was built, so the top's power change is within the spread between placements.
- The top's setup under +25 ps (``pred_ready`` into the pocket) was not mended; the pocket's clock aim is the ECO
  stage's and was left as it is.
- The first top (commit ``e43822e``) took 30 minutes in detailed routing against 1 minute for the others, with up to 28
  markers at the east tag array's pins, and was not signed off.
- Sign-off was run with ``--only power,slack,clocks,electrical``, so DRC, LVS, IR drop, gate-level simulation and the
  other checks were not run on these builds.
