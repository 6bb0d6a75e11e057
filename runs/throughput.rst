Sustained workload throughput
=============================

The workload run of the top testbench (``+test=workload``) gave 1998 interpolated samples per kilocycle against the
required 4000, with every other bench run passing. After the first round of changes below it gave 2541, with the
two-way L1 of the second round 3286, and with the L2's wake registers of the fifth attempt 3379. The target is not
met.

The figures come from the bench's own lines and from counters in a simulation-only monitor that sits beside the
testbench and reads the design's internal signals. The monitor of the first four attempts is not part of the repository. The fifth attempt's monitor is
``tb/monitor/l2_monitor.sv``. Because the figure of a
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

Two-way L1
----------

The fetch waited on a line that an earlier queued block still used for about 64 cycles a block, because the L1 was
direct mapped. The L1 is now two-way set associative, with 64 sets indexed by {tile y[2:0], tile x[2:0]} and tile
x[3] moved into the tag. The lines keep their numbers, way w of set {y, x} being line {y, w, x}, so the banks, the
fill path and ``l2req_id`` are unchanged. A miss takes an invalid way, else a way that no queued block uses, the
least recently used one when both are free, and waits only when both ways are in use. A window's tiles fall in
distinct sets, so a block holds one way of each of its sets. The fetch keeps each window tile's way with the block,
and the rotator forms the bank address from it. The check that a block's lines are present now reads a registered
copy of its window, so a block is offered one cycle later than before.

Monitor lines of the workload run, counted over the four partitions per prediction. A decision that cannot advance
costs two cycles, because the tile is looked up again::

    before: per block: decide 53.5 inuse-waits 31.9 reqfull-waits 9.4 requests 10.15
            window: tag use 65.9% lookups/request 1.81
    after:  per block: decide 40.2 inuse-waits 9.1 reqfull-waits 18.9 requests 9.81
            window: tag use 86.9% lookups/request 1.93

========================================== =================== ==================== ===========
Step                                       Bench run (seed 1)  Mean of six seeds    AXI use
========================================== =================== ==================== ===========
Direct-mapped L1 (first round)             2541                2629                 56%
Two-way L1                                 3286                3162                 69%
========================================== =================== ==================== ===========

The figures above come from Verilator, as in the first round. The simulator of the project's flow draws other random
streams for the same seeds, so its figures differ. With it the bench run goes from 2632 to 3041 and the mean of six
seeds from 2649 to 3097.

Four changes on top of the two-way L1 were tried and dropped, each giving less on the mean of six seeds:

==================================================================== =================== ====================
Trial                                                                Bench run (seed 1)  Mean of six seeds
==================================================================== =================== ====================
Request queue of sixteen in the partition                            3032                3050
Request queue of four in the partition                               3270                3109
Block queue of four                                                  3079                3025
Next tile looked up during a decision (one cycle a tile that hits)   3321                3097
==================================================================== =================== ====================

A deeper request queue or a faster walk lets the fetch hold more lines ahead of the filter, so more misses find both
ways in use, and the L2 does not take requests any faster. A block queue of four leaves less time to cover the fills.

What limits the two-way L1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The L1 now gives nearly all that an L1 of one partition can. In a trace of the walked tiles 19.4% hit, and an L1 of
unlimited size would have hit 22.4%, because a partition's windows lie 16 samples apart and share few tiles. The four
blocks of a unit share most of their tiles, but they go to four partitions and meet only in the L2.

The L2 tag pipeline is the next limit. In the measured window of the bench run it does a lookup in 86.9% of the cycles,
1.93 lookups per request, at 9.8 requests per prediction. At 4000 samples per kilocycle the partitions would send 0.61
requests a cycle, which need 1.18 lookups a cycle against the pipeline's one. Of the lookups in the window, 18% miss and
take a way and 22% find the line pending, and each of these is looked up again after the fill. The pending ones come
from the four partitions asking for the tiles of one unit within a short time, so a line that one partition missed is
often still pending when another asks for it. Reaching 4000 with the tag pipeline at 90% needs at most 1.47 lookups per
request. That takes either a fill that answers its waiting requests without a second lookup, which changes the replay
rule that the L2's models check, or two lookups a cycle, from a second copy of the tag arrays (two more 128x64 register
files) or from two pipelines that each take the sets of one set bit. The L2 was not changed.

