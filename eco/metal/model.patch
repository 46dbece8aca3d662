Release 1.5 model: a read error forces the next frame's reference off, and the case runs of release 1.5

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -21,6 +21,13 @@
 Errors). A region that took a refused write is dropped from the model's memory, so that
 no later frame can decode it.
 
+In release 1.5 a read error forces the next frame's reference off too. ``Block`` takes the
+bits that force it (``FORCING_RELEASE_15`` by default, ``FORCING_RELEASE_11`` for release
+1.1's rule), and the generator writes ``errors`` by release 1.1's rule and every other
+error run by release 1.5's. A record can also ask for a reset of the block before its
+packet (flag bit 3), which the bench applies once the block is idle, and for its reads to
+be answered at the fabric's least latency of one cycle (flag bit 4).
+
 Stripe dump
 -----------
 
@@ -122,6 +129,13 @@
      - release 1.1 only: frames from 0xC00 of 32 rows, in the case file format with error
        words; a negative error index in the run's code counts back from the frame's last
        write response or read beat
+   * - ``referrors``
+     - release 1.5: the packets, pixels and error responses of ``errors``, by release 1.5's
+       rule. Frame 0xC02 then reads no reference, so its read error is left out
+   * - ``readerror``, ``readwrite``, ``firstbeat``, ``readreset``, ``readbadpacket``
+     - release 1.5: frames from 0xD00, 0xE00, 0xF00, 0x1000 and 0x1100 of 32 rows.
+       ``firstbeat`` has a read error on beat 0 of every slice, so that the frame's first
+       beat at the pins carries one
 
 A frame whose packet is rejected has flags 0. A frame cut by a reset has bits 0 and 1
 as the block applied them and bit 2 clear. Every unchecked frame has zeros in its
diff -ruN a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -8,12 +8,16 @@
 READ_ERROR = 2
 WRITE_BURST_WORDS = 16
 
+# Error bits that force the next frame's reference off
+FORCING_RELEASE_11 = WRITE_ERROR
+FORCING_RELEASE_15 = WRITE_ERROR | READ_ERROR
+
 
 class FrameRecord:
     """What the blender sends for one frame: a packet and pixels on every stream."""
 
     def __init__(self, style, seed, rows, header, packet, sofs=None, reset_point=0,
-                 damage=None, errors=()):
+                 damage=None, errors=(), reset_before=False, least_latency=False):
         self.style = style
         self.seed = seed & bm.MASK32
         self.rows = rows
@@ -23,6 +27,8 @@
         self.reset_point = reset_point
         self.damage = damage
         self.errors = list(errors)
+        self.reset_before = reset_before
+        self.least_latency = least_latency
 
     def packet_words(self):
         return [(sof << 14) | word for word, sof in zip(self.packet, self.sofs)]
@@ -106,17 +112,26 @@
         self.words_taken = None
         self.status = 0
         self.errors = []
+        self.dropped = []
 
     @property
     def flags(self):
         return int(self.accepted) | int(self.reference) << 1 | int(self.checked) << 2
 
 
+# Bench controls in the flags: a reset before the packet, and reads answered at the
+# fabric's least latency
+RESET_BEFORE_FLAG = 1 << 3
+LEAST_LATENCY_FLAG = 1 << 4
+
+
 class Block:
     """The whole block across frames: parser, index, buffers, slices."""
 
-    def __init__(self, segments=32):
+    def __init__(self, segments=32, forcing=FORCING_RELEASE_15, drop_unread=False):
         self.segments = segments
+        self.forcing = forcing
+        self.drop_unread = drop_unread
         self.index = bm.TileIndex()
         self.memory = {}
         self.reset()
@@ -129,6 +144,8 @@
 
     def run(self, record):
         result = FrameResult()
+        if record.reset_before:
+            self.reset()
         if record.damage is not None and record.reset_point:
             raise ValueError("read damage in a frame cut by a reset")
         packet, reason = bm.check_packet(record.packet, record.sofs, self.segments)
@@ -146,14 +163,15 @@
         if packet.frame != record.header & 0x3FFF:
             raise ValueError("header word differs from the packet's frame number")
 
