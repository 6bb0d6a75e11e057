diff --git a/model/cases.py b/model/cases.py
index 367ea69..69f7dc7 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -95,11 +95,11 @@ def directed(rng):
     for denominator, round_mode in [(0, 0), (0, 1), (3, 0), (7, 1)]:
         case.send(mode_packet(denominator, round_mode))
         weight = 1 << denominator
-        case.send(block_packet(4, 3, (21, -35), filter_set=0, w0=min(weight, 127), offset=-9))
+        case.send(block_packet(4, 3, (21, -35), filter_set=0, w0=min(weight, 127), offset=-18))
         case.send(block_packet(5, 3, (-16, 40), (7, 9), filter_set=7, ref0=1, ref1=2,
-                               w0=min(weight, 127), w1=min(weight, 127), offset=13))
+                               w0=min(weight, 127), w1=min(weight, 127), offset=26))
         case.send(block_packet(6, 4, (3, 3), (-3, -100), filter_set=1, ref0=3, ref1=0,
-                               w0=rng.randint(-128, 127), w1=rng.randint(-128, 127), offset=rng.randint(-512, 511)))
+                               w0=rng.randint(-128, 127), w1=rng.randint(-128, 127), offset=2 * rng.randint(-512, 511)))
 
     # Coefficients and mode change behind blocks in flight
     case.send(mode_packet(1, 0))
@@ -123,9 +123,37 @@ def directed(rng):
     case.idle()
     case.send(status_packet())
     case.send(block_packet(0, 0, (0, 0), w0=2))
+    explicit_offsets(case, rng)
     return case
 
 
+# Odd offset sums, both ends of the offset field and bit 5 on uni blocks, at four denominators
+def explicit_offsets(case, rng):
+    for denominator in (0, 3, 6, 7):
+        case.send(mode_packet(denominator, 0))
+        unit = min(1 << denominator, 127)
+        double = min(2 << denominator, 127)
+        blocks = [(-1024, unit, unit), (1016, unit, unit), (1023, -unit, double), (-1, double, -unit),
+                  (1015, -unit, -unit),
+                  (2 * rng.randint(-512, 507) + 1, rng.randint(-double, double), rng.randint(-double, double))]
+        for number, (offset, w0, w1) in enumerate(blocks):
+            mv0 = (rng.randint(-60, 60), rng.randint(-60, 60))
+            mv1 = (rng.randint(-60, 60), rng.randint(-60, 60))
+            case.send(block_packet(number, denominator & 1, mv0, mv1, filter_set=rng.choice([0, 7]), ref0=1,
+                                   ref1=rng.choice([1, 2]), w0=w0, w1=w1, offset=offset))
+
+        # Uni blocks with bit 5 set
+        for offset in (2 * rng.randint(-512, 507) + 1, -1):
+            case.send(block_packet(6, 2, (rng.randint(-60, 60), rng.randint(-60, 60)), filter_set=0, ref0=1,
+                                   w0=unit, offset=offset))
+
+    # Bits 4:0 of the header are ignored
+    case.send(mode_packet(0, 0))
+    beats = block_packet(7, 3, (21, -13), (-8, 30), ref0=1, ref1=1, w0=3, w1=-1, offset=-333)
+    case.send(beats)
+    case.send([(beats[0][0] | 0x1F, 0), beats[1]])
+
+
 # Windows at every edge and corner, wholly outside, odd sizes
 def edges(rng):
     case = Case()
@@ -150,7 +178,7 @@ def edges(rng):
             mvx = rng.choice([-6 * 16 - 5, -3 * 16 + 8, rng.randint(-40, 40), 3 * 16 + 11, 7 * 16 + 1])
             mvy = rng.choice([-5 * 16 - 9, -2 * 16 + 4, rng.randint(-40, 40), 2 * 16 + 12, 6 * 16 + 3])
             case.send(block_packet(bx, by, (mvx, mvy), filter_set=rng.randint(0, 1), ref0=index, w0=1,
-                                   offset=rng.randint(-4, 4)))
+                                   offset=2 * rng.randint(-4, 4)))
         # Wholly outside on each side and beyond every corner
         far_x = 16 * (width + 40)
         far_y = 16 * (height + 40)
diff --git a/model/reference.py b/model/reference.py
index 29cad69..f299396 100644
--- a/model/reference.py
+++ b/model/reference.py
@@ -112,17 +112,17 @@ def interpolate(reference, x0, y0, htaps, vtaps, round_mode):
 
 
 def merge(v0, v1, w0, w1, offset, denominator):
+    """Weighted merge, with offset the block's field: o0 + o1 for a bi block, 2 o0 for a uni block."""
+    shift = (4 if v1 is None else 5) + denominator
+    rounding = (offset + 1) << (shift - 1)
     out = []
     for r in range(8):
         row = []
         for j in range(8):
