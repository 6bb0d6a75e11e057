Tullow-MC interface
===================

Tullow-MC takes block commands and configuration packets on one 64-bit stream, fetches reference samples over an
AXI4 read port, and returns interpolated predictions and configuration answers on one 64-bit stream. This document
gives everything you can see at the ports of ``tullow_mc`` and of its partition ``mc_interp``, fully enough to verify
the block from. The arithmetic is in the specification, section Arithmetic.

Top-level ports
---------------

Every port is synchronous to the clock given in the table. Valid/ready ports follow the usual rule: a transfer takes
place on a rising clock edge where both valid and ready are 1, and the sender keeps valid and its data stable until
then.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz, southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AXI clock, asynchronous to ``core_clk``, 525 to 800 MHz (each clock's period below 1.75 times the other's,
       with 2% for jitter and spread). Below about 700 MHz the throughput falls with it
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - core
     - Command stream handshake
   * - ``cmd_data``
     - in
     - 64
     - core
     - Command beat
   * - ``cmd_last``
     - in
     - 1
     - core
     - Last beat of a packet
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1
     - core
     - Prediction stream handshake
   * - ``pred_data``
     - out
     - 64
     - core
     - Four samples, or an answer
   * - ``pred_last``
     - out
     - 1
     - core
     - Last beat of a block or answer
   * - ``pred_resp``
     - out
     - 1
     - core
     - Beat is an answer
   * - ``axi_ar*``
     - out
     -
     - fabric
     - ``axi_araddr[39:0]``, ``axi_arid[3:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``,
       ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arvalid`` out, and ``axi_arready`` in
   * - ``axi_r*``
     - in
     -
     - fabric
     - ``axi_rdata[127:0]``, ``axi_rid[3:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid`` in, and ``axi_rready`` out
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - Scan chains (bits 3:0 the top's own with bit 3 on ``fabric_clk``, bits 4p+7:4p+4 partition p)

Command packets
---------------

A packet is one or more beats on ``cmd_data``, and ``cmd_last`` marks its final beat. The opcode is in bits 63:60 of
the first beat. Fields not listed must be 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Beats
     - Fields
   * - 1
     - Block
     - 2
     - Beat 0: [59] bi, [58:56] filter set, [55:54] ref0, [53:52] ref1, [51:42] ``bx``, [41:32] ``by``,
       [31:23] ``w0``, [22:14] ``w1``, [13:3] ``offset``. Beat 1: [63:48] ``mv0x``, [47:32] ``mv0y``,
       [31:16] ``mv1x``, [15:0] ``mv1y``
   * - 2
     - Coefficient write
     - 17
     - Beat 0: [58:56] filter set. Beat 1+p: the eight taps of phase p, tap k in bits 8k+7:8k
   * - 3
     - Mode write
     - 1
     - Beat 0: [2:0] weight denominator ``D``, [3] rounding mode ``R``
   * - 4
     - Reference write
     - 2
     - Beat 0: [55:54] reference, [53:41] width - 1, [40:28] height - 1, [27:17] stride in tiles.
       Beat 1: [39:6] base address
   * - 5
     - Status read
     - 1
     - None

``bx`` and ``by`` give the block's position in units of 8 samples. ``w0`` and ``w1`` are signed 9-bit weights from
-255 to 255, which hold the standards' luma weights (1 << D) + delta with delta from -128 to 127, -127 to 255 in all.
The weight -256 must not be sent. The taps are signed 8-bit values, and each motion vector component is a signed
16-bit value in units of 1/16 sample. ``offset`` is a signed 11-bit value that holds o0 + o1 for a bi-predicted block
and 2 o0 for a uni-predicted one, where o0 and o1 are the standards' luma offsets at 10 bits (-512 to 508, or -512 to
511 with high-precision offsets). ``mv1x``, ``mv1y``, ``ref1`` and ``w1`` are ignored when ``bi`` is 0. The mode register resets to
``D`` = 0 and ``R`` = 0. A reference picture is stored as 8x4-sample tiles of 64 bytes (tile rows in raster order,
16-bit containers), and tile (tx, ty) lies at base + 64 * (ty * stride + tx), modulo 2^40. Only bits 9:0 of each
container are read, and bits 15:10 are ignored. Width and height range from 1 to 8192 samples.

This block packet belongs to status revision 2 and is not compatible with revisions 0 and 1, whose packet held
``w0`` in [31:24], ``w1`` in [23:16] and ``offset`` in [15:5]. The block cannot tell the two apart and computes an
old packet with the wrong weights and offset, without an error answer. The default weights of 1 read as
``w0`` = 2 and ``w1`` = 4, and an offset field of 2 as 8. Read the status revision (section Output stream) before
you send blocks, and send revision 2 packets only.

Output stream
-------------

A block gives 16 beats with ``pred_resp`` = 0 and ``pred_last`` on the sixteenth. Beat b carries row b >> 1 and
columns 4 (b & 1) to 4 (b & 1) + 3 of the 8x8 block, sample j in bits 16j+15:16j, each a 10-bit value
zero-extended to 16 bits.

An answer is one beat with ``pred_resp`` = 1 and ``pred_last`` = 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Opcode of the packet answered, as received
   * - 59:56
     - Status
   * - 55:0
     - Information: ``bx`` in 51:42 and ``by`` in 41:32 for a block answered with status 3, 4 or 5, the status word
       for a status read answered with status 0, otherwise 0

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Given for
   * - 0
     - OK
     - Every coefficient, mode, reference write and status read that was accepted
   * - 1
     - Unknown opcode
     - Opcodes 0 and 6 to 15, whatever the packet's length
   * - 2
     - Wrong length
     - A packet whose ``cmd_last`` does not fall on its last beat
   * - 3
     - Filter set not loaded
     - A block whose set had no coefficient write since reset
   * - 4
     - Reference not loaded
     - A block that names a reference with no reference write since reset
   * - 5
     - Read error
     - A block one of whose predictions read a line whose burst had an error response

A packet with an unknown opcode or a wrong length is answered once, at its ``cmd_last``, and nothing of it takes
effect. When a block has both faults 3 and 4, status 3 is given. A block answered with status 3, 4 or 5 sends no
samples. The status word of a status read has these bits, and all others are 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Release 2.1 and later
     - Release 2.0 and earlier
   * - 0
     - Read error seen
     - A fill beat had an error response since the last status read. Clears on read
     - A fill beat had an error response since core reset
   * - 1
     - Bad packet seen
     - A packet was answered with status 1 or 2 since the last status read. Clears on read
     - A packet was answered with status 1 or 2 since core reset
   * - 11:4
     - Filter set s loaded in bit 4 + s
     - Unchanged
     - Unchanged
   * - 15:12
     - Reference r loaded in bit 12 + r
     - Unchanged
     - Unchanged
   * - 19:16
     - Status revision: the revision of the packets that a driver sends and of the status word that it reads, which
       changes whenever either changes at the ports
     - 2 from release 4.0, with the 9-bit weights of the block packet, 1 with 8-bit weights
       (release 2.1 and release 3.0)
     - 0

Release 2.1 brings the clear-on-read flags and the revision field. A status read reports each error event exactly
once, and a core reset clears both flags:

- Bit 1 follows command order. A packet answered with status 1 or 2 ahead of a status read is reported by that read,
  and one behind it by the next read. A status read of the wrong length is such a packet.
- Bit 0 is raised by each fetch whose burst has an error response, not by each block answered with status 5. Because
  a status read waits for every earlier block, the fetches for the blocks ahead of it are reported by that read, and
  those for the blocks behind it by the next read. A block that reads an error line still held in the L2 is answered
  with status 5 and raises no flag, since nothing is fetched. The L2 tags its lines by reference, so a picture loaded
  as two references is fetched, and raises bit 0, once for each reference that reads an error line. The cycle in which a read samples bit 0, and the fate of
  a fill beat in the cycles around it, are given in the specification, section Status word.

AXI read port
-------------

The port is a read-only AXI4 master with no write channels. Each L2 miss is one burst: ``axi_araddr`` = line
address (64-byte aligned), ``axi_arlen`` = 3, ``axi_arsize`` = 4, ``axi_arburst`` = INCR, ``axi_arcache`` = 0011,
``axi_arprot`` = 0 and ``axi_arid`` = 0, so data return in order. Beat i of a burst holds tile row i, and the
interconnect must return exactly four beats with ``axi_rlast`` on the fourth, because the master counts bursts by
``axi_rlast`` and lines by beats. ``axi_rid`` must be 0 and is not read otherwise. The first R beat of a burst may
come on the fabric edge after the one that took its address, or at any later edge.

``axi_arvalid`` stays 1 with its address until ``axi_arready`` takes it. A burst counts as outstanding from the
cycle its address is presented, and no address is presented while 48 are outstanding. ``axi_rready`` stays 1 until
the fill FIFO holds 62 of its 64 beats, as seen from the fabric side. A burst with any response other than OKAY on any
beat (SLVERR, DECERR, and EXOKAY, which a normal read never gets) marks its line as an error line, which is not
fetched again while the L2 holds it. A reference write or a core reset clears the L2, and the L2 may also replace
an error line like any other line.

``fabric_rst_n`` must be asserted together with a reset of the attached interconnect port that drops all bursts
outstanding on this port. This is an integration rule, because every burst uses ID 0 and old beats could not be told
from new ones.

Ordering and outcomes
---------------------

Every packet takes effect in command order, and every answer and block leaves in command order. The cases where two
requests meet on one address or resource are resolved as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two partitions miss on one L2 line
     - One burst. The second request waits on the first one's miss entry and is answered from the filled line.
       A waiter that is replayed rather than woken can find the line replaced and fetch it again, one more burst.
       Both partitions get identical data.
   * - An L2 hit on a line being filled
     - Waits until the fill completes, then is answered from the line. A request that finds its line pending on the
       miss entry that retires in that cycle is looked up again at once.
   * - A fill and a row read on one L1 bank
     - The fill writes, and the row read waits for the next cycle without a fill. Output is unchanged.
   * - A coefficient or mode write behind blocks in flight
     - Blocks ahead of it use the old values and blocks behind it the new ones, because the table and mode are read
       at dispatch in command order.
   * - A reference write behind blocks in flight
     - Waits until every earlier block has been answered, then loads the reference, invalidates every L2 and L1
       line and answers. Blocks behind it read the new reference. ``cmd_ready`` is 0 for the 128 cycles in which
       the L2 clears its tags.
   * - A status read
     - Answers with the status after every earlier packet has taken effect. Errors of blocks behind it are not
       included. From release 2.1 it clears bits 0 and 1, so those errors are reported by the next status read.
   * - Bursts complete out of order with their requests
     - Cannot occur: every burst uses ID 0.

Resets
------

Each reset pin is synchronized in its own domain, so the ports of that domain close by the fourth clock edge after the
pin falls. ``axi_arvalid`` is the exception. ``fabric_rst_n`` gates it through logic alone, so it falls
asynchronously, at most 228 ps after the pin inside the block (the specification, section Timing budgets). With the
pin driven within its 200 ps input delay of a ``fabric_clk`` edge, ``axi_arvalid`` is 0 at every later edge while
the pin is low, power-up included.
Both pins must be held low for at least 20 ns (16 ``fabric_clk`` cycles at 800 MHz), alone or together, with both
clocks running throughout. The specification, section Resets, derives that length.

At power-up ``cmd_ready``, ``pred_valid`` and ``axi_rready`` are undefined at the first three edges of their clock
and 0 from the fourth, with the pin low. Until then you must hold ``cmd_valid`` and ``pred_ready`` low, or the block
may take a command beat and lose it, or send a beat of random data.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome at the ports
   * - ``core_rst_n`` alone
     - Every packet, block and answer in flight is lost. ``cmd_ready`` and ``pred_valid`` fall by the fourth
       ``core_clk`` edge after the pin falls. ``cmd_ready`` rises again on the 132nd ``core_clk`` edge after the pin
       rises (the 133rd when a synchronizer's first stage resolves late), once the L2 has cleared its tags for 128
       cycles.
       The coefficient table, modes and references must be loaded again. Requests queued before the core side stops
       may still be presented on AR up to the fourth ``fabric_clk`` edge after the pin falls (the fifth when a first
       stage resolves late). The fabric side then finishes every burst presented on AR, with ``axi_rready`` high and
       its beats discarded, before it presents a new AR.
   * - ``fabric_rst_n`` alone
     - ``axi_arvalid`` falls within 228 ps of the pin and ``axi_rready`` by the fourth ``fabric_clk`` edge after
       it. Both may rise from the fifth edge after the pin rises. Every miss whose fill was incomplete is issued again after the
       reset. The output is unchanged, only later.
   * - Both together
     - As ``core_rst_n``, with nothing outstanding on AXI afterwards.

No port completes a transfer while the logic behind it is in reset, once the first three edges after power-up have
passed. After release, ``cmd_ready`` may accept a packet in the first cycle that it is 1.

Partition ports
---------------

``mc_interp`` is placed four times. Its ports are on one edge. Every functional port is registered on both sides of
the boundary, and ``core_clk``, ``scan_en`` and the scan chains are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset tree
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - 1
     - Block command handshake
   * - ``blk_data``
     - in
     - 189
     - Block descriptor (below)
   * - ``l2req_valid``, ``l2req_ready``
     - out, in
     - 1
     - L2 request handshake
   * - ``l2req_tile``
     - out
     - 23
     - [22:21] reference, [20:10] tile y, [9:0] tile x
   * - ``l2req_id``
     - out
     - 7
     - L1 line to fill
   * - ``l2rsp_valid``
     - in
     - 1
     - Response beat, no back-pressure
   * - ``l2rsp_id``
     - in
     - 7
     - L1 line
   * - ``l2rsp_beat``
     - in
     - 1
     - 0: tile rows 0 and 1, 1: rows 2 and 3
   * - ``l2rsp_data``
     - in
     - 256
     - Two tile rows, the lower row in bits 127:0
   * - ``l2rsp_err``
     - in
     - 1
     - Line has its error bit
   * - ``ipred_valid``, ``ipred_ready``
     - out, in
     - 1
     - Prediction handshake
   * - ``ipred_data``
     - out
     - 64
     - Four 16-bit intermediate samples, in output order
   * - ``ipred_last``
     - out
     - 1
     - Last beat of a prediction
   * - ``ipred_err``
     - out
     - 1
     - The prediction read an error line (single beat)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

The block descriptor holds, from bit 0 upward: list (1), reference (2), window origin x0 (signed 15), window
origin y0 (signed 15), width - 1 (13), height - 1 (13), H taps (64, tap k in bits 8k+7:8k), V taps (64), rounding
mode (1) and invalidate (1). The top sends an invalidate command only while every partition is idle. It clears every
L1 line when it reaches the head of the block queue and gives no output.

A request's tile is the tile of clamped coordinates, and ``l2req_id`` is echoed in ``l2rsp_id``. ``l2req_ready`` is a
register of the L2 and may be 0 in any cycle. The L2 answers each request once, in any order across requests, with
the two beats of its line in consecutive cycles, and starts line responses to one partition at least four cycles
apart. ``l2rsp_err`` is set on both beats of a line that has its error bit. ``blk_ready`` and ``ipred_ready`` are
registers, and ``blk_ready`` may fall for a cycle before the block queue of eight blocks is full.

A prediction leaves as 16 beats in the output order of the top (four 16-bit signed values of the vertical filter a
beat), with ``ipred_last`` on the sixteenth, or as one beat with ``ipred_err`` and ``ipred_last`` set and data 0 when
its window read an error line. A partition answers predictions in the order of its block commands.