-        # Apply: reference only after a completed frame of the same height whose writes
-        # all came back OKAY. The status carries the errors since the last one.
+        # Apply: reference only after a completed frame of the same height with none of
+        # the forcing error bits up (write errors in release 1.1, read errors too in
+        # release 1.5). The status carries the errors since the last one.
         result.accepted = True
         result.packet = packet
         result.status = self.error_bits
         result.reference = (packet.reference and self.last is not None
                             and self.last["rows"] == packet.rows
-                            and not self.error_bits & WRITE_ERROR)
+                            and not self.error_bits & self.forcing)
         self.error_bits = 0
         result.buffer = self.applied % 2
         self.applied += 1
@@ -241,6 +259,9 @@
         placed = []
         for error in record.errors:
             stream = error.slice_number
+            if error.read and not result.reference and self.drop_unread:
+                result.dropped.append(error)
+                continue
             if error.read:
                 if not result.reference:
                     raise ValueError(f"{error}: the frame reads no reference")
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,8 +10,9 @@
 sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 
 from model import billow_model as bm  # noqa: E402
-from model.block import (DECERR, EXOKAY, SLVERR, Block, ErrorResponse,  # noqa: E402
-                         FrameRecord, ReadDamage)
+from model.block import (DECERR, EXOKAY, FORCING_RELEASE_11, FORCING_RELEASE_15,  # noqa: E402
+                         LEAST_LATENCY_FLAG, RESET_BEFORE_FLAG, SLVERR, Block, ErrorResponse, FrameRecord,
+                         ReadDamage)
 
 
 
@@ -32,22 +33,29 @@
                            "tests", "cases")
 HEADER_LINE = "// Generated by model/gen_cases.py. Do not edit."
 ERROR_HEADER_LINE = "// Generated by model/gen_cases.py of release 1.1. Do not edit."
+METAL_HEADER_LINE = "// Generated by model/gen_cases.py of release 1.5. Do not edit."
 
 
 class Case:
     """Builds the records of one run and feeds them to a fresh block."""
 
-    def __init__(self, name, first_frame, error_words=False):
+    def __init__(self, name, first_frame, error_words=False, forcing=FORCING_RELEASE_11,
+                 stimulus=None):
         self.name = name
+        self.stimulus = stimulus or name
         self.frame = first_frame
         self.error_words = error_words
-        self.block = Block(SEGMENTS)
+        self.forcing = forcing
+
+        # Release 1.5 reads no reference after a read error, so a read error that the
+        # stimulus places in such a frame has no beat to go on and is left out
+        self.block = Block(SEGMENTS, forcing, drop_unread=forcing == FORCING_RELEASE_15)
         self.records = []
         self.results = []
 
     def tables(self, dark=False):
         """Noise tables of the current frame. With dark set, some plane has T = 0 at k = 0."""
-        seed = bm.mix(self.frame * 0x9E3779B1 ^ len(self.name))
+        seed = bm.mix(self.frame * 0x9E3779B1 ^ len(self.stimulus))
         while True:
             tables = bm.noise_tables(seed, SEGMENTS)
             if not dark or min(table[0] for table in tables) == 0:
@@ -58,11 +66,12 @@
         return bm.build_packet(self.frame, tile_rows, budget, qstart, reference, bases,
                                tables if tables is not None else self.tables(), word4)
 
-    def add(self, style, seed, rows, packet, sofs=None, reset_point=0, damage=None, errors=()):
+    def add(self, style, seed, rows, packet, sofs=None, reset_point=0, damage=None, errors=(),
+            reset_before=False, least_latency=False):
         if errors and not self.error_words:
             raise ValueError(f"{self.name}: error responses need the release 1.1 case file")
         record = FrameRecord(style, seed, rows, self.frame, packet, sofs, reset_point, damage,
-                             errors)
+                             errors, reset_before, least_latency)
         result = self.block.run(record)
         self.records.append(record)
         self.results.append(result)
@@ -75,14 +84,17 @@
         if self.error_words and result.accepted:
             print(f"  {self.name} frame {record.header}: status {result.status:02b}, "
                   f"errors: {', '.join(map(str, result.errors)) or 'none'}", flush=True)
+        for error in result.dropped:
+            print(f"  {self.name} frame {record.header}: {error} left out, "
+                  f"the frame reads no reference", flush=True)
         return result
 
     def add_frame(self, style, seed, rows, budget, qstart, reference, reset_point=0, dark=False,
-                  damage=None, errors=()):
+                  damage=None, errors=(), reset_before=False, least_latency=False):
         packet = self.packet(rows // bm.TILE_HEIGHT, budget, qstart, reference,
                              self.tables(dark))
         return self.add(style, seed, rows, packet, reset_point=reset_point, damage=damage,
-                        errors=errors)
+                        errors=errors, reset_before=reset_before, least_latency=least_latency)
 
     def write(self, folder):
         magic = bm.CASE_MAGIC_ERRORS if self.error_words else bm.CASE_MAGIC
