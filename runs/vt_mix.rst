Vt mix and leakage of release 1.2
=================================

Both levels of release 1.2 are built from LVT and RVT cells alone. This record gives their cell count, cell area
and leakage by Vt, for all standard cells, the clock trees and the hold buffers, at the slow and the typical
corner. It was made with ``make report-vt THREADS=4`` at commit ``e4bf14d`` in a copy of the release build of
commit ``0d555b6``. No file that the layouts are built from changed between the two commits. The two sessions took
8.1 s and 0.86 GB.

How the cells are counted
-------------------------

``scripts/report_vt.tcl`` reads a level's routed layout (DEF or database), the Liberty and parasitics of each
corner, and the level's functional constraints. It sorts every instance by its cell:

- Standard cells are the core cells, tie cells included. Their Vt is read from the cell name (``_L`` is LVT,
  ``_R`` is RVT). A cell of any other flavour, an SLVT cell or a cell that a corner's Liberty lacks fails the run.
- Clock tree cells are those whose output drives a clock net, so the clock gates count with the tree's buffers.
  Hold buffers are the cells named ``hold*``. Both rules are those of ``scripts/count_added_cells.tcl``.
- Memories and partitions are counted apart, and so are fill, decap and tap cells. The kit has no Liberty for fill,
  decap and tap cells, so they carry no leakage here.

Leakage is summed from the power report of each instance, in functional mode with ``scan_en`` held at 0 and every
other input at the default state probability of one half. It does not depend on the parasitics. The whole block is
the top's own cells plus four times the partition's own report, because the partition's abstract carries no
leakage.

=========== ========================= ===================
Corner      Standard cells            Memories
=========== ========================= ===================
Slow        SS, 100 C, 0.63 V         25 C, 0.70 V
Typical     TT, 25 C, 0.70 V          25 C, 0.70 V
=========== ========================= ===================

The cells' slow corner is the specification's. The memories have typical Liberty only, which serves at both
corners, so their leakage is the same at both. Their slow figure is therefore an estimate, and a low one.

Results
-------

Areas are in um2 and leakage in uW. The second table holds the cells that are not counted by Vt.

=============================== ======== ======== ========= ========= =========== ===========
Level and cells                 LVT      LVT      RVT       RVT       Leakage,    Leakage,
                                cells    area     cells     area      slow        typical
=============================== ======== ======== ========= ========= =========== ===========
``mc_interp`` (each), all       4,985    697.9    37,046    6,630.1   123.90      10.52
``mc_interp``, clock tree       704      125.0    0         0.0       17.59       1.67
``mc_interp``, hold buffers     0        0.0      2,844     221.5     3.05        0.22
``tullow_mc`` (own), all        9,245    1,070.0  34,051    6,333.1   176.88      15.63
``tullow_mc``, clock tree       1,314    183.9    0         0.0       33.98       3.07
``tullow_mc``, hold buffers     0        0.0      1,098     86.5      1.26        0.09
Whole block, all                29,185   3,861.8  182,235   32,853.4  672.49      57.70
Whole block, clock tree         4,130    684.0    0         0.0       104.35      9.73
Whole block, hold buffers       0        0.0      12,474    972.5     13.47       0.98
=============================== ======== ======== ========= ========= =========== ===========

====================== ========== =========== =========== ========= ========= =======
Level                  Memories   Memory      Memory      Fill      Decap     Tap
                                  area        leakage
====================== ========== =========== =========== ========= ========= =======
``mc_interp``, each    4          2,809.0     515.60      22,317    32,461    2,356
``tullow_mc``, own     13         12,626.9    1,675.70    24,614    42,930    6,711
Whole block            29         23,862.8    3,738.10    113,882   172,774   16,135
====================== ========== =========== =========== ========= ========= =======

LVT makes up 13.8% of the block's standard cells and 10.5% of their area, but 47.0% of their leakage at the slow
corner and 54.8% at the typical one. The top's own cells hold more LVT (21.4% of its cells, 59.8% of their
leakage at the slow corner) than the partition (11.9% and 42.5%). Every clock tree cell is LVT, since the tree's
buffer list and the clock gates are LVT, and every hold buffer is RVT. The standard cells leak 11.7 times as much
at the slow corner as at the typical one. With the memories, the block leaks 4,410.6 uW at the slow corner and
3,795.8 uW at the typical one, 85% and 98% of it in the memories.

The counts agree with the release record (42,031 cells and 7,328.0 um2 in the partition, 43,296 and 7,403.2 um2
in the top, 211,420 in the block) and with ``make report-top`` (1,314 clock tree cells and 1,098 hold buffers in
the top). The partition's standard cells leak 10.52 uW at the typical corner here and 11.67 uW in sign-off's power
report on the workload, whose state probabilities come from simulation. Both give the memories 515.6 uW.

Checks of the report
--------------------

The run fails, with a ``FAIL`` line naming the cause, on each of these deliberate faults, which were tried on the
partition:

- a slow parasitics file that does not exist;
- one inverter of the layout changed to ASAP7's SRAM flavour (``INVx1_ASAP7_75t_SRAM``), whose Vt is not named;
- one inverter changed to SLVT (``INVx1_ASAP7_75t_SL``, with the kit's SLVT LEF).

The top's database given as ``VT_TOP_LAYOUT`` in place of its DEF gave the same figures. You can report another
layout of the top, such as an ECO, in a folder of its own:

::

    make report-vt VT_TOP_LAYOUT=ECO.odb VT_TOP_SPEF="ECO_slow.spef ECO_typical.spef" VT_REPORTS=build/eco_vt

The first run in the build copy took 59 s, because it redid the top's ECO rounds and extracted its corners again.
The ECO stage counts the Makefile among its inputs, so the new target alone made it stale. Its DEF and parasitics
came out the same, byte for byte, as the release's. The copy's corner parasitics of the top had also been
extracted from an earlier layout, with 45,986 nets against the final layout's 45,824. The figures do not depend on
the parasitics.

Not checked
-----------

The memories' leakage at 100 C, the leakage of fill, decap and tap cells, and leakage with the workload's state
probabilities were not measured. The top's figures were not compared with sign-off's power report, because the
build copy holds that report from an earlier layout of the top.
