Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan
and the requirements found six more cases. Every fault of these two reviews is fixed in the specification, and the
last column names the test or run that covers it. Runs are those of the top-level testbench (``+test=NAME``) unless
stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 8 miss entries and whole-burst reservation of the fill FIFO, 100 fabric cycles of AXI latency carry 0.071
       lines a cycle against 0.14 to 0.19 needed, so throughput reads 1,400 to 2,300 samples per kilocycle
     - High
     - 32 miss entries, per-beat flow control on the fill FIFO, fill writer with priority at the L2 banks
     - ``workload`` (figure at least 4000, AXI utilization printed), ``fifo_full``
   * - 2
     - A raster walk of 16x16 units, or a random vector per block, needs 91% or more of the AXI port
     - High
     - Workload in 64x64 coding-tree units, 16x16 units in z-order, coherent vectors
     - ``workload``
   * - 3
     - Clamping the window into the picture shifts every sample near an edge instead of extending the edge
     - High
     - Per-sample clamping of rows and lanes, picture size in samples
     - ``edges`` (all edges and corners, windows wholly outside, odd widths)
   * - 4
     - A single-port tag array cannot read for one lookup and write for another in the same cycle
     - High
     - Two-port tag register files, allocation written in T2, fill completion through a one-entry queue, every tag
       write forwarded to T1 and T2
     - Murphi pipeline model, ``l2_hits``
   * - 5
     - A request that reads a line pending on the miss entry retiring in the same cycle waits forever
     - High
     - A T2 lookup that finds its line pending on the retiring entry replays at once
     - Murphi message and pipeline models, ``l2_hits``
   * - 6
     - Four rows per hit over a 128-bit link without back-pressure overwrite each other, and row 3 lands at cycle 12
     - High
     - 256-bit response link, two rows a beat, line responses to one partition started at least four cycles apart,
       L1 bank (x + 2y) mod 4
     - RTL assertion of the 9-cycle hit latency, ``l2_hits``
   * - 7
     - Preferring the partition of the previous block serializes behind the in-order merge, about 2,560 samples per
       kilocycle
     - High
     - Block (bx, by) to partition 2 by[0] + bx[0], its list-1 prediction two partitions further on
     - ``workload``
   * - 8
     - Gated registers never take a synchronous reset, so use counts stay nonzero after a mid-traffic reset
     - High
     - Every clock gate held open while its domain is in reset
     - ``core_reset``, four-state simulation of the reset
   * - 9
     - A port completes a transfer on the first edge of reset and the beat is lost
     - Medium
     - Port valids and readies gated by a registered port enable that closes before the logic takes reset
     - ``core_reset``, ``fabric_reset`` with the port protocol checkers
   * - 10
     - A one-domain reset moves a bridge FIFO pointer before the other side knows, and stale beats complete a line
     - High
     - Bridge FIFO reset from either pin, synchronized in each domain, consumer stopped first, fill completion by the
       fill writer's beat count
     - ``core_reset``, ``fabric_reset``, ``both_resets`` at the minimum length in each phase of a transfer
   * - 11
     - ``scan_en`` registered at the partition boundary follows the shifted data, so all sixteen partition chains
       fail
     - High
     - ``scan_en`` is a buffered net from its pin, unregistered
     - Scan shift simulation through every chain on the final netlists
   * - 12
     - An AXI error response leaves a valid L2 line of bad data
     - High
     - Error bit in the tag, carried on ``l2rsp_err`` and ``ipred_err``, error answer, no refetch
     - ``axi_errors`` (SLVERR and DECERR, a second block on the same tile)
   * - 13
     - Stacked partitions leave a 19 um gap, and the top's utilization is undefined
     - Medium
     - Channels of at most 12 um, utilization counted over every level's cells and macros
     - The floorplan check in CI, which lists every gap with its width and kind

One reviewer read the top's 52% as counting each partition's whole outline, which would give a die with a third of
it empty. That reading was not adopted, because the empty area would only widen channels, which the same
requirements limit to 12 um.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The asynchronously asserted reset gates ``pred_valid`` and ``cmd_ready`` directly, so a neighbour's flops can
       see the fall inside their setup window, and the reset tree samples it with a single flop
     - Medium
     - Both edges of each pin pass two synchronizing flops, and the ports are gated from a registered signal one
       cycle before the logic takes reset
     - ``core_reset`` and ``fabric_reset`` with the protocol checkers, crossings check at sign-off
   * - 2
     - An AR waiting for ARREADY is withdrawn, or left uncounted, when the core alone is reset, so its beats fill the
       wrong line
     - High
     - The presented AR is held with its address through a core reset, counts as outstanding from presentation,
       and its beats are discarded before a new AR
     - ``core_reset`` with ARREADY held low at the reset
   * - 3
     - The prediction outputs cannot meet 500 ps if the budget is referenced to the clock pin, since the insertion
       delay alone may use it
     - Low
     - Port budgets count from the mean clock arrival at the port registers, as the chip balances neighbouring
       trees. For a chip that times from the pin, the output registers of ``pred_*`` and ``cmd_ready`` stand beside
       the east pins on an early clock branch, and the routed top of commit ``e512279`` reads 551.0 ps to
       ``pred_valid`` and 583.6 ps to ``cmd_ready`` from the clock pin, against 578 and 628
     - Flat timing script, which fails on either pin-referenced figure over its budget
   * - 4
     - Bursts of L1 fills starve the H filter, so a block takes about 80 cycles
     - High
     - Line responses to one partition at least four cycles apart, and one row buffered ahead of the filter
     - ``workload``
   * - 5
     - The L1 index ignores the list, so the two predictions of a bi-predicted block collide and stop the fetch's
       run-ahead
     - High
     - Tile x[3] inverted in the L1 index for list 1, list bit in the L1 tag
     - ``workload``
   * - 6
     - After a fabric reset alone, old read beats of a still-running interconnect are taken as data for re-issued
       bursts
     - High
     - Interface rule that the interconnect port is reset with ``fabric_rst_n``, modelled by the testbench's AXI
       slave
     - ``fabric_reset``

