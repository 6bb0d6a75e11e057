Sign-off of the partition at the RTL freeze
============================================

The partition of commit f26a6b4, the frozen RTL, was rebuilt from a checkout
of that commit in its own folder, from synthesis to GDS, and went through the
whole sign-off run twice, the second time with ``--record``. The verdict is
SIGNOFF OPEN: 25 checks pass, and gatesim is open on the pending list with a
new cause.

======================================== =========== =========== ============
Figure                                   87be501     f26a6b4     Limit
======================================== =========== =========== ============
Setup slack, slow corner (ps)            47.0        31.7        0
Hold slack, fast corner (ps)             6.0         4.1         0
Clock latency, slow corner (ps)          224         222         590
Clock skew (ps)                          27.3        32.1        100
Port skew (ps)                           12.3        8.0
Clock slew at typical (ps)               47.9        46.5        60
Static drop (%)                          0.40        0.38        0.75
Power (mW)                               31.3        32.7
Router and DRC markers                   0, 0        0, 0        0
Placed cells, utilization                35,647, 57% 40,023, 57%
Synthesized cells                        30,542      34,533
======================================== =========== =========== ============

The new RTL holds eight misses behind the L2 request register and releases
L1 lines by tile row, which added 4,000 cells. The outline grew with them to
163.4 um by 109.6 um. The flow closed without help at every stage: timing-driven
placement ended at 0 ps of slack, the clock tree step at 21.2 ps of setup and
10.0 ps of hold slack (1,252 hold buffers), global routing with no overflow
(927 more hold buffers) and detailed routing with no marker. The SRAM paths
are estimates, since their views are typical only.

Cause and fix
-------------

The first whole run failed coverage on one exclusion that matched nothing::

    fail exclude/mc_rotator/row_ways_<=_tile_row_<_3'd4: this exclusion matches 0 points

It named a line of the two-way L1, which the frozen RTL no longer has. The
exclusion is gone from both levels' configurations, and the second run passes
coverage.

With the top's request FIFO assertion armed after reset, gate-level runs now
get past the first edges, and fail on the port itself. From the all-ones
start state every run of both netlists (11 tests each) sees a beat on the
output port before reset has acted::

    BENCH FAIL: 1.668 ns: unexpected output beat resp 1 last 1 data ffffffffffffffff

The three random start states pass all 33 runs. From all ones the reset
synchronizer and the ``port_en`` register keep the port enable at 1 for the
first three core edges, and the merge's ``pred_valid_q`` is 1 until reset
reaches it, so ``pred_valid`` is high while the bench holds the reset pin low.
The fix belongs in the RTL (an asynchronously cleared port enable) or in the
bench (no check before the pin reset has reached the port registers). It
stands in the pending list.

Not run
-------

Flat timing across both levels and the scan shift simulations were not run on
this partition alone. They belong to the top's run.
