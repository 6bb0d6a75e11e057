Tullow-MC specification
=======================

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands from the
motion-vector stage, fetches the reference samples through a shared L2 cache and four private L1 caches, filters them
with a separable 8-tap polyphase filter, merges the two predictions of a bi-predicted block, and sends the result to
reconstruction at four samples per cycle. It is built on ASAP7 with RVT and LVT cells only (no SLVT) and runs at
900 MHz. The ports, packet formats and ordering rules are in the interface specification, and what the chip team
needs to place the block is in the integration notes. This document gives the design behind them.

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

The clocks are asynchronous. ``fabric_clk`` may run from 525 to 800 MHz with ``core_clk`` at 900 MHz. The bridge
reset needs each clock's period below 1.75 times the other's (section Resets), which holds down to 514 MHz, and the
limit of 525 MHz leaves 159 ps of that condition (2%) for jitter and spread-spectrum down-spread. Below about
700 MHz the AXI port bounds the throughput (section Throughput). Only two structures cross between them, the
request FIFO (core to fabric, eight entries in flip-flops) and the fill FIFO (fabric to core, 64 beats in two 64x64
two-clock register files). Their pointers cross in Gray code through two-stage synchronizers (``mc_sync``). In scan shift
mode both clocks run at 100 MHz, ``scan_en`` is 1 and both reset pins are held inactive.

The ``core_clk`` pin is the chip spine's drop at the southwest corner, while the L2 banks and the farthest partition lie
a diagonal away. The clock tree of each level is built by the layout flow's tree builder from LVT buffers under a skew
bound, and the clock pins of the memories are hung on the register tree afterwards, so that the memories are clocked
with the registers around them. Each partition's clock pin sits at the middle of its port edge, and the top's tree
reaches it earlier than the top's own registers by the partition's internal insertion delay, which the partition's
timing views give. Insertion delay must stay within 590 ps and skew within 100 ps over the registers of every level,
which the flat timing script measures across the hierarchy (``make flat-timing``). The 69 output registers of ``pred_*`` and ``cmd_ready`` at the east pins are the one exception to the tree builder's balance. They hang on a repeated branch of their own, built after the tree and set on the routed layout by their pin budgets, with the rest of the tree brought within 88 ps of them, which keeps them within the 100 ps skew limit but outside the sign-off check of port registers against their mean arrival, where they are listed as clocked apart for pin timing (section Timing budgets).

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

The port therefore closes before any logic behind it takes reset, and opens after the logic behind it is released,
so no port completes a transfer while the logic behind it is in reset. The synchronizer has no reset of its own, so
at power-up ``port_en`` is unknown until the third edge with the pin low. ``cmd_ready``, ``pred_valid`` and
``axi_rready`` are therefore undefined at the first three edges of their clock and 0 from the fourth, and the
neighbours must hold ``cmd_valid`` and ``pred_ready`` low until then (interface specification, section Resets).
``axi_arvalid`` is also ANDed with the ``fabric_rst_n`` pin itself, because AXI4 asks a master for ARVALID low at
every edge of a reset, power-up included, and ``port_en`` falls only on the third edge. The pin's own path to that
port passes no register and is timed as a port path (section Timing budgets). An address taken inside the block
during the reset is issued again, like every miss whose fill was incomplete. The top's units take
the tree root directly.
Each partition gets it through one register at the top and registers it once more inside, so the partition's logic
enters and leaves reset two cycles after the top's. All other flip-flops use a synchronous reset, so every one of them
can become a scan flop. Every clock gate is held open while its domain is in reset (section Clock gating), so gated
registers take their reset too.

The request and fill FIFOs have a reset of their own (the bridge reset), asserted by either pin through a reset
synchronizer in each domain. Both halves of each FIFO are then cleared. Each side stops reading and writing on the
first edge of its bridge reset, and resets its pointers three of its own cycles later, so the consumer stops before
either pointer moves. The pointer synchronizers are held at zero during the bridge reset.

The minimum length of each reset pulse follows from what it must clear. With T the period of a domain's clock, its
reset synchronizer asserts 3T to 5T after the pin falls and releases 2T to 4T after it rises, the upper bound
allowing for a late-resolving first stage. A side stops on the first edge after its bridge reset asserts, and resets
its pointers on the fourth. The handshake sets three conditions:

.. list-table::
   :header-rows: 1

   * - Condition
     - Bound
     - Value
   * - Each side stops before the other side's reset pointer reaches it through two synchronizer stages
     - 6 T(own) before 7 T(other) + 2 T(own)
     - Fabric stops by 7.5 ns, against 10.28 ns. Core stops by 6.67 ns, against 10.97 ns. Holds for any length
       while each period is below 1.75 times the other's
   * - The pointer reset takes place (bridge reset low for four cycles)
     - (5 - 2) T + 4 T = 7 T
     - 8.75 ns (fabric), 7.78 ns (core)
   * - A side released early samples the other side's pointer only once it is zero
     - 9 T(late side) - 3 T(early side)
     - 7.92 ns (core released first), 6.25 ns (fabric released first)

The handshake therefore needs at least 8.75 ns, and 13.8 ns with ``fabric_clk`` at 525 MHz. The minimum is set at
20 ns (16 ``fabric_clk`` cycles at 800 MHz) for each pin, alone or together, above both. Both clocks must run
throughout every reset pulse, whichever pin it is on, because the synchronizers, the synchronous resets and the
pointer reset act only on clock edges, and either pin resets both halves of the bridge. After the core reset ends,
the L2 clears its tag arrays for 128 cycles, during which ``cmd_ready`` and ``pred_valid`` stay low.

A core reset alone loses everything in flight on the core side. The fabric side is not reset. It keeps
``axi_rready`` high, discards the beats of every burst already presented on AR (including an AR that is presented
but not yet accepted, which it holds with its address, because AXI forbids withdrawing it), and presents no new AR
until its count of outstanding bursts is zero. Until its bridge reset asserts, it still takes requests from the
request FIFO, so a request queued before the core side stops may still be presented up to the fourth ``fabric_clk``
edge after the pin falls (the fifth when a first stage resolves late). Its beats are discarded like the others.