-            if v1 is None:
-                shift = 4 + denominator
-                t = (w0 * v0[r][j] + (1 << (shift - 1))) >> shift
-            else:
-                shift = 5 + denominator
-                t = (w0 * v0[r][j] + w1 * v1[r][j] + (1 << (shift - 1))) >> shift
-            row.append(clamp(t + offset, 0, 1023))
+            total = w0 * v0[r][j]
+            if v1 is not None:
+                total += w1 * v1[r][j]
+            row.append(clamp((total + rounding) >> shift, 0, 1023))
         out.append(row)
     return out
 
@@ -227,7 +227,7 @@ class Engine:
         by = field(header, 41, 32)
         w0 = signed(field(header, 31, 24), 8)
         w1 = signed(field(header, 23, 16), 8)
-        offset = signed(field(header, 15, 6), 10)
+        offset = signed(field(header, 15, 5), 11)
         info = (bx << 42) | (by << 32)
         if not (self.sets_loaded >> filter_set) & 1:
             return [answer(OP_BLOCK, ST_NO_SET, info)]
@@ -253,7 +253,7 @@ def block_packet(bx, by, mv0, mv1=None, filter_set=0, ref0=0, ref1=0, w0=1, w1=1
     bi = 1 if mv1 is not None else 0
     mv1 = mv1 if mv1 is not None else (0, 0)
     header = ((OP_BLOCK << 60) | (bi << 59) | (filter_set << 56) | (ref0 << 54) | (ref1 << 52)
-              | (bx << 42) | (by << 32) | ((w0 & 0xFF) << 24) | ((w1 & 0xFF) << 16) | ((offset & 0x3FF) << 6))
+              | (bx << 42) | (by << 32) | ((w0 & 0xFF) << 24) | ((w1 & 0xFF) << 16) | ((offset & 0x7FF) << 5))
     vectors = ((mv0[0] & 0xFFFF) << 48) | ((mv0[1] & 0xFFFF) << 32) | ((mv1[0] & 0xFFFF) << 16) | (mv1[1] & 0xFFFF)
     return [(header, 0), (vectors, 1)]
 
diff --git a/model/tests/test_reference.py b/model/tests/test_reference.py
index e2341f4..e49518e 100644
--- a/model/tests/test_reference.py
+++ b/model/tests/test_reference.py
@@ -1,5 +1,7 @@
 # Reference model unit tests
 
+import random
+
 import pytest
 
 from model import reference as ref
@@ -115,11 +117,81 @@ def test_merge_uni_and_bi():
     v0 = [[16 * 100] * 8 for _ in range(8)]
     v1 = [[16 * 301] * 8 for _ in range(8)]
     assert ref.merge(v0, None, 1, 0, 0, 0)[0][0] == 100
-    assert ref.merge(v0, None, 4, 0, -7, 2)[0][0] == 93
+    assert ref.merge(v0, None, 4, 0, -14, 2)[0][0] == 93
     assert ref.merge(v0, v1, 1, 1, 0, 0)[0][0] == 201
     assert ref.merge(v0, v1, 3, -1, 0, 1)[0][0] == (3 * 1600 - 4816 + 32) >> 6
     assert ref.merge(v0, v1, -128, -128, 0, 0)[0][0] == 0
