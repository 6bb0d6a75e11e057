Sign-off with the two-way L1 and the port pocket
=================================================

Both levels were rebuilt from a clean checkout in a folder of its own, from
synthesis to GDS, with the two-way L1 in the partition and the pocket of
early-clocked port registers at the top. The partition of commit 24d4c38 went
through one whole sign-off run (``interp_signoff_3``), and the top through two
(``top_signoff_4`` at 24d4c38 and ``top_signoff_5`` at e512279, whose partition
is the same layout).

The partition passes: SIGNOFF PASS, 27 checks. The top's second run gives
SIGNOFF OPEN: 28 checks pass, and only the throughput goal is open, on the pending
list with its cause.

Partition
---------

======================================== =========== =========== ============
Figure                                   f26a6b4     24d4c38     Limit
======================================== =========== =========== ============
Setup slack, slow corner (ps)            31.7        53.5        0
Hold slack, fast corner (ps)             4.1         6.4         0
Clock latency, slow corner (ps)          222         206         590
Clock skew (ps)                          32.1        29.3        100
Port skew (ps)                           8.0         13.0        55.6
Clock slew at typical (ps)               46.5        48.2        60
Static drop (%)                          0.38        0.37        0.75
Power (mW)                               32.7        34.1
Router and DRC markers                   0, 0        0, 0        0
Routed cells                             40,023      42,035
Synthesized cells                        34,533      36,162
Die (um)                                 163.4 x     165.8 x
                                         109.6       111.2
======================================== =========== =========== ============

The two-way L1 adds about 1,600 cells and 600 registers, and the outline grows
with them at the same 54%. The gate-level runs pass (22 of 22 items), with the
bench fix of aee481d in.

Top, first run
--------------

The first whole run of the top, at 24d4c38, failed eight checks on two causes.

The pocket's clock script named each leaf net like the buffer that drives it.
Yosys refuses a netlist in which a cell and a net share a name::

    ERROR: Cannot add cell `\pocket_clock_leaf_0' because a signal with the same name was already created

so the checks that read the final netlist (rtl, structure, crossings, equiv,
power, ir and the gate-level runs of the final netlist) ended in errors, and
the parasitics check found the three leaf nets without parasitics. Commit
248149b names the nets apart from their buffers. On a top rebuilt with that
change, the parasitics check passes 3 of 3.

The pocket registers are clocked early on purpose, and the port skew check
holds every register on a port path within 5% of the period of their mean
arrival::

    fail port_skew/func/SS/core_clk: 0.058878 ns (at most 0.05555), u_front.u_merge.pred_data[52]$_DFFE_PP_/CLK at 0.4006, mean 0.4595; 69 of 213 port registers over

The 69 registers over the limit are exactly the pocket's. Commit e512279 lists
them in the sign-off configuration as clocked apart for pin timing, with that
reason. Moving the branch about 9 ps later would also pass, at the cost of the
same 9 ps of the pin-referenced figures (estimated, not run).

Top, second run
---------------

======================================== =========== =========== ============
Figure                                   f26a6b4     e512279     Limit
======================================== =========== =========== ============
Setup slack, slow corner (ps)            18.4        17.6        0
Hold slack, fast corner (ps)             2.2         11.6        0
Clock latency, slow corner (ps)                      459.5       590
Clock skew (ps)                                      79.9        100
Port skew, pocket listed apart (ps)                  22.3        55.6
Clock slew at typical (ps)                           49.3        60
Static drop, VDD and VSS (%)             0.92, 0.98  1.46, 1.54  1.75
Power (mW)                               117.1       255.3
Router and DRC markers                   0, 0        0, 0        0
Routed cells (top only)                              61,534
Die (um)                                 467.6 x     472.0 x
                                         234.9       237.1
======================================== =========== =========== ============

Every check but the goal passes, the gate-level runs of both netlists (22 of
22 items) and the equivalence of the routed netlist with the RTL among them.
The power figure now counts each partition with the 34.09 mW of its own run,
which the command finds beside the top's run in the same checkout, so the top
reads 255.3 mW against 117.1 mW before, and the static drop rises with it to
1.46% on VDD and 1.54% on VSS, against 1.75%. The goal reads 3286
interpolated samples per kilocycle against 4000, at 69% of the AXI port.

Flat timing of the rebuilt layouts, both modes at both corners, passes with the
same figures as the first build, since the new net names change no wire::

    flat: worst setup slack 6.7 ps, worst hold slack 10.9 ps, ports included
    flat: core_clk over every level, insertion at most 512.5 ps (limit 590), skew 90.9 ps (limit 100)
    flat: pred_valid from the clock pin 551.0 ps: insertion 422.4, clock to output 75.0, wire 53.6 (budget 578)
    flat: cmd_ready from the clock pin 583.6 ps: insertion 422.4, clock to output 69.9, wire 91.4 (budget 628)

The fast corner's worst hold in flat timing is 5.6 ps. The scan shift check
passes on the 4 chains of the partition and the 20 chains of the top, the
four-state check passes at both levels, and ``make check-floorplan`` passes 23
of 23 at the partition and 64 of 64 at the top.

Not run
-------

The testbench gained the ``l1_lru`` run and a second set in ``l2_hits`` after
these runs (commits b11765e and bd44a00). The whole runs used the earlier bench
of eleven runs. The new bench passes the bench, coverage and mutant checks
(30 of 30 and 20 of 20) in CI at 3cf02b9, and ``signoff run --only
bench,gatesim`` at ab73b69 passes on both routed layouts of this record (24 of
24 gate-level items at each level), but neither level's whole run was repeated
with it.