@@ -90,6 +102,10 @@
         for record, result in zip(self.records, self.results):
             packet = record.packet_words()
             flags = result.flags | record.style << 8 | record.damage_flags()
+            if record.reset_before:
+                flags |= RESET_BEFORE_FLAG
+            if record.least_latency:
+                flags |= LEAST_LATENCY_FLAG
             words += [flags, record.seed, record.rows, record.header, record.reset_point,
                       len(packet)]
             words += packet
@@ -100,7 +116,10 @@
                 words += [error.word() for error in result.errors]
         path = os.path.join(folder, f"{self.name}.hex")
         with open(path, "w") as out:
-            out.write((ERROR_HEADER_LINE if self.error_words else HEADER_LINE) + "\n")
+            if self.forcing == FORCING_RELEASE_15:
+                out.write(METAL_HEADER_LINE + "\n")
+            else:
+                out.write((ERROR_HEADER_LINE if self.error_words else HEADER_LINE) + "\n")
             for word in words:
                 out.write(f"{word & bm.MASK32:08x}\n")
         return path, len(words)
@@ -296,22 +315,24 @@
     return case
 
 
-def errors():
-    """Error responses on writes and reads, the forced-off reference, a reset and a rejected
-    packet while the status bits are up."""
-    case = Case("errors", 0xC00, error_words=True)
+def write_error(slice_number, index, response):
+    return ErrorResponse(False, slice_number, index, response)
 
-    def write(slice_number, index, response):
-        return ErrorResponse(False, slice_number, index, response)
 
-    def read(slice_number, index, response):
-        return ErrorResponse(True, slice_number, index, response)
+def read_error(slice_number, index, response):
+    return ErrorResponse(True, slice_number, index, response)
 
+
+def error_frames(case):
+    """Error responses on writes and reads, the forced-off reference, a reset and a rejected
+    packet while the status bits are up."""
     case.add_frame(bm.STYLE_BANDED, 0xC000, 32, 300, 6, False)
     case.add_frame(bm.STYLE_BANDED, 0xC001, 32, 300, 6, True,
-                   errors=[read(1, 0, EXOKAY), read(2, -1, SLVERR), read(3, 500, DECERR)])
+                   errors=[read_error(1, 0, EXOKAY), read_error(2, -1, SLVERR),
+                           read_error(3, 500, DECERR)])
     case.add_frame(bm.STYLE_BANDED, 0xC002, 32, 300, 6, True,
-                   errors=[write(0, 0, EXOKAY), write(3, -1, DECERR), read(1, 700, SLVERR)])
+                   errors=[write_error(0, 0, EXOKAY), write_error(3, -1, DECERR),
+                           read_error(1, 700, SLVERR)])
 
     # Both bits stay up across a rejected packet
     packet = case.packet(1, 300, 6, True)
@@ -321,28 +342,124 @@
     # The write errors force the reference off once, and the next frame reads again
     case.add_frame(bm.STYLE_BANDED, 0xC004, 32, 300, 6, True)
     case.add_frame(bm.STYLE_SMOOTH, 0xC005, 32, 300, 6, True,
-                   errors=[write(2, 50, SLVERR), write(2, 51, SLVERR)])
+                   errors=[write_error(2, 50, SLVERR), write_error(2, 51, SLVERR)])
     case.add_frame(bm.STYLE_BANDED, 0xC006, 32, 300, 6, True)
 
     # Errors early in a frame that a reset cuts, which the next status must not show
     case.add_frame(bm.STYLE_BANDED, 0xC007, 32, 300, 6, True, reset_point=20_000,
-                   errors=[read(1, 3, EXOKAY), write(2, 2, SLVERR)])
+                   errors=[read_error(1, 3, EXOKAY), write_error(2, 2, SLVERR)])
 
     # A write error in the last frame stays visible at the end of the run
     case.add_frame(bm.STYLE_BANDED, 0xC008, 32, 300, 6, True,
-                   errors=[write(0, 100, DECERR), write(1, -1, EXOKAY)])
+                   errors=[write_error(0, 100, DECERR), write_error(1, -1, EXOKAY)])
+    return case
+
 