-    assert ref.merge(v0, v1, 127, 127, 511, 0)[0][0] == 1023
+    assert ref.merge(v0, v1, 127, 127, 1022, 0)[0][0] == 1023
+
+
+def test_merge_odd_offset_sum():
+    v0 = [[16 * 100] * 8 for _ in range(8)]
+    v1 = [[16 * 302] * 8 for _ in range(8)]
+    # The weighted sum 6432 is a multiple of 32, so the field's bit 0 decides the rounding
+    assert ref.merge(v0, v1, 1, 1, 1, 0)[0][0] == 202
+    assert ref.merge(v0, v1, 1, 1, 0, 0)[0][0] == 201
+    assert ref.merge(v0, v1, 1, 1, 3, 0)[0][0] == 203
+    assert ref.merge(v0, v1, 1, 1, -1, 0)[0][0] == 201
+    assert ref.merge(v0, v1, 1, 1, -1024, 0)[0][0] == 0
+    assert ref.merge(v0, v1, 1, 1, 1023, 0)[0][0] == 713
+
+
+def explicit_bi(v0, v1, w0, w1, o0, o1, denominator):
+    log2wd = denominator + 4
+    return ref.clamp((v0 * w0 + v1 * w1 + ((o0 + o1 + 1) << log2wd)) >> (log2wd + 1), 0, 1023)
+
+
+def explicit_uni(v0, w0, o0, denominator):
+    log2wd = denominator + 4
+    return ref.clamp(((v0 * w0 + (1 << (log2wd - 1))) >> log2wd) + o0, 0, 1023)
+
+
+def test_merge_equals_explicit_weighted_prediction():
+    rng = random.Random(5)
+    for _ in range(4000):
+        denominator = rng.randint(0, 7)
+        w0 = rng.randint(-128, 127)
+        w1 = rng.randint(-128, 127)
+        o0 = rng.randint(-512, 508)
+        o1 = rng.randint(-512, 508)
+        a = rng.randint(-32768, 32767)
+        b = rng.randint(-32768, 32767)
+        v0 = [[a] * 8 for _ in range(8)]
+        v1 = [[b] * 8 for _ in range(8)]
+        assert ref.merge(v0, v1, w0, w1, o0 + o1, denominator)[0][0] == explicit_bi(a, b, w0, w1, o0, o1, denominator)
+        assert ref.merge(v0, None, w0, 0, 2 * o0, denominator)[0][0] == explicit_uni(a, w0, o0, denominator)
+
+
+def test_even_field_gives_release_1_2_offset():
+    rng = random.Random(6)
+    for _ in range(2000):
+        denominator = rng.randint(0, 7)
+        w0 = rng.randint(-128, 127)
+        w1 = rng.randint(-128, 127)
+        offset = rng.randint(-512, 511)
+        a = rng.randint(-32768, 32767)
+        b = rng.randint(-32768, 32767)
+        v0 = [[a] * 8 for _ in range(8)]
+        v1 = [[b] * 8 for _ in range(8)]
+        shift = 5 + denominator
+        old = ref.clamp(((w0 * a + w1 * b + (1 << (shift - 1))) >> shift) + offset, 0, 1023)
+        assert ref.merge(v0, v1, w0, w1, 2 * offset, denominator)[0][0] == old
+
+
+@pytest.mark.parametrize("offset,bits", [(-1024, 0x400), (1016, 0x3F8), (1023, 0x3FF), (-1, 0x7FF), (-333, 0x6B3)])
+def test_offset_field_in_header(offset, bits):
+    header = block_packet(0, 0, (0, 0), (0, 0), offset=offset)[0][0]
+    assert ref.field(header, 15, 5) == bits
+    assert ref.field(header, 4, 0) == 0
+
+
+def test_header_bits_4_to_0_ignored():
+    engine = configured()
+    engine.run(mode_packet(2, 0))
+    beats = block_packet(3, 1, (7, -9), (20, 5), ref1=1, w0=5, w1=-2, offset=-333)
+    plain = engine.run(beats)
+    assert engine.run([(beats[0][0] | 0x1F, 0), beats[1]]) == plain
+    assert engine.run([(beats[0][0] ^ 0x20, 0), beats[1]]) != plain
 
 
 def test_block_beat_layout():
@@ -231,3 +303,27 @@ def test_case_files_are_current(tmp_path):
     for name in cases.GENERATORS:
         committed = cases.CASE_DIR / f"{name}.hex"
         assert committed.read_text() == (tmp_path / f"{name}.hex").read_text(), f"regenerate {name}"
+
+
+def test_directed_case_holds_explicit_offsets():
+    from model import cases
+    case = cases.directed(random.Random("directed-1"))
+    denominator = 0
+    seen = set()
+    pending = []
+    for kind, _, last, data in case.words:
+        if kind != cases.KIND_COMMAND:
+            continue
+        pending.append(data)
+        if not last:
+            continue
+        header, pending = pending[0], []
+        if ref.field(header, 63, 60) == ref.OP_MODE:
+            denominator = ref.field(header, 2, 0)
+        elif ref.field(header, 63, 60) == ref.OP_BLOCK:
+            weights_mixed = ref.field(header, 31, 31) != ref.field(header, 23, 23)
+            seen.add((ref.field(header, 59, 59), ref.signed(ref.field(header, 15, 5), 11), denominator, weights_mixed))
+    for offset in (-1024, 1016, 1023, -1):
+        assert len({d for bi, f, d, _ in seen if bi and f == offset}) >= 4
+    assert {mixed for bi, f, _, mixed in seen if bi and f & 1} == {False, True}
+    assert any(not bi and f & 1 for bi, f, _, _ in seen)
diff --git a/rtl/top/mc_dispatch.sv b/rtl/top/mc_dispatch.sv
index 77ab067..c2ae8fa 100644
--- a/rtl/top/mc_dispatch.sv
+++ b/rtl/top/mc_dispatch.sv
@@ -144,14 +144,15 @@ module mc_dispatch
   // Queue entries
   // An entry is {answer, tag, position, low}. An answer keeps {opcode, status}
   // in tag and the nonzero info bits in position ([51:32]) and low ([25:0]).
