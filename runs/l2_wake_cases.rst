L2 wake register cases
======================

The L2 answers a request that waits for its own line from its partition's wake register at the fill, without a
second lookup. The ``l2_hits`` run now ends with one case for each situation of the fifth design review and of the
Murphi cases 7 to 10 that this rule must get right. Every case checks the output beats against the scoreboard, as
the whole run does, and compares the lines of the AR bursts it caused with the lines it needs, in any order. The
bench records the line of every AR taken at the port for this.

The committed run judges from the ports only. While the cases were written, each one was run with the L2 lookup
monitor and with a temporary probe bound into the bench by name, which printed every miss entry retirement, every T2
outcome, every wake register load, push and return to a replay, and every push of a direct hit beside a woken read.
The probe is not committed. The lines below are from the last run of the finished cases with that probe, in the
four-state simulator, and cycles count from the probe's start.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 12

   * - Case
     - Seen in the probe
     - Bursts
   * - Fifth line of a set with every way pending, alone in its partition (review 1, Murphi case 7)
     - Partition 1's request finds set 0 full of pending ways and waits on miss entry 1, the oldest, with
       ``entry_line`` 0. At that entry's retirement it is replayed, not woken, allocates the way just filled and is
       woken later at its own fill
     - 5 of 5 wanted
   * - Miss with all 32 miss entries busy, alone in its partition (Murphi case 8)
     - Partition 1's request reaches T2 with ``mshr_full`` set and waits on miss entry 6, the oldest. It is replayed at
       that retirement, allocates and is woken at its own fill
     - 33 of 33
   * - Woken read held by a full read queue while a miss takes its way (review 2, Murphi case 9)
     - In two of the four steps partition 1's wake register finds its queue full (4 with the lookup in T2) and
       partition 0's line B, replayed from the oldest entry, allocates the woken way two cycles after the
       retirement, so ``woken_evict`` fires. The request is replayed, waits on line C's entry, is replayed at its
       retirement and allocates A again in C's way. In the other two steps the woken read is pushed by the cycle
       of B's allocation and stands
     - 6 (A twice) in two steps, 5 in two
   * - Line answered from its wake register, then a miss on its set (review 3)
     - Set 0 fills ways 0, 2, 1 and 3. A allocates way 0, hits on ways 2, 1 and 3 follow, A is woken and pushed
       with no lookup, the next miss allocates way 2, and A asked for from another partition hits
     - 2 (A and the later miss)
   * - Two waiters of one partition on one line, read queue full (review 4, Murphi case 10)
     - Partition 0 waits on one line with wait entries 0 (list 0) and 1 (list 1). Entry 0 is woken and entry 1
       becomes ready for a replay in the cycle partition 0's queue holds three reads and its wake register is valid,
       so only the reserved place keeps the replay from being granted. The replay hits later
     - 1 of 1
   * - Direct hit pushed in the cycle of a woken read (review 6)
     - In steps 6, 7, 10 and 12 of twelve the hit reaches T2 in the completion write cycle, is pushed together with
       the woken read into partition 0's empty queue, and its read starts in the next cycle with the direct mark
     - 1 in each step

Two waiters of one partition on one line are reachable. The L2 tag holds the reference index, so two references
with one base are two L2 lines, but the L1 tag also holds the list. A block on partition 0 reads a tile in list 0,
and a bi-predicted block on partition 2 reads the same tile in list 1, whose prediction goes to partition 0. The two
are two L1 lines in the two ways of one L1 set, and each sends its own request for one L2 line.

