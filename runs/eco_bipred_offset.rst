ECO: explicit bi-prediction offset
==================================

The block packet's offset became the 11-bit field o0 + o1 (2 o0 for a uni-predicted block), and the merge's rounding
term became (f + 1) 2^(s-1), as doc/spec.rst section Arithmetic describes. The change was made as a functional ECO
on the routed top of release 1.2, whose RTL, testbench and scripts stay as they were. ``make eco-bipred`` applies
``eco/bipred_offset/bipred_offset.patch`` to a copy of ``rtl``, ``model``, ``tb`` and ``tests``, synthesizes the
patched top with the release's synthesis script, and edits the routed database. The partition is not touched.

These figures come from the development build of commit ``49e2686`` (ECO edit and layout) with the sign-off run
``build/signoff/tullow_mc_bipred_offset`` on that layout. The start was checked to be release 1.2's final DEF byte
for byte (sha256 in ``eco/bipred_offset/start.sha256``), and the rebuilt release top gave that same file after
every rebuild of this session, with the flow's own ECO rounds run again each time.

How the edit finds its cells
----------------------------

``scripts/eco_patch.py`` reads the routed top's netlist and the patched synthesized netlist. Registers, memories and
partitions pair by instance name. Every net of both netlists gets a random-simulation signature of 4,096 patterns
over the same values at these boundaries, with ``scan_en`` at 0, and the set of boundary nets that its cone reads.
An endpoint is changed where either differs. Signatures alone missed the change at the completion queue, whose tag
bit 3 takes header bit 5 only on a block push deep behind the dispatcher's state, so that no random pattern reached
it. The support caught it.

.. code-block:: text

   eco_patch: routed 43313 instances, patched 34747
   eco_patch: 1 boundary cells added, 0 removed
   eco_patch: 40 changed endpoints
   eco_patch: 1 registers and 94 cells added, 67 cells removed, 36 routed nets reused

The 40 changed endpoints are the 23 live bits of the merge's ``stage1_addend`` (bits 3 to 25), bit 49 of the 16
completion queue slots, and the data input of ``u_front.u_parser.packet_header[5]``. Release 1.2 had no register for
that bit, since it was never read, so the ECO adds it as a scan flop on the clock leaf of ``packet_header[0]`` and
links it into that flop's scan chain (chain 1 grows from 3,760 to 3,761 flops). The cones are copied from the
patched netlist down to boundary nets and to nets whose signature and support the routed netlist already has (36
nets). The 67 cells that the rewired endpoints leave without a load are removed.

``eco/bipred_offset/edit.tcl`` then places each new cell at the centre of the placed cells it connects to,
legalizes the new cells with every routed cell locked, repairs the new cones at the slow corner with every routed
cell held at its size, and routes the touched nets incrementally. A hold round at the fast corner (``flow/eco.tcl``)
found nothing under its 3 ps margin and kept the layout.

.. code-block:: text

   eco: before, worst setup 7.7 ps, worst hold -6.5 ps at the slow corner
   eco: 95 cells added (1 registers), 67 removed
   eco: 167 nets to route again
   eco: after, worst setup 7.5 ps, worst hold -6.5 ps at the slow corner
   eco: hold before, worst slack 12.5 ps, TNS 0.0 ps
   eco: hold meets its margin of 3 ps, the layout is kept

These slacks are the layout tool's, with the flow's constraints, whose port paths count from the clock pin. The
worst path through the new cells runs from ``u_front.u_merge.entry[53]`` (the bi flag) through the increment and the
shifter to ``stage1_addend[14]`` with 94.1 ps of setup at the slow corner. The repair resized 7 new cells (2 up, 5 to
another Vt) and inserted no buffer. Detailed routing of the 167 nets ended with 0 violations.

The first edit failed
---------------------