-  // A block keeps {bi, D} in tag, {bx, by} in position and {w0, w1, offset} in low.
+  // A block keeps {bi, D, offset bit 0} in tag, {bx, by} in position and
+  // {w0, w1, offset bits 10:1} in low.
   logic [25:0]         status_info;
   logic [QUEUE_W-1:0]  answer_entry;
   logic [QUEUE_W-1:0]  block_entry;
 
   assign status_info = {10'd0, ref_loaded, set_loaded, 2'b00, bad_seen, read_error_q};
   assign answer_entry = {1'b1, opcode, ST_OK, 20'd0, 26'd0};
-  assign block_entry = {1'b0, bi, mode_shift, 4'd0, bx, by, packet_header[31:6]};
+  assign block_entry = {1'b0, bi, mode_shift, packet_header[5], 3'd0, bx, by, packet_header[31:6]};
 
   // Sequencer
   logic queue_full;
diff --git a/rtl/top/mc_merge.sv b/rtl/top/mc_merge.sv
index b6f51a9..cbb936c 100644
--- a/rtl/top/mc_merge.sv
+++ b/rtl/top/mc_merge.sv
@@ -117,7 +117,7 @@ module mc_merge
   logic [25:0]       entry_low;
   logic signed [7:0] weight0;
   logic signed [7:0] weight1;
-  logic        [9:0] offset;
+  logic       [10:0] offset;
   logic        [2:0] shift;
 
   assign entry_answer = entry[54];
@@ -128,7 +128,7 @@ module mc_merge
   assign shift = entry_tag[6:4];
   assign weight0 = entry_low[25:18];
   assign weight1 = entry_low[17:10];
-  assign offset = entry_low[9:0];
+  assign offset = {entry_low[9:0], entry_tag[3]};
 
   // List 0 at {by[0], bx[0]}, list 1 two partitions further on
   assign entry_first = {entry_position[0], entry_position[10]};
@@ -240,8 +240,9 @@ module mc_merge
   end
 
   // Stage 1, operands
-  // The offset joins the rounding term as (2 * off + 1) << (s - 1), which
-  // gives (sum >>> s) + off exactly and leaves no adder after the shift.
+  // The offset field (o0 + o1, or 2 o0 for a uni block) joins the rounding
+  // term as (field + 1) << (s - 1), as the standards' explicit
+  // bi-prediction does, and leaves no adder after the shift.
   // A uni block forces its second samples to zero, because the other
   // partition's head may be empty. Stage registers load every cycle and
   // are qualified by their valid bit.
@@ -271,7 +272,7 @@ module mc_merge
     end
     stage1_weight0 <= weight0;
     stage1_weight1 <= entry_bi ? weight1 : 8'sd0;
-    stage1_addend <= 26'($signed({offset, 1'b1})) <<< (amount - 4'd1);
+    stage1_addend <= 26'($signed({offset[10], offset}) + 12'sd1) <<< (amount - 4'd1);
     stage1_select <= 9'd1 << (amount - 4'd4);
     stage1_last <= (beat == 4'd15);
   end
diff --git a/tb/README.rst b/tb/README.rst
index 4bde7ca..f137543 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,12 +74,15 @@ Runs
      - Every opcode, unknown opcodes 0 and 6 to 15, early and late ``cmd_last`` for each packet (a coefficient
        packet of 40 beats among them, longer than the parser's beat count), blocks with an unloaded set or
        reference (status 3 before 4), a read error (status 5), status reads, coefficient, mode and reference writes
-       behind blocks in flight
+       behind blocks in flight. Then bi-predicted blocks with odd offset fields and the field at both ends of its
+       range, at four values of D, and uni-predicted blocks with bit 5 set (see Tests, section Case files)
    * - ``edges``
      - Windows at all four edges and corners, windows wholly outside the picture, blocks beyond the picture, odd
        widths and heights, a 1x1 picture and an 8192x8192 one
    * - ``random``
-     - Random blocks and configuration packets with ``pred_ready`` stalls, command gaps and AXI stalls
+     - Random blocks and configuration packets with ``pred_ready`` stalls, command gaps and AXI stalls. The
+       offset field of a block is drawn from -40 to 40, so about half the blocks set bit 5. The reset runs
+       draw their random traffic the same way
    * - ``l2_hits``
      - A stream of L2 hits to partition 0 (L1 conflicts within the L2's ways), five lines of one L2 set on two
        references, back-to-back misses and hits to one set and its neighbours, two partitions on one cold line in
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index f638e70..37598e4 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -125,7 +125,7 @@ package tb_pkg;
     header[41:32] = 10'(by);
     header[31:24] = 8'(w0);
     header[23:16] = 8'(w1);
-    header[15:6] = 10'(offset);
+    header[15:5] = 11'(offset);
     vectors = {16'(mv0x), 16'(mv0y), 16'(mv1x), 16'(mv1y)};
     packet.push_back('{last: 1'b0, data: header});
     packet.push_back('{last: 1'b1, data: vectors});
@@ -354,7 +354,7 @@ package tb_pkg;
       by = int'(pending[0][41:32]);
       w0 = int'($signed(pending[0][31:24]));
       w1 = int'($signed(pending[0][23:16]));
-      offset = int'($signed(pending[0][15:6]));
+      offset = int'($signed(pending[0][15:5]));
       info = '0;
       info[51:42] = pending[0][51:42];
       info[41:32] = pending[0][41:32];
@@ -384,14 +384,15 @@ package tb_pkg;
           int c;
           r = b >> 1;
           c = 4 * (b & 1) + j;
+          // Round with the offset field, o0 + o1 or 2 o0
           if (bi) begin
             shift = 5 + denominator;
-            t = (w0 * v0[r][c] + w1 * v1[r][c] + (1 << (shift - 1))) >>> shift;
+            t = (w0 * v0[r][c] + w1 * v1[r][c] + (offset + 1) * (1 << (shift - 1))) >>> shift;
           end else begin
             shift = 4 + denominator;
-            t = (w0 * v0[r][c] + (1 << (shift - 1))) >>> shift;
+            t = (w0 * v0[r][c] + (offset + 1) * (1 << (shift - 1))) >>> shift;
           end
-          data[16*j +: 16] = 16'(clamp(t + offset, 0, 1023));
+          data[16*j +: 16] = 16'(clamp(t, 0, 1023));
         end
         expected.push_back('{resp: 1'b0, last: b == 15, data: data});
       end