A fabric reset alone clears the AXI side and both FIFOs. The interconnect port is reset with it. Every L2 miss entry
whose fill was incomplete then issues its request again, and rows already written into the L2 are written again, so
the output is unchanged and only late.

Data layout
-----------

A reference picture is stored as 8x4-sample tiles of 64 bytes (16-bit containers, tile rows in raster order), so one
tile is one AXI burst of four 128-bit beats and one cache line at both levels. A reference is configured by base
address, stride in tiles, and width and height in samples. Only bits 9:0 of each container are used.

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
     - 128 sets of four ways, pseudo-LRU among ways with no fill pending and no queued or woken read
     - {tile y[2:0], tile x[3:0]}
     - {reference, tile y[10:3], tile x[9:4]}, valid, pending, error and miss entry number (25 of the 32 bits a way)
   * - L1
     - 8 KB, 128 lines
     - 64 sets of two ways, tags in flip-flops, least recently used among ways that no queued block uses
     - {tile y[2:0], tile x[2:0]}
     - {list, reference, tile y[10:3], tile x[9:3]}, valid, pending, error, use count

Way w of L1 set {y, x} is line {y, w, x}, so line bit 0 is tile x[0] in either way and the bank mapping below holds.
The at most three tile columns and five tile rows of a window fall in distinct sets, so a window uses one way of each
of its sets. The other way is free for a window of another block, for example the other prediction of a
bi-predicted block, which goes to the partition two further on and may follow in the same partition. The list bit is
part of the L1 tag.

Row r of an L2 line in way w lies in data bank 4 w[0] + r at address {w[1], set}, so the two beats of one line, and
the second beat of one line with the first of the next, never use the same banks. A 64-bit L1 word holds four samples,
and word (wx, y) lies in L1 bank (wx + 2y) mod 4, so a row fetch of four consecutive words and a fill beat of two tile
rows each touch four distinct banks. The L1 bank address is {L1 line, y[1]}, and y[1] is also the number of the fill
beat that writes the word, so beat b writes row 2b + (k[1] xor tile x[0]), word k[0], into bank k.

Top pipeline
------------

The parser (``mc_parser``) takes ``cmd_*`` into a two-entry register FIFO, whose registered ready is ``cmd_ready``.
It holds ``cmd_ready`` low while the L2 is busy clearing its tags. It checks each packet at its ``cmd_last``. An
unknown opcode is answered with status 1 whatever the length, and a known opcode with the wrong length with status 2.
The 16 payload beats of a coefficient write are held in the parser until the last one is checked, so a packet of the
wrong length leaves the table untouched.

The dispatcher (``mc_dispatch``) takes one packet at a time in command order. A block spends one cycle in the idle
state, then three cycles per prediction: the table read of the H phase, the table read of the V phase, and the load of
the partition's block register. The parser holds one checked packet and takes the next packet's beats only from the
cycle in which the dispatcher takes the current one, so back to back a uni-predicted block is taken every 5 cycles
and a bi-predicted one every 8. A block at
(bx, by) goes to partition 2 by[0] + bx[0], and the list-1 prediction of a bi-predicted block to the partition two
further on, so the two never share a partition and the merge visits the partitions in rotation. A prediction waits
while the block register of its partition is still full. Each block and each answer is pushed into the 16-entry
completion queue when the dispatcher takes it, a block with its weights, offset and the mode's D. A block that names
a set or reference not loaded since reset is answered at once and sends nothing to any partition.

A reference write waits until the completion queue is empty, the merge is idle and every block register is empty, so
every earlier block has been answered. It then loads the reference registers, starts the L2's tag sweep (128 cycles),
sends an invalidate command to every partition, and answers when the sweep has ended and every partition has taken
its invalidate. A status read waits in the same way for every earlier block to leave the merge, because a read error
is recorded only when its fill arrives (section Status word).

The L2 controller (``mc_l2_ctrl``) takes each partition's request into a boundary register, and ``l2req_ready`` is 1
exactly while that register is empty. Each partition has its own 16 wait entries (``WAIT_ENTRIES`` of
``mc_l2_ctrl``), and a granted request keeps its entry until it is answered. The arbiter grants one lookup a cycle,
round-robin across the partitions, and grants a partition only while its own read queue of four hits
(``PORT_QUEUE_DEPTH``) has room for one more, counting the read held in its wake register (see below), so that
read waits for one read start at most. A T2 hit and a woken read can enter one queue in the same cycle, the hit
first. A queued read holds its set and way, and a woken read the set and way of its wake register. T2 compares its
set with every read queue entry and every valid wake register, all registers, and chooses the victim by pseudo-LRU
among the ways that have neither a pending fill nor such a read. A way becomes a candidate again in the cycle after
its read starts, and the read takes its second beat one cycle after the first, while a new line's first row is
written many cycles after its allocation, behind the miss issue pipeline and both clock crossings. The order of reads and fills therefore holds for every AXI
response time, the first R beat on the fabric edge after its address included. A miss that finds no candidate while
a read holds one of the ways is replayed, because that read starts within a few cycles and no miss entry needs to be
busy to wake the request. Replayed requests go ahead of every other request, because otherwise a
set with more active lines than ways can evict a freshly filled line before its requester looks again. T1 reads both
tag arrays, T2 compares and allocates with a masked write, and T3 starts the read of two data banks a beat. Every tag
write (allocation in T2, and fill completion from a one-entry queue that holds the write port for a cycle) is
forwarded to the lookups in T1 and T2.