The AXI port comes next. With the AXI latency cut to 4 fabric cycles (``+axi_latency=4``) the figure is 3846, with the
tag pipeline busy in 93.6% of the cycles at 1.75 lookups per request and the AXI port at 86%. The workload reads 3.02
bytes per interpolated sample, so 4000 samples per kilocycle need 12.1 bytes a core cycle, 85% of the port.

Checks of the two-way L1
~~~~~~~~~~~~~~~~~~~~~~~~

The whole top passes lint with every warning enabled (no new warning), all eleven bench runs pass on both simulators,
and the four-state reset check passes at both levels. Synthesis of the partition gives 36306 cells and 10843 registers,
against 34537 and 10240 before. Its layout estimate puts the worst path in the H filter with 3.1 ps of slack (0.03 ps
before) and no path of the fetch among the worst. Before repair the fetch's decision is still the worst path, at -606 ps
against -746 ps before, set by unbuffered fan-out. The layout flow was not run on this change.

Withdrawal of the two-way L1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-way L1 was withdrawn in commit f26a6b4, before the RTL freeze. The continuous integration's equivalence proof
of the placed partition against its RTL, which concluded in 11 s on the direct-mapped L1, came back inconclusive
(exit 2) at the end of its 1500 s budget on the two-way L1. It was also inconclusive on the synthesized netlist before
layout, with and without the reset held for four cycles, and with registers that the reset leaves unset chosen after
it. No run found a difference between the designs. The equivalence report listed the L1 banks' enable and address pins
among the points it could not relate, and the two-way row fetch drives the bank address from ways kept per block that
no reset sets, so the address is unknown in cycles without a read. Gating the address with the read enable did not
conclude within three minutes either, and the trial was stopped there for lack of time.

============================================ =================== ===================== =============
RTL                                          Bench run (seed 1)  Equivalence of the    CI
                                                                 placed partition
============================================ =================== ===================== =============
Direct-mapped L1, commit 58f7fbc              2541                equivalent, 11 s       passes
Two-way L1, commit 500948b                    3286                inconclusive, 1500 s   fails
Direct-mapped L1 again, commit f26a6b4        2541                equivalent             passes
============================================ =================== ===================== =============

The two-way L1 stays the first change to bring back once its proof concludes, for example by giving the way records a
reset or by proving the partition unit by unit.

Two-way L1 with a concluding proof
----------------------------------

The two-way L1 of commit 500948b is back, merged with the later text of the specification. Its equivalence proof was
run again on the synthesized partition with the continuous integration's settings at four threads. It stopped by
itself after 350 s, inconclusive, because it found no relation between the registers of the two designs. Its
diagnosis named only four points that differ, the way bit (bit 4) of the four L1 bank addresses, in a state with
``u_rotator.bank_column`` at 3, ``second_phase`` and ``fill_valid`` low, and an unknown value of the RTL as a free
input. The report's lines are kept in the tools guide, section Equivalence.

The row fetch picked a bank word's way as ``row_ways[bank_column]``, a two-bit index into the three ways of a tile
row. Code 3 never occurs in operation, but ``bank_column`` has no reset, and the proof lets every register start in
any state. In that state the RTL's address bit was unknown, while the netlist gave a defined value, so no relation
between the registers could hold on the bank address pins. Gating the address with the read enable, the trial of the
withdrawal, leaves the same state with the enable high, because ``read_state``, ``bank_first`` and ``bank_column`` can
all start at any value.

The select now has a defined arm for every code (code 3 takes column 2), so the bank address is a function of the
registers in every state. No reset was added, and the way records and the other block registers stay without one. The
proof then concludes in about 11 s on the synthesized netlist, and the continuous integration's proof of the placed
partition, run at four threads, ends equivalent (exit 0) after 10.2 s, against 9.9 s for the direct-mapped L1 of main
placed the same way.

============================================ =================== ============== ================ ============
RTL                                          Bench run (seed 1)  Flow's         Mean of six      AXI use
                                             on Verilator        simulator      seeds, 8 CTUs
============================================ =================== ============== ================ ============
Direct-mapped L1 (main, commit 6dda042)      2541                2632           2629             56%
Two-way L1 with the defined way select       3286                3041           3162             69%
============================================ =================== ============== ================ ============