-    expected = [(True, False, True, 0), (True, True, True, 0), (True, True, True, 2),
-                (False, False, False, 0), (True, False, True, 3), (True, True, True, 0),
-                (True, False, True, 1), (True, True, False, 0), (True, False, True, 0)]
-    if [(r.accepted, r.reference, r.checked, r.status) for r in case.results] != expected:
-        raise AssertionError("errors: flags or statuses differ from the plan")
+def check_plan(case, expected):
+    found = [(r.accepted, r.reference, r.checked, r.status) for r in case.results]
+    if found != expected:
+        raise AssertionError(f"{case.name}: flags or statuses differ from the plan: {found}")
     return case
 
 
+def errors():
+    case = error_frames(Case("errors", 0xC00, error_words=True))
+    return check_plan(case, [
+        (True, False, True, 0), (True, True, True, 0), (True, True, True, 2),
+        (False, False, False, 0), (True, False, True, 3), (True, True, True, 0),
+        (True, False, True, 1), (True, True, False, 0), (True, False, True, 0)])
+
+
+# Release 1.5: a read error forces the next frame's reference off as a write error does
+
+def metal_case(name, first_frame, stimulus=None):
+    return Case(name, first_frame, error_words=True, forcing=FORCING_RELEASE_15,
+                stimulus=stimulus)
+
+
+def referrors():
+    """The stimulus of errors.hex. Frame 0xC02 now reads nothing, so its read error goes."""
+    case = error_frames(metal_case("referrors", 0xC00, stimulus="errors"))
+    if [len(r.dropped) for r in case.results] != [0, 0, 1, 0, 0, 0, 0, 0, 0]:
+        raise AssertionError("referrors: a read error other than frame 0xC02's was left out")
+    return check_plan(case, [
+        (True, False, True, 0), (True, True, True, 0), (True, False, True, 2),
+        (False, False, False, 0), (True, False, True, 1), (True, True, True, 0),
+        (True, False, True, 1), (True, True, False, 0), (True, False, True, 0)])
+
+
+def readerror():
+    case = metal_case("readerror", 0xD00)
+    case.add_frame(bm.STYLE_BANDED, 0xD000, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0xD001, 32, 300, 6, True,
+                   errors=[read_error(2, 40, SLVERR)])
+    case.add_frame(bm.STYLE_SMOOTH, 0xD002, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_BANDED, 0xD003, 32, 300, 6, True)
+    return check_plan(case, [(True, False, True, 0), (True, True, True, 0),
+                             (True, False, True, 2), (True, True, True, 0)])
+
+
+def readwrite():
+    case = metal_case("readwrite", 0xE00)
+    case.add_frame(bm.STYLE_BANDED, 0xE000, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0xE001, 32, 300, 6, True,
+                   errors=[read_error(0, 10, DECERR), write_error(0, 3, SLVERR),
+                           read_error(3, -1, EXOKAY)])
+    case.add_frame(bm.STYLE_BANDED, 0xE002, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_SMOOTH, 0xE003, 32, 300, 6, True)
+    return check_plan(case, [(True, False, True, 0), (True, True, True, 0),
+                             (True, False, True, 3), (True, True, True, 0)])
+
+
+def firstbeat():
+    """Read errors on beat 0 of every slice, so that the frame's first beat at the pins
+    carries one, whichever slice the fabric serves first, with the frame's reads answered
+    at the fabric's least latency."""
+    case = metal_case("firstbeat", 0xF00)
+    case.add_frame(bm.STYLE_BANDED, 0xF000, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0xF001, 32, 300, 6, True, least_latency=True,
+                   errors=[read_error(s, 0, SLVERR) for s in range(bm.SLICES)])
+    case.add_frame(bm.STYLE_BANDED, 0xF002, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_BANDED, 0xF003, 32, 300, 6, True)
+    return check_plan(case, [(True, False, True, 0), (True, True, True, 0),
+                             (True, False, True, 2), (True, True, True, 0)])
+
+
+def readreset():
+    """A read error, then a reset between frames, and one in mid-frame after the error."""
+    case = metal_case("readreset", 0x1000)
+    case.add_frame(bm.STYLE_BANDED, 0x1000, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0x1001, 32, 300, 6, True,
+                   errors=[read_error(1, 20, SLVERR)])
+    case.add_frame(bm.STYLE_BANDED, 0x1002, 32, 300, 6, True, reset_before=True)
+    case.add_frame(bm.STYLE_SMOOTH, 0x1003, 32, 300, 6, True, reset_point=30_000,
+                   errors=[read_error(3, 5, DECERR)])
+    case.add_frame(bm.STYLE_BANDED, 0x1004, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_BANDED, 0x1005, 32, 300, 6, True)
+    return check_plan(case, [(True, False, True, 0), (True, True, True, 0),
+                             (True, False, True, 0), (True, True, False, 0),
+                             (True, False, True, 0), (True, True, True, 0)])
+
+
+def readbadpacket():
+    case = metal_case("readbadpacket", 0x1100)
+    case.add_frame(bm.STYLE_BANDED, 0x1100, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0x1101, 32, 300, 6, True,
+                   errors=[read_error(0, -1, DECERR)])
+    packet = case.packet(1, 300, 6, True)
+    packet[-1] = (packet[-1] + 1) & 0x3FFF
+    case.add(bm.STYLE_BANDED, 0x1100 + case.frame, 1, packet)
+    case.add_frame(bm.STYLE_BANDED, 0x1103, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_BANDED, 0x1104, 32, 300, 6, True)
+    return check_plan(case, [(True, False, True, 0), (True, True, True, 0),
+                             (False, False, False, 0), (True, False, True, 2),
+                             (True, True, True, 0)])
+
+
 RUNS = (workload, tails, latency, height, midreset, badpackets, dense, backpressure, firstcycle,
         corrupt, stalls, errors)