A miss takes one of 48 miss entries (``NUM_MSHRS``), which are allocated and retired in order, because bursts return
in issue order.
The entry's line address, in 64-byte lines, is ref_base + tile_y * stride + tile_x of its reference, formed in a
three-stage issue pipeline. A request that allocates a line, or finds it already pending, waits on that line's entry.
When the entry retires, the lowest such wait entry of each partition moves into the partition's wake register (if
it is empty) with the set, the way and the burst's error bit, and its read is queued from the next cycle on without
a second lookup. Every other request waiting on that entry is replayed, including one that waits on the oldest entry
because its set or the miss entries were full.

The fill writer registers each beat and writes it one cycle later, one row a cycle, so the read scheduler knows both
cycles' writes ahead and starts the read of a queued hit only when neither of its beats meets a fill. The fill writer
counts the beats, then frees the miss entry and wakes its waiters with the last row, and writes the tag (valid, with
the error bit of the burst) in the next cycle. Line responses to one partition start at least four cycles apart, so
fills to one L1 cannot starve its filter.

The crossbar (``mc_l2_xbar``) registers the bank outputs beside the banks and returns a hit as two 256-bit beats in
consecutive cycles. Its second register stage is the top's boundary register. The L2 spends 6 of the 9 cycles of the
hit latency, from its request boundary register to the second beat in the crossbar's boundary register, and the
partition spends the other 3 (its request register, and the register and bank write of the last beat).

The L2's miss, fill, wake and replay rules were model-checked in Murphi (``model/murphi``, run by ``make model``).
The models settled these rules:

* A tag write presented while a lookup sits in T1 (the allocation of the lookup ahead, or a fill completion) is
  merged into that lookup's T1 register, so two requests for one cold line never take two miss entries.
* A completion write presented while a lookup sits in T2 is merged into its compare.
* The fill writer frees the miss entry and wakes its waiters in the cycle of the last beat. The tag write goes into
  the one-entry completion queue and is written in the next cycle, so the queue never holds two entries.
* A T2 lookup that would wait on the miss entry retiring in that cycle is replayed, for a pending line and for a
  set whose ways are all pending alike. In the cycle the completion queue writes, a T2 miss does not allocate and
  is replayed instead.
* The victim is never a way with a pending fill, a way that a queued read has yet to read, or the way of a valid
  wake register. An allocation decides from the reads as they stand at the start of its cycle, so a read that starts
  or a woken read that is queued in that cycle still holds its way.
* A miss that finds no such way while a read holds one is replayed. A miss that finds every way pending, or no
  free miss entry, waits on the oldest busy entry and is replayed when it retires, never woken, because it does not
  want that entry's line.
* Each partition has one wake register. At the retire, it takes the lowest wait entry of the partition that waits
  for the retiring entry's own line, and only if it is empty in that cycle. Every other waiter is replayed.
* The woken read is queued no earlier than the completion write cycle and reads the recorded way.
* Pseudo-LRU marks a completed line as most recently used in its completion write cycle. A woken read keeps its way
  through its wake register, but a replayed request's line is kept only by that mark, so it is the next victim of
  its set when every other way is pending or held by a read. The replayed request then misses and fetches the line
  again, which costs one burst and leaves the output unchanged.
* A line whose burst had an error response is valid with its error bit, answers with the error, and is not
  fetched again.
* A fabric reset drops every beat in flight and in the fill FIFO, clears the beat count and error bit of every
  incomplete miss entry, and issues those entries again in their original order.

The models have two requesters, one set of two ways and two miss entries, with a partition each or both in one
partition. A hit and a woken read wait in the read queue for any number of cycles before the read starts. The
models leave out the grant and response spacing, the depth of the read queues, the crossbar, core reset and the
invalidation sweep, and check deadlock as reachability of the answer, not under fairness. Their counterexamples are cases of the ``l2_hits`` and ``fabric_reset`` runs.

The AXI read master (``mc_axi_rd``) takes misses through the request FIFO into the fabric domain and issues one
4-beat burst per line. It counts a burst as outstanding from the cycle its address is presented and presents no
address while 48 are outstanding, one for each miss entry. R beats are registered and written into the fill FIFO, and ``axi_rready`` falls
only when the fabric side sees 62 or more of its 64 beats held, which leaves room for the beats already on their way.
The core side reads a beat every cycle while one is held, so it drains a beat every 1.11 ns against one arriving every
1.25 ns, and the fill writer has priority at the L2 banks. A burst with an error response sets the line's error bit
and raises the read error flag of the status word, and the line is not fetched again while the L2 holds it.

The merge (``mc_merge``) holds two beats of each partition's ``ipred_*`` in a register FIFO, pops the completion
queue in order, and takes the 16 beats of each prediction, or its single error beat. It applies weighted prediction
in two stages (operands, then two multipliers a sample, four samples a cycle), rounds, shifts and clips to 10 bits,
and writes the result into a 4-entry output queue, in which each beat in flight holds a credit. When either
prediction of a block starts with its error beat, the merge drains the other prediction to its last beat and sends
one answer with status 5. Configuration answers take their turn in the same order. The ``pred_*`` port registers load
from the output queue.

Status word
-----------

A status read answers with the status word, whose fields are in the interface specification. Two of its bits are
error flags, kept in the dispatcher: the read error flag (bit 0) and the bad packet flag (bit 1). From release 2.1
both clear on read. In release 2.0 and earlier both flags stay set until a core reset. A core reset clears both
flags in every release.

Bits 19:16 hold the status revision, which a driver reads to know how the flags behave and which packet formats
the block takes. It changes whenever what a driver sends or sees at the ports changes, and not with the layout or
the RTL behind them. It reads 0 for the sticky flags of release 2.0 and earlier, 1 for the clear-on-read flags of
release 2.1 and release 3.0, and 2 from release 4.0, with the same flags and the 9-bit
weights of the block packet. Revision 2 block packets are not compatible with those of revisions 0 and 1
(interface specification, section Command packets).

A status read samples both flags in the cycle in which the dispatcher takes it, called the sample cycle S below.
That is the first cycle in which the dispatcher is idle, the read is its next packet, the completion queue is empty
and the merge is idle. The answer carries the flags as they stand in S, and both flags are cleared at the end of S.