============================================ ============== ============== =========== ============ ============
RTL                                          Synthesized    Placed cells   Setup slack Hold slack   Placed proof
                                             cells                         (placed)    (placed)
============================================ ============== ============== =========== ============ ============
Direct-mapped L1 (main)                      34,537         37,345         25.6 ps     26.6 ps      equivalent, 9.9 s
Two-way L1 as in commit 500948b              36,306         not recorded   \-           \-            inconclusive, 1500 s
Two-way L1 with the defined way select       36,166         38,643         32.1 ps     27.3 ps      equivalent, 10.2 s
============================================ ============== ============== =========== ============ ============

The placed figures are the layout estimates that ``make place-interp`` prints at 1.111 ns. The partition has 10,843
registers against 10,240, and its outline grows from 161.2 x 107.5 um to 163.6 x 109.1 um at the same utilization,
which the top's floorplan has to take in.

Checks run on this RTL: lint of the whole top with every warning enabled (the same 13 warnings as main, none new), all
eleven bench runs on Verilator (``BENCH PASS``), the sign-off command's bench, coverage and mutants on the top and its
lock, design, bench and coverage on the partition (all pass, lines and branches at 100% on both), and the four-state
reset check of both levels (pass). The mutant check passes its bars but does not catch every mutant. In the control
draw two L1 use-count mutants survive, a count that resets to 2 and a decrement whose bit 1 is stuck at 1. They are the
two survivors that the testbench guide already lists for the two-way L1. The main draw leaves one survivor in the
L2's tag array write address, away from this change. Routing, the top's layout and gate-level runs were not run on
this RTL.

Wake registers in the L2
------------------------

The fifth attempt changes the L2, where the record above places the cause. A request that allocates a line, or finds
it pending, now waits for that line's miss entry as before, but when the entry retires the lowest such request of each
partition moves into the partition's wake register and its read is queued from the next cycle on without a second
lookup. Other waiters are replayed as before, and so is a request that waits on the oldest entry for a full set or for
a free miss entry, because it wants another line. The room for the woken read is reserved in its read queue against
every grant of the partition, and the completed way is marked most recently used. The models were changed first and
the change went through the fifth design review before the RTL (commit 73a83d9).

The figures come from Verilator with the L2 lookup monitor (``tb/monitor/l2_monitor.sv``) added to the bench build.
The monitor counts lookups from the first to the last grant of the run, requests as grants from the boundary
registers, and miss entries in use in every cycle after reset.

============================================ ============ ============ ======= ================ ============
RTL                                          Bench run    Mean of six  AXI use Lookups per      Tag pipeline
                                             (seed 1)     seeds                request (six)    use (six)
============================================ ============ ============ ======= ================ ============
Two-way L1 (fourth attempt, commit 8d40fd4)  3286         3162         69%     1.92 (1.89)      85% (84%)
Wake registers (commit 73a83d9)              3379         3260         72%     1.21 (1.20)      57% (57%)
============================================ ============ ============ ======= ================ ============

Monitor lines of the bench run with the wake registers::

    L2MON cycles 11313 lookups 5633 fresh 4670 replays 963
    L2MON hits 1184 waits_line 3648 waits_oldest 342 replay_retire 148 replay_complete 311
    L2MON allocations 1621 completions 1621 woken 3486 pushed 3486 evicted 0
    L2MON miss entries busy 21.4 on average, all 32 in 1234 cycles

The lookups per request fall from 1.92 to 1.21 and the tag pipeline is busy in 57% of its cycles, inside the aim of
1.4 and 90%. Every woken read was pushed, and no allocation took a woken way in any workload run (``evicted 0``). The
remaining replays are the 342 waits on the oldest entry, the 311 misses that met a completion write and the 148 lookups
that met their entry's retirement. The figure rose by only 93 on the bench run and by 98 on the mean of six seeds, so
the tag pipeline was not the limit that held the figure down.

The AXI latency was swept on the bench run (``+axi_latency=N``, in fabric cycles, the slave adding up to eight cycles
of jitter as in the workload):