Probe lines of an evicting step of the third case (partition 1's stream hits sit in way 0, A fills way 1)::

    PROBE 40878 retire mshr 7 set 0 way 1
    PROBE 40878 wake_take p0 entry 0
    PROBE 40878 wake_replay p0 entry 1 line 0
    PROBE 40878 wake_take p1 entry 0
    PROBE 40879 woken_push p0 set 0 way 1 qcnt 0 hitpush 0 direct 0
    PROBE 40879 woken_wait p1 qlook 4
    PROBE 40880 t2 port 0 entry 1 set 0 tag 4001 hit 0 line 1 replay 0 mshr 11 alloc 1 way 1 full 0 direct 0 qcnt 1
    PROBE 40880 woken_evict p1 set 0 way 1

Probe lines of step 6 of the last case::

    PROBE 52392 retire mshr 11 set 6 way 2
    PROBE 52392 wake_take p0 entry 0
    PROBE 52393 t2 port 0 entry 1 set 6 tag 4000 hit 1 line 0 replay 0 mshr 12 alloc 0 way 1 full 0 direct 1 qcnt 0
    PROBE 52393 woken_push p0 set 6 way 2 qcnt 0 hitpush 1 direct 1
    PROBE 52395 direct_read port 0 launch 13 now 1

Timing
------

The third and the last case depend on the cycle in which a line retires, so each is swept. In the third case the
streamed hits keep partition 1's read queue at three or four reads, one read start every four cycles. A first
version put line A in way 0, whose bank group the streamed hits share, so A's own rows held the queue's reads until
the retirement cycle, a read then always started, and the woken read was pushed no later than B's allocation in all
of twelve steps. Two lines of reference 3 now take ways 0 and 2 of set 0 first, A fills way 1, and the stream starts one cycle
later in each of four steps, which moves the read starts against the retirement. The case fails when no step fetches
A a second time.

In the last case the second block is sent 128 cycles after the first, plus one cycle every fourth step. A first
version sent an eight-line window of reference 3 as the second block. Over 16 steps its first request reached T2
between 3 cycles before and 5 cycles after the retirement, and in the completion write cycle in one step only. Two-tile windows of a one-row picture
now send exactly one request each, because the left tile of each window is still in the L1 from the step before.
The bench cannot see this case at the ports, so the RTL's hit latency assertion judges it.

Shared cold windows
-------------------

This case is judged by its time at the ports. The four partitions read the same 15 windows of reference 3 at
once, each window three tiles by five, so each of the 225 lines is allocated by one request and found pending by
three. With the wake registers every request costs one lookup. Without them (``wake_take`` stuck at 0 in every
partition) every answer is still right, but each waiter is replayed and looked up a second time.

The AXI latency is set to 8 fabric cycles for the case and put back to 100 after it. The port then needs
225 x 4 beats x 1.25 ns = 1125 ns, 1013 core cycles, for the lines. The partitions do not reach that rate here,
and the design takes about 1.6 times the AXI time from the first command beat to the last output beat, the
mutant about 2.0 times. The run fails above 1800 core cycles, 16/9 of the AXI time, which leaves about 11% above
the design and 10% below the mutant. It also fails unless each line was fetched exactly once.

The geometry was chosen on a temporary build whose case took its windows and latency from plusargs and ran
alone after the run's configuration packets, one build with the design's RTL and one with line 247 of
``mc_l2_arb.sv`` replaced by ``1'b0``:

=========================================== ======= ======= ============= =============
Windows                                     Lines   Latency Design        Mutant
=========================================== ======= ======= ============= =============
16 of 3x5 tiles, each next to the last      240     8       2081          2220
16 of 3x5 tiles, each next to the last      240     24      2279          2460
30 aligned windows of 2x4 tiles             240     8       2143          2230
13 of 3x5 tiles, 19 tiles apart             195     8       1726          1843
14 of 3x5 tiles, 18 tiles apart             210     8       1699          1924
15 of 3x5 tiles, 17 tiles apart             225     4       1567          2053
15 of 3x5 tiles, 17 tiles apart (chosen)    225     8       1603          2010
The same, seeds 2 and 3                     225     8       1646, 1603    2014, 2010
=========================================== ======= ======= ============= =============

With neighbouring windows, the case is bound at about 8.7 core cycles a line on both RTLs, so a second lookup per
waiter changes the time by only 7%. Windows 17 tiles apart share two of their three L2 set columns with the
window before, so a set takes up to three lines in turn and the lines of one window are spread over more ways.
This was not probed, but it is the only one of the layouts tried in which the design moved well away from the
mutant. Neither RTL reaches the AXI rate in any of them.

Wait entry 8 of partition 0
---------------------------

Sign-off mutant 102 holds at 0 the wake choice of partition 0 as it stands after wait entry 4 (line 247 of
``mc_l2_arb.sv``, the value after the ``if`` in the loop that runs from entry 15 down to 0). A request of partition 0
in entries 4 to 15 that waits for the retiring line is then replayed instead of moving into the wake register,
unless a lower entry of partition 0 waits for the same line. The other partitions and entries 0 to 3 are unchanged.
Partition 0 reaches entry 4 only with five requests in the L2 at once, and a replay for its own line costs a few
cycles, so every case above passes on the mutant and the shared cold windows take 1598 core cycles against 1596.

The case added for it repeats the third case with partition 0 as the partition whose read queue is full. Partition 0
first misses on the eight lines of the window at (64, 0) of reference 3 (tiles 8 and 9 of tile rows 0 to 3, on sets
that no other line of the case uses), and A is asked for 40 cycles after the eighth of those bursts is taken, so its
request takes entry 8 and those fills retire about 45 cycles before A. The specification, section Top pipeline,
fixes the outcome of both paths. A woken read that finds its queue full waits in the wake register, B is granted in
the next cycle because no replay for a line is pending, and its allocation takes A's way and sends the request back
to a replay, which fetches A again. A request replayed at the fill instead is a replay for its own line, which goes
ahead of every other request, so B waits until partition 0 has room and has looked A up, and A is fetched once. The
case fails when none of eight steps fetches A twice.

======================================================= ========================= ================
Build                                                   Steps that fetch A twice  ``l2_hits``
======================================================= ========================= ================
Design, whole run                                       4 of 8                    pass
Design, case alone                                      5 of 8                    pass
Mutant 102 in the sign-off's mutated netlist, whole run 0 of 8                    fail
Mutant 102 as an RTL copy, whole run and case alone     0 of 8                    fail
======================================================= ========================= ================

The case was written with a probe bound into a Verilator build, which printed each retirement, each wait entry that
waited for the retiring line with its wake choice, each push and return of a wake register, each replay grant and
each allocation. Cycles count from the start of the bench, with the case run alone after the run's configuration
packets. In an evicting step of the design::

    PROBE 5073 retire mshr 2 set 0 way 1
    PROBE 5073 line waiter p0 e8 take 1 index 8 woken_valid 0
    PROBE 5074 replay grant p1 e0
    PROBE 5075 woken_evict p0
    PROBE 5075 alloc
    PROBE 5076 replay grant p0 e8

and in the same step of the RTL copy with the mutant::

    PROBE 5080 retire mshr 2 set 0 way 1
    PROBE 5080 line waiter p0 e8 take 0 index 8 woken_valid 0
    PROBE 5083 replay grant p0 e8
    PROBE 5084 replay grant p1 e0
    PROBE 5085 alloc

On the mutated netlist the probe showed partition 0's wake choice taken for entries 0 to 3 of the eight misses and
held at 0 for entries 4 to 7 and for A, and the whole run fails at the same simulated time on the netlist and on
the RTL copy (76,781 ns).

Faults
------

Each fault below was put into a copy of the RTL outside the repository and run in the four-state simulator, once
with the whole ``l2_hits`` run before these cases (commit ``676474b``), once with the run as it is now, and once with
the wake register cases alone.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Fault
     - ``l2_hits`` before
     - ``l2_hits`` now
     - Wake register cases alone
   * - Any waiter moves into the wake register, with the wake register set assertion removed
     - Fails (wrong samples)
     - Fails (wrong samples)
     - Fails in the first case alone (16 wrong beats, 4 of 5 bursts) and in the second alone (16 wrong beats, 32
       of 33 bursts)
   * - No return to a replay when an allocation takes the woken way
     - Passes
     - Fails (no step fetches A twice)
     - Fails (the same)
   * - Completed way not marked most recently used
     - Passes
     - Fails (A fetched again: bursts 060110, 060210, 060110)
     - Fails (the same)
   * - Reserved place left out for replays
     - Fails (read queue overflow assertion)
     - Fails (the same)
     - Fails in the two waiters case (read queue overflow assertion)
   * - Woken read pushed ahead of a T2 hit of the same cycle
     - Passes
     - Fails (hit latency assertion)
     - Fails (the same)
   * - No waiter moves into the wake register (``wake_take`` stuck at 0 in every partition), in Verilator
     - Not run
     - Fails (no step fetches A twice, and the shared cold windows take 2021 core cycles, 1800 allowed)
     - Fails in the shared cold windows alone (2010 core cycles)
   * - Partition 0's wake choice held at 0 after wait entry 4 (sign-off mutant 102), in Verilator
     - Not run
     - Fails in the case of wait entry 8 (no step fetches A twice)
     - Fails in the case of wait entry 8 alone (the same)

Runs
----

All twelve bench runs were built in Verilator from the design's file list and the bench files, without the monitor
or the probe, and run with the plusargs of the bench README. Every run ends with ``BENCH PASS``. The ``l2_hits``
run prints::

    l2_hits: line fetched a second time after losing its way in 2 of 4 steps
    l2_hits: four partitions on the same cold windows
    l2_hits: 225 bursts, 1596 core cycles from the first command beat to the last output beat, 1800 allowed
    outputs: 8202 beats, 26 answers, 511 blocks; AXI: 2579 bursts, 10316 beats, 32 outstanding at most
    BENCH PASS

With the shared cold windows added, ``l2_hits`` takes 63 us of simulated time and 9.6 s of CPU time in
Verilator, against 10.0 s in the sign-off command's bench log of the run before the case (another load on the
machine, so the two CPU figures only show that the case adds well under a second). The twelve runs take 28.2 s
of CPU time together, inside the sign-off's 40 s.