The bad packet flag is set by the dispatcher when it takes a packet that the parser answers with status 1 or 2.
The dispatcher takes at most one packet a cycle, in command order, so a bad packet ahead of a status read is reported by that
read, and one behind it by the next read. A status read of the wrong length is itself a bad packet. It is answered
with status 2, sets the flag, and neither samples nor clears anything.

The read error flag rises from fills, which are not ordered with packets. The L2's miss unit sends the dispatcher a
one-cycle pulse for every fill beat with an error response that the fill writer takes, one cycle after the take, and
the dispatcher registers the pulse into the flag one cycle later. A beat taken in cycle T therefore sets the flag
from cycle T + 2 on, and a pulse that arrives in a sample cycle sets the flag again after the clear. A beat taken in
cycle T is reported by the first status read whose sample cycle is T + 2 or later, so no beat is lost and none is
reported twice. A core reset clears the flag together with the pulse in flight.

At the ports the rule follows command order, as for the bad packet flag. Every block ahead of a status read has left
the merge by S, and a block gives its first output beat, or its error token, only when every line of its window has
been filled, so every error beat of those blocks is taken well before S - 2. Blocks behind the read are dispatched after S, so their beats come later. In the
release 2.1 testbench runs on RTL, the nearest error beat was taken 37 cycles before a sample cycle and 91 cycles
after one. The cycles next to S are therefore reached only by the sampling check (section Verification).

The flag counts fetches of L2 lines, not blocks. An L2 line is tagged by reference and tile (section Data layout),
so a picture that is loaded as two references fetches each of its error lines once for each reference. A line whose
burst had an error response stays in the L2 with its error bit, and a block that reads it there on the same reference
is answered with status 5 without a new fetch, so it raises no flag. The line is fetched again, and the flag raised
again, only after the L2 has replaced it, or after a reference write or a core reset has cleared the L2.

Partition pipeline
------------------

1. The block queue holds up to eight blocks that the partition has taken and not finished (``BLOCKS`` of
   ``mc_interp``).
   ``blk_ready`` is computed without ``blk_valid``, so it can fall for a cycle before the queue is
   full.
2. The fetch (``mc_l1_ctrl``) walks the tiles of each queued window, x inner, one tile every two cycles. It walks at
   most four blocks (``WALK_AHEAD``), the next block to read and the three behind it, because the lines of blocks
   further ahead take miss entries and AXI slots ahead of the lines that the next blocks wait for. In the first cycle it reads the state of both ways of the tile's set and
   chooses a victim, and in the second it compares the tags. Every tile raises its line's use count, whether it hits
   (on a valid or a pending line) or allocates a line. A window raises each of its lines once, so the four-bit count
   reaches at most eight. The count falls for the block being read one cycle after the rotator's last read of each
   tile row, and the lines of a row the window leaves early are then free for a later miss. A new line's fill arrives
   at least one L2 hit latency after that release, so it never overwrites a row that is still to be read. A miss takes
   an invalid way, else a way that no queued block uses, the least recently used one if both are free. When both ways
   are in use the tile is looked up again. The fetch keeps the way of every window tile with the block. Misses go out
   as L2 requests with the L1 line as the request ID, through a short queue of eight (``REQUEST_DEPTH`` of
   ``mc_l1_ctrl``) behind the ``l2req_*`` register.
3. The L1 (``mc_l1_banks``) has four 256x64 banks. Each response beat is registered and written in the next cycle,
   and a row read waits while a beat is written, because every beat writes all four banks.
4. A block starts when every line of its head is present (valid, not pending). The head is the tile rows that window
   rows 0 to 6 touch. Those rows fill the V filter's buffer and give no output beat. The rotator holds window row 7
   until every line of the window is present, and the block's error flag is then the OR of those lines' error bits
   (lines of tile rows already released left out). A block with an error line among its head sends one error token
   instead of rows, and that token too waits until every line of the window is present, so a block never finishes
   with a line pending. A block whose error line lies below its head sends its rows 0 to 6, then one error token in place
   of row 7. Those rows only fill the V filter's buffer, which the next block writes over, so either way the block
   answers with one error token and no output beat. The row fetch and rotator (``mc_rotator``) reads each of the 15 window rows in at
   most two cycles, taking each word's line from the way kept for its tile, and selects each lane's sample, which
   aligns the row and extends the picture edge. It holds one row ahead of the H filter. An errored block sends one
   error token instead of rows. The way of a word is selected by its tile column (0 to 2), and the unused code 3
   selects column 2, so the bank address is a defined function of the registers in every state, also before the first
   block after power-up. The ways are kept without a reset.
5. The H filter (``mc_hfilter``) gives ``HFILTER_WIDTH`` outputs a cycle (2), 8 taps each, with a 16-bit intermediate.
   It accepts a row only when the output FIFO has room for every beat already in flight, so the filter pipeline never
   stalls mid-flight.
6. The V filter (``mc_vfilter``) keeps an 8-row buffer and gives the same number of outputs a cycle, packed four to a
   beat.
7. A 16-beat output FIFO drives ``ipred_*`` through an output register.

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
bi-predicted block, the list-1 value v1, with the block's weights w0 and w1 and its offset field f (o0 + o1 for a
bi-predicted block, 2 o0 for a uni-predicted one):

.. code-block:: text

   uni:  s = 4 + D,  out = clamp((w0 v0 + (f + 1) 2^(s-1)) >> s, 0, 1023)
   bi:   s = 5 + D,  out = clamp((w0 v0 + w1 v1 + (f + 1) 2^(s-1)) >> s, 0, 1023)

The offset joins the rounding term, so no adder follows the shift. The term is formed from f + 1 in 12 bits, so every
field value from -1024 to 1023 is exact, and it is at most 23 bits wide (f = 1023, D = 7, bi) in the merge's 26-bit
addend. Release 1.3 brought this form with the 11-bit field.