Third review
------------

The changes made for throughput were reviewed in the same way: line responses spaced at the read start behind a read
queue of four per partition, sixteen wait entries per partition, a request queue of eight behind the partition's
request register, a block queue of eight with four-bit L1 use counts, and the release of the head block's L1 lines one
tile row at a time. Faults 1 and 3 are open, and 2, 4 and 5 were fixed in the specification. Figures marked as counted come from a simulation-only monitor of the
arbiter that was bound beside the ``workload`` run (seed 1, figure 2541) and is not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 4000 samples per kilocycle the partitions start 62.5 predictions per kilocycle at 10.15 L2 requests each,
       or 0.63 requests a cycle, and the workload needs 1.81 lookups per request, because a request that misses or
       waits is looked up again after its fill (figures of the direct-mapped L1 in the run record of the workload
       throughput). The tag pipeline would need 1.15 lookups a cycle against the one it
       grants, so the target cannot be reached whatever the fetch does. The section Throughput budgets the filters
       and the AXI port only
     - High
     - Open. A fill that answers its waiting requests without a second lookup, or two lookups a cycle (a second copy
       of the tag arrays, or two pipelines that each take the sets of one set bit). The tag pipeline budget is now in
       the section Throughput
     - ``workload`` (2541 against 4000, in the pending list)
   * - 2
     - The AXI budget assumes 2.25 bytes of new reference data per sample. The workload reads 3.16, so 4000 samples
       per kilocycle need 12.6 bytes a core cycle (89% of the port's 14.2, not 63%) and 0.20 lines a cycle, about 25
       lines in flight at 125 cycles of round trip against 32 miss entries and 32 outstanding bursts. With the AXI
       latency cut to 4 fabric cycles the figure is still 3482 at 78% of the port
     - Medium
     - Fixed in the specification, section Throughput: the budget restated from the measured bytes per sample, which
       leaves 11% of the port and 7 of the 32 miss entries as margin
     - ``workload`` (AXI utilization printed)
   * - 3
     - A request woken for its own line goes ahead of every other request, and its partition is granted only with
       room in its read queue. When that partition's queue holds four hits, every other partition's new request and
       replay is held off until the next read start makes room, and the tag pipeline idles meanwhile. Counted
       on the ``workload`` run: 377 of 14,119 arbiter cycles (2.7%) idle while another partition held a request that
       could have been granted, against 8,930 grants
     - Medium
     - Open. Give the woken-line priority only among partitions with room in their read queue. The filled line is
       most recently used, so a woken request that waits a few cycles is evicted only if the set sees four misses
       meanwhile, which the ``l2_hits`` cases of a set with every way pending must then cover
     - None yet. The count needs a monitor of the arbiter
   * - 4
     - The specification says when a line's use count rises but never when it falls. Block n + 1 wants line L with
       another tag while block n still reads its later tile rows. From the specification you cannot tell whether L
       may be taken, and the RTL releases it one cycle after block n's last read of that tile row. The rule that keeps
       this safe (the new line's fill arrives at least an L2 hit latency after the row's last read) and the four-bit
       count for eight blocks are stated only in the run record of the workload throughput
     - Medium
     - Fixed in the specification, section Partition pipeline: the release one cycle after the last read of each tile
       row, and a count of at most eight of its 15
     - RTL assertions of use count underflow and overflow, ``l2_hits`` (L1 lines in use by runs of blocks),
       ``l1_lru``, ``workload``
   * - 5
     - The specification names ``BLOCKS``, ``REQUEST_DEPTH``, ``WAIT_ENTRIES`` and ``PORT_QUEUE_DEPTH`` without their
       values, and the interface specification says that ``blk_ready`` may fall before the block queue is full without
       its size. A testbench written from the documents cannot check that a partition takes eight blocks, keeps
       eight misses or gets sixteen wait entries
     - Low
     - Fixed in the specification: the values (8, 8, 16 and 4) given once
     - None

The following cases were worked through and held. A partition flooded with hits never holds more than four in its
read queue, because admission counts the lookup in T2, and the tag read in T1 is the grant cycle itself. With all
sixteen wait entries of a partition busy, its request stays in the boundary register and the fetch queues its misses
behind it and looks the tile up again when the queue is full. Fills free the entries whatever the partition does, and
the oldest unfinished block never waits on a later one, so the request queue, the block queue and the wait entries do
not deadlock. A later queued block keeps a released line through its own use count, and a line is taken again at
least three cycles after the last read of its tile row, so its fill arrives after that read. A window raises each of
its lines once, so eight blocks bring a count to at most 8. An L2 hit that finds its read queue empty starts its read
in the cycle after T2 and keeps the 9-cycle latency. The four-cycle spacing is kept at the read start for
every hit, replayed or not, and the crossbar adds the same delay to every read. An invalidate is sent only while every
partition is idle, and a reset clears every queue. A later miss can also take the way of a hit still waiting in the
read queue, because the victim choice excludes only ways with a fill pending. In a standalone run of the L2 with its
fills answered 20 cycles after the miss, the way was taken three cycles after the hit, and the hit was read seven
cycles later, 53 cycles before the new line's fill. This holds only because a hit waits in the read queue for less
than a miss round trip, a bound that the specification does not state and that no run has measured under a fill
backlog.

Fourth review
-------------

The two changes made after the RTL freeze were reviewed in the same way: the two-way L1 of the partition (tags, victim
choice and use counts in ``mc_l1_ctrl``, and the way select of the row fetch in ``mc_rotator``), and the output port
pocket of the top, where the registers of ``pred_*`` and ``cmd_ready`` stand as LVT flops at the east end of the east
channel on a repeated clock branch of their own. Timing figures come from the top routed at commit ``24d4c38`` with
``make route-top``, from ``make flat-timing`` on that layout, and from ``signoff run --only slack,clocks`` on it. Both
faults are fixed, the first at commit ``e512279`` and the second at commit ``711408d``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pocket branch is aimed 85 ps (``POCKET_SKEW_ROOM``) before the latest register, taken late at placement,
       but sign-off holds every register on a port path within 5% of the period (55.6 ps) of the mean arrival,
       taken midway between early and late. The routed top fails the sign-off clocks check at the slow corner:
       ``port_skew/func/SS/core_clk: 0.058878 ns (at most 0.05555), u_front.u_merge.pred_data[52]$_DFFE_PP_/CLK at
       0.4006, mean 0.4595; 69 of 213 port registers over``. Taken midway, the pocket registers sit 81.9 ps below
       the latest register (482.5 ps), and the mean lies 23.0 ps below it, which leaves them 58.9 ps from the mean.
       The fast corner passes at 22.6 ps, and the 100 ps skew limit also holds (90.9 ps in flat timing)
     - High
     - Fixed. The 69 registers are listed in the sign-off configuration as clocked apart for pin timing, with that
       reason, and the branch stays where it is. Aiming it at the mean arrival less about 50 ps would take about
       9 ps of the pin-referenced figures (``pred_valid`` about 560 ps against 578, estimated, not run)
     - Sign-off clocks check of the top
   * - 2
     - The documents still describe the top without the pocket. The specification, section Timing budgets, and the
       open items of the integration notes say that no placement rule holds the ``pred_*`` registers near the pins
       and that the routed top reads 804.3 ps from the clock pin, and section Clocks builds each level's tree under
       one skew bound. Flat timing of the routed top reads ``pred_valid from the clock pin 551.0 ps: insertion
       422.4, clock to output 75.0, wire 53.6 (budget 578)``, the pocket holds 69 registers (the 67 ``pred_*``
       registers, the parser's ready register and the port enable register of the core reset synchronizer), and
       their branch reaches them 90.1 ps before the top's latest register. A chip team reading the integration
       notes would reject the block for a clock-pin referenced port that it now meets
     - Low
     - Fixed. Sections Clocks, Timing budgets and Floorplan describe the pocket, its registers and its branch
       target with the measured figures, and the open item is gone from the integration notes
     - ``make flat-timing``

The two-way L1 held in every case worked. With four blocks queued in one partition on one set, for tags A, B, A and C,
the first two take both ways, the third hits A and raises its count to 2, and the fourth finds both ways counted and
is looked up again until the second block releases B's tile row. A set therefore never has more than two fills in
flight, every outstanding request names its own L1 line, and the oldest block never waits on a later one. A block
starts only when its lines are present, so no started block reads a line that is being filled, and every fill beat
writes all four banks while row reads wait. A released line's count falls one cycle after the last read of its tile
row, so a later miss takes it at the earliest three cycles after that read, and its fill comes at least an L2 hit
later. The partition enters reset two cycles after the top, whose response register is then already clear, so a core
reset can cut a line after its first beat, but no beat reaches the partition while it is in reset. The reset clears
the line's valid and pending bits and every count, and the ways, which have no reset, are read only for a block that
the fetch has walked since the reset. These cases were also run outside the repository, in a copy of the testbench
with counters on partition 0: windows of four tags on the same sets with 20-cycle AXI latency, and forty core resets
each placed a few cycles after a response reached the partition. All runs passed, with use counts up to 8, 11,000 to
14,000 lookups that found both ways in use, 900 to 1,600 released lines taken again while their block was still being
read, and 6 to 9 resets between the two beats of a line in each run of the resets. The bench gains no run, because no
case failed.

For the pocket these cases held. The early clock eases hold at the pocket registers' own inputs, where sign-off's
worst is 18.8 ps at the fast corner (the scan input of ``pred_data[14]``, from ``pred_data[0]``), and it tightens
hold at the ``pred_*`` outputs and on paths out of the pocket, which keep 23.9 ps and 24.3 ps at the fast corner. The
branch leaves the tree at ``clknet_2_0__f_core_clk``, 223.7 ps into a 464.8 ps arrival at placement, and with 5%
derates early and late sign-off still finds 17.6 ps of setup and 11.6 ps of hold over the top. The scan chains run
through the pocket as stitched, and the scan shift check passes on all 20 chains of the routed netlists. The flow
times more than sign-off, since it adds the clock-pin output budgets, which sign-off does not read, and it repairs
only up to the clock tree, on placement parasitics. There it left ``pred_valid`` 16.4 ps over the clock-pin budget and
``pred_data[37]`` 4.3 ps short of hold, and both were met only once routed (551.0 ps, and 23.9 ps of hold), so they
pass on the routed wires and not by repair.

Fifth review
------------

The proposed change that answers waiting requests at the fill was reviewed in the same way, from the requirements and
this specification. Each partition gets one wake register in the L2 controller. When a miss entry retires, the
lowest-numbered wait entry of each partition that waits on it moves into that partition's wake register, which pushes
the read into the partition's read queue once there is room, so the request is answered without a second lookup. The
arbiter keeps room for the woken read, and an allocation that takes the woken line's way before the push sends the
request back to a replay. The L2 RTL at commit ``8d40fd4`` was read to check facts. Every sequence below was worked by
hand on that RTL with the change added as proposed, and nothing was simulated or model-checked for this review. The
change is not yet in the specification or the RTL, so every case is open, and the fix column gives the change to the
proposal.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A request that finds every way of its set pending, or no free miss entry, waits on the oldest busy miss entry,
       whose line is another tile, and it is the only waiter of its partition there. Set 5 has its four ways pending
       on miss entries 8 to 11, and entry 7, the oldest, fills tile F in set 12, way 2. Request R of partition 0 for
       tile T in set 5 reaches T2 in cycle c and waits on entry 7 (``entry_line`` 0). Entry 7 retires in cycle r, and
       R moves into the wake register with set 5 (from its tile), way 2 and the error bit of F's burst. In r + 1 the
       read of set 5, way 2 is queued, and partition 0 gets the old contents of a way that is pending for entry 10.
       R's wait entry is freed, T is never fetched, and the block is answered with wrong samples and no error
     - High
     - Only a wait entry that waits for its own line (``entry_line`` set, from a pending match or its own allocation)
       moves into a wake register. A waiter for a full set or for a free miss entry becomes ready as today
     - Murphi pipeline model with a wake register (the data property), ``l2_hits`` (a fifth line on a set of
       pending ways) and ``fifo_full`` (all 32 miss entries busy), an RTL assertion that a woken read's set and tag
       are those of the retiring miss entry
   * - 2
     - A woken read that waits for room leaves its line unprotected, while a replay of today holds every other
       request back until it is granted. Line A of set S fills way 0 on entry m, and ways 1 to 3 are pending.
       Partition 1 holds three queued hits, its last read started in r - 1, and its lookup in T2 hits in r. Entry m
       retires in r and its one waiter R1 goes into partition 1's wake register. In r + 1 the queue count is 4, so the
       wake register waits until the read start of r + 3, and no entry is ready with priority, so partition 2's miss
       on tile E of set S is granted in r + 1. In r + 2 it finds way 0 the only way without a fill pending and takes
       it. R1 is sent back to a replay, misses, and A is fetched a second time, about 125 cycles later, while the
       in-order merge waits on R1's block. If A's burst had an error, the line is fetched again against the error rule.
       A fill to the same bank group as the queued head stretches the window by up to three cycles a line
     - Medium
     - Leave a way that a valid wake register holds out of the victim choice, as a pending way is, and drop the
       return to a replay on such an allocation. A miss that then finds no victim waits on the oldest busy miss
       entry as today, and is replayed when no miss entry is busy, because no retirement would wake it
     - An ``l2_hits`` case of a partition with a full read queue woken on a set whose other ways are pending, while
       another partition misses on that set, an RTL assertion that no allocation takes a way held by a wake register,
       the Murphi pipeline model with a read start that may wait
   * - 3
     - The specification says that pseudo-LRU marks a completed line as most recently used, but the RTL updates it
       only on a T2 hit or allocation. Today the waiter's replay hit makes the line most recently used, and with the
       wake register no lookup touches a line that has one waiter. Set S holds four valid lines. A miss on A takes
       way 0, and during its round trip hits touch ways 1, 2 and 3 in that order, which leaves the tree pointing at
       way 0. A completes and is answered from the wake register, and the next miss in S evicts A although it was
       read last. A neighbouring block of the same unit, which the workload sends to another partition a few tens of
       cycles later, then misses on A, and the extra bursts load an AXI port that the workload already needs at 85%
     - Medium
     - Mark the completed way as most recently used in the completion write cycle, which the specification already
       states. No allocation falls in that cycle, and when a T2 hit touches the same set in it, the hit's update is
       applied after the completion's
     - An ``l2_hits`` case of the sequence above, in which the later request for A must hit, ``workload`` with its
       burst count
   * - 4
     - The proposal reserves the room for a woken read against "a new lookup", and the arbiter calls a request from
       the boundary register a new request. If replays are left out of the reserve, the read queue overflows. In cycle
       c partition p has three queued reads, no lookup in T2, a valid wake register and a second waiter ready with
       priority. The replay is granted because 3 + 0 < 4, and the wake register pushes for the same reason. In c + 1
       the count is 4 and the replay hits in T2, so a fifth read is pushed onto the slot of the oldest, whose
       request is never answered, and the merge stops
     - Medium
     - Apply the reserve to every grant of the partition, replays included
     - RTL assertion that no read is pushed into a full queue, an ``l2_hits`` case of two waiters of one partition
       on one line with a full read queue
   * - 5
     - The change rewrites the wake and replay rules that the L2's Murphi models check, and those models have no read
       queue and no wait between the hit and the data read, so they pass with faults 1 and 2 in place. The
       requirements have the protocol model-checked before its RTL is written
     - Medium
     - Add a wake register per requester and a read start that may wait any number of cycles to the pipeline model,
       with the victim rule of fault 2, and run it before the RTL lands. Each counterexample becomes an ``l2_hits``
       case
     - ``make model``
   * - 6
     - The proposal leaves open the order of a T2 hit and a woken read pushed into one queue in the same cycle. With
       the woken read first, a direct hit to an empty queue starts four cycles later and lands in 13 cycles. That is
       contention and allowed, but the direct mark is set on the tail slot, so a two-push queue that marks the tail
       marks the woken read, and the latency assertion checks it against the hit's launch cycle
     - Low
     - Push the T2 hit ahead of the woken read, and keep the direct mark and launch cycle with the hit's slot
     - The 9-cycle latency assertion, an ``l2_hits`` case of a direct hit in the cycle a woken read is pushed

The following cases were worked through and held. The last row of a line is written in the retire cycle r, the
woken read is pushed in r + 1 at the earliest and starts in r + 2, so it reads the whole line, and the error bit it
carries is the one that the completion word writes. No allocation falls in the completion write cycle, and a lookup in
T2 in r + 2 sees the completed word through the forwarding of the last tag write, so the way can be taken from r + 2
on, which fault 2 covers. A push in the same cycle as an allocation of its way is ordered like a hit queued a cycle
earlier, and once queued the woken read rests on the bound noted in the third review, that a queued read starts within
a miss round trip. With the reserve applied to every grant, the read queue never holds more than four reads. A wake
register loaded while its partition has three queued reads and a hit in T2 waits one read start and does not
overflow, because the push condition counts the T2 lookup. The four-cycle spacing stays at the read start, and a
direct hit with an empty queue and no woken read keeps its 9 cycles. Every push frees its wait entry, and an entry held
in a wake register is neither waiting nor ready, so it cannot be granted or answered twice. A wake register holds
only a retired entry, and a retirement in the cycle a fabric reset begins follows a whole burst, so fabric resets are
unchanged. A core reset clears the wake registers with the read queues, and the
partition enters reset two cycles later, as the fourth review found. A reference write starts the tag sweep only once
every block is answered, so no wake register is valid during a sweep, which an assertion at the invalidate should
check. For timing, the reserve adds a registered valid to a three-bit comparison of registers, which settles before
``line_pending`` on the path from ``entry_line`` through the grant select to the tag arrays' read address, so that
path gains no logic as long as the room is formed from registers only and never from this cycle's push or allocation.
The retire-time choice of a waiter runs from registers into the wake register, and the exclusion of fault 2 compares
registers beside the tag read, so the path from T2 into the wait entries that the return to a replay would add goes
away.

The change reaches its aim on the figures of the run record of the workload throughput. There 1.93 lookups per
request are made, one hit for each request, 0.77 lookups per request that allocate or find the line pending, and the
remaining 0.16, taken here to be lookups that find no way or no miss entry or meet a retiring entry. If the wake
registers answer all but the rare second waiter of a partition on one line, about 1.16 lookups per request remain,
and 4000 samples per kilocycle would keep the tag pipeline busy in about 71% of the cycles, within the 1.47 lookups
per request that the run record sets. This is an estimate from counts, not a run. The ``workload`` run must print the
lookups per request and the replays by cause, and the AXI port, at 85% of its bandwidth for the target, is then the
next limit.

The proposal was changed on these findings before its RTL was written. Case 1 is fixed as proposed: only a request
that waits for its own line takes a wake register, and the message model, run on the proposal as first written, found
the same case. Case 3 is fixed as proposed, and case 4 and case 6 are fixed, since the room is reserved against every
grant of the partition and the hit is pushed first with its direct mark. Case 5 is done: both models have the wake
register, a woken read that may come any number of cycles after the completion, and faulty variants that drop the
return to a replay or wake the wrong waiter, and ``make model`` passes. For case 2 the return to a replay was kept
rather than leaving the woken way out of the victim choice. The exclusion adds a comparison of every wake register
with the T2 set to the victim choice, which feeds the allocation and the tag write in the same cycle, and a miss left
with no victim while no miss entry is busy would need a new replay rule. The case costs one more burst and never wrong
data, and the workload runs count how often it happens (the lookup monitor's ``evicted`` count). The ``l2_hits``
cases that cover each row are listed in the bench guide.

Review of the explicit bi-prediction offset
-------------------------------------------

The offset field of release 1.3 was reviewed by a reviewer who was given only the specification, the interface
description and the change as proposed. The reviewer worked the field's range at both ends against the standards'
explicit weighted prediction, recomputed the widths of the rounding term and the addend for every D, and checked
the block packet with bit 5 at 0 against release 1.2. The formulas, the widths and the queue entry were found sound.
The proposal's addend expression, the documents and the tests were fixed before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The proposal wrote the addend as ``26'(({offset[10], offset}) + 1) <<< (s - 1)``. A concatenation is
       unsigned, so a negative field is zero-extended and the output rises by 2048. Bi, D = 0, w0 = w1 = 1,
       v0 = v1 = 8000 and an old offset of -1 must give 499 and give 1023.
     - High
     - The RTL forms the term as ``$signed({offset[10], offset}) + 12'sd1``, sign-extended into the addend.
     - ``+test=directed`` (fields -1024 and -1), ``+test=random`` (fields -40 to 40), and the equivalence check of
       the ECO netlist
   * - 2
     - The standards' luma offsets at 10 bits are luma_offset << 2, so o0 + o1 is a multiple of 4 and release 1.2
       was already exact for them. An odd sum comes only with high-precision offsets, which range from -512 to
       511, so the field reaches 1022.
     - Medium
     - The interface description names both ranges. The field holds -1024 to 1023 and the term is exact for every
       value.
     - ``+test=directed`` (fields 1015, 1016 and 1023)
   * - 3
     - The specification's formula ``out = clamp(t + offset)``, the sentence on (2 offset + 1) 2^(s-1), the row
       that limits exactness to even sums and the interface's [15:6] signed 10-bit field would all be stale.
     - Medium
     - Both documents give the 11-bit field, the new formula and the release that brought it.
     - This review
   * - 4
     - The reference model and the testbench's scoreboard ignore bit 5, and no run sets it.
     - Low
     - The patch changes the model and the scoreboard, adds bi blocks with odd fields at D = 0, 3, 6 and 7 with
       weights of both signs, uni blocks with bit 5 set, and a block repeated with bits 4:0 set, and the random runs
       draw the field from -40 to 40.
     - ``+test=directed``, which fails on release 1.2's RTL from the first odd field, and the random and reset runs
   * - 5
     - Signed 8-bit weights cannot hold the standards' weights above 127. At D = 7, a weight of 1.0 is 128: uni
       with v = 8000 must give 500 and gives 0. This fault predates the change.
     - Medium
     - The block packet carries signed 9-bit weights in bits 31:23 and 22:14, with the offset in 13:3, and the
       completion queue and the merge's multipliers hold 9 bits. The merge's products stay 24 bits for weights from
       -255 to 255, and the status revision is 2.
     - ``+test=weights``, played at the end of ``+test=directed``, and ``+test=random``

The reviewer also raised a risk that could not be seen from the documents: release 1.2 might lack registers that
the change needs. It did. Header bit 5 was never read, so synthesis had removed its register, and the ECO adds it as
a scan flop in the parser's chain. The queue's tag bit 3 registers were kept. The ECO's run record gives the cells
that it added and removed.

Review of the clear-on-read status flags
----------------------------------------

The status word change of release 2.1 (clear-on-read error flags and the layout revision) was reviewed by a reviewer
who was given only the specification and the change, that is the RTL, the reference model, the testbench and the case
files as one patch. The reviewer worked cases by hand through the patch and the specification's text and ran nothing.
The flag and pulse registers, the clear of the bad packet flag, the wait of a status read behind earlier blocks, the
position of the revision field and the reset of both flags were found sound. Every finding below is fixed in the
patch or the specification, and no fix changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The one-beat reference write in the status flag blocks kept ``last`` at 0, so the two-beat status read behind
       it joined it in one three-beat packet. A status read of the wrong length was never sent there, and an RTL
       whose status read ignored the packet status would have cleared the flags on it unseen
     - Medium
     - The short write ends with ``last``, the case files are regenerated, and the model test requires a reference
       write and a status read each answered with status 2, then a read, among the status flag blocks' answers
     - ``+test=directed``, the model test of the directed case (fails on the merged packet)
   * - 2
     - The L2 tags a line by reference and tile, but both models kept the fetched error lines by address. One picture
       loaded as references 0 and 1 makes the RTL fetch its error line once for each reference and report both,
       where the models expected the second read to report nothing
     - Medium
     - Both models key the fetched error lines by reference and line, the AXI slave allows one fetch of an error line
       for each reference that reads it, and section Status word says that the flag counts fetches of L2 lines
     - ``+test=directed`` (one picture on references 0 and 1, both reads report bit 0), a model test
   * - 3
     - The bench gave an error beat to every block in flight that read its line, so a beat could be reported by
       either of two reads, or by both, and still pass
     - Low
     - A beat goes to the oldest block in flight that reads its line and is owed to exactly one read, which must
       report it. A read that reports bit 0 with nothing owed fails
     - Every run of the testbench, ``+test=random`` above all
   * - 4
     - The reporting table of section Status word gave a beat taken in the sample cycle of the first of two reads in a
       row to the third read by one row and to the second by the other, and had no start after a core reset
     - Low
     - One rule: a beat taken in cycle T is reported by the first status read whose sample cycle is T + 2 or later,
       and a core reset clears the flag together with the pulse in flight
     - Status read sampling check
   * - 5
     - The definition of the sample cycle left out the dispatcher's idle state, so it placed a read behind a
       reference write in the first cycle of the tag sweep
     - Low
     - The sample cycle is the first cycle in which the dispatcher is idle, the read is its next packet, the
       completion queue is empty and the merge is idle
     - Section Status word (text only, the flags come out the same)
   * - 6
     - The last step of the sampling check drove two beats from two processes on one edge, and the second beat set
       the flag whatever became of the first, so the step could not fail on a clear that wins over a pulse
     - Low
     - The step takes one beat in the first read's sample cycle, whose pulse meets the second read, and expects
       the reads to report 0, 0 and 1
     - Status read sampling check, which now fails at this step on the fault of the next row
   * - 7
     - The fault script passed whenever the sampling check failed, also when it could not run
     - Low
     - The fault passes only when the check fails at the beat taken one cycle before the sample cycle and at the two
       reads in a row, with exactly two errors, while the miss unit's bench passes
     - ``tests/faults/status_sample_late_clear.sh``, seen to fail when run where the check cannot find the simulator
   * - 8
     - Nothing checked that the miss unit pulses exactly one cycle after each error beat, so a second register stage
       or a stretched pulse would have passed every run
     - Low
     - The sampling check gains a bench of the miss unit alone that compares the pulse in every cycle with the error
       beat taken one cycle before (an assertion in the miss unit would have changed the RTL of the ECO)
     - Status read sampling check, which fails on the release 2.0 miss unit and on one with a delayed pulse

Two points were outside what the reviewer saw. The interface description gives the status word's fields for both
releases, and ``make status-sample`` and ``make fault-status-sample`` run the sampling check and its fault on the
patched copy in CI and in ``make signoff``.

Review of the throughput change of release 3.0
----------------------------------------------

The throughput change of release 3.0 (48 miss entries and 48 outstanding bursts, read queues of eight hits, a fetch
that walks at most four blocks ahead of the next block to read, and a block that starts once its head is present) was
reviewed by a reviewer who was given only the specification, the interface specification and the change, that is the
specification's change, the RTL's change and the changed RTL files. The filters, the output FIFO, the merge, the AXI
FIFOs and the testbench were not in that material. The reviewer worked five cases through the change: the miss entries
and the AXI limit across the pointer wrap, the head rule at the fetch and the rotator, the resets, the sample cycle of
a status read, and the verification of the new rules. For three of them the reviewer wrote unit benches of the changed
units and ran each on the change and on a fault that it must catch. Findings 2, 5, 6 and 9 were fixed in the text at
commit ``9382b8f``, which also brought the read queues back to four for finding 1. The benches now stand in the
repository with a fourth for finding 3 (test guide, section Unit benches). Bench figures below come from commit
``aa56d4b`` with ``bash tests/units/run.sh`` and the options named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A queued read holds only its set and way, and the victim choice skips only ways with a fill pending. Line A
       of set 0 is queued for partition 1 behind five hits, the other three ways of the set are pending, and
       partition 2 then misses on line E of set 0, which takes A's way. With queues of eight, A's read starts 26
       cycles after its push, and when E's first row is written 23 cycles or less after E's allocation it lands in
       A's way first, so partition 1 gets E's rows as A's. The L2's assertion on a fill over a queued line fires
     - High
     - Fixed by keeping out of the victim choice every way that a queued read or a wake register has yet to read,
       with a replay for a miss that finds no other way, so the order holds for every AXI response time
       (specification, section Top pipeline). The queues are four deep
     - ``queued_read`` unit bench with the pending fills returned 0 to 30 cycles after E's miss, whose fault with the
       old victim rule fails at 2 and 4. The ``queued_read`` sweep of the ``l2_hits`` run at the ports, with the
       first R beat one fabric cycle after its address. The Murphi models' victim faults
   * - 2
     - The interface specification, section AXI read port, said that no address is presented while 32 bursts are
       outstanding, where the specification and the RTL give 48. A port checker written from it would fail on the
       33rd burst
     - Medium
     - Fixed in the text at commit ``9382b8f`` (48)
     - ``fifo_full``, which reaches 48 outstanding bursts. The testbench's AXI slave counts them but holds them to no
       bound, so a 49th would pass (open)
   * - 3
     - An error line below the head makes the rotator send rows 0 to 6 and then an error token (row 14). Before the
       change a token only ever came first, and the H filter, V filter and output FIFO were not in the material, so
       it was open whether the block answers with exactly one error beat, the filters return to idle and the next
       block comes out unchanged
     - Medium
     - No fault. The filters give one error beat (last, data 0) and no data beat, return to idle with every credit
       back, and the next clean block gives the beats of the same block alone, which match the specification's
       arithmetic, also when it follows straight behind the token
     - ``filter_token`` bench, with and without stalls, and its fault (a token charged two credits, or sent through
       all four column groups)
   * - 4
     - The Verification section named no case for the new arms: an error line below the head only (the window abort),
       an error in the head with later lines pending (the token waiting for the whole window), both, and row 7 held
       for late lines. ``axi_errors`` places error lines without regard to the head, so reaching these arms was left
       to chance
     - Medium
     - The sign-off coverage of the partition on the change's RTL (commit ``6567a31``, workload figure 3761, with
       ``signoff run signoff/mc_interp.toml --only lock,design,bench,coverage,mutants``) covers 763 of 763 lines and
       278 of 278 branches, so the testbench reaches the new arms. The partition's RTL has not changed since. The
       Verification section lists the unit benches' cases
     - Sign-off coverage of the partition, ``head_rule`` bench
   * - 5
     - The fetch walks blocks ``read_ptr`` to ``read_ptr + 3``, where "at most four blocks ahead of the next block to
       read" reads as ``read_ptr + 4``, and a check needs the exact count
     - Low
     - Fixed in the text at commit ``9382b8f`` (the next block to read and the three behind it)
     - ``head_rule`` bench, which checks in every cycle that the walk stays within four blocks of the next block
       to read
   * - 6
     - The specification said that a block with an error line in its head sends one error token, but not that the
       token waits for the whole window, on which the status word's argument and the use counts rest
     - Low
     - Fixed in the text at commit ``9382b8f``
     - ``head_rule`` bench, whose blocks with an error in the head wait for lines answered 150 or 400 cycles late
   * - 7
     - ``window_present`` and ``window_err`` are unknown after reset, because ``block_window`` has no reset, until
       the first block has started. Every use is gated by the rotator's state, which is reset
     - Low
     - Open, no reset added. The four-state reset check (``bash tests/fourstate/run.sh``, 4 of 4 runs pass at commit
       ``aa56d4b``) looks at outputs only and sends no block. In four states the ``head_rule`` bench sees both
       signals unknown until two cycles after the first block starts, and no control output of the fetch or the
       rotator unknown after reset
     - Four-state reset check, ``head_rule`` bench
   * - 8
     - The new rules have no assertions: no window line pending when a block finishes, no read of row 7 or later
       before the window is present without error, the window abort only at row 7, the walk within four blocks of
       the next block to read, and every miss entry pointer below entry 48
     - Low
     - Open in the RTL. The unit benches check four of the five rules from outside: the ``head_rule`` bench checks
       the pending lines at each finish, the walk distance, and every read from row 7 on against the lines its L2
       model has filled, and the ``miss_wrap`` bench checks every pointer's entry in every cycle. The window abort
       only at row 7 holds by its own definition and is not checked
     - ``head_rule`` and ``miss_wrap`` benches
   * - 9
     - The section Throughput gave the most miss entries in use and the lookups per request without the run that
       made them
     - Low
     - Fixed in the text at commit ``9382b8f``
     - None

The other cases held. All 48 miss entries were allocated, issued, reissued after a fabric reset with every entry in
use and again after one in mid burst across the wrap, and drained in order. The pointers compare whole, with their
lap bits, so the full and empty flags and the reissue from the fill pointer hold across the wrap. A block with an
error below its head sends rows 0 to 6 and one token, a block with an error in its head sends its token only after
its late lines have come, and every use count returns to zero. A released line can be taken again no earlier than
two cycles after its tile row is released, so a newer pending line in a released row never holds a window. Every new
register of the partition is reset or is used only behind one that is, and a core reset clears the 48 entries' pointers,
the read queues, the wake registers, the rotator's hold and the walk. For the status read, an error beat of a block
ahead of the read still comes well before the sample cycle, because row 7 and the token wait for the whole window.
The 37 cycles between the nearest error beat and a sample cycle in section Status word come from release 2.1's runs
and were not measured again for release 3.0.

Review of the victim rule, the ARVALID gate and the 9-bit weights
-----------------------------------------------------------------

The three RTL repairs that followed release 3.0 were reviewed by a reviewer who was given only the requirements, the
specification, the interface specification and their change: the L2's victim rule, which keeps out every way that a
queued or woken read has yet to read, with the first R beat allowed on the fabric edge after its address (commit
``86359ae``); ``axi_arvalid`` gated by the ``fabric_rst_n`` pin (commit ``ae26398``); and signed 9-bit weights with
status revision 2 (commit ``afcd033``). The reviewer worked cases by hand and ran nothing. No finding is of high
severity. Every fix is in the documents, checked against the RTL, the functional constraints and the pin placement.
The RTL did not change. The constraints of finding 1 changed afterwards (commit ``9ae6c67``), because sign-off's
constraint check refused a bound longer than the core period on the feed-through.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The path from ``fabric_rst_n`` to ``axi_arvalid`` had no budget in the documents. With the pin 450 ps after
       the ``fabric_clk`` edge and 650 ps for the AXI outputs, 1250 - 450 - 650 - 33 = 117 ps are left for the
       input buffer, the gate, the output buffer and the wire. No document said where the pin sits, and ARVALID is 0
       at an edge only when the pin fell at least that delay before it
     - Medium
     - The pin placement puts ``fabric_rst_n`` in the AXI group on the north edge. The functional constraints bound
       every path from the reset pins to 1111 ps, the feed-through included, and give ``fabric_rst_n`` 200 ps of
       input delay, which leaves the path 1111 - 200 - 650 - 33 = 228 ps inside the block. The specification
       (sections Resets, Timing budgets and Floorplan), the interface specification and the integration notes
       (sections Resets) give the bound and say that ARVALID falls asynchronously within it
     - Sign-off's slack check of release 4.0 (``output_setup``, ``fabric_rst_n`` to ``axi_arvalid``)
   * - 2
     - At power-up the reset synchronizers, which have no reset, start in any state. With ``core_rst_n`` low from
       power-up, ``cmd_ready`` can be 1 at the first three ``core_clk`` edges and take a beat that is then lost, and
       ``pred_valid`` can be 1 with random data, although no port may complete a transfer while the logic behind it
       is in reset. This predates the change
     - Medium
     - The specification, the interface specification and the integration notes (sections Resets) say that
       ``cmd_ready``, ``pred_valid`` and ``axi_rready`` are undefined at the first three edges after power-up and
       that the neighbours hold ``cmd_valid`` and ``pred_ready`` low until the fourth. The RTL is not changed,
       because this round repairs ARVALID alone, whose rule AXI4 states, and the other ports keep their
       synchronized fall
     - Every run of the top, whose protocol checker holds those ports closed from the fourth edge. The testbench holds
       ``cmd_valid`` and ``pred_ready`` low from power-up, and the first three edges are not checked
   * - 3
     - At 515 MHz the AXI port gives 16 x 515 / 900 = 9.16 bytes per core cycle against the 12.1 that four samples a
       cycle need, which take 681 MHz even with a beat in every fabric cycle. The section Throughput gave 800 MHz
       only
     - Medium
     - The section Throughput and every statement of the range say that below about 700 MHz the port bounds the
       throughput, which falls with ``fabric_clk``, to about 3,090 samples per kilocycle at 525 MHz
     - None. No run has ``fabric_clk`` below 800 MHz
   * - 4
     - The 515 MHz limit left about 11 ps on the bridge reset's condition 4 T(fabric) < 7 T(core), 7.767 ns against
       7.778 ns. 514 MHz fails, a 0.5% down-spread reaches 512.4 MHz, and jitter over 4 and 7 periods is of the
       same order
     - Low
     - The lower limit is 525 MHz, which leaves 159 ps (2%) for jitter and spread, in the specification (sections
       Clocks and Resets, where the handshake needs 13.8 ns against the 20 ns minimum), the interface's port table
       and the integration notes (section Clocks)
     - The derivation in the specification, section Resets. No run at 525 MHz (row 7)
   * - 5
     - The new block packet misreads packets of revision 1 drivers. The default weights (D = 0, w0 = w1 = 1, offset
       0) set bits 24 and 16, which now read as w0 = 2 and w1 = 4, so a uni block with v = 4000 gives 500 instead
       of 250 and a bi block 750, and an old offset of 2 reads as 8. Both documents defined the status revision by
       the status word alone, and the section Arithmetic still told how release 1.2 packets stayed compatible
     - Medium
     - The packet format changes and no second encoding is added. The interface specification (section Command
       packets) and the integration notes (section Status word) state that revision 2 packets are incompatible with
       revision 0 and 1 drivers, the status revision covers the packets that a driver sends as well as the status
       word that it reads, and the release 1.2 paragraph of Arithmetic is gone
     - ``+test=weights`` (also at the end of ``directed``), ``random``, and the revision in every status word
   * - 6
     - The rule that neither a woken nor a replayed request's line is the next victim of its set fails under the new
       victim rule. In set S, way 0 holds line L pending on the oldest entry, ways 1 and 2 are pending, and way 3
       holds a queued read. Partition 0 waits twice on L (list 0 and list 1 of one tile), and partition 1's miss B
       on S is being replayed. L retires in cycle r, one waiter is woken and the other replayed. In r + 2 B's replay
       takes way 0, its only candidate, and the replayed waiter misses and fetches L a second time. The output is
       unchanged
     - Low
     - The specification (section Top pipeline) states the limit: the mark keeps a replayed request's line only
       while another way of the set is a candidate. The interface's outcome of two misses on one line allows the
       second burst. The RTL keeps its rule, because the case costs one burst and never wrong data
     - None. The testbench refuses a second burst only while the first is outstanding, so such a burst passes every
       run. The sequence itself is not run
   * - 7
     - No run covers the resets at the low end of the ``fabric_clk`` range. The documents did not say that ARVALID
       is checked at 0 at every edge with the pin low, power-up included. The ``l2_hits`` entry described fills
       against a queued read of their way, which the new rule makes impossible
     - Medium
     - The specification (section Verification) and the bench guide say that the protocol checker of every run
       checks ``axi_arvalid`` at every fabric edge with ``fabric_rst_n`` low, from the first edge after power-up,
       and describe the ``queued_read`` sweep as a miss that must not take a queued read's way. The resets at the
       low end are open: ``fabric_reset``, ``reset_sweep`` and ``both_resets`` have not been run there, and the
       specification lists it among what is not verified
     - Every run of the top for the ARVALID check. None yet for the low end
   * - 8
     - Out of date: the Data layout table's "pseudo-LRU among ways with no fill pending", the list of what is not
       verified without the depth of the read queues that the models leave out, no release named for status
       revision 2, and "the pin reaches that port alone and no register", which passes over the synchronizer
     - Low
     - The table leaves out queued and woken reads, the list names the read queue depth, revision 2 comes with
       release 4.0, and the specification says that the pin's own path to the port passes no
       register
     - None
   * - 9
     - No document said that both clocks must run during a reset pulse. If ``fabric_clk`` starts only when the pin
       rises, the port enable and the AR register are random, and ARVALID can rise right after release with a
       random address
     - Low
     - The specification, the interface specification and the integration notes (sections Resets) state that both
       clocks run throughout every reset pulse, because the synchronizers, the synchronous resets and the pointer
       reset act only on clock edges
     - Every run, which has both clocks running from power-up and through every reset. A reset with a stopped clock
       is not run

The reviewer found these sound: the order of reads and fills with one-cycle AXI responses, no deadlock with every
way held by reads, three pending and one held, or full queues, no lasting livelock, the outstanding count, the
62-of-64 ready threshold and the drain at 515 MHz, ARVALID rising no earlier than the fifth edge after release, an
AR taken inside the block during the first edges of a reset being issued again, scan shift, the reset lengths at
800 and 515 MHz, and the widths of the 9-bit weight arithmetic.