diff --git a/tb/tb_tullow_mc.sv b/tb/tb_tullow_mc.sv
index 1c9bf91..a31efad 100644
--- a/tb/tb_tullow_mc.sv
+++ b/tb/tb_tullow_mc.sv
@@ -407,7 +407,7 @@ module tb_tullow_mc;
     send_block(random_between(0, 40), random_between(0, 31), random_between(-max_vector, max_vector),
                random_between(-max_vector, max_vector), bi, random_between(-max_vector, max_vector),
                random_between(-max_vector, max_vector), random_between(0, 2), random_between(0, 3),
-               random_between(0, 3), weight, weight, random_between(-20, 20));
+               random_between(0, 3), weight, weight, random_between(-40, 40));
   endtask
 
   task automatic random_traffic(int packets, int max_vector, bit with_config);
diff --git a/tests/README.rst b/tests/README.rst
index e730ac3..f674a2b 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -1,6 +1,36 @@
 Tests
 =====
 
+Case files
+----------
+
+The files in ``cases/`` hold command streams and the reference model's expected output for the testbench runs of
+the same names. They are written by ``python3 -m model.cases``, and the model's tests fail when a committed file
+differs from what the model writes.
+
+.. list-table::
+   :header-rows: 1
+
+   * - File
+     - Run
+     - Contents
+   * - ``directed.hex``
+     - ``directed``
+     - Every opcode and status, then the explicit offset blocks
+   * - ``edges.hex``
+     - ``edges``
+     - Windows at the picture edges and odd picture sizes
+   * - ``axi_errors.hex``
+     - ``axi_errors``
+     - SLVERR and DECERR lines
+
+The explicit offset blocks close ``directed.hex``. At each of D = 0, 3, 6 and 7 they send six bi-predicted blocks
+with the offset field (o0 + o1) at -1024, 1016, 1023, -1, 1015 and a random odd value, with weights of both signs,
+and two uni-predicted blocks with bit 5 set. A field of 1023 needs the 12-bit rounding term (f + 1). One block is
+then sent twice, the second time with header bits 4:0 set. Because ``directed`` is one of the design's twelve
+runs, the sign-off command also runs these blocks on the netlists. On RTL that drops bit 5 the run fails from the
+first block with an odd field.
+
 Reset and scan checks
 ---------------------
 
diff --git a/tests/cases/directed.hex b/tests/cases/directed.hex
index 4992445..da11f0c 100644
--- a/tests/cases/directed.hex
+++ b/tests/cases/directed.hex
@@ -722,3 +722,625 @@
 2002c50233028b02b0
 2000b900a801980284
 21034a031c039502b8
