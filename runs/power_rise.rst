Power rise of release 2.0
=========================

Release 2.0 reads 254.42 mW on the workload, 0.48 mW above release 1.3's 253.94 mW. Each partition gives
34.2455 mW against 34.1878 mW (four copies, 0.23 mW), and the top's own cells and nets the other 0.24 mW. Between
commits ``6ad88b0`` and ``d1afa88`` the flow of both levels gained two steps: the spare cells, placed right after
global placement and so ahead of the clock tree (``flow/spare_cells.tcl``), and the leakage stage after the flow's
finish (``flow/leakage.tcl``). The clock tree settings (``flow/mc_interp/config.mk``, ``flow/tullow_mc/config.mk``,
``flow/cts_prepare.tcl``, ``flow/top_cts_prepare.tcl``, ``flow/cts_finish.tcl``, the layout tool's tree hook) did
not change. The partition's RTL is the same in both releases. The top of release 1.3 is release 1.2's routed top with
the bi-prediction offset added as an ECO, while release 2.0's top is synthesized from RTL that holds the offset and
placed afresh.

The partition
-------------

Builds
~~~~~~

Every build is a partition built with ``make route-interp THREADS=8`` and signed with
``signoff run CONFIG --only power --out DIR``, where ``CONFIG`` is ``signoff/mc_interp.toml`` with its ``[files]``
pointed at the build's synthesized netlist, final DEF and GDS. The groups come from
``SIGNOFF_OUT=DIR openroad -exit scripts/power_groups.tcl``, which sums sign-off's own power of each instance
(``power/instances.tsv``) and fails unless the groups give sign-off's total and clock figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Source
   * - Release 1.3
     - commit ``6ad88b0`` rebuilt after release run 2.0, the same CTS report as release run 1.3
   * - Release 2.0
     - release run 2.0, commit ``d1afa88``
   * - Trial (a), no spares
     - flow of ``d1afa88`` with ``POST_GLOBAL_PLACE_TCL=`` on make's command line
   * - Trial (b), no leakage stage
     - release run 2.0's layout ahead of the stage (flow variant ``base``, ``6_final.def``)
   * - Spare flops' clocks tied
     - flow of ``d1afa88`` with the spare flops' clock pins tied low, built after release run 2.0
   * - Spares after the tree
     - flow of ``d1afa88`` with ``POST_GLOBAL_PLACE_TCL=`` and a ``POST_CTS_TCL`` that adds the same groups, each
       spare flop on the nearest leaf ahead of the clock gates, then runs ``flow/cts_finish.tcl``

A trial (c) with release 1.3's tree settings was not built, because they equal release 2.0's. Trial (a) settles it:
its layout ahead of the leakage stage is byte for byte the rebuilt release 1.3 partition, so no other change of the
flow reaches the partition.

Power by group
~~~~~~~~~~~~~~

Sign-off's power in mW, at the typical corner on the workload. Each group's figure is its internal and switching
power, and a net's switching counts with its driver, so the clock group holds the clock wires and the register clock
pins. Leakage is the standard cells' own. The memories' figure is sign-off's macro power, which holds the 4 mW that
the limits state for each L1 bank.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3
     - 2.0
     - Trial (a), no spares
     - Trial (b), no leakage stage
     - Flop clocks tied
     - Spares after the tree
   * - Clock buffers and gates
     - 1.8006
     - 1.8718
     - 1.8001
     - 1.8722
     - 1.8936
     - 1.8176
   * - Registers
     - 4.1735
     - 4.1726
     - 4.1661
     - 4.1788
     - 4.1699
     - 4.1643
   * - Hold buffers
     - 0.0636
     - 0.0582
     - 0.0636
     - 0.0582
     - 0.0687
     - 0.0645
   * - Other logic
     - 1.8663
     - 1.8403
     - 1.8497
     - 1.8500
     - 1.8374
     - 1.8474
   * - Spare cells
     -
     - 0.0195
     -
     - 0.0195
     - 0.0000
     - 0.0195
   * - Memories
     - 26.2721
     - 26.2735
     - 26.2721
     - 26.2735
     - 26.2737
     - 26.2740
   * - Leakage
     - 0.0117
     - 0.0096
     - 0.0098
     - 0.0109
     - 0.0101
     - 0.0099
   * - Total
     - 34.1878
     - 34.2455
     - 34.1614
     - 34.2631
     - 34.2534
     - 34.1972

The spares ahead of the tree give +0.075 mW (1.3 to b), +0.072 mW of it in the clock group and 0.020 mW in the spare
flops' clock pins, while the other logic moves by -0.016 mW. The leakage stage gives -0.026 mW (1.3 to a) and
-0.018 mW (b to 2.0), in the logic and the registers, and leaves the clock group as it is. The two add up to the
+0.058 mW of release 2.0.

Clock tree
~~~~~~~~~~

The tree builder's report (``4_1_cts.log``) for each build::

    1.3, (a), after the tree   Created 497 clock buffers.  Max level 5.  Sinks 10843  Leaf buffers 456  wire 22415 um
    2.0, (b)                   Created 648 clock buffers.  Max level 6.  Sinks 10861  Leaf buffers 607  wire 23423 um
    flop clocks tied           Created 516 clock buffers.  Max level 6.  Sinks 10843  Leaf buffers 472  wire 22720 um

The 203 clock gates split the tree. Its free part, from the clock pin down to the gates and the 2,269 registers
without a gate, switches every cycle and takes about three quarters of the clock power. The gated part carries the
other 8,578 registers. The table gives each part on sign-off's parasitics (``scripts/power_groups.tcl``).

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - 1.3
     - 2.0
     - Flop clocks tied
     - Spares after the tree
   * - Free: buffers (BUFx4, x8, x12)
     - 76 (1, 55, 20)
     - 146 (118, 9, 19)
     - 98 (3, 71, 24)
     - 76 (1, 55, 20)
   * - Free: sinks
     - 2,269
     - 2,287
     - 2,269
     - 2,287
   * - Free: pin and wire capacitance
     - 1714.6, 588.4 fF
     - 1745.8, 620.7 fF
     - 1734.4, 601.6 fF
     - 1722.8, 619.8 fF
   * - Free: internal and switching power
     - 0.296, 1.012 mW
     - 0.344, 1.041 mW
     - 0.378, 1.025 mW
     - 0.295, 1.030 mW
   * - Clock gates
     - 0.099 mW
     - 0.099 mW
     - 0.093 mW
     - 0.099 mW
   * - Gated: buffers, power
     - 425, 0.396 mW
     - 506, 0.390 mW
     - 422, 0.400 mW
     - 425, 0.396 mW

All of release 2.0's clock rise is in the free part (+0.077 mW). The 18 spare flops are free sinks on the spare grid,
and with them and the groups' shift of the placement the builder made 118 BUFx4 leaves where release 1.3 had mostly
BUFx8, so the free part doubled in buffers and gained 63 fF. The other 81 of the tree's 151 extra buffers sit in the
gated part, which lost 0.006 mW. With the spare flops' clocks tied, the free part had release 1.3's sinks but
still came out 0.096 mW above it, with fewer and larger buffers, so the buffer count does not follow the power.

Placement density
~~~~~~~~~~~~~~~~~

To see how much of this the spares cause and how much the tree builder's response to any moved placement, eight
pairs of builds were made with ``PLACE_DENSITY`` from 0.60 to 0.64 (0.62 is the flow's), each with and without the
spares (``make route-interp THREADS=8 BUILD=FOLDER PLACE_DENSITY=D`` and ``POST_GLOBAL_PLACE_TCL=``). Power is read
ahead of the leakage stage, since the stage stopped on its hold check in two of the builds (0.61 and 0.64 with
spares). The 0.62 pair is release 1.3 and trial (b).

.. list-table::
   :header-rows: 1

   * - Density
     - Total, without spares
     - Total, with spares
     - Clock group, without
     - Clock group, with
     - Free buffers, without and with
   * - 0.60
     - 34.332
     - 34.338
     - 1.956
     - 1.973
     - 149, 118
   * - 0.61
     - 34.259
     - 34.356
     - 1.864
     - 1.952
     - 140, 122
   * - 0.615
     - 34.286
     - 34.237
     - 1.891
     - 1.879
     - 110, 108
   * - 0.62
     - 34.188
     - 34.263
     - 1.801
     - 1.872
     - 76, 146
   * - 0.625
     - 34.238
     - 34.226
     - 1.892
     - 1.865
     - 147, 93
   * - 0.63
     - 34.232
     - 34.164
     - 1.900
     - 1.802
     - 133, 109
   * - 0.635
     - 34.199
     - 34.208
     - 1.856
     - 1.856
     - 107, 90
   * - 0.64
     - 34.127
     - 34.317
     - 1.786
     - 1.925
     - 82, 101

Without spares the clock group spans 1.786 to 1.956 mW (mean 1.868, standard deviation 0.055), and with them 1.802
to 1.973 mW (mean 1.890, 0.056). The spares add 0.022 mW to the clock group on average, with a spread of 0.075 mW
between pairs, and 0.031 mW to the total (spread 0.085 mW). That average is about what the spare flops' own clock
pins (0.020 mW) and their wires cost. Release 1.3's partition is the second lowest of the eight without spares.

The top
-------

Builds
~~~~~~

Every top here was signed with ``signoff run CONFIG --only power --out DIR``, where ``CONFIG`` is
``signoff/tullow_mc.toml`` with its ``[files]`` and the partition's views pointed at the build, and with no sign-off
of the partition beside it. Each partition then counts at the power of its Liberty view, which is none, so the total
is the top's own cells, the stated power of its 13 memories and the switching of every net that the top drives.
Release 1.3's top reads 117.19 mW this way, and with four partitions at 34.19 mW that gives its 253.94 mW. The
groups come from ``scripts/power_groups.tcl``, which walks the trees of ``core_clk`` and ``fabric_clk`` at the top.

Release 1.3 was rebuilt from a checkout of commit ``6ad88b0`` with ``make eco-bipred THREADS=8``. Its release 1.2
top came out as release 1.2's final DEF byte for byte (the ECO's start check), and its partition as release 1.3's
(sha256 beginning ``009370e4``). The trials were built with ``make route-top THREADS=8`` on this branch at commit
``cb07f87`` (trial b) or ``6f4ab1c`` (the others), whose flow and RTL equal those of ``d1afa88``. Trial (b) shows
it: its partition, its synthesized top and its routed top ahead of the ECO stage are release run 2.0's byte for
byte.

.. list-table::
   :header-rows: 1

   * - Build
     - Source
   * - Release 1.3
     - the ECO top of the rebuild of ``6ad88b0``. Its release 1.2 top reads 117.187 mW.
   * - Release 2.0
     - release run 2.0, commit ``d1afa88``
   * - Trial (a), no spares
     - the spare step (``source`` of ``flow/spare_cells.tcl``) taken out of ``flow/pocket_release.tcl``
   * - Trial (b), no leakage stage
     - the top's two leakage rounds in the ``Makefile`` replaced by a copy of the hold round's layout
   * - Trial (c), release 1.3's ECO margins
     - ``ECO_SETUP_MARGIN=5 ECO_PIN_MARGIN=9`` on make's command line (release 2.0 has 25 and 8)
   * - Trial (d), release 1.2's RTL
     - ``rtl/top/mc_dispatch.sv`` and ``rtl/top/mc_merge.sv`` of ``6ad88b0``, which synthesize to release 1.2's
       netlist byte for byte, with the whole flow of release 2.0
   * - Trial (e), release 1.2's RTL without spares
     - trial (d) with the spare step taken out as in (a)
   * - Density pairs
     - ``PLACE_DENSITY`` of 0.58, 0.62 and 0.64 on make's command line, with and without the spare step

Each trial's edit was made in the working copy for its build and undone after it. The new steps of release 2.0's
ECO stage, the hold round at the slow corner and the port hold margins, needed no trial. In release 2.0 both hold
rounds changed nothing (``eco: hold meets its margin of 3 ps, the layout is kept``), so every hold buffer of the top
comes from the flow's own repair.

Power by group
~~~~~~~~~~~~~~

Sign-off's power in mW, grouped as at the partition. The memories' own power is the same in every build, so their
row differs between builds only by the switching of the nets that they drive.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3
     - 2.0
     - Trial (a)
     - Trial (b)
     - Trial (c)
     - Trial (d)
     - Trial (e)
   * - Clock buffers and gates
     - 2.5814
     - 2.6931
     - 2.6306
     - 2.6934
     - 2.6984
     - 2.7660
     - 2.6613
   * - Registers
     - 4.4668
     - 4.5060
     - 4.4946
     - 4.5101
     - 4.5060
     - 4.4782
     - 4.4837
   * - Hold buffers
     - 0.0923
     - 0.1350
     - 0.0714
     - 0.1350
     - 0.1350
     - 0.0720
     - 0.0847
   * - Other logic
     - 3.6350
     - 3.6257
     - 3.6020
     - 3.6478
     - 3.6262
     - 3.6796
     - 3.6667
   * - Spare cells
     - 
     - 0.0370
     - 
     - 0.0370
     - 0.0370
     - 0.0370
     - 
   * - Memories and their outputs
     - 106.3966
     - 106.4249
     - 106.3984
     - 106.4249
     - 106.4249
     - 106.3999
     - 106.3789
   * - Leakage
     - 0.0172
     - 0.0122
     - 0.0119
     - 0.0165
     - 0.0122
     - 0.0118
     - 0.0117
   * - Total
     - 117.1894
     - 117.4338
     - 117.2088
     - 117.4647
     - 117.4398
     - 117.4445
     - 117.2869

Without the spares, release 2.0's top drops by 0.225 mW (2.0 to a) and lies 0.019 mW above release 1.3. The clock
group gives 0.062 mW of the difference, the hold buffers 0.064 mW (1,316 against 1,098), the spare flops' own clock
pins 0.037 mW, the memories' output nets 0.027 mW, and the other logic and the registers 0.035 mW. On release 1.2's
netlist the spares give +0.158 mW (e to d), with the clock group at +0.105 mW but the hold buffers at -0.013 mW.

No other change in the diff moves the top by more than a few hundredths of a mW. The leakage stage saves 0.031 mW
(b to 2.0). Release 1.3's ECO margins leave the power 0.006 mW from release 2.0's, since at 25 ps the setup round
only resized the cells of 86 nets. The RTL change plays no part: release 2.0's flow reads 117.445 mW on release
1.2's netlist (trial d), 0.257 mW above release 1.2's top.

Clock tree
~~~~~~~~~~

For ``core_clk`` the tree builder made 1,088 buffers in 11 levels in release 1.3, 874 in 10 in release 2.0 and 924
in 10 in trial (a). At the top the 171 clock gates carry 8,737 sinks, and the free part has the other 2,573
sinks (registers, memories and the partitions' clock pins), or 2,607 with the 34 spare flops. The table gives each
part on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - 1.3
     - 2.0
     - Trial (a)
     - Trial (d)
     - Trial (e)
   * - Free: buffers (BUFx4, x8, x12, x16f)
     - 153 (33, 87, 28, 5)
     - 168 (40, 91, 34, 3)
     - 185 (58, 95, 28, 4)
     - 215 (133, 31, 26, 25)
     - 233 (164, 31, 37, 1)
   * - Free: sinks
     - 2,573
     - 2,607
     - 2,573
     - 2,606
     - 2,572
   * - Free: pin and wire capacitance
     - 2148.6, 1129.0 fF
     - 2168.0, 1233.0 fF
     - 2160.2, 1097.5 fF
     - 2209.7, 1194.0 fF
     - 2165.9, 1086.4 fF
   * - Free: internal and switching power
     - 0.542, 1.435 mW
     - 0.584, 1.491 mW
     - 0.605, 1.428 mW
     - 0.656, 1.490 mW
     - 0.601, 1.426 mW
   * - Clock gates
     - 0.080 mW
     - 0.084 mW
     - 0.072 mW
     - 0.075 mW
     - 0.077 mW
   * - Gated: buffers, power
     - 958, 0.358 mW
     - 728, 0.360 mW
     - 761, 0.365 mW
     - 697, 0.359 mW
     - 734, 0.364 mW
   * - ``fabric_clk`` tree: buffers and gates, power
     - 32, 0.169 mW
     - 33, 0.177 mW
     - 29, 0.164 mW
     - 32, 0.188 mW
     - 33, 0.196 mW

In release 2.0 the free part's wire grew by 136 fF over trial (a) and its switching by 0.063 mW. The clock gates
and the tree of ``fabric_clk`` added 0.026 mW, and the free part's buffers took 0.021 mW less. The spare flops do
not get leaves of their own: in the 0.62 build with spares, its 34 spare flops sit on 30 leaf nets of the free
part, only 2 of which drive spare flops alone. As in the partition, the buffer count does not follow the power.
Release 1.3's tree has the most buffers and the least power, and the free part's internal power moves with the
sizes that the builder picks (0.47 to 0.72 mW over the builds of the next table).

Placement density
~~~~~~~~~~~~~~~~~

Pairs of tops with and without spares were built at other placement densities
(``make route-top THREADS=8 PLACE_DENSITY=D``; the flow's density is 0.60). At 0.58 with spares, the leakage stage
stopped on its hold check (``hold is -6.1 ps after the swaps, under -6.0 ps``), so that pair was built again
without the stage (as trial b) and is read without it.

.. list-table::
   :header-rows: 1

   * - Density
     - Total, without spares
     - Total, with spares
     - Spares
     - Clock group, without and with
     - Hold buffers, without and with
     - Hold buffer count, without and with
   * - 0.58, no leakage stage
     - 117.200
     - 117.322
     - +0.122
     - 2.700, 2.723
     - 0.084, 0.104
     - 1190, 1345
   * - 0.60
     - 117.209
     - 117.434
     - +0.225
     - 2.631, 2.693
     - 0.071, 0.135
     - 1098, 1316
   * - 0.60, release 1.2 netlist
     - 117.287
     - 117.445
     - +0.158
     - 2.661, 2.766
     - 0.085, 0.072
     - 1016, 738
   * - 0.62
     - 117.278
     - 117.341
     - +0.063
     - 2.597, 2.658
     - 0.104, 0.105
     - 1128, 962
   * - 0.64
     - 117.354
     - 117.150
     - -0.204
     - 2.754, 2.546
     - 0.111, 0.089
     - 1150, 983

The spares add 0.073 mW on average over the five pairs: the 0.037 mW of the spare flops' clock pins, and
0.036 mW spread over the clock group, the hold buffers, the logic and the memories' output nets. Between pairs that
cost ranges from -0.204 to +0.225 mW, because the tree builder and the hold repair answer each placement
differently. Without spares the top reads 117.20 to 117.35 mW (mean 117.27, standard deviation 0.06), and with them
117.15 to 117.45 mW (mean 117.34, standard deviation 0.12). Release 2.0's top is the second highest of the ten
builds, and release 1.3's top, at 117.19 mW, would be the second lowest. The 0.58 pair was read without the leakage
stage, which lowers a top by about 0.03 mW.

Cause
-----

At both levels the rise comes from the spare cells placed ahead of the clock tree. No other change between the two
releases, in the flow or in the RTL, moves either level by more than a few hundredths of a mW, and the tree settings
play no part.

In the partition, without the spares the release 2.0 flow gives release 1.3's partition exactly up to the leakage
stage, and the stage only lowers the power. About 0.02 to 0.03 mW of the partition's +0.058 mW is the spare flops'
clock load, which every build pays. The rest is the tree builder's answer to a placement that the spare groups
moved: the free part of the tree, which switches every cycle, came out larger, and release 1.3 happened to have one
of the smallest.

At the top, taking the spares out of release 2.0's flow removes 0.225 of the top's 0.244 mW. The spares cost the
top 0.073 mW on average, 0.037 mW of it in the spare flops' clock pins, which every build pays. The rest of release
2.0's figure is the spread that the moved placement brings through the tree and the hold repair. Release 2.0's top
landed near the high end of that spread and release 1.3's, placed without spares in release 1.2, near the low end.

Fix
---

The spare groups can be added after the tree, each spare flop on the nearest leaf ahead of the clock gates. The tree
is then the one built for the placement without spares, and the partition read 34.197 mW, 0.009 mW above release
1.3 and 0.048 mW below release 2.0. That changes the base layers, so it waits for the next base revision, where the
spare flops could also be clocked through a gate held off, to save their 0.020 mW in each partition and 0.037 mW in
the top. A base revision that moves the placement for any other reason will move the power by up to about 0.1 mW
either way in the partition and 0.2 mW in the top, as the density pairs show, so a fix at the top can only be
judged over several placements.

What was not checked
--------------------

- The trial builds of both levels were signed for power alone, and their timing was not signed off. The
  spares-after-the-tree partition read 1.6 ps of hold at the fast corner in the leakage stage's own timer, against
  4.3 ps in release 2.0. At the top, the ECO's hold round at the fast corner left -1.9 ps in the 0.64 build without
  spares and -6.0 ps in the 0.58 build with spares.
- The spares-after-the-tree fix was not built at the top.
- The hook of the spares-after-the-tree trial and the tied spare flops were edits outside the repository, and are not
  kept. The top's trial edits (the spare step, the leakage rounds and the RTL of release 1.2) were undone after each
  build.
- The partition's density builds were read ahead of the leakage stage, which lowers each by about 0.02 mW, and so
  was the top's 0.58 pair.
- Trials (d) and (e) carry release 1.2's netlist, but sign-off's workload ran on release 2.0's RTL, which holds the
  offset bit. Every pin was annotated, and the few cells of the offset then switch as in release 2.0.
- Each top was signed without its partitions' own power, so the top's figures leave out the four partitions, which
  the record's first part covers.
