Sustained workload throughput
=============================

The workload run of the top testbench (``+test=workload``) gave 1998 interpolated samples per kilocycle against the
required 4000, with every other bench run passing. After the changes below it gives 2541. The target is not met.

The figures come from the bench's own lines and from counters in a simulation-only monitor that sits beside the
testbench and reads the design's internal signals. The monitor is not part of the repository. Because the figure of a
single run moves by about 10% with the seed, each step was also run with six seeds of eight CTUs
(``+seed=1`` to ``+seed=6``, ``+ctus=8``) and the mean is given.

Cause
-----

Before the changes each partition offered no row to its H filter in 60% of the cycles, and in 98% of those no block
was ready to start because lines of its window were still missing. The requests behind them were held in three
places:

* The L2 granted a partition at most once every four cycles, replays included. A request that misses or waits takes
  two lookups, so a block of about 12 requests needed about 20 grants, or 80 cycles, against 60 cycles of filtering.
* The eight wait entries of a partition were all busy in a fifth of the cycles. A request that misses or waits holds
  its entry for the whole AXI round trip, so eight entries carry at most about half the request rate that four
  samples a cycle need.
* The partition had one request register, so the fetch stopped on every miss until the L2 took it.

Monitor lines of the original design (partition 0)::

    boundary_wait 10689 (cooldown 4191 linepend 1712 nofree 3838 noenable 159 lost 152)
    rows 1785 starve 10611 nostart 10426 reqs 1206 reqwait 9762

Fix
---

The spacing of line responses to one partition is now kept where the response starts. Each partition has a
read queue of four entries at T3, a line read for a partition starts at least four cycles after its previous one, and
the arbiter grants a partition in consecutive cycles while its read queue has room for a hit. Lookups that miss or
wait send nothing and are no longer spaced. Each partition has sixteen wait entries. The fetch keeps up to eight
misses in a queue behind the request register, and the block queue holds eight blocks, so the fetch runs up to seven
blocks ahead. The L1 use count is four bits wide to count eight blocks. The block being read releases its L1 lines
one tile row at a time, when the rotator moves past the tile row, instead of all at its last row. A fill into a
released line arrives at least an L2 hit latency later, after the row's last read.

The 9-cycle hit latency, the four-cycle response spacing, one lookup a cycle and the checked miss, fill and replay
rules are unchanged, and the ``l2_hits`` run still checks the first two.

========================================== =================== ==================== ===========
Step                                       Bench run (seed 1)  Mean of six seeds    AXI use
========================================== =================== ==================== ===========
Original design                            1998                1912                 40%
Response spacing at the read start         2116                1959                 45%
Request queue of four in the partition     2095                2009                 43%
Block queue of eight                       2238                2019                 48%
Sixteen wait entries                       2442                2437                 51%
Read queue of four per partition           2400                2510                 52%
Request queue of eight in the partition    2511                2538                 54%
L1 lines released per tile row             2541                2629                 56%
========================================== =================== ==================== ===========

Three changes to the L1 index were tried and dropped. An index of {tile y[3:0], tile x[2] xor list, tile x[1:0]} gave
1737, because the list-1 windows and the units 48 samples apart then share lines. XORing the reference's low bit into
tile x[2] gave 2476 on the bench run and moved the conflicts between references into conflicts between lists.
XORing tile y[3] into tile x[2] gave 2726 on the bench run but 2326 as the mean of six seeds.

What limits the figure
----------------------

The fetch is now the bottleneck. It takes about 108 cycles a block, against 60 cycles of filtering. Most of that time
it waits on an L1 line that an earlier queued block still uses (direct-mapped conflicts), about 64 cycles a block.
About 57% of those waits are on the block at the head of the queue, almost half of them before it has started. With
eight blocks in flight a partition's windows cover most of its 128 lines, and windows of units 16 rows apart share
lines, as do windows of the two references of one list. Monitor lines of the final design (partition 0)::

    block times: push->walk 273.7 walk 107.9 walkdone->start 219.6 start->finish 65.7
    inuse with head block 2222, head started 1230
    inuse conflicts: list 598 ref 2130 y 1161
    rows 1815 starve 6897 nostart 6615 reqs 1219 reqwait 5400

The AXI port is the next limit. The workload reads 3.16 bytes per interpolated sample (the specification's
estimate is 2.25), so 4000 samples per kilocycle need 12.6 bytes a core cycle, 89% of the port. With the AXI latency
cut to 4 fabric cycles (``+axi_latency=4``) the figure is 3482 at 78% AXI use.

The tag pipeline does about 1.8 lookups per request, because a request that misses or waits is looked up again after
its fill. At 4000 samples per kilocycle it would be busy in about 95% of the cycles.

Not checked
-----------

Synthesis and timing were not run on these changes. The sixteen wait entries widen the arbiter's entry selection
and the grant multiplexer, which lengthens the path from the grant to the tag read address, already one of the
longest in the top. The read start now chooses among four partition queues, and the partition selects its start
descriptor from eight blocks instead of four. All eleven bench runs pass on the final design.

The assertions of the partition and the L2 now arm only after twelve reset cycles in a row, because a random start
state fired them on the first clock edges. This was run on the ``directed`` run only, from random initial states
(three seeds, no assertion fired, the run passes) and from all ones (no assertion fired, but the bench reports an
output beat at 1.668 ns, before reset has acted).