The first edit named each copied cell before resolving its inputs, so nested copies took the same name and
overwrote each other. It placed 51 cells where 94 were needed and left 33 input pins undriven. The sign-off run on
that layout failed in structure (33 undriven pins), equivalence (39 registers' next states) and gate-level simulation
(every run gave 0x3ff samples). The script now reserves each name before it recurses, and the second edit is the one
recorded here.

Sign-off
--------

The whole sign-off of the ECO configuration (``signoff run signoff/tullow_mc_bipred_offset.toml --record``, 22
minutes) gives SIGNOFF OPEN with the throughput goal alone open, as the release 1.2 top does. The run wrote the
configuration's rows of ``runs/signoff.csv``. Its frozen check compares the layout with release 1.2's final DEF.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        4 of 5 items passed
           fail bench_interp_samples_per_kcycle: 3379 (at least 4000) [open: ...]
   SIGNOFF OPEN tullow_mc_bipred_offset (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The hold margin fell from 4.7 to 3.0 ps on the same input path, ``cmd_data[12]`` into the parser's skid buffer at
the fast corner, which the ECO did not touch. Port budgets count from the mean clock arrival of every register, and
the ECO added one register and routed the clock leaf that it joined again, so the mean moved. The path's own cells
and wires are those of release 1.2.

.. list-table:: Release 1.2 top and the ECO top
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
   * - Cells added, removed, resized, moved
     - 
     - 95 (one register), 67, 0, 0 (goals: at most 400 added, none moved)
   * - Nets rerouted (sign-off's count)
     - 
     - 255
   * - Placed and routed cells
     - 43,296
     - 43,324
   * - Cell area
     - 7,403.2 um2
     - 7,405.4 um2
   * - Wire length
     - 746,516 um
     - 747,212 um
   * - Setup, slow corner
     - +56.6 ps
     - +56.6 ps
   * - Hold, fast corner
     - +4.7 ps
     - +3.0 ps
   * - Clock skew and mean latency, sign-off
     - 
     - 82.6 ps, 472.3 ps
   * - Static drop
     - 1.55%
     - 1.55%
   * - Power, whole block on the workload
     - 253.94 mW
     - 253.94 mW
   * - Top's own cells by Vt, leakage at the slow corner
     - 9,245 LVT, 34,051 RVT, 176.9 uW
     - 9,245 LVT, 34,079 RVT, 176.9 uW

Project checks on the ECO top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes at both corners
     - Pass. Skew 84.4 ps, ``pred_valid`` 570.5 ps and ``cmd_ready`` 614.8 ps from the clock pin at the slow
       corner (release 1.2: 84.5, 570.3 and 614.7), setup between registers +46.0 ps
   * - Scan shift through the 20 chains of the top and its partitions
     - Pass
   * - Four-state reset check on the patched RTL
     - Pass
   * - Floorplan and scan check on the ECO database
     - Pass (62 checks, chain 1 with 3,761 flops)
   * - Vt check of the netlist and DEF
     - Pass, no SLVT cell
   * - Reset sweep on the netlists (``tests/reset_sweep/netlists.sh tullow_mc_bipred_offset``)
     - Pass

The partition's final DEF and netlist were not rebuilt or edited, and the ECO configuration reads the partition's
release views.

Hand-off SDC
------------

The hand-off SDC of the ECO top, written for each mode and corner on its own layout, agrees with this sign-off run
at every port within 2.8 ps (``make sdc-compare-top`` with the ECO's layout, sign-off folder and SDC):

.. code-block:: text

   PASS func/slow: 687 port slacks, largest differences setup -2.5 ps (scan_in[3]), hold +2.8 ps (axi_rdata[83])
   PASS func/fast: 687 port slacks, largest differences setup -1.1 ps (scan_out[2]), hold +1.6 ps (scan_in[1])
   PASS scan_shift/slow: 685 port slacks, largest differences setup -2.5 ps (scan_in[3]), hold +2.8 ps (axi_rdata[83])
   PASS scan_shift/fast: 685 port slacks, largest differences setup +1.1 ps (axi_araddr[15]), hold +1.6 ps (scan_in[1])

From commit ``6ad88b0`` on, the hand-off SDC is resolved on OpenROAD's extraction, which equals sign-off's, and
the ECO top's copies lie within 0.8 ps of sign-off at every port (run record Hand-off SDC against sign-off, section
Delivered parasitics).

Release
-------

Release run 1.3 (``runs/release_1_3.rst``) built the ECO from a clean checkout of commit ``6ad88b0`` with ``make
signoff`` and gave the same final DEF as this development build, byte for byte, and the same sign-off figures.
