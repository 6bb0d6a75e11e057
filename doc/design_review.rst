Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it and reported only faults they could show. A second reading of
the plan and the requirements found six more cases. Every fault below is fixed in the specification, and the last
column names the test or run that covers it. Runs are those of the top-level testbench (``+test=NAME``) unless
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
       trees. The output registers are to sit beside the east pins, and the pin-referenced delay is reported
     - Flat timing script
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