+113000000000000000
+233000000000000000
+101f60000001018000
+11003cfff20013ffdf
+200000000000df0120
+2000000000009a0052
+200099003101b600f2
+2000000000000000d4
+20014c00c900400138
+20005900d6000000d6
+200152000000750000
+20000000ca008500ae
+2000c1000000000000
+200000000000000060
+200000004c00000029
+200000013a010f0000
+20001a01c600ab0030
+200000000000000000
+2000f4004b00000000
+210000010b00000000
+101f50040001017f00
+110009ffd6ffca0020
+2003a803fb02bc03bf
+2003b4037b03ff03e0
+2002a403a403290331
+2003ec0345036202db
+2002910230030603ff
+2003b202f103ff03ff
+200380030e03f503c6
+2003ff0326037303ff
+2002c203ff03ff03c5
+20036b02cf03ff03ff
+2003db03ff03da03ff
+2003e8030c03ff03ff
+20038103cb02ec03ff
+2003ff02c403ff0352
+2003ff029403ff03ff
+2103ff03e0026203ec
+1018600800ff027fe0
+11002effd6ffeaffec
+2003ff03390311028f
+2003ce02c303a80285
+2003ff036203230271
+2003eb02f803e402c5
+200376026902a40302
+20032a01e902bb019f
+20032a02bd026802ae
+20031102c003de02ae
+2000e80101014703d8
+20019800d3017901a3
+20023602fe02f503ff
+2002e2023202770255
+2003ec03ff03ff03ff
+2003dc03ff03ff03f5
+2002cd017301d80276
+210289016e0143020a
+1018600c0002ffffe0
+11ffc4ffd5ffd8ffe6
+2001d8003300000171
+20024b000001910000
+2001a3002d00000158
+200223000001810000
+2002430049000001aa
+2002a7000001bc0060
+2001460100013c01a6
+2001ff005202050000
+200097022e02d101d6
+2002480141024b01c3
+2001e2031600a1021e
+20021e013c021b02c6
+20003601b00000006a
+200015016c00000000
+2001500000004601ca
+2101e7000000720212
+101f601000ffff7ee0
+110012fff300240013
+2000be0000000b0000
+20008f00ef00810000
+200066011300b60036
+20004c00a2009a00b9
+2000ec003f000c0041
+2000ac00ea004b0000
+200000000000000049
+20000d000000000000
+200027006e00590046
+20018a016c00330032
+200000000d00710000
+20005d000000000000
+20000000c900480040
+200000000d004a0014
+2000510000005e011e
+21008e000000a4009f
+101850140001ff64e0
+110004ffe100320030
+200135028501d8014d
+2000cf010500f60000
+200146020b00ae0034
+200079025802390104
+20022b030000af0133
+2001c9010801720000
+20015300bf02ef013d
+20023600e5014a030d
+200000012f000a0153
+2001e2018d01e90075
+200125021100820078
+200223028700bb01b0
+2002ce011f00f100e6
+2001060258016001b3
+200184005001850138
+210358003c01120216
+10104018020101b7a0
+11ffe7000300000000
+200249009c01d80123
+200000000000b40201
+20005100a501f6016b
+20013a0021009c01fa
+2001180000008202d0
+200000000000000138
+200000005301ec0216
+20018c000000080000
+20019e029101a200dc
+2002300075005b01a3
+200000000000000000
+20002e005d00810000
+20000000d50031001c
+200147000001c300b5
+20006e00000000001b
+210000014d00380000
+10104018020101ffe0
+110035fff800000000
+20016a014b00000295
+20020e01c8028a0188
+20008a016000a9021b
+20018c014600000059
+2000de01c100bf01df
+2002cc02b7012a0292
+2002780000000100e1
+20025a03ff02a601f0
+2003ff037c008b01ae
+20014901da00860260
+20014502a9016c017f
+20027b000000410368
+2001f101b20138026a
+2002e30290018f01f7
+20018901f8013d028b
+21007e021e012d0049
+113000000000000003
+233000000000000000
+101860000108088000
+1100150002ffd70022
+20012500a600a500df
+200184014800280000
+200146002200280157
+200058006f00000000
+2000750092011d0047
+20011e015100000000
+200000004f00940053
+20017f002b0000004e
+20003900ea01120000
+20006d016500000000
+200000014800280080
+20012b003f00000000
+200000008d009d002d
+2000000066001f0000
+20009c0031000000fe
+210195009b00000019
+101850040108087f00
+11000200300011fff5
+2003f5035a03ff03ff
+2003ff03ff030903ff
+2003c703ff029203ff
+200285035003ff03ff
+20038d03ff02e703ff
+2003ff03ff03e803ff
+2003ff03ff03fb0288
+2003ff03ff03ff03f2
+20037b03ff03ff03ff
+2003d103ff03ff02b4
+2002b603ff03ff03f6
+2003fb03de02f502e3
+2003ff032703ff0380
+2003ff03ff03160371
+200361037c0394035c
+2103ff03c7035203ff
+101f600801f8107fe0
+110012ffca002affcb
+2003e003ff03ff03b1
+2003cc039503ff03ff
+20020f01e902e603ce
+20024a02e3037c02c6
+200205011300e2011e
+2001dc01a8014e012c
+2003ff03ff0393034e
+20033b03ff034603ff
+2002cc02be02db02e0
+20018d033402f2017b
+20039502ee029d0253
+200296036902c602bb
+20032902770295022b
+20035902a001a402ad
+20026c022c029202b8
+2102a6033b01ea0283
+1018500c0110f8ffe0
+11ffd5fff6ffdd0004
+200000014c01b60000
+2000aa0198000001e5
+2001320000023a016e
+200143020b000b019c
+2000fa001400680000
+2002fb0084000001c1
+20000002b301bb0000
+20000001e301970000
+20000000f4016001b1
+2000c400c401ed0160
+2000ff024e00ee00a3
+200157000000000242
+20028c00a900df00d7
+2000af02b700fa0126
+2000cb000000b90143
+21023a00e702cd00e6
+1018501001f8f87ee0
+110020ffe2002affff
+200000003c003100b1
+20000000840109000c
+2000120022004600b6
+2000ed002000a500a4
+200000000400000000
+20005c0000003c0000
+200024007500000000
+20010900b201b30000
+20007c000000000042
+20000000fa00b20000
+200014000000000000
+200203012c00000000
+200000000b00000017
+200128011400d800e2
+200000000000000000
+2101990000002f0000
+101f60140103024860
+11ffe70030ffdbffd8
+2001a8012701820172
+20020a01a6018d0200
+20014201a901c8017c
+20017d01400145015d
+2001b801ac019001ec
+2001fa01db01d001c0
+200156019001c801e0
+2001d301c501bc01e3
+2001c501b401890174
+2001c0021401af01be
+2001910190016b019b
+2001b101c101690148
+2001ae01a501860204
+2001af015b020501ca
+20019f01a201df01ba
+21018d01d301c30173
+101040180208017220
+110018ffff00000000
+20018c038803ff03ff
+2003f7024101fd020b
+200348035c03ff035f
+20011002e2031603ff
+20021e02d503ff03ff
+2003ff03ff030b01e2
+2001d002c402440254
+20038e02f303ff03c2
+200368031903ff03ff
+20021903ff03ff03ff
+200394030602b0025b
+2001ba03ff031902f8
+2002ca03ff03af01be
+2003ff02f303ff03ff
+2003bc036402d402cc
+210317020b02b202d1
+10104018020801ffe0
+11fff7ffdf00000000
+20023302f301d00332
+20039c01aa02d30139
+20024700bb00b3031c
+200388038f008f0206
+20031f0362018d02c4
+20003a003b000001f2
+2002fc019501de035d
+20013c0267014a01d2
+2002fc0270013e01ca
+20011900240055012e
+20006e009700ac028b
+2003ff01b600160101
+2002cd02b703ea0358
+20031d03cb01570198
+2000ce00a8011d00ac
+210122015801b0014a
+113000000000000006
+233000000000000000
+101850000040408000
+11ffcf002affe7000d
+200000002a00180021
+200000001900530000
+20009f0084002d0046
+200007000000000000
+200000006900df00be
+200000000000000000
+200000000f010d00bd
+20000000000000008f
+200001003200a90084
+200026000000000056
+200000004f0000000c
+2001a5000000a20000
+20000e005a00510056
+20018700000079003a
+2000d8007200d300b5
+210000004600aa004a
+101850040040407f00
+110013002f00200036
+2003e40340032c0311
+2003ca03ff037f03ff
+20029b03840269024f
+2003ff03f302e00286
+2003f903e8027b03b6
+2003b102b603c903ff
+20034303bf02d2029a
+2003ff03ff03ff03ff
+2003c2027e034b03ff
+20036703ed03b703d0
+2003ff03ff039103a6
+200207026303ff03ff
+2003b303d0035c03ff
+2003e003ff03ff03ff
+20035503ff03ff02fe
+2103ff03ff03ff03ff
+101f600800c07f7fe0
+110008ffcdffe8fff8
+200273036803ff01f1
+200339034903ff032a
+2001d8029203ff020a
+20028d029d036c027a
+2001e202c703ba0259
+2002a302af0378028e
+200133026502730349
+2001f7021302f201f6
+2000ef0197038803ff
+2001ba01a6024a017e
+20038f03ff03ff03d1
+2003ff03ff035503ea
+20021702e802cc01dc
+20023501fe029d027c
+20024d01a802570186
+210270012c022c0233
+1018600c007fc0ffe0
+110009fff80004ffcd
+2002610042003b011e
+20017a017c000001ce
+2002310055019e0055
+20009d018b0000027e
+200199014300c60265
+2000a600cd023b015d
+20005f00f400ef0164
+20012200e403c701bc
+200173021a01000000
+20027800a8013b01ce
+2000ec000500000221
+2001fe0000003a0053
+20026f013701d8031c
+2002620291025d02df
+200264021300bc0093
+2101b20241007401c4
+101f501000c0c07ee0
+1100230031ffd6ffe6
+200000000000000095
+200033006200c20000
+20000000000000014b
+20010b000000000000
+2000df0000006000f4
+200000000800000000
+200000002500000000
+20000000700000003e
+200000000000000000
+200000000d00c20067
+200000001c00cc0000
+20000000e2000000fb
+200000000000000000
+200000000000000000
+200000000000000000
+210000018401060000
+1018601400511e7220
+11ffc80004ffd00029
+20026e037a0363032e
+2002fd03ea038302ec
+200353038803a40325
+200383031b0398038a
+2002c303ff03ff02a7
+20029d031202a102ed
+2003b3032503fc0395
+20033303ff03a20290
+20030b03ff03f203ff
+2003ff035d02a90243
+2003ff030103ff03ff
+2003d80334032003ff
+20034102c103800387
+2002f003ff03ff0331
+2003c3034d033a03b3
+2103f903ca03ff0353
+101040180240012320
+110039001500000000
+200207024c022101b8
+20028d03bc00da0294
+2002ba00ae00460167
+20028a03ff03ff0299
+2003ff03ff01580199
+2001d00315018b01d9
+2002ce030702cb0180
+20027f0109004a03a4
+20025e01f101f40264
+20037a03330190029d
+20023702de01c502ed
+20010b028b02b900e5
+200210015603010254
+20030b0262030901fc
+2002a30381038602ea
+210368038403da0310
+10104018024001ffe0
+11000dffc800000000
+2003680261016c03dd
+2001d30045024c015b
+20031301c903f7021a
+2001c001f600ed0100
+20016001b601b100e9
+20020503ff03ff0292
+200087039601e801fc
+20024a012701ac0028
+2000d8031d02940267
+20000000b700c10154
+20007d034d026c01a0
+2001fa020800bf01de
+2000be00ff018800ad
+2001ae0299013f0000
+20007d023c010d02b5
+2100f903dc03ff0203
+113000000000000007
+233000000000000000
+10185000017f7f8000
+11002effd1ffdb0022
+200000009d0000000c
+20000000ac014c0000
+20009500ce00080036
+200000000000000000
+20000000d800c3001d
+20000000b500000000
+20010c006c01bf0081
+200000011700e80006
+2000540108013b0000
+200000000000000000
+200085000000000008
+200003000000000000
+20002f018000000109
+20001e011c00000000
+200000000000000003
+210034000000d600b5
+101f6004017f7f7f00
+1100150002000b0001
+2003ff031f03960396
+2002c5036903ff03ff
+2003ff037503ff0305
+2003d303bf03ff03ff
+2003ff03ff03ff03b2
+2002de03c103ff03ff
+2003ff02f503ff03d6
+2002cd0358033103ff
+2003ff032003ff0361
+20035b03e403f303bc
+2003ff035703f70399
+2003ff03ff03f903ff
+2003ff022903ff03ff
+20031c0387039303ff
+2003c6020203fe03ff
+210345038003b203ff
+101f600801817f7fe0
+11003000190011ffec
+200164014a0227019d
+2001f10131012a01e9
+20016c021802e70221
+200189025702f60290
+20010801ad01930145
+2001c7017f01a70266
+200155027b015c0155
+20027401e10140014c
+200274020401c00188
+2000e201d200fa01b8
+2002a401860168023b
+2001a0011d0238025b
+2001dc015b01480142
+200258016e02a50174
+2001b001ee01d1015b
+21023c00fe01ce011b
+1018500c017f81ffe0
+11002a001f0019ffcb
+2000000000008100a3
+200000003b01550072
+200000000000350093
+200000000000000000
+200000000000000000
+20005f00000000002c
+20008300000114005d
+200000000000150037
+20000000170149009e
+20000d016d00000000
+200065015f00290000
+200000007a00810097
+20016c000000000067
+200000000000450181
+200077003100000000
+210088015600cc0147
+101f60100181817ee0
+11000900390029fffa
+20000000000000004c
+20007e000000070026
+20005c0000007400dc
+2000390115008d009a
+200000004b00000068
+200065001e00000000
+20000000a300000000
+200072000000000000
+2000000000004b0000
+200010002d00000000
+2000000042004d002e
+2000fe00f3005b000b
+2000b200e8001a0017
+2000c80000000f00b3
+20005100d300a00000
+21001a000000dd013d
+101f501401ecc15d60
+11ffe40010002a0003
+2000b1006500e200c4
+20011e00c7008e00f1
+200083011700c800d6
+20006b00cc00b600bb
+20009500d2009300d0
+2000e700f001100078
+20008000da00b70068
+2000dc00ee010a007d
+20010c016701640109
+20009e005600d300f1
+2000e400e600ea00eb
+200094009c00940068
+20006c00dc00a200da
+20012200f4007100c3
+2000ac008200e300b4
+21008d00fe00aa0108
+10104018027f01a960
+110005000b00000000
+2000c7017200d90078
+2000000000009a0000
+20005601f000c2003f
+20014e000000000000
+200000000000000000
+20006501bc00000000
+20007c00a300fa0205
+20015b0289026c0000
+2000000001004d007c
+2001d9000000ce0020
+200167000000000068
+20005b00e500980000
+2000c6000000000000
+2000000000004f001c
+2000000000015f00dd
+21011100dd000001ff
+10104018027f01ffe0
+110035002300000000
+20015500000017011c
+20022a03ff03230257
+2003ff026200550137
+2001f102f300b601d5
+2002310384012901d5
+200175000800890376
+200139016c016501ae
+20038b018300b50260
+200241024c01050313
+2000c402d701e000cf
+2000fd00eb0281011f
+20019501d801770104
+2002c6024903690191
+2002ff034803ed025e
+2000a003d501ec0154
+2102a0010d003b0063
+113000000000000000
+233000000000000000
+1018501c0303ffd660
+110015fff3fff8001e
+2000ee024601290108
+2003e200fc00000329
+20004c0291034302ea
+2003ff000400120000
+2000d4011e03ae0000
+2001d800000000014b
+20020f00d9031d033a
+20010900a900000226
+2002a803fa02fd0000
+2000e40098013e0181
+20001f0000022300f9
+20013203a801a10000
+2000e70000035103a1
+200000000000000242
+20008c032f0000013e
+21000002f001a201aa
+1018501c0303ffd67f
+110015fff3fff8001e
+2000ee024601290108
+2003e200fc00000329
+20004c0291034302ea
+2003ff000400120000
+2000d4011e03ae0000
+2001d800000000014b
+20020f00d9031d033a
+20010900a900000226
+2002a803fa02fd0000
+2000e40098013e0181
+20001f0000022300f9
+20013203a801a10000
+2000e70000035103a1
+200000000000000242
+20008c032f0000013e
+21000002f001a201aa
