ECO: clear-on-read error flags and the layout revision
=======================================================

Release 2.1 makes the status word's two error flags (bit 0, read error seen; bit 1, bad packet seen) clear on
read, and puts the layout revision, 1, in bits 19:16 (the specification, section Status word). The change lies in
the top alone: the L2 miss unit's read error becomes a pulse for each error beat taken, and the dispatcher keeps
both flags, clearing what a status read reports. It is made as a metal-only ECO on release 2.0's routed top, using
only that top's spare cells: no cell is added, removed, resized or moved, and only M2 to M5 and V1 to V4 change.

``make eco-status-clear`` applies ``eco/status_clear/status_clear.patch`` to a copy of ``rtl``, ``model``, ``tb``
and ``tests``, synthesizes the patched top with the release's synthesis script, and edits the routed top. The start
must be release 2.0's final DEF byte for byte (``eco/status_clear/start.sha256``). The figures below are those of
the development build of commit ``759afba``; release run 2.1 (``runs/release_2_1.rst``) repeats them from a clean
checkout.

How the change is read
----------------------

``scripts/eco_spares.py`` compares the routed top's netlist with the patched synthesized one. Registers, memories
and partitions pair by name, less the suffix that synthesis gives a register's kind (the L2's read error register
is ``$_DFFE_PP_`` in the release and ``$_DFF_P_`` in the patched netlist). Each net has a signature of 4,096
random patterns over those boundaries with ``scan_en`` at 0. An endpoint whose signature differs is changed; one
whose signature agrees but whose cone reads other boundary nets is proved by the Z3 solver, and each counterexample
becomes a pattern of its own.

.. code-block:: text

   eco_spares: 1 counterexamples added
   eco_spares: 19 changed endpoints, 1 proved unchanged
   eco_spares: rewiring _23618_ to _23843_ disproved, counterexample added
   eco_spares: loads of _23618_ (16) take _23886_, mending 16 endpoints, 16 proved
   eco_spares: loads of _36673_ (1) take and(_32024_, _36672_), mending 1 endpoints, 1 proved
   eco_spares: loads of _32326_ (1) take andnot(_32326_, _32611_), mending 1 endpoints, 1 proved
   eco_spares: loads of _32325_ (1) take or(_32325_, _32612_), mending 1 endpoints, 1 proved
   eco_spares: 19 endpoints proved equal to the patched netlist

The 19 changed endpoints are bit 16 of the 16 completion queue slots (the revision's one set bit, which reaches the
status answer through the queue), the dispatcher's ``bad_seen`` and ``read_error_q``, and the L2's
``read_error_seen``. The merge's ``stage1_addend[5]``, whose cone synthesis built from other nets, was proved
unchanged. A rewiring moves the loads of one routed net, or one endpoint's pin, to new logic. The search takes the
point that mends the most endpoints for the fewest cells: a net of the patched cone, or the endpoint's old function
joined with one patched or routed net by one gate, which leaves the old cone and its timing as they were. Every
rewiring is proved by the solver before it is taken; the first choice for the queue bit agreed with the patched
netlist on every random pattern but was disproved. The queue's 16 slots share one data net, so one rewiring mends
all of them.

Nets are reused only where their signature is trusted (at least 64 patterns of either value) or the solver proves
them. Nets drawn above M5 are never rewired and are read only where no other net of the same function exists; the
release top has 6,895 such nets, and the plan reads none of them.

Spares used
-----------

The added logic, 7 cells of the patched netlist, is mapped by gatesyn onto the spare kinds alone (``tools/eco_map.tcl``)
and comes to 12 cells. ``scripts/eco_spare_assign.py`` gives each mapped cell the free spare of its kind that
minimizes the wire to its nets, then swaps pairs while that gains. Of each input function it reads the copy nearest
the spare, and a net whose setup slack in the release top is under 60 ps (``ECO_SLACK_FLOOR``) only where no other
copy exists; the wire to such a net weighs ten times. No spare flop is used, since the change adds no register, so
the scan chains keep their lengths and the scan shift check runs on the ECO netlist's 20 chains unchanged.

.. code-block:: text

   spare_16_aoi_0 AOI21x1_ASAP7_75t_R group 16, farthest pin 33.4 um, serves bad_seen, read_error_q
   spare_16_nand2_0 NAND2x1_ASAP7_75t_R group 16, farthest pin 18.7 um, serves bad_seen
   spare_16_inverter_0 INVx1_ASAP7_75t_R group 16, farthest pin 17.8 um, serves bad_seen
   spare_09_nand2_0 NAND2x1_ASAP7_75t_R group 09, farthest pin 13.1 um, serves read_error_seen
   spare_09_inverter_0 INVx1_ASAP7_75t_R group 09, farthest pin 10.9 um, serves read_error_seen
   spare_09_nor2_0 NOR2x1_ASAP7_75t_R group 09, farthest pin 9.9 um, serves read_error_q
   spare_15_aoi_0 AOI21x1_ASAP7_75t_R group 15, farthest pin 66.2 um, serves read_error_q
   spare_09_inverter_1 INVx1_ASAP7_75t_R group 09, farthest pin 33.1 um, serves read_error_q
   spare_10_nand2_0 NAND2x1_ASAP7_75t_R group 10, farthest pin 66.2 um, serves read_error_q
   spare_11_inverter_0 INVx1_ASAP7_75t_R group 11, farthest pin 67.1 um, serves 16 endpoints of _23618_
   spare_11_aoi_0 AOI21x1_ASAP7_75t_R group 11, farthest pin 49.2 um, serves 16 endpoints of _23618_
   spare_11_inverter_1 INVx1_ASAP7_75t_R group 11, farthest pin 19.2 um, serves 16 endpoints of _23618_