============= ========= ======================================== ===============
Run           Result    Figures                                  Simulated time
============= ========= ======================================== ===============
``l2_hits``   pass      2579 bursts (1953 on commit ``676474b``) 63 us (42 us)
``workload``  pass      3379 samples per kilocycle               13 us
The other ten pass                                               3 to 19 us
============= ========= ======================================== ===============

The figures in parentheses come from the same build of commit ``676474b`` with the lookup monitor, in which only
``l2_hits`` was run. The workload figure is the one the L2 change recorded.

The cases add about 17,400 core cycles to ``l2_hits``, against its 100 us watchdog. The two swept cases take most of
them (about 6,000 for the four steps of the third case and 5,500 for the twelve steps of the last). The lookup
monitor shows 1.02 lookups per request over the cases alone.

The case of wait entry 8 adds about 12,600 core cycles, so ``l2_hits`` ends at 77 us of simulated time. It prints::

    l2_hits: woken read of wait entry 8 held by a full read queue while a miss takes its way
    l2_hits: line of wait entry 8 fetched a second time after losing its way in 4 of 8 steps
    outputs: 10770 beats, 34 answers, 671 blocks; AXI: 3199 bursts, 12796 beats, 32 outstanding at most
    BENCH PASS

In the sign-off command's bench check the run took 6.7 s, and the twelve runs took 18.9 s together, inside the
sign-off's 40 s. The check on the commit before the case read 6.5 s and 18.0 s.

Not checked
-----------

The bound of the shared cold windows lies about 11% above the design's time and 10% below the mutant's, so a
change to the partitions' fetch or the L2's data banks can move either side across it. Neither RTL reaches the
AXI rate in that case, and the reason (assumed to be the L2 ways that the lines of one window share) was not
probed. That case was run in Verilator only.

A Verilator build with the monitor and the probe gave the same events in ``l2_hits``: two evicting steps in the
third case, the reserved place holding the replay in the fifth, and four steps of the last case with the direct hit
and the woken read pushed together into an empty queue. The last case has no check at the ports, so a change of
timing that moves every step off the completion write cycle would pass unnoticed. The sweep of the third case and
the delay of the last case were set from these probe runs and would need to be set again after a change to the L2's
or the partition's pipeline depth. The faults were run in the four-state simulator only.

The case of wait entry 8 judges the mutant by an outcome that depends on the cycle of A's completion against
partition 0's read starts, which four of its eight steps meet on the design. Like the third case, its sweep would
need to be set again after a change to the L2's or the partition's pipeline depth.