========= ============================ ============================================
Latency   Two-way L1 (8d40fd4)         Wake registers (73a83d9)
========= ============================ ============================================
4         3846, AXI 86%, tags 94%      3943, AXI 79%, tags 62%, entries 10.0
25        3592, AXI 79%, tags 91%      3731, AXI 83%, tags 60%, entries 15.1
50        3349, AXI 72%, tags 86%      3776, AXI 77%, tags 58%, entries 17.0
75        3297, AXI 72%, tags 85%      3347, AXI 78%, tags 57%, entries 20.1
100       3286, AXI 69%, tags 85%      3379, AXI 72%, tags 57%, entries 21.4, all 32 busy in 11% of cycles
150       3019, AXI 59%, tags 77%      2771, AXI 60%, tags 52%, entries 24.9, all 32 busy in 21% of cycles
========= ============================ ============================================

("entries" is the mean number of miss entries in use.)

What limits the figure now
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two limits remain, and neither is the L2's tag pipeline.

With the AXI latency at 4 fabric cycles the figure is 3943 with the AXI port at 79%, the tag pipeline at 62% and 10 of
the 32 miss entries in use on average. No shared resource is near its end there, so the partitions themselves, with
the fetch's decisions and the in-order merge behind them, hold the figure just under 4000 even with almost no memory
latency.

At the workload's latency of 100 to 108 fabric cycles the figure falls to 3379, so the latency is not hidden. The
bandwidth-delay product shows why. A line takes about 130 core cycles from its allocation to its retirement: three
cycles of issue, the request FIFO's crossing, 100 to 108 fabric cycles (113 to 122 core cycles) and the fill FIFO's
crossing and row writes. At 4000 samples per kilocycle and 3.02 bytes a sample the port carries 12.1 bytes a core
cycle, 0.19 lines a cycle, so about 25 miss entries must be in use on average. The L2 has 32, and in the bench run 21.4
were in use on average with all 32 busy in 11% of the cycles, when every further miss of every partition waits on the
oldest entry. The misses come in bursts, as the four partitions start the windows of one unit together, so 32 entries
carry the mean but not the peaks. The AXI master's limit of 32 outstanding bursts and the fill FIFO's 64 beats (16
lines) are not reached before the miss entries, since every outstanding burst holds a miss entry and the fill FIFO
drains faster than it fills.

This is the fifth attempt, and the target is not met. The pending row keeps the best figure, 3379, with the remaining
limits above.

Cycle accounting
~~~~~~~~~~~~~~~~

The throughput monitors (``tb/monitor/throughput_monitor.sv`` and ``partition_monitor.sv``) place every core cycle
of every partition in one category, in the priority order of the tests guide (section Throughput accounting), and
count the merge, the dispatcher, the miss entries and the AXI port over the figure's window. The figures below come
from commit 1e916a4, whose RTL is that of the wake registers (the bursts per line from the commit that added their
count, on the same RTL), with::

    bash tests/throughput/run.sh --ctus 8

Mean of the four partitions and of seeds 1 to 6 at 8 CTUs, in % of the window's core cycles (categories of 0.0 at
every latency are left out):

========================================== ======= ======= ======= =======
Latency (fabric cycles)                    4       50      100     150
========================================== ======= ======= ======= =======
Mean figure of six seeds                   3903    3622    3260    2732
H filter busy                              86.1    80.0    72.0    60.6
Output held, merge on another block        2.5     2.1     1.8     2.2
Output held, merge draining the partition  1.6     1.5     1.2     1.6
Rotator held by a fill beat                1.5     1.3     1.1     0.8
Rotator starting a block                   1.8     2.5     3.3     3.6
No block queued (no command)               0.4     0.5     0.4     0.3
Window line in the partition's queue       0.2     0.0     0.0     0.0
Window line, burst in flight               1.8     5.5     11.9    22.8
Window line, replay or lookup              0.5     0.9     0.9     0.8
Window line past the wait entries          3.3     5.0     6.3     6.2
Window present, start check                0.4     0.7     1.0     1.1
========================================== ======= ======= ======= =======

Four samples a cycle need the H filter busy in 93.75% of the cycles. At the workload's latency the next block waits
for a line of its window in 20% of the cycles, 12 points of it for a burst still in flight and 6 for the L2-to-L1
leg (read queue, response spacing and hit path), and the rotator's start after such a wait costs 3 more. The fetch
never holds the next block up (0.0 in every run), and no next block waits for a miss entry. The full miss entries,
all 32 busy in 12% of the cycles, hold back the lines of later blocks instead.

