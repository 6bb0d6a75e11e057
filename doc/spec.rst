Tullow-MC specification
=======================

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands from the
motion-vector stage, fetches the reference samples through a shared L2 cache and four private L1 caches, filters them
with a separable 8-tap polyphase filter, merges the two predictions of a bi-predicted block, and sends the result to
reconstruction at four samples per cycle. It is built on ASAP7 with RVT and LVT cells only (no SLVT) and runs at
900 MHz. The ports, packet formats and ordering rules are in the interface specification. This document gives the
design behind them.

The block has two levels. The top, ``tullow_mc``, holds the command parser and dispatcher, the coefficient table,
the shared L2 with its crossbar, the AXI read master and the merge. The partition, ``mc_interp``, is one interpolation
pipeline with its own L1, and is placed four times (``u_interp0`` to ``u_interp3``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``core_clk``
     - 900 MHz
     - 1.111 ns
     - Everything except the AXI side
   * - ``fabric_clk``
     - 800 MHz
     - 1.25 ns
     - AXI read master, write side of the fill FIFO, read side of the request FIFO

The clocks are asynchronous. Only two structures cross between them, the request FIFO (core to fabric, flip-flops)
and the fill FIFO (fabric to core, two 64x64 two-clock register files). Their pointers cross in Gray code through
two-stage synchronizers, and every crossing path is bounded by a maximum delay of one ``core_clk`` period.

In scan shift mode both clocks run at 100 MHz, ``scan_en`` is 1 and both reset pins are held inactive.

The ``core_clk`` pin is the chip spine's drop at the southwest corner. A trunk runs from it to the die centre and
then in an H to the four partition clock pins, which sit at the middle of each partition's port edge at equal
distance from the centre. The top's own registers hang on a tree from the centre tap, padded to the partitions'
internal insertion delay. Insertion delay must stay within 590 ps and skew within 100 ps over the registers of every
level.

Port budgets count from the mean clock arrival at the registers on the port's path, because the chip balances the
trees of neighbouring blocks at the spine. The output registers of ``pred_*`` and ``cmd_ready`` are nevertheless
placed beside the east pins, so that the pin-referenced delay (insertion delay, clock-to-output and wire) stays
within the 578 ps that a pin-referenced budget would leave (1111 - 500 - 33 ps). The flat timing script reports that
figure.

Resets
------

Each reset pin goes through a reset synchronizer in its own domain (``mc_reset_sync``). The pin is sampled by two
flip-flops like any asynchronous input, for both assertion and release, so no register behind it sees the raw edge
inside its setup window. From the synchronized signal the synchronizer derives two registered outputs:

.. list-table::
   :header-rows: 1

   * - Output
     - Falls
     - Rises
     - Use
   * - ``port_en``
     - 1 cycle after the synchronized fall
     - 3 cycles after the synchronized rise
     - ANDed into every valid and ready that leaves the domain at a port
   * - ``rst_n``
     - 2 cycles after the synchronized fall
     - 1 cycle after the synchronized rise
     - Root of the reset tree

A unit may register ``rst_n`` once more. The port therefore closes before any logic behind it takes reset, and opens
after all of it is released, so no port completes a transfer while the logic behind it is in reset. All other
flip-flops use a synchronous reset, so every one of them can become a scan flop. Every clock gate is held open while
its domain is in reset, so gated registers take their reset too.

The request and fill FIFOs have a reset of their own (the bridge reset), asserted by either pin through a reset
synchronizer in each domain. Both halves of each FIFO are then cleared. Each side stops reading and writing on the
first edge of its bridge reset, and resets its pointers three of its own cycles later, so the consumer stops before
either pointer moves.

The minimum length of each reset pulse follows from what it must clear. With T the period of a domain's clock, its
reset synchronizer asserts 3T to 5T after the pin falls and releases 2T to 4T after it rises, the upper bound
allowing for a late-resolving first stage. Three conditions bind:

.. list-table::
   :header-rows: 1

   * - Condition
     - Bound
     - Value
   * - Each side stops before the other side's pointer moves and is used
     - 6 T(own) before (4 + 3) T(other) + 2 T(own)
     - 5.0 ns against 7.78 ns, 4.44 ns against 8.75 ns
   * - The pointer reset takes place (bridge reset low for four cycles)
     - (3 + 3) T + T
     - 7.5 ns (fabric), 6.7 ns (core)
   * - Both sides' pointers are zero before either samples the other after release
     - (6 + 3) T(fabric) - 3 T(core)
     - 7.92 ns

The handshake therefore needs at least 7.92 ns, and the minimum is set at 16 ``fabric_clk`` cycles (20 ns) for
each pin, alone or together, more than twice that. After the core reset ends, the L2 clears its tag arrays for 128 cycles, during which ``cmd_ready`` and ``pred_valid`` stay low.

A core reset alone loses everything in flight on the core side. The fabric side is not reset. It keeps
``axi_rready`` high, discards the beats of every burst already presented on AR (including an AR that is presented
but not yet accepted, which it holds with its address, because AXI forbids withdrawing it), and presents no new AR
until its count of outstanding bursts is zero.

A fabric reset alone clears the AXI side and both FIFOs. The interconnect port is reset with it. Every L2 miss entry
whose fill was incomplete then issues its request again, and beats already written into the L2 are written again, so
the output is unchanged and only late.

Data layout
-----------

A reference picture is stored as 8x4-sample tiles of 64 bytes (16-bit containers, tile rows in raster order), so one
tile is one AXI burst of four 128-bit beats and one cache line at both levels. A reference is configured by base
address, stride in tiles, and width and height in samples.

Edge extension is done per sample. Window row i reads picture row clamp(y0 + i, 0, H - 1), and lane j of a row reads
column clamp(x0 + j, 0, W - 1). The fetch looks up only the tiles that hold clamped coordinates, so a window wholly
outside the picture reads one edge sample for every lane.

.. list-table::
   :header-rows: 1

   * - Cache
     - Size
     - Organisation
     - Index
     - Tag
   * - L2
     - 32 KB, 512 lines
     - 128 sets of four ways, pseudo-LRU among ways with no fill pending
     - {tile y[2:0], tile x[3:0]}
     - {reference, tile y[10:3], tile x[9:4]}, valid, pending, error (32 bits a way)
   * - L1
     - 8 KB, 128 lines
     - Direct mapped, tags in flip-flops
     - {tile y[2:0], tile x[3] xor list, tile x[2:0]}
     - {list, reference, tile y[10:3], tile x[9:4]}, valid, pending, error, use count

The list bit inverts tile x[3] in the L1 index, so the two predictions of a bi-predicted block, which go to
partitions two apart and may follow each other in one partition, use different lines and do not stop the fetch's
run-ahead. The list bit is then part of the L1 tag.

The four rows of an L2 line lie in four different data banks, so two rows can be read in one cycle. A 64-bit L1 word
holds four samples, and word (wx, y) lies in L1 bank (wx + 2y) mod 4, so a row fetch of four consecutive words and a
fill beat of two tile rows each touch four distinct banks. The bank address is {L1 line, y[1]}, and y[1] is also the
number of the fill beat that writes the word, so beat b writes row 2b + (k[1] xor tile x[0]), word k[0], into
bank k.

Top pipeline
------------

The parser (``mc_parser``) registers ``cmd_*``, checks each packet's opcode and length against ``cmd_last``, and
splits block commands from configuration packets. The dispatcher (``mc_dispatch``) reads the coefficient table twice
per prediction (H phase and V phase), builds the partition's block descriptor, and records each block and answer in a
16-entry completion queue in command order. A block at (bx, by) goes to partition 2 by[0] + bx[0], and the list-1
prediction of a bi-predicted block to the partition two further on, so the two never share a partition and the
merge visits the partitions in rotation. A prediction waits while its partition's block queue is full.

The L2 controller (``mc_l2_ctrl``) arbitrates the four partitions' requests round-robin into a tag pipeline that does
one lookup a cycle. A partition is granted at most once every four cycles, replays included, so line responses to one
partition are at least four cycles apart and fills cannot starve its filter. T1 reads both tag arrays, T2 compares
and allocates with a masked write, and T3 reads two data banks a beat. Every tag write (allocation in T2, and fill
completion from a one-entry queue that holds the write port for a cycle) is forwarded to the lookups in T1 and T2.
A miss takes one of 32 miss entries. A request for a line that is already pending waits on that entry and is looked
up again after the fill, and a request that finds its line pending on the entry retiring in that cycle is replayed at
once. The crossbar (``mc_l2_xbar``) returns a hit as two 256-bit beats to the requesting partition, and its second
register stage is the top's boundary register.

Each partition has eight wait entries at the L2's input, where requests that wait on a miss entry are held until
the fill wakes them. Woken requests for their own line go ahead of every other request, because otherwise a set with
more active lines than ways can evict a freshly filled line before its requester looks again. Row r of the line in
way w lies in data bank 4 w[0] + r at address {w[1], set}, so the two beats of one line, and the second beat of one
line with the first of the next, never use the same banks. Each fill beat is registered and written one cycle after
it arrives, so the read scheduler knows both cycles' writes ahead and starts a line only when neither of its beats
meets a fill. The L2 spends 6 of the 9 cycles of the hit latency, from its request boundary register to the second
beat in the crossbar's boundary register, and the partition spends the other 3.

The L2's miss, fill and replay rules were model-checked in Murphi before the L2 RTL was written
(``model/murphi``, run by ``make model``). The models settled these rules:

* A tag write presented while a lookup sits in T1 (the allocation of the lookup ahead, or a fill completion) is
  merged into that lookup's T1 register, so two requests for one cold line never take two miss entries.
* A completion write presented while a lookup sits in T2 is merged into its compare.
* The fill writer frees the miss entry and wakes its waiters in the cycle of the last beat. The tag write goes into
  the one-entry completion queue and is written in the next cycle, so the queue never holds two entries.
* A T2 lookup that would wait on the miss entry retiring in that cycle is replayed, for a pending line and for a
  set whose ways are all pending alike. In the cycle the completion queue writes, a T2 miss does not allocate and
  is replayed instead.
* A miss that finds every way pending, or no free miss entry, waits on the oldest busy entry. Pseudo-LRU marks a
  completed line as most recently used, so a woken request's line is not evicted before it is looked up again.
* A line whose burst had an error response is valid with its error bit, answers with the error, and is not
  fetched again.
* A fabric reset drops every beat in flight and in the fill FIFO, clears the beat count and error bit of every
  incomplete miss entry, and issues those entries again in their original order.

The models have two requesters, one set of two ways and two miss entries. They leave out the grant spacing, the
crossbar, core reset and the invalidation sweep, and check deadlock as reachability of the answer, not under
fairness. Their counterexamples are cases of the ``l2_hits`` and ``fabric_reset`` runs.

The AXI read master (``mc_axi_rd``) takes misses through the request FIFO into the fabric domain and issues one
4-beat burst per line. R beats enter the fill FIFO, and ``axi_rready`` falls only when it is nearly full. The fill
writer in the core domain has priority at the L2 banks, so it drains a beat every 1.11 ns against one arriving every
1.25 ns. It writes the rows, counts the beats, then sets the tag valid and wakes the waiting requests. A burst with an
error response sets the line's error bit and the sticky read error bit, and is not fetched again.

The merge (``mc_merge``) pops predictions in completion-queue order, applies weighted prediction (two multipliers a
sample, four samples a cycle), rounds and clips to 10 bits, and interleaves configuration answers in order.

A reference write waits until the completion queue is empty, loads the reference registers, clears every L2 tag
(128 cycles) and sends an invalidate command to every partition, then answers.

Partition pipeline
------------------

1. A four-entry block queue.
2. The fetch (``mc_l1_ctrl``) runs up to three blocks ahead of the filter. It looks up each tile of the window,
   sends misses as L2 requests with the L1 line as the request ID, and raises the line's use count. A miss whose line
   is still used by a queued block waits.
3. The L1 (``mc_l1_banks``) has four 256x64 banks. Fills win any bank conflict, and the row read stalls that cycle.
4. The row fetch and rotator (``mc_rotator``) reads each of the 15 window rows in at most two cycles and selects each
   lane's sample, which aligns the row and extends the picture edge. A block starts only when every line of its
   window is present, and its error flag is then known. An errored block sends one error token instead of rows.
5. The H filter (``mc_hfilter``) gives two outputs a cycle, 8 taps each, with a 16-bit intermediate.
6. The V filter (``mc_vfilter``) keeps an 8-row sliding buffer and gives the same number of outputs a cycle.
7. A 16-beat output FIFO drives ``ipred_*``. The H filter accepts a row only when the FIFO has room for every output
   already in flight, so the filter pipeline never stalls mid-flight.

Two latencies are fixed and checked by assertions in the RTL. An L2 hit has written its whole line into the
requesting L1 within 9 cycles of ``l2req_valid``, and an L1 read yields its first horizontally filtered samples within
7 cycles, both without contention.

Arithmetic
----------

For a prediction of block (bx, by) with motion vector (mvx, mvy) in 1/16 sample, filter set s, reference of width W
and height H, and the mode register's D and R:

.. code-block:: text

   x0 = 8 bx + (mvx >> 4) - 3          (arithmetic shift)
   y0 = 8 by + (mvy >> 4) - 3
   ch = coef[s][mvx & 15]              (eight signed 8-bit taps)
   cv = coef[s][mvy & 15]
   P(x, y) = ref[clamp(y, 0, H-1)][clamp(x, 0, W-1)]

   h[i][j] = sat16((sum_k ch[k] P(x0+j+k, y0+i) + 2 R) >> 2)     i = 0..14, j = 0..7
   v[r][j] = sat16((sum_k cv[k] h[r+k][j] + 32 R) >> 6)          r = 0..7,  j = 0..7

sat16 saturates to the signed 16-bit range. The merge forms each output sample from the list-0 value v0 and, for a
bi-predicted block, the list-1 value v1, with the block's weights w0 and w1 and offset:

.. code-block:: text

   uni:  s = 4 + D,  t = (w0 v0 + 2^(s-1)) >> s
   bi:   s = 5 + D,  t = (w0 v0 + w1 v1 + 2^(s-1)) >> s
   out = clamp(t + offset, 0, 1023)

.. list-table::
   :header-rows: 1

   * - Filter sets
     - Tap sum
     - R
     - Default weights
     - Result
   * - HEVC and VVC luma, 10-bit
     - 64
     - 0
     - D = 0, w0 = w1 = 1, offset 0
     - Bit-exact to the standards' default weighted prediction, to explicit uni-prediction, and to explicit
       bi-prediction where o0 + o1 is even (offset = (o0 + o1) / 2)
   * - 7-bit tap sets (such as AV1's)
     - 128
     - 1
     - D = 1, w0 = w1 = 2
     - Rounded intermediates with the same precision, not bit-exact to that standard's reference decoder

The coefficient table holds eight filter sets of 16 phases. HEVC uses phases 0, 4, 8 and 12, and VVC and 1/16-sample
formats use all 16.

Throughput
----------

At two H outputs a cycle, a row of eight outputs takes 4 cycles and a block of 15 rows 60 cycles in steady state, so
each partition gives 64/60 samples a cycle and four partitions 4.27, against the required 4.0. Interpolated samples
count once per prediction, so a bi-predicted block counts 128.

On the sustained workload each interpolated sample brings about 2.25 bytes of new reference data, so 4 samples a cycle
need 9 bytes per core cycle, 63% of the AXI port's 14.2 (16 bytes at 800 MHz over 900 MHz). That is 0.14 lines a
cycle. At about 125 core cycles of round trip, about 18 lines are in flight, which the 32 miss entries cover. The fill
FIFO takes per-beat flow control, so it never reserves whole bursts.

Memories
--------

Every macro has a typical timing view only, so sign-off derates it by 10%, and its read access is then about 240 ps.
The project has its own behavioural model of each macro in ``tb/macros``.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Wrapper
   * - L2 data banks
     - 8
     - ``fakeram_256x128``
     - ``mc_sram_256x128``
   * - L2 tag arrays (ways 0-1, ways 2-3)
     - 2
     - ``fakeregfile_128x64``
     - ``mc_rf2p_128x64``
   * - Coefficient table
     - 1
     - ``fakeram7_128x64``
     - ``mc_sram_128x64``
   * - Fill FIFO (128 bits x 64 beats)
     - 2
     - ``fakeregfile_64x64``
     - ``mc_rf2c_64x64``
   * - L1 banks, per partition
     - 4 x 4
     - ``fakeram_256x64``
     - ``mc_sram_256x64``

Clock gates (``mc_clock_gate``), synchronizers (``mc_sync``) and reset synchronizers (``mc_reset_sync``) also sit
behind wrappers.

Scan
----

Every flip-flop except the reset synchronizers' first two stages is a scan flop, and ``scan_en`` also holds every
clock gate open. Each partition has four chains. The top has three ``core_clk`` chains and one ``fabric_clk`` chain of
its own and wires the sixteen partition chains to its ports, so ``scan_in`` and ``scan_out`` are 20 bits wide. No
chain mixes clocks or ends on a synchronizer's first stage. ``scan_en`` reaches every partition as a buffered net from
its pin, unregistered, because a registered enable would follow the shifted data.

Floorplan
---------

The partitions sit at the four corners of the top with their port edges facing the centre strip, the west ones in R0
and the east ones mirrored. The L2 data banks lie in the centre strip in two rows of four, with the tag arrays and
the L2 pipeline between them. The AXI master and fill FIFO macros lie at the north end of the strip by the AXI pins,
and the parser, dispatcher, coefficient table and merge on the east side of the strip at mid height, by the command
and prediction pins. Inside a partition the data flows from west to east: the four L1 banks sit at the west end in
two back-to-back pairs along the north and south edges, then the rotator, the H filter, the V filter and the output
FIFO toward the port edge on the east.

A channel is the space between two facing edges of hard objects (partitions and macros) that holds no standard-cell
region of its own. Every channel is at most 12 um wide. The top's utilization counts the cells and macros of every
level over the top's core, so the partitions count by their contents. The sizes follow from the first synthesis and
are recorded with it in the runs.

Partitions route on M1-M6 and bring their supply pins out on M6. The top routes signals on M1-M7, over the
partitions on M7 only, and uses M8-M9 for power alone. The static drop of 2.5% is shared out as 0.75% inside a
partition and 1.75% at the top.