-RUN_NAMES = [run.__name__ for run in RUNS]
+METAL_RUNS = (referrors, readerror, readwrite, firstbeat, readreset, readbadpacket)
+RUN_NAMES = [run.__name__ for run in RUNS + METAL_RUNS]
 
 
 def main():
@@ -355,7 +472,7 @@
     names = args.run or RUN_NAMES
     os.makedirs(args.out, exist_ok=True)
     start = time.perf_counter()
-    for run in RUNS:
+    for run in RUNS + METAL_RUNS:
         if run.__name__ not in names:
             continue
         print(f"case {run.__name__}", flush=True)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,8 +12,8 @@
 
 from model import billow_model as bm  # noqa: E402
 from model import gen_cases  # noqa: E402
-from model.block import (DECERR, EXOKAY, SLVERR, Block, ErrorResponse,  # noqa: E402
-                         FrameRecord)
+from model.block import (DECERR, EXOKAY, FORCING_RELEASE_11, SLVERR, Block,  # noqa: E402
+                         ErrorResponse, FrameRecord)
 
 BASES = (0x12_3456_7000, 0xA9_8765_4000)
 
@@ -392,12 +392,13 @@
 
 # Frame sequence
 
-def record(frame, rows, reference, seed, reset_point=0, errors=(), **changes):
+def record(frame, rows, reference, seed, reset_point=0, errors=(), reset_before=False,
+           **changes):
     tables = bm.noise_tables(frame)
     packet = bm.build_packet(frame, changes.get("tile_rows", rows // 32), 300, 6, reference,
                              BASES, tables, changes.get("word4"))
     return FrameRecord(bm.STYLE_SMOOTH, seed, rows, frame, packet, reset_point=reset_point,
-                       errors=errors)
+                       errors=errors, reset_before=reset_before)
 
 
 def test_frame_sequence():
@@ -453,8 +454,8 @@
 
 
 def test_read_error_is_reported_and_changes_nothing_else():
-    block = Block()
-    clean = Block()
+    block = Block(forcing=FORCING_RELEASE_11)
+    clean = Block(forcing=FORCING_RELEASE_11)
     block.run(record(1, 32, False, 20))
     clean.run(record(1, 32, False, 20))
     errors = [read_error(0, 0, EXOKAY), read_error(3, 17, DECERR)]
@@ -470,6 +471,50 @@
     assert (fourth.status, fourth.reference) == (0, True)
 
 
