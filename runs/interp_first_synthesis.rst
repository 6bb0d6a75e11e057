First synthesis of the partition
================================

The partition was synthesized at the slow corner with its first complete
RTL, to set the horizontal filter width. The architecture accepts one or two
outputs a cycle, whichever lands nearest 27,000 placed cells.

========================== ============= ============= ==========
HFILTER_WIDTH              Cells         Registers     Placed
========================== ============= ============= ==========
2 (as planned)             30,039        8,754         33,053
1 (trial copy of the RTL)  25,594        8,150         28,639
========================== ============= ============= ==========

Both synthesize within the 1111 ps clock by the synthesis estimate (1 ps and
4 ps to spare). Placement adds port buffers, scan flops and repair buffers,
about 7% more cells at either width. At width 1 the partition lands 1,600
cells from 27,000, at width 2 about 6,000 cells, so the count favours width 1.

Note that width 1 doubles the H filter's time for a block to about 120
cycles, so four partitions give about 2.1 samples a cycle against the
required 4.0 unless the block schedule changes. The count alone does not
settle the choice.

The width 1 run used a copy of the RTL with the package constant changed,
outside the repository. Its placed timing was read without the SRAM view, so
only its cell count is recorded.

Decision
--------

``HFILTER_WIDTH`` stays at 2. Width 1 lands nearer the planned cell count,
but it halves the partition's rate and cannot reach the specification's
four samples a cycle, which is a target, whereas the cell count is an
estimate. The partition is therefore about 6,000 cells over the plan's
figure, and the top's utilization and outline follow from the larger count.