The standards' luma weights are (1 << D) + delta with delta from -128 to 127, so they range from (1 << D) - 128 to
(1 << D) + 127 at each D, and from -127 to 255 over all D. The weights are held as signed 9-bit values, which the
block accepts from -255 to 255. The merge's widths follow from weights of at most 255 in magnitude and the signed
16-bit samples:

.. list-table::
   :header-rows: 1

   * - Term
     - Largest magnitude
     - Width in the merge
   * - w0, w1
     - 255
     - 9 bits
   * - v0, v1
     - 2^15
     - 16 bits
   * - w v
     - 255 x 2^15 < 2^23
     - 24 bits
   * - (f + 1) 2^(s-1)
     - 1024 x 2^11 = 2^21
     - 26 bits (addend)
   * - w0 v0 + w1 v1 + (f + 1) 2^(s-1)
     - 2 x 255 x 2^15 + 2^21 < 2^25
     - 26 bits
   * - The sum shifted right by s
     - 2^(25-s), s at least 4
     - 22 bits, of which bits 21:10 select the clip to 1023

The sum exceeds 2^24 (w0 = w1 = 255, v0 = v1 = 32767, f = 1023, D = 7), so it needs all 26 bits. A weight of -256
would need a 25-bit product for v = -32768, one more bit for a value that no standard uses, so the interface
excludes it.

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
     - Bit-exact to the standards' default weighted prediction and to explicit uni- and bi-prediction for every
       weight and offset pair that they allow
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

The plan estimated 2.25 bytes of new reference data per interpolated sample. The sustained workload of the testbench
reads 3.0 to 3.2, and each line about once (run record of the workload throughput), because half of its units are
bi-predicted and a list-1 unit, or a unit on the second reference of its list, brings a window of its own. Four
samples a cycle then need about 12.1 bytes per core cycle, 86% to 90% of the AXI port's 14.2 (16 bytes at 800 MHz
over 900 MHz), or 0.19 lines a cycle. At about 130 core cycles from allocation to retirement about 25 lines are in
flight on average, and the misses come in bursts as the four partitions start the windows of one unit together, so
the L2 has 48 miss entries and the AXI master 48 outstanding bursts. The workload runs of the sixth attempt never
had more than 42 in use (run record of the workload throughput). The
fill FIFO takes per-beat flow control, so it never reserves whole bursts.

These figures hold with ``fabric_clk`` at 800 MHz. At f MHz the port gives 16 f / 900 bytes per core cycle, so the
12.1 bytes need 681 MHz with a beat in every fabric cycle. Below about 700 MHz the port bounds the throughput, which
then falls with ``fabric_clk``. At 525 MHz the port gives 9.3 bytes per core cycle, enough for about 3,090 samples
per kilocycle.

The L2 tag pipeline does one lookup a cycle. A prediction makes about 9.8 L2 requests, because a partition's windows
lie 16 samples apart and its L1 hits only about a fifth of their tiles. The wake registers answer most waiting
requests without a second lookup, so the workload makes about 1.2 lookups per request and keeps the tag pipeline busy
in less than two thirds of the cycles (run record of the workload throughput, fifth and sixth attempts).

Each partition must filter in 93.75% of the cycles for four samples a cycle. The fetch walks ahead and the head rule
of the partition pipeline lets a block start before its last lines arrive, but a line still costs its whole round
trip when it is fetched late, and at the workload's AXI latency the figure stays below the target. The measured
figure and what limits it stand in the pending list.

Memories
--------

Every macro has a typical timing view only, so sign-off derates it by 10%, and its read access is then about 240 ps.
Every read is registered before its data is used much. The project has its own behavioural model of each macro in
``tb/macros``.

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

Clock gating
------------

Every clock gate is the kit's ``ICGx1`` cell behind ``mc_clock_gate``, and gates registers that are loaded now and
then. Its enable is the register's load condition ORed with the inverted local reset, and its test enable is
``scan_en``. A gate is therefore open while its domain is in reset, so the registers behind it take their reset value
(or simply load), and it is open throughout scan shift. The RTL names the LVT gate. The layout flow gives every gate
the RVT master of the same footprint in its floorplan step, before placement and the clock tree, so that every later
step times the gate as it stays and the tree builder balances the gated branches with it. The RVT gate leaks about a
sixth of the LVT gate's power at the slow corner, and the leakage recovery stage leaves gates as it finds them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
   * - ``mc_parser``
     - Each of the 16 payload rows
   * - ``mc_front_fifo`` (skid FIFO, completion queue, merge input FIFOs and output queue)
     - Each slot
   * - ``mc_dispatch``
     - Each reference's registers, each partition's block register in two parts (window and H taps, V taps)
   * - ``mc_merge``
     - The current completion-queue entry
   * - ``mc_l2_arb``
     - Each wait entry
   * - ``mc_l2_miss``
     - Each miss entry (48), the fill row register
   * - ``mc_l2_xbar``
     - Both bank output stages, each partition's response register
   * - ``mc_axi_req_fifo``, ``mc_axi_fabric_ctrl``, ``mc_axi_fill_fifo``
     - Each request entry, the AR address register, the R beat register, the fill output register
   * - ``mc_blk_queue``, ``mc_out_fifo``
     - Each entry, and the ``ipred_*`` register
   * - ``mc_l1_ctrl``
     - Each L1 line's tag (128), each entry of the miss request queue (8), the window of the block being read
   * - ``mc_l1_banks``, ``mc_rotator``
     - The response beat, the block's parameters, the bank words, the row held for the filter
   * - ``mc_hfilter``, ``mc_vfilter``
     - The stage registers of the data path

Scan
----

