Reset sweep across the bridge FIFOs
===================================

The ``core_reset``, ``fabric_reset`` and ``both_resets`` runs reset the design in mid-traffic at shifted phases, but
none of them places a reset on each cycle of one transfer between the clocks. The ``reset_sweep`` run does that for
one request crossing the request FIFO (core to fabric) and for one fill beat crossing the fill FIFO (fabric to
core), with the core pin alone, the fabric pin alone and both pins, each pulse 20 ns long, the specification's
minimum. The testbench guide describes how the run finds the cycles at the ports and what it checks after each
reset.

Cycles covered
--------------

Every run, on the RTL and on the netlists, printed the same calibration and count. The netlist runs used the bench of
c7b45ca, which worded the first line differently and is otherwise the same::

    reset_sweep: request written 18 core cycles after the last command beat, beat 25 fabric cycles after AR
    reset_sweep: 78 resets, held command taken 133 core edges after the core pin rose

The fabric side takes the request 2.5 to 3.7 ns after its write, and the core side reads the fill beat 2.2 to 3.3 ns
after its write, depending on the phase of the two clocks. Each window runs from four core cycles before the write
to the take, and each reset starts in the middle of the next interval between the edges of the two clocks. The
last column gives the starts, relative to the write, at which the transfer still went through (the AR was shown, or
the beat was taken at the AXI port). The others were stopped by the reset.

============ ========== ====================== ==========================================
Crossing     Pin        Resets (start)         Transfer went through
============ ========== ====================== ==========================================
Request      core       14 (-4.4 to +3.5 ns)   from -2.2 ns on, but not at -1.9 ns
Request      fabric     14 (-4.1 to +3.4 ns)   from +0.7 ns on
Request      both       12 (-4.1 to +2.3 ns)   from +0.6 ns on, but not at +1.2 ns
Fill beat    core       12 (-4.4 to +2.1 ns)   every step, since a core reset leaves the AXI side running
Fill beat    fabric     13 (-4.1 to +2.7 ns)   from -1.8 ns on
Fill beat    both       13 (-4.2 to +2.8 ns)   from -2.0 ns on
============ ========== ====================== ==========================================

The boundary moves by about a cycle between steps because the phase of the clocks differs from one probe to the
next. The counts come from the RTL run with seed 1 and were the same in every gate-level run.

Results
-------

======================================== ============================= ==========================
Design                                   Starts                        Result
======================================== ============================= ==========================
RTL                                      +seed=1                       BENCH PASS, 50 us, 30 s
Top, synthesized netlist                 three random, all ones        4 of 4 pass, 11 to 12 s
Top, routed netlist                      three random, all ones        4 of 4 pass, 26 to 30 s
Partition, synthesized netlist           three random, all ones        4 of 4 pass, 12 to 16 s
Partition, routed netlist                three random, all ones        4 of 4 pass, 25 to 29 s
======================================== ============================= ==========================

The netlists were built from the RTL of this branch, which last changed at 5b15b15. They were run by the
sign-off command's gate-level check, on a copy of each level's design description whose bench holds the single run
``+test=reset_sweep``, because the bench check and the gate-level check take the twelve runs of the design's bench
alone::

    tullow_mc: PASS  gatesim      2 of 2 items passed, 497 s
    mc_interp: PASS  gatesim      2 of 2 items passed, 553 s
    synth/test=reset_sweep: passes from seed1, seed2, seed3, ones
    final/test=reset_sweep: passes from seed1, seed2, seed3, ones

On the RTL of this branch merged with the L2's wake register (73a83d9), the run passes with the same calibration
figures and 77 resets. The RTL times were taken with the bench compiled without optimization, and all times are wall
times of one run on a shared machine. An earlier version of the run, which stepped by one core period from the write (42 resets), passed the
same eight runs at each level. It was replaced because the phase of the clocks moves between steps, so a step of
one core period could skip a fabric cycle of the fill crossing.

The sign-off command's design and bench checks pass with the new bench at b0852b6 (14 of 14 and 16 of 16 items),
so the twelve runs of the design's bench are unchanged, the workload figure among them (3286).

Fault
-----

``tests/faults/reset_sweep_fill_pointer.sh`` copies the RTL and resets the fill FIFO's write pointer from
``fabric_rst_n`` alone instead of the bridge reset. A core reset then clears the core side's read pointer while the
fabric side keeps its write pointer, so the core side reads stale beats into the L2. The bench is built without the
RTL's assertions, so that its own checks must see the fault::

    fault: fill FIFO write pointer reset from fabric_rst_n alone in build/checks/faults/fill_pointer/rtl/top/mc_axi_fill_fifo.sv
    BENCH FAIL: 14587.772 ns: no command taken and no output for 10000 cycles, 16 beats expected, 0 beats to send
    fault: PASS (reset_sweep failed as it should)

The run hangs after its second core reset, and its watchdog ends it. With the assertions in, the L2's miss logic
reports ``L2 fill beat without an issued miss`` after the first one. The same copy also fails ``core_reset``, and
passes ``fabric_reset`` and ``both_resets``, so this fault is not one that only the sweep can see.

Not run
-------

The sweep is not part of the sign-off command's bench and gate-level checks, which take at most twelve runs, all
of them taken. It counts in the coverage and mutant checks as an extra bench of the top, but neither check was run
with it, and the partition's configuration does not list it. The netlists of the merge with the L2's wake register
were not built or run. The four-state simulator was not run on the sweep. The fill beat's read on the third core
edge after its write follows from the FIFO's structure and is not seen at the ports.