By kind: 5 inverters, 3 NAND2, 3 AOI21 and 1 NOR2 of the top's 340 spares; no buffer, OAI22 or flop. The farthest
pin is the longest Manhattan distance from the spare to a pin of a net it drives or reads, the 16 queue slots
included. ``doc/images/tullow_mc_spares.png`` (``make picture-spares``) shows the spare groups with the used
spares marked.

Routing only the touched nets
-----------------------------

The edit touches 35 nets: 12 new ones, the 4 rewired nets, the routed nets that the spares read, and the tie nets
that the used spares' inputs leave. ``flow/eco_spares.tcl`` reads release 2.0's DEF, applies the edit, removes the
touched nets' wires and turns every other routed net into a special net whose segments and vias are special boxes,
so that the router takes them as fixed shapes. It then routes the touched nets on M2 to M5 alone; detailed routing
ended with no violation and check_antennas found none. ``scripts/eco_splice_def.py`` puts those 35 nets into the
release DEF and checks that every other net kept its pins and was not routed. No clock net or supply wire is among
the touched nets (the edit stops on one). The layers held on the first attempt: no widening was needed.

The mask change list (``make mask-changes``, delivered by ``make handoff``) compares the ECO top's GDS with release
2.0's layer by layer:

.. code-block:: text

   mask: 217922 placements compared, 0 found in only one layout
   mask: PASS, 2434 changed shapes on 8 layers (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0)

Every base layer, M1 and every layer from V5 up are unchanged. ``make fault-mask-changes`` shows the list failing on
a copy of the release top with one cell moved by a site.

Timing
------

Four attempts preceded the layout recorded here, each judged by sign-off's ``--only`` runs of frozen, equiv and slack (and electrical for the fourth):

1. Rewiring points chosen by random simulation alone, and the touched nets' old wires removed whatever their layers:
   equivalence failed on the 16 queue slots (a rare condition that no pattern reached), the frozen check failed on
   M6, V5, M7 and V6 (three touched nets had been drawn up to M7), and setup was -188 ps at ``bad_seen``, whose new
   cone was rebuilt from far-apart nets in 16 spares. The solver proofs, the reuse of proved rare nets and the rule
   against nets drawn above M5 followed.
2. Equivalence and frozen passed, but setup was +2.1 ps: a spare read the reset register's own output, whose wire
   grew to 16 fF, and slowed a clock gate's enable by 29 ps. Reading the nearest copy of each function, with slow
   nets kept for last, followed.
3. Setup +16.6 ps: the L2's new logic read a NOR2x1 output on a path to the L2 banks. The joins of an endpoint's
   old function with one net, and of two nets of its own cone, followed; the L2's read error now takes the AND of
   two nets beside its register.

4. Timing met, but sign-off's electrical check found 0.50 ns of slew (limit 0.32 ns) at an INVxp33 whose output a
   spare read from 34 um. Nets driven by the weakest sizes now count as slow, so their wire weighs ten times; the
   spare that reads it now stands 4 um from it.

Sign-off on the fifth layout: setup +31.4 ps and hold +9.9 ps, the release top's own worst paths (from
``u_front.u_merge.entry[36]`` to ``ipred_ready[1]``, and at ``axi_rdata[77]``'s register); the ECO's paths are not
among the worst. ``make eco-paths`` reads the slack at every used spare's output and at every net that a spare
reads, with the layout tool's timer on the ECO top's own extraction: the worst is +48.3 ps of setup at the slow
corner and +34.9 ps of hold at the fast corner, against floors of 25 and 5 ps (``make fault-eco-paths`` shows the
check failing under a floor of 2,000 ps). No hold repair was needed, so no spare buffer is used.

Flat timing on the ECO top (``make flat-timing FLAT_TOP=build/eco/status_clear/final``) gives the release's figures:
skew 86.8 ps, ``pred_resp`` 569.5 ps and ``cmd_ready`` 607.7 ps from the clock pin, port hold from the mean arrival
+31.4 ps (slow) and +15.9 ps (fast) at ``pred_valid``, and +31.2 ps of setup between registers.

Power and the rest of sign-off are in the release record.