Every flip-flop is a scan flop except those of the four reset synchronizers, which stay plain because a scan
multiplexer ahead of them would put logic on an asynchronous input. The flops are swapped for scan flops after the
floorplan and stitched by location after a first global placement, in a serpentine over bands of rows, each clock's
flops cut into chains of equal length. No chain mixes clocks or ends on a synchronizer's first stage. Each scan flop
passes its inverted output (QN) on, so a chain inverts its data when its flops and inverters add up to an odd number.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops
   * - Top, 3
     - ``core_clk``
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - The top's own ``core_clk`` flops, a third each
   * - Top, 1
     - ``fabric_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - The top's ``fabric_clk`` flops
   * - Partition p, 4
     - ``core_clk``
     - ``scan_in[4p+7:4p+4]``, ``scan_out[4p+7:4p+4]``
     - The partition's flops, a quarter each

The first placement of the partition stitched 8,991 scan flops onto its four chains, about 2,250 a chain (run
record First placement of the partition). The lengths follow every change of the RTL, and the floorplan check (``make check-floorplan``)
prints each chain's length and fails on a broken chain or a scan flop left off the chains. ``scan_en`` reaches every
partition as a buffered net from its pin, unregistered, because a registered enable would follow the shifted data.
The layout flow times ``scan_en`` at nine ``core_clk`` cycles, about the shift period, and sign-off at 10 ns in
``scan_shift``.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers on the port's path, because the chip balances the
trees of neighbouring blocks at the spine. Every minimum delay is 0, inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 10 fF. The setup uncertainty is 33 ps and the hold uncertainty 8 ps, and cells and nets are derated by
5% (the macros by 10%).

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - ``func`` (max)
     - ``scan_shift``
   * - ``cmd_valid``, ``cmd_data``, ``cmd_last`` in, ``cmd_ready`` out
     - ``core_clk``
     - 450 ps in and out
     - 4000 ps
   * - ``pred_ready`` in, ``pred_valid``, ``pred_data``, ``pred_last``, ``pred_resp`` out
     - ``core_clk``
     - 500 ps in and out
     - 4000 ps
   * - ``axi_ar*``, ``axi_r*``
     - ``fabric_clk``
     - 650 ps in and out
     - 4000 ps
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out (chain 3 on ``fabric_clk``)
     - ``core_clk``
     - 450 ps in, 500 ps out
     - 4000 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - 450 ps (``core_rst_n``) and 200 ps (``fabric_rst_n``) from the clock edge, within 1111 ps to the
       synchronizers and to ``axi_arvalid``
     - held at 1

Every functional partition port is registered on both sides of the boundary, so a crossing runs from a register in
the top, through the top's wiring, into the partition and to its first register. Both registers sit near the port
edge, so the period is split about evenly. The top's side gets 500 ps for its clock-to-output delay and wire, and the
partition keeps 1111 - 500 - 33 = 578 ps for its side. The partition is therefore constrained with 500 ps of input
and output delay on every port, ``scan_en`` and the scan ports included, and with 5000 ps in ``scan_shift``, where the
top's pins take 4000 ps and its own wiring up to 1000 ps. The flat timing across both levels checks the split.

The prediction port has a second bound, for a chip that references it to the clock pin instead of the mean arrival.
The delay from the clock edge at the pin to ``pred_*`` (insertion delay, clock-to-output and wire) must then stay
within the same 578 ps, and the delay to ``cmd_ready`` within 1111 - 450 - 33 = 628 ps. The output registers of
``pred_*`` and ``cmd_ready`` (69 flops) are therefore placed as LVT flops in a pocket of rows at the east end of the
east channel, beside their pins, and their clock comes from a branch of its own that leaves the tree early. The
tree step aims that branch 78 ps before the latest register of the core tree. On the routed layout the clock round
of the ECO stage then sets it as late as both pin-referenced bounds allow, less 10 ps, and sizes up the buffers of
the rest of the tree until every register is clocked within 88 ps of it, so the skew over every register stays
within 100 ps. The flow's timing repair sees both pin-referenced bounds once the tree is built, and the flat timing
script checks them for every ``pred_*`` output and for ``cmd_ready``.