=================================================== ======= ======= ======= =======
Latency (fabric cycles)                             4       50      100     150
=================================================== ======= ======= ======= =======
Miss entries in use (mean)                          12.4    19.4    24.2    26.8
Cycles with all 32 busy (%)                         0.7     4.4     12.4    21.6
Dispatcher stopped by a full completion queue (%)   73.0    74.0    76.3    79.8
Merge waiting while another partition has beats (%) 31.8    31.2    31.4    34.7
AXI R beats (% of fabric cycles)                    84.9    80.2    73.4    60.6
Bursts outstanding (mean)                           9.9     17.0    22.0    25.0
Cycles at 32 bursts outstanding (%)                 0.0     0.1     1.8     4.4
Bursts per distinct line (whole run)                1.02    1.02    1.02    1.02
=================================================== ======= ======= ======= =======

The AXI master never stops at its limit with a request waiting, and ARREADY and RREADY never stall. The merge waits
for a partition in half of its cycles, but the partitions' 16-beat output FIFOs hide most of it (about 4 points at
4 fabric cycles, 3 at 100). The AXI slave fetched each line of the workload about once (bursts per distinct line,
counted over the whole run), so the 3.0 to 3.2 bytes a sample are the workload's own, and four samples a cycle need
86% to 90% of the port.

Sixth attempt: deeper L2 queues, a bounded walk and the head rule
-----------------------------------------------------------------

The accounting above shows the next block waiting for a window line in 20% of the cycles at the workload's latency,
12 points of it for a burst in flight and 6 for the L2-to-L1 leg. Every candidate that the accounting points at was
tried on its own, on the bench runs of seed 1 (5 CTUs) and the mean of seeds 1 to 6 (8 CTUs), at 100 and at 4 fabric
cycles of latency, each from an export of its own commit with ``tests/throughput/run.sh``:

=================================================================== ============= ============= ===============
Trial                                                               100: seed 1,  4: seed 1,    Bench
                                                                    mean of six   mean of six
=================================================================== ============= ============= ===============
Wake registers (the fifth attempt, baseline)                        3379, 3260    3943, 3903    passes
64 miss entries and 64 outstanding bursts                           3485, 3283    3943, 3902    passes
48 miss entries and 48 outstanding bursts (at most 42 in use)       3485, 3283    3943, 3902    passes
Merge input FIFOs of 18 beats                                       3271, 3265    4030, 3881    passes
Completion queue of 32                                              3159, 3218    3781, 3802    passes
Block starts on its head (window rows 0 to 6)                       3456, 3364    3980, 3911    passes
Responses to a partition 3 cycles apart                             3313, 3283    4084, 3975    fails l2_hits
L2 read queue of eight per partition                                3463, 3390    4075, 3846    passes
Fetch walks at most four blocks ahead                               3522, 3286    3907, 3849    passes
24 wait entries per partition                                       3263, 3213    3954, 3851    not run
=================================================================== ============= ============= ===============

A deeper completion queue or more wait entries let the fetch run further ahead, and the figure falls: the lines of
later blocks then take miss entries and AXI slots ahead of the lines that the next blocks wait for, since both serve
in order. The merge input FIFOs cost 1,618 um2 of the top, which takes its die past the locked range. Closer response
spacing helps at low latency but takes away the bench's only way to reach a woken read that loses its way, so the
``l2_hits`` run fails on its own coverage check.

The change first kept the four that help and fit, as one design: 48 miss entries with the AXI master's limit of 48,
a read queue of eight hits per partition, a fetch that walks at most four blocks (the next block to read and three
behind it), and a block that starts once the lines of its head are present, with its rotator holding window row 7
until the whole window is. That design gave 3761 on the bench run and 3509 as the mean of six at the workload's
latency (commit 6567a31). The design review of the change then found that a read queued eight deep can wait 28 cycles
or more, long enough for a fast AXI fill to write a new line into its way before it starts (doc/design_review.rst,
review of release 3.0). The read queues went back to four (commit 9382b8f), which costs about 300 on the bench run,
and the change kept three parts (specification, sections Top pipeline, Partition pipeline and Throughput). The L2's
miss, wake and replay rules are unchanged: the entries and outstanding bursts only grow in number, so the Murphi
models, which have two entries, were not changed or run again.

