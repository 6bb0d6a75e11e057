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