+def test_read_error_forces_the_next_reference_off():
+    block = Block()
+    block.run(record(1, 32, False, 80))
+    second = block.run(record(2, 32, True, 81, errors=[read_error(2, 40)]))
+    assert (second.status, second.reference) == (0, True)
+
+    third = block.run(record(3, 32, True, 82))
+    assert (third.accepted, third.status, third.reference, third.checked) == (True, 0b10, False,
+                                                                             True)
+    assert third.output_counts == [0] * 4
+
+    fourth = block.run(record(4, 32, True, 83))
+    assert (fourth.status, fourth.reference) == (0, True)
+    assert fourth.output_hashes[2] == bm.hash_pixels(third.codes[2].pixels)
+
+
+def test_read_error_and_rejected_packet_or_reset():
+    block = Block()
+    block.run(record(1, 32, False, 90))
+    block.run(record(2, 32, True, 91, errors=[read_error(0, 7)]))
+    rejected = block.run(record(3, 1, True, 92, tile_rows=0))
+    assert not rejected.accepted and rejected.status == 0
+    forced = block.run(record(4, 32, True, 93))
+    assert (forced.status, forced.reference) == (0b10, False)
+
+    block.run(record(5, 32, True, 94, errors=[read_error(1, 3)]))
+    after = block.run(record(6, 32, True, 95, reset_before=True))
+    assert (after.status, after.reference, after.checked) == (0, False, True)
+    again = block.run(record(7, 32, True, 96))
+    assert (again.status, again.reference) == (0, True)
+
+
+def test_read_error_without_reads_is_left_out():
+    block = Block(drop_unread=True)
+    block.run(record(1, 32, False, 100))
+    block.run(record(2, 32, True, 101, errors=[read_error(3, 9)]))
+    forced = block.run(record(3, 32, True, 102, errors=[read_error(1, 0), write_error(0, 0)]))
+    assert forced.reference is False
+    assert [str(e) for e in forced.dropped] == ["SLVERR on slice 1 read beat 0"]
+    assert [str(e) for e in forced.errors] == ["SLVERR on slice 0 write response 0"]
+    with pytest.raises(ValueError):
+        Block().run(record(1, 32, True, 103, errors=[read_error(1, 0)]))
+
+
 def test_last_read_beat_and_write_burst():
     block = Block()
     first = block.run(record(1, 32, False, 30, errors=[write_error(1, -1)]))
@@ -539,7 +584,7 @@
 
 
 def test_generated_case_files_are_current(tmp_path):
-    names = ["firstcycle", "backpressure", "errors"]
+    names = ["firstcycle", "backpressure", "errors"] + [run.__name__ for run in gen_cases.METAL_RUNS]
     for name in names:
         case = getattr(gen_cases, name)()
         path, _ = case.write(tmp_path)
@@ -607,6 +652,36 @@
     assert all(r[6 + 4] & 0x10 and not r[0] & 2 for r in forced)
 
 
+def test_referrors_case_keeps_the_stimulus():
+    old = parse_case(os.path.join(ROOT, "tests", "cases", "errors.hex"))
+    new = parse_case(os.path.join(ROOT, "tests", "cases", "referrors.hex"))
+    with open(os.path.join(ROOT, "tests", "cases", "referrors.hex")) as file:
+        assert "release 1.5" in file.readline()
+    assert len(old) == len(new)
+    for before, after in zip(old, new):
+        length = before[5]
+        assert before[0] >> 8 == after[0] >> 8 and before[1:6 + length] == after[1:6 + length]
+    statuses = [r[22 + r[5]] for r in new]
+    assert statuses == [0, 0, 0b10, 0, 0b01, 0, 0b01, 0, 0]
+    references = [r[0] >> 1 & 1 for r in new]
+    assert references == [0, 1, 0, 0, 0, 1, 0, 1, 0]
+    # Frame 0xC02 has no reference, so its read error has no beat
+    assert [r[23 + r[5]] for r in new] == [0, 3, 2, 0, 0, 2, 0, 2, 2]
+
+
+def test_metal_case_statuses():
+    # Every frame after one with a read error is applied without reference
+    for name in [run.__name__ for run in gen_cases.METAL_RUNS]:
+        records = parse_case(os.path.join(ROOT, "tests", "cases", name + ".hex"))
+        previous_read_error = False
+        for r in records:
+            if not r[0] & 1:
+                continue
+            if previous_read_error and not r[0] & 8:
+                assert r[22 + r[5]] & 0b10 and not r[0] & 2, name
+            previous_read_error = any(w >> 2 & 1 for w in r[24 + r[5]:]) and bool(r[0] & 4)
+
+
 def test_tails_case_counts_are_odd():
     records = parse_case(os.path.join(ROOT, "tests", "cases", "tails.hex"))
     assert len(records) == 3
