Partition port hold
===================

Release 2.1's partition signed off with +4.4 ps of hold at the fast corner, on ``l2rsp_data[99]`` into
``u_l1_banks.fill_data[99]$_DFF_P_``, the fill data register in front of the L1 banks (not a bank pin). The next
revision asks for +5 ps at both levels. Every figure below is sign-off's timer (OpenROAD) on the build's final DEF
and OpenROAD's extraction, which reproduces sign-off's +4.38 ps, or laypnr on the flow's own databases.

Cause
-----

Sign-off's path at the fast corner::

    115.04  u_l1_ctrl.g_line[26].tag[15]$_DFF_P_/CLK   reference register, early arrival
      0.00  input external delay                       the specification's minimum, from the mean arrival
     17.37  l2rsp_data[99] (in)                        BUFx4 driver into 14.6 fF of port net
     22.17  input480/Y (BUFx2_ASAP7_75t_R)             with the port net's wire
    154.82  data arrival
    134.86  u_l1_banks.fill_data[99]$_DFF_P_/CLK        behind the fill clock gate, late arrival
    150.44  data required (8 ps uncertainty, 7.58 ps library hold)
      4.38  slack

The port's pin is on the east edge and its buffer 60 um to the west beside the fill registers, so the 464 input
ports have long nets before their first cell (268 over 30 um, up to 115 um). The flow's last hold repair runs after
global routing with 10 ps of margin, and there the same path read +21.75 ps: the global route gave the net 18 um
of M2 and 95 um of M4 guides, which the platform's layer values price at 22.2 fF and about 40 ps of wire delay,
while the router put it mostly on M6 (65.8 um) and M4 (39.8 um), at 14.6 fF and about 10 ps. Repair therefore
left the path alone. The clock arrivals differ as well (capture 149.8 against 134.9 ps), but the port net is the
largest part.

Over every input port's hold endpoints, the slack that the flow read after global routing less sign-off's is
below 11 ps everywhere but on the ``l2rsp_data`` nets, the longest:

.. list-table::
   :header-rows: 1

   * - Build
     - Largest loss
     - Worst boundary input in sign-off
   * - Before (``8d2a9c9``, release 2.1's partition)
     - 17.4 ps (``l2rsp_data[99]``), then 16.9 ps (``l2rsp_data[154]``)
     - +4.38 ps
   * - Spares after the tree (``e43822e``)
     - 14.2 ps (``l2rsp_data[124]``)
     - +9.66 ps (``l2rsp_data[248]``)
   * - The same with the margin below
     - 17.8 ps (``l2rsp_data[107]``)
     - +16.99 ps

The input budget is the specification's (minimum 0 from the mean arrival, which sign-off reads from the reference
register's early arrival) and cannot move, and the register's hold time is the library's. What is wrong is the
estimate that the last repair sees on long port nets.

Fix
---

Once the clock tree is built, ``constraints/mc_interp.flow.sdc`` adds a second minimum input delay of -15 ps on the
boundary inputs (``-add_delay``), so that the flow's repairs leave these paths 15 ps above the 10 ps that every
other path gets. With the largest loss seen, 17.8 ps, that leaves at least 10 + 15 - 17.8 = 7.2 ps. The margin
follows the tree, so synthesis and placement see the specification's budget and the netlist is unchanged (sha256 of
the synthesized partition equal with and without). Sign-off, the hand-off SDC and flat timing read only the mode
files. The scan ports keep the flow's plain margin. Raising ``HOLD_SLACK_MARGIN`` instead would pad every path of
the partition for an error that only the port nets show.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares after the tree
     - With the margin
     - Final (``c3724a7``)
   * - Worst boundary input hold, fast
     - +9.66 ps
     - +16.99 ps
     - +21.5 ps (``l2rsp_data[221]``)
   * - Hold, fast corner (sign-off)
     - +7.6 ps
     - +7.6 ps
     - +7.8 ps
   * - Setup, slow corner (sign-off)
     - +32.8 ps
     - +34.2 ps
     - +34.1 ps
   * - Hold buffers
     - 2,857
     - 3,351
     - 3,378
   * - Power
     - 34.2009 mW
     - 34.2126 mW
     - 34.2251 mW

The margin costs about 500 hold buffers and 0.012 mW in each partition. The final build also carries the spare
flops' clock buffers (run record Spare cells after the clock tree). Its worst hold is now a scan path between two
registers (+7.8 ps), and its worst input is a scan input at +12.3 ps, which keeps the flow's plain margin. The top
signs off with +10.4 ps of hold on the final partition's views, and flat timing reads the hold inside the partitions
at +7.8 ps or more.

What was not checked
--------------------

- The loss was measured on three layouts only, and the 15 ps margin leaves 2 ps over the +5 ps target at the largest
  loss seen.
- A repair after detailed routing on extracted wires, as the top's ECO stage runs, was not tried at the partition.
- Figures come from sign-off run with ``--only power,slack,clocks,electrical`` and from OpenROAD sessions on the final
  DEF and its hand-off SPEF, which give sign-off's fast-corner slack to 0.01 ps.
