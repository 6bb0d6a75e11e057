Weights of the standards' whole range
=====================================

The block packet carried w0 and w1 as signed 8-bit fields (bits 31:24 and 23:16), and the dispatcher's block
entry, the completion queue and the merge's multipliers held 8 bits. The standards' luma weights are
(1 << D) + delta with delta from -128 to 127, so they reach 255, and a weight of 1.0 at D = 7 is 128. No packet
could carry such a weight, and any 8-bit value sent in its place gave other samples than the standards'.

The fix widens the weight wherever it is held. The packet carries w0 in bits 31:23, w1 in 22:14 and the offset in
13:3. The dispatcher keeps header bits 31:6 in the queue entry's low field and offset bits 2:0 in tag bits 2:0, so
the completion queue stays 55 bits wide. The merge registers 9-bit weights, and its products stay 24 bits and its
sum 26 bits, which hold every weight from -255 to 255 (specification, section Arithmetic). The pipeline keeps its
two stages. The status revision goes from 1 to 2, since a driver sees the new format.

Test
----

``tests/cases/weights.hex`` sends the standards' whole range at every D from 0 to 7, both ends, 127 and 128, uni and
bi, then the field's ends -255 and 255 with the merge's largest sums (Tests, section Case files). The
``directed`` run plays it after its status sweep, and ``+test=weights`` plays it alone. On the RTL of commit
``615e356`` with this branch's testbench (a Verilator build of that commit's ``rtl`` with this branch's
``tb`` and ``tests``), ``+test=weights`` fails at once:

.. code-block:: text

   BENCH FAIL: 179.588 ns: output beat 1: got resp 1 last 1 data 5000000000010000, expected resp 1 last 1 data 5000000000020000
   BENCH FAIL: 947.980 ns: output beat 8: got resp 0 last 0 data 0000008300000000, expected resp 0 last 0 data 0000000000000000
   BENCH FAIL: 1060.292 ns: output beat 39: got resp 0 last 0 data 03ff03f003ff02e0, expected resp 0 last 0 data 03ff03ff03ff03d0
   BENCH FAIL: 201 errors in test weights

The first line is the power-up status read (revision 1), and the others are beats of the first blocks, whose weights
and offset the old RTL reads from other bits. ``+test=directed`` fails the same way on that RTL.

Edits of the changed lines, each on a copy of this branch's RTL, show what the case adds to the random runs
(seed 1):

.. list-table::
   :header-rows: 1

   * - Edit of the RTL
     - ``weights``
     - ``random``
   * - Sign bit of w0 held at 0
     - fails
     - fails
   * - w1 taken as 8 bits and sign-extended
     - fails
     - fails
   * - Products of 23 bits
     - fails at an unclipped sample (4c expected)
     - fails
   * - Sum of 25 bits
     - fails
     - passes
   * - Offset bit 0 held at 0
     - fails
     - fails
   * - Queue entry's w0 bit 8 copied from bit 7
     - fails
     - fails
   * - w1 kept for a uni block
     - passes
     - passes

The last edit changes no output, because a uni block's second samples are zero, so no run can catch it.

Bench
-----

Sign-off's bench (``--only design,bench``) on this branch passes 10 of the 12 runs at both levels. ``fabric_reset``
and ``both_resets`` fail on the AR port check that commit ``615e356`` brought from the lock (``axi_arvalid is 1 at
fabric edge 1 of the fabric reset``), as they do on that commit's own RTL. On this branch merged with main at
``aae86eb``, which gates ``axi_arvalid`` with the fabric reset, the top's bench passes 12 of 12.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passed
     - All runs (s)
     - ``directed`` (s)
     - ``l2_hits`` (s)
   * - Top, this branch
     - 10 of 12
     - 28.7
     - 5.3
     - 8.2
   * - Partition, this branch
     - 10 of 12
     - 25.3
     - 5.3
     - 7.4
   * - Top, merged with main
     - 12 of 12
     - 31.2
     - 5.4
     - 11.3

On the same merged tree (``--only design,bench,coverage,mutants``) coverage reaches 100.0% of lines and branches,
and the mutant check catches 30 of 30 in the main draw and 20 of 20 in the control draw, two more of that draw
proved equivalent and replaced. No mutant of either draw lies on a changed line, so the edits of the changed lines
above stand in for them.

The weights case adds 5 us of simulated time to the 41 us of ``directed`` (3448 output beats against 1450). The
machine ran other builds beside these runs, which moves the times by a few seconds.

Synthesis
---------

``make synth-top THREADS=4`` on commit ``615e356`` and on this branch, with synthesis's estimate of the layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 615e356 (8-bit weights)
     - 9-bit weights
   * - Cells, registers
     - 35,797, 12,058
     - 36,137, 12,061
   * - Area (um2)
     - 18,394.6
     - 18,430.1
   * - Estimated clock miss and latest path
     - 19 ps, merge sum to output queue (``stage2_addend[3]`` to ``slot_word[16]``)
     - 8 ps, partition scan port (``u_interp0/scan_out[0]`` to ``scan_out[4]``)
   * - Merge, products
     - -1.6 ps (``stage1_weight0[1]`` to ``stage2_product0[0][22]``)
     - +1.0 ps (``stage1_weight0[3]`` to ``stage2_product0[3][23]``)
   * - Merge, sum, shift and clip
     - -0.9 ps (``stage2_addend[2]`` to ``slot_word[40]``)
     - +9.3 ps (``stage2_addend[0]`` to ``slot_word[32]``)

The merge's worst estimated paths did not get worse, but synthesis builds the multipliers afresh each time, so a
difference of a few picoseconds says little. The top's closest path in the layout, from ``entry[36]`` to
``ipred_ready[0]``, reads the queue entry's position field, which did not move.

Not run
-------

No level was laid out or signed off with this RTL, and no equivalence or gate-level check was run. The layout's
slack on the merge is therefore unknown. The change of the packet and the merge has had no design review by a
reviewer outside it.