The early pocket clock leaves the east outputs little hold against the mean arrival, because their minimum delay
from the early clock edge, with the early derate, lies about 70 ps below their maximum delay at the slow corner.
Every ``pred_*`` output and ``cmd_ready`` must keep at least 5 ps of hold at both corners in both modes, counted from
the mean arrival, while ``pred_*`` stays within 573 ps and ``cmd_ready`` within 623 ps of the clock pin (the
release's aims, 5 ps inside the bounds above). The hold rounds of the ECO stage therefore hold every input port to
8 ps of hold as sign-off counts it, and the east outputs to 12 ps from the mean arrival at the slow corner, where
their clock-pin bounds can be timed with them. A short east output there takes an RVT output buffer, then an RVT
inverter ahead of it and then a smaller output buffer, one step at a time, and keeps a step only while its
clock-pin bound keeps 7 ps of setup. The 12 ps at the slow corner leave more than 5 ps at the fast one. The flat
timing script judges every port against the mean arrival over the top's registers, at both corners in both modes.

Every path between ``core_clk`` and ``fabric_clk`` passes a two-stage synchronizer or a Gray-coded FIFO pointer, and
is bounded by a maximum delay of one ``core_clk`` period (1111 ps) without clock latency, with no hold check. The
reset pins take the same bound to their synchronizers, counted from the clock edge at the pin. Every crossing
pointer moves by one Gray step at a time, and the bound is no longer than the source clock's period, so a
synchronizer never sees two bits of one pointer change on different edges.

The path from ``fabric_rst_n`` through logic alone to ``axi_arvalid`` falls under the pin's bound of 1111 ps, less
the port's 650 ps output budget and the 33 ps uncertainty. The pin therefore gets 200 ps of input delay and not 450,
which leaves the path 228 ps inside the block (1111 - 200 - 650 - 33), the most by which ARVALID lags the pin.
``fabric_rst_n`` is placed on the north edge with the AXI pins, so the path stays short.

Floorplan
---------

The partitions sit at the four corners of the top with their port edges facing the centre strip, the west ones in R0 and
the east ones mirrored. The L2 data banks lie in the centre strip in two rows of four, with the tag arrays, the fill
FIFO halves and the coefficient table between them. The AXI pins, with ``fabric_clk`` and ``fabric_rst_n``, lie at
the north end of the strip, and the command and prediction pins on the east edge at mid height, reached through the
channel between the two east partitions. The top's own logic is placed in the logic regions of the strip by the placer. The channel between the two east partitions keeps its rows, so that the port cells, their repeaters and the pocket of port registers can stand there. The channel between the two west partitions holds no cells. Inside a partition the data flows from west to
east: the four L1 banks sit at the west end in two back-to-back pairs along the north and south edges, then the rotator,
the H filter, the V filter and the output FIFO toward the port edge on the east.

Each level is sized from its synthesized netlist. Its content is the area of its cells, with every flop counted as
its scan flop, plus its macros, and the top's content also counts the cells and macros of the four partitions. The
core is the content over the target utilization (54% for the partition, 52% for the top) at the target aspect (3:2,
2:1), rounded up to whole pairs of rows (0.54 um) and sites (0.108 um), and the die adds 1.08 um on each side. The
sign-off figure ``utilisation_pct`` counts each partition's whole outline, so it reads far higher at the top, and the
floorplan check measures utilization as above instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
     - Run
   * - ``mc_interp``
     - 165.8 x 111.2
     - 163.6 x 109.1
     - 54.0%
     - ``make check-floorplan``, release run 4.0
   * - ``tullow_mc``
     - 475.2 x 238.7
     - 473.0 x 236.5
     - 51.9%
     - ``make check-floorplan``, release run 4.0

A channel is the space between two facing edges of hard objects (partitions and macros) that holds no standard-cell
region of its own. Every channel is at most 12 um wide, and a gap that is not a channel is a logic region of at least
15 um. The stacked partitions stand 11.88 um apart (44 rows), and the height left over goes to strips along the core
edge that have no rows. The floorplan check lists every gap between facing hard-object edges with its width and kind,
and fails on a channel wider than 12 um.

Partitions route on M1-M6 and bring their supply pins out on M6. The top routes signals on M1-M7, over the
partitions on M7 only, and uses M8-M9 for power alone. The static drop of 2.5% is shared out as 0.75% inside a
partition and 1.75% at the top, because the drops of the two levels add.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-only fixes, and every standard cell must lie within 40 um
(Manhattan) of a group's centre. The groups are placed on a grid over the core. A grid point at the centre of a
grid cell of pitch p\ :sub:`x` by p\ :sub:`y` reaches the whole cell within (p\ :sub:`x` + p\ :sub:`y`) / 2. The
grid is held to 34 um, which leaves 6 um for the group's own extent (its cells lie within 2 um of its centre), so
each level takes the fewest columns n and rows m with (W / n + H / m) / 2 <= 34 um over its core of W by H.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Grid
     - Pitch (um)
     - Reach of a grid point (um)
   * - ``mc_interp``
     - 163.6 x 109.1
     - 6 x 3
     - 27.3 x 36.4
     - 31.8
   * - ``tullow_mc``
     - 472.0 x 236.0
     - 14 x 7
     - 33.7 x 33.7
     - 33.7

The groups are added once the clock tree is built, so that the tree is built for the logic alone. Each group
centres on the free site for its flop nearest its grid point, on rows outside every macro with its 2 um halo and
every placement blockage, and each of its cells takes the free site nearest that centre, so no placed cell moves for
it. A grid point with no free site within a quarter of the smaller pitch gets no group. Where that leaves cells
beyond 34 um, a group is added at the free site nearest the farthest of them, until every cell is within reach. The top's cells lie in strips between the partitions and memories, so most of its grid
points fall on hard objects and its groups follow the strips. Each group holds the kinds that a fix of this logic
needs, each in the RVT size that the level uses most, and a TIEHI and a TIELO cell:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Partition group
     - Top group
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 3
     - 2
   * - Two-input NAND, NOR
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - 1 each
   * - AOI, OAI
     - ``AOI21x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 2 each
     - 1 each
   * - Buffer
     - ``BUFx2_ASAP7_75t_R`` (partition), ``BUFx3_ASAP7_75t_R`` (top)
     - 2
     - 1
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1
   * - Tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 1 each

.. list-table:: Spares of the routed levels (``make check-floorplan``, release run 4.0, commit ``0dc74e7``)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of routed cells
     - Cell area (um2)
     - Farthest cell from a group (um)
   * - ``mc_interp``
     - 18
     - 288
     - 0.67% of 43,277
     - 28.87
     - 32.2
   * - ``tullow_mc``
     - 37
     - 370
     - 0.82% of 44,921
     - 39.4
     - 34.0

The routed cells count every standard cell but fill and tap cells.

The inputs of the NAND and AOI cells are tied high and all others low, so every group holds a constant of each
polarity, and every output is left open. The gates and tie cells are dont_touch, and the spare flop is left free
like every other register. Its clock pin joins the nearest leaf of the ``core_clk`` tree ahead of the clock gates, a
net that clocks registers and runs every cycle, so a fix needs no new clock route and the tree keeps the shape that it
was built with. Where that leaf's nearest register lies more than 20 um from the flop, a ``BUFx4_ASAP7_75t_L`` beside
the leaf's buffer, fed from the same net, drives the flop (``spare_clock_buffer_N``), so that the leaf carries no long
wire and the flop's clock slew stays within the limit. Its D, SI and SE pins are tied low, and it is on no scan chain. A
chain through the spares would be restitched by every fix that uses one, and the chain lengths that the hand-off
states would change with it. The scan checks know the spares by their names (``spare_GROUP_KIND_N``) and leave them
off the chains. A spare flop that a fix takes into use is therefore not scan-tested.

Verification
------------

The specification and the bit-exact Python reference model (``model/reference.py``, tested by ``make test-model``)
came before the RTL. The self-checking top-level testbench (``tb/``) drives ``tullow_mc`` from its ports only and
compares every output beat with a scoreboard built from this specification. In the case runs each beat is also
compared with the reference model's output in ``tests/cases``, so a disagreement between the two models is told
apart from a fault of the design. Port checkers run in every run. Among them, ``axi_arvalid`` must be 0 at every
``fabric_clk`` edge while ``fabric_rst_n`` is low, from the first edge after power-up, and the other ports closed from
the fourth edge of each reset.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it checks
   * - ``directed``
     - Every opcode, unknown opcodes, early and late ``cmd_last``, unloaded set or reference, read error, status reads,
       configuration writes behind blocks in flight
   * - ``edges``
     - Windows at every edge and corner and wholly outside, odd sizes, 1x1 and 8192x8192 pictures
   * - ``random`` (seeds 1 and 2)
     - Random blocks and configuration packets with ``pred_ready``, command and AXI stalls
   * - ``l2_hits``
     - Hit streams to one partition, one L2 set from several lines, two partitions on one cold line, a request swept
       across a fill, a fifth line on a set of pending ways (the Murphi counterexamples), and the ``queued_read``
       sweep (also ``+test=queued_read`` alone): a miss on a set whose only way without a pending fill holds a queued
       read, which must not take that way before the read starts, with its fill one fabric cycle behind its address,
       in 28 steps with ``core_clk`` at 900 MHz and 28 at 800 MHz
   * - ``l1_lru``
     - Four regions on every L1 set of two partitions at a time, and the third read again after the L2 has lost it,
       which must cost no burst
   * - ``axi_errors``
     - SLVERR and DECERR, second blocks on error tiles, error lines in one prediction only, refetch after a reference
       write
   * - ``fifo_full``
     - Misses piled up behind a held R channel and drained slowly, so ``axi_rready`` must fall
   * - ``core_reset``, ``fabric_reset``, ``both_resets``
     - Resets of 20 ns in mid-traffic at shifted phases, an AR held across a core reset, an access in the first cycle
       after release, both pins with random skew
   * - ``reset_sweep``
     - A 20 ns reset of either pin or both, started in every cycle of one request's crossing of the request FIFO
       and of one fill beat's crossing of the fill FIFO, with the ports closed, the output unchanged and an access in
       the first cycle after release
   * - ``workload``
     - The sustained workload, which prints ``FIGURE interp_samples_per_kcycle`` (at least 4000) and the AXI read
       utilization, and gives the activity for power

The testbench checks the status word of release 2.1 and later. The
``directed`` run ends with status reads among bad packets and blocks on error lines, and with status reads swept
across the fetch of an error line. The ``random`` runs add error lines and status reads. Every run checks every status
word against the models (bit 0 aside in the ``random`` runs, whose traffic can make the L2 replace an error line), and
bit 0 also at the ports, where each error beat on the R channel must be reported by the read that follows its blocks
in command order. The status read sampling check
(``tests/status_sample/run.sh``) drives the dispatcher alone, with an error beat in each cycle
from four cycles before a read's sample cycle to three after it, and drives the L2's miss unit alone to show that its
pulse follows each error beat by exactly one cycle.

Unit benches (``tests/units/run.sh``, ``make unit-benches``) drive single units where no command stream can place a
case cycle by cycle:

* a queued L2 hit on the only way of its set without a pending fill while a later miss of the set looks for a
  victim, with the pending fills returned 0 to 30 cycles after the miss (``queued_read``);
* all 48 miss entries across the pointer wrap, with a fabric reset while every entry is in use and one in mid burst
  (``miss_wrap``);
* error lines below the head, in the head and in both, with the lower tile rows filled late (``head_rule``);
* an error token behind window rows 0 to 6 in the filters and the output FIFO, followed by a clean block
  (``filter_token``).

The Murphi models (``make model``) check ownership, data, order and deadlock of the L2's miss, fill and replay rules,
and fail on each rule taken out. The four-state reset check (``tests/fourstate/run.sh``) starts every register of both
levels at X and shows that no control output is unknown once reset has taken effect. The scan shift check
(``tests/scan/run.sh``) shifts a pattern through every chain of a placed or routed netlist, and the floorplan check
holds each placed level to its floorplan and scan targets. The four-state, scan and floorplan checks each have faults in
``tests/faults`` that they must fail on. The sign-off command runs the testbench on RTL and netlists, mutants of the
top's RTL (in CI) and coverage (from RTL freeze), and equivalence. CI proves the placed partition equal to its RTL.

The following are not verified:

* The sustained throughput, which reads below its target of 4000 samples per kilocycle. The miss stands in the
  pending list with its latest figure.
* The 9-cycle and 7-cycle latencies are checked by RTL assertions only, and the 7-cycle one only for a read that finds
  the H filter idle.
* An error beat dropped by a fabric reset is not run, because its effect cannot be seen at the ports.
* The cycles around a status read's sample cycle are reached by the sampling check alone, on the dispatcher and the
  miss unit one at a time. No command stream brings an error beat near them (section Status word).
* The Murphi models leave out the grant and response spacing, the depth of the read queues, the crossbar, core reset
  and the invalidation sweep.
* The sign-off bench runs with ``fabric_clk`` at 800 MHz. At the lower end of its range (525 MHz,
  ``+fabric_period_ns=1.905``) the reset runs and ``queued_read`` were run once, with seed 1, outside sign-off, and
  passed. Below the range, at 200 MHz, ``core_reset`` fails as section Resets predicts.
* Scan capture is not constrained or simulated. Only shift is.
* The top has not passed sign-off, and the partition passes it (release run 4.0, commit ``0dc74e7``). In flat timing
  the routed layouts of that run meet setup, hold, insertion delay (521.7 ps), skew (91.9 ps) and both
  pin-referenced figures. Their timing rests on typical-only SRAM views derated by 10%, and the top's also on
  the partition's timing views, so these figures are estimates.
