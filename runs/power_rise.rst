Power rise of release 2.0
=========================

Release 2.0 reads 254.42 mW on the workload, 0.48 mW above release 1.3's 253.94 mW. Each partition gives
34.2455 mW against 34.1878 mW (four copies, 0.23 mW), and the top's own cells the other 0.25 mW. This record traces
the partition's part. Its RTL is the same in both releases, and between commits ``6ad88b0`` and ``d1afa88`` its flow
gained two steps: the spare cells, placed right after global placement and so ahead of the clock tree
(``flow/spare_cells.tcl`` as ``POST_GLOBAL_PLACE_TCL``), and the leakage stage after the flow's finish
(``flow/leakage.tcl``). The clock tree settings (``flow/mc_interp/config.mk``, ``flow/cts_prepare.tcl``,
``flow/cts_finish.tcl``, the layout tool's tree hook) did not change.

Builds
------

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
--------------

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
----------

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
-----------------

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

Cause
-----

The rise comes from the spare cells placed ahead of the clock tree. Without them the release 2.0 flow gives release
1.3's partition exactly up to the leakage stage, and the stage only lowers the power. About 0.02 to 0.03 mW of the partition's
+0.058 mW is the spare flops' clock load, which every build pays. The rest is the tree builder's answer to a placement
that the spare groups moved: the free part of the tree, which switches every cycle, came out larger, and release 1.3
happened to have one of the smallest. The tree settings play no part.

Fix
---

The spare groups can be added after the tree, each spare flop on the nearest leaf ahead of the clock gates. The tree
is then the one built for the placement without spares, and the partition read 34.197 mW, 0.009 mW above release
1.3 and 0.048 mW below release 2.0. That changes the base layers, so it waits for the next base revision, where the
spare flops could also be clocked through a gate held off, to save their 0.020 mW. A base revision that moves the
placement for any other reason will move the partition's power by up to about 0.1 mW either way, as the density pairs
show.

What was not checked
--------------------

- The top's part of the rise (0.25 mW, 0.12 mW of it in its tree) was not traced. Its spares are also placed ahead of
  its tree.
- The trial builds were signed for power alone. Their timing was not signed off, and the spares-after-the-tree
  build read 1.6 ps of hold at the fast corner in the leakage stage's own timer, against 4.3 ps in release 2.0.
- The hook of the spares-after-the-tree trial and the tied spare flops were edits outside the repository, and are not
  kept.
- The density builds were read ahead of the leakage stage, which lowers each by about 0.02 mW.