======================== ==================== ==================== ===================== =====================
Latency (fabric cycles)  Seed 1, before       Seed 1, after        Mean of six, before   Mean of six, after
======================== ==================== ==================== ===================== =====================
4                        3943                 3963                 3903                  3894
50                       3776                 3667                 3622                  3609
100 (the workload's)     3379                 3444                 3260                  3324
150                      2771                 3105                 2732                  2882
======================== ==================== ==================== ===================== =====================

Accounting of the change at the workload's latency, mean of the partitions and seeds 1 to 6 at 8 CTUs, against the
accounting above (``bash tests/throughput/run.sh --ctus 8`` on the RTL of commit 9382b8f)::

    H filter busy                        72.0 -> 73.5
    rotator waits for the whole window    0.0 -> 10.1
    window line, burst in flight         11.9 ->  7.0
    window line, L2 read or response      6.3 ->  0.7
    rotator starting a block              3.3 ->  2.0
    miss entries in use (mean, most)     24.2, 32 -> 26.0, 43.3
    AXI R beats                          73.4 -> 76.8 % of fabric cycles

What limits the figure now
~~~~~~~~~~~~~~~~~~~~~~~~~~

The target is missed at every latency, narrowly at 4 fabric cycles (3963 and 3894) and by a sixth at the workload's
(3444 and 3324). The head rule moves the wait from the start of a block to its row 7, and the partitions now wait mostly
for the last lines of the window they are reading (10.1 points) and for bursts still in flight (7.0). The AXI port
carries 76.8% of its beats where four samples a cycle need 86% to 90%. No miss entry runs out (at most 44 of 48 in
use), the AXI master never stops at its limit, and the fetch never holds a block up. Variations on the first design
(a walk of three or five blocks, a read queue of 16, 24 wait entries) gave 3420 to 3550 as the mean of six. Fetching
further ahead leaves the figure flat or lower, because the in-order miss entries and AXI bursts serve the lines of
later blocks ahead of the urgent ones. The next steps would keep queued reads' ways out of the victim choice, so that
the read queues can grow again (worth about 300 on the bench run), and give the lines that the next block waits for
priority over lines fetched ahead, which needs a second request class at the partition port. These are the sixth
attempt's findings, and the pending row keeps 3444 with them.

Cost, from the synthesized netlists of the change (commit 9382b8f, ``make synth-interp synth-top``) against those of
the RTL before it, by unit (``python3 scripts/cells_by_unit.py``, hierarchy depth 1 at the partition and 3 at the
top; cells that synthesis names by number after flattening are counted as the level's own):

============================ ================ ===================
Unit                         Cells added      Cell area added
============================ ================ ===================
Partition, ``u_l1_ctrl``     148              43.1 um2
Partition, its own cells     63               17.4 um2
Partition, each copy         211              60.5 um2
Top, ``u_l2.u_ctrl.u_miss``  421              122.3 um2
Top, ``u_l2.u_ctrl.u_arb``   64               18.7 um2
Top, ``u_l2.u_ctrl``         1                0.3 um2
Top, its own cells           338              79.4 um2
Top                          824              220.7 um2
============================ ================ ===================

The partition's outline at 54% stays 163.62 x 109.08 um (core) at 54.16%, and the top's die becomes 475.20 x 238.68
um (113,421 um2, 52.02%), inside the specification's range. Lint with every warning enabled gives no new warning, all
thirteen bench runs passed on Verilator for the first design, and the four-state reset check passes.

Release 3.0 (commit ``7c4dc58``) added clock gates to two registers of the L1 controller for power
(``runs/power_recovery_3_0.rst``), which change no cycle. The accounting run on commit ``2961eb0`` (``bash
tests/throughput/run.sh --ctus 8 --seeds "1 2 3 4 5 6" --latencies "4 50 100 150"``) gives the means above again:
3894, 3609, 3324 and 2882 at 4, 50, 100 and 150 fabric cycles, and the bench run gives 3444 in both sign-off runs
of release run 3.0.
