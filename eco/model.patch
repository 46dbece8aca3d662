Release 1.1 model: error responses, the error status and the forced-off reference

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,6 +14,13 @@
 reference is decoded from the words that the previous frame left in the model's
 memory and compared with that frame's reconstruction.
 
+In release 1.1 a frame record can also list the fabric's error responses, each on one
+write response or read beat of one slice. ``block.py`` then gives every applied packet
+the ``bl_stat_err`` value that comes with its status, forces the reference off after a
+frame with a write error, and clears both bits at a reset (interface document, section
+Errors). A region that took a refused write is dropped from the model's memory, so that
+no later frame can decode it.
+
 Stripe dump
 -----------
 
@@ -70,9 +77,19 @@
 ----------
 
 ``python3 model/gen_cases.py`` writes every case file of the verification plan into
-``tests/cases/`` in about 25 s. The generator is deterministic, so you must rerun it
-after any change to the model and commit the files it writes. Within the plan's rules
-it makes these choices:
+``tests/cases/`` beside the model in about 35 s. The generator is deterministic, so you
+must rerun it after any change to the model and commit the files it writes. Two options
+narrow it down:
+
+.. code-block:: text
+
+   python3 model/gen_cases.py [--run NAME] [--out DIR]
+
+``--run`` writes only the named run's file and can be repeated. ``--out`` writes into
+``DIR`` instead. The release 1.1 copy of the model lives under ``build/``, so its
+``errors`` case is written into the repository's ``tests/cases/`` with both options.
+
+Within the plan's rules the generator makes these choices:
 
 .. list-table::
    :header-rows: 1
@@ -101,6 +118,10 @@
    * - ``badpackets``
      - valid frames of 32 rows between the broken packets, then a flat frame whose
        pixels all equal the sync word, then one frame that outputs it
+   * - ``errors``
+     - release 1.1 only: frames from 0xC00 of 32 rows, in the case file format with error
+       words; a negative error index in the run's code counts back from the frame's last
+       write response or read beat
 
 A frame whose packet is rejected has flags 0. A frame cut by a reset has bits 0 and 1
 as the block applied them and bit 2 clear. Every unchecked frame has zeros in its
@@ -109,8 +130,10 @@
 Tests
 -----
 
-``python3 -m pytest tests/test_model.py`` runs in about 10 s. It compares the encoder
+``python3 -m pytest tests/test_model.py`` runs in about 20 s. It compares the encoder
 and decoder with a slow reading of the specification written bit by bit, checks round
 trips, the error bound, the tile budget, the widths and segment sizes, the packet
 checks, the index map, hand-computed hashes and the frame sequence, and checks that
-the case files match what the generator writes now.
+the case files match what the generator writes now. In release 1.1 it also checks the
+error status of each applied packet, the forced-off reference, the bits kept across a
+rejected packet and cleared by a reset, and the error words of ``errors.hex``.
diff -ruN a/model/billow_model.py b/model/billow_model.py
--- a/model/billow_model.py
+++ b/model/billow_model.py
@@ -17,6 +17,7 @@
 SYNC_WORD = 0x2D4B
 HASH_INIT = 0x811C9DC5
 CASE_MAGIC = 0xB1110001
+CASE_MAGIC_ERRORS = 0xB1110002
 BUFFER_BYTES = 44_040_192
 REGION_BYTES = 11_010_048
 ADDRESS_SPACE = 1 << 40
diff -ruN a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -2,12 +2,18 @@
 
 from . import billow_model as bm
 
+OKAY, EXOKAY, SLVERR, DECERR = range(4)
+RESPONSE_NAMES = ("OKAY", "EXOKAY", "SLVERR", "DECERR")
+WRITE_ERROR = 1
+READ_ERROR = 2
+WRITE_BURST_WORDS = 16
+
 
 class FrameRecord:
     """What the blender sends for one frame: a packet and pixels on every stream."""
 
     def __init__(self, style, seed, rows, header, packet, sofs=None, reset_point=0,
-                 damage=None):
+                 damage=None, errors=()):
         self.style = style
         self.seed = seed & bm.MASK32
         self.rows = rows
@@ -16,6 +22,7 @@
         self.sofs = list(sofs) if sofs is not None else [1] + [0] * (len(packet) - 1)
         self.reset_point = reset_point
         self.damage = damage
+        self.errors = list(errors)
 
     def packet_words(self):
         return [(sof << 14) | word for word, sof in zip(self.packet, self.sofs)]
@@ -46,6 +53,43 @@
         return list(words[:first]) + [fill] * max(0, len(words) - first)
 
 
+class ErrorResponse:
+    """A response other than OKAY from the fabric: on the slice's write response `index`
+    (its write burst of that number in the frame) or on its read beat `index` (the beat
+    at byte offset 16 * index of its region). A negative index counts from the frame's
+    last response or beat."""
+
+    def __init__(self, read, slice_number, index, response):
+        if response not in (EXOKAY, SLVERR, DECERR) or not 0 <= slice_number < bm.SLICES:
+            raise ValueError("error response fields out of range")
+        self.read = bool(read)
+        self.slice_number = slice_number
+        self.index = index
+        self.response = response
+
+    @property
+    def bit(self):
+        return READ_ERROR if self.read else WRITE_ERROR
+
+    def word(self):
+        """Case file word: index in bits 31:8, slice in 5:4, read in 2, response in 1:0."""
+        if not 0 <= self.index < 1 << 24:
+            raise ValueError("error response index not resolved")
+        return self.index << 8 | self.slice_number << 4 | int(self.read) << 2 | self.response
+
+    def resolved(self, count):
+        """The same response with its index counted from the start, of `count` in all."""
+        index = self.index + count if self.index < 0 else self.index
+        if not 0 <= index < count:
+            raise ValueError(f"{self} lies beyond the {count} of the frame")
+        return ErrorResponse(self.read, self.slice_number, index, self.response)
+
+    def __str__(self):
+        kind = "read beat" if self.read else "write response"
+        return (f"{RESPONSE_NAMES[self.response]} on slice {self.slice_number} "
+                f"{kind} {self.index}")
+
+
 class FrameResult:
     def __init__(self):
         self.accepted = False
@@ -60,6 +104,8 @@
         self.codes = None
         self.packet = None
         self.words_taken = None
+        self.status = 0
+        self.errors = []
 
     @property
     def flags(self):
@@ -79,6 +125,7 @@
         """Reset of the block alone. The index and the fabric memory keep their contents."""
         self.applied = 0
         self.last = None
+        self.error_bits = 0
 
     def run(self, record):
         result = FrameResult()
@@ -86,8 +133,10 @@
             raise ValueError("read damage in a frame cut by a reset")
         packet, reason = bm.check_packet(record.packet, record.sofs, self.segments)
 
-        # Rejected packet: nothing changes
+        # Rejected packet: nothing changes, the error bits included
         if packet is None:
+            if record.errors:
+                raise ValueError("error responses in a frame whose packet is rejected")
             result.reason = reason
             if record.reset_point:
                 self.reset()
@@ -97,11 +146,15 @@
         if packet.frame != record.header & 0x3FFF:
             raise ValueError("header word differs from the packet's frame number")
 
-        # Apply: reference only after a completed frame of the same height
+        # Apply: reference only after a completed frame of the same height whose writes
+        # all came back OKAY. The status carries the errors since the last one.
         result.accepted = True
         result.packet = packet
+        result.status = self.error_bits
         result.reference = (packet.reference and self.last is not None
-                            and self.last["rows"] == packet.rows)
+                            and self.last["rows"] == packet.rows
+                            and not self.error_bits & WRITE_ERROR)
+        self.error_bits = 0
         result.buffer = self.applied % 2
         self.applied += 1
 
@@ -144,6 +197,8 @@
                     raise AssertionError(f"stream {stream}: decoded reference differs")
                 outputs.append([p for row in recon for p in row])
 
+        result.errors = self.place_errors(record, result)
+
         # Reset point: the frame is cut and the block restarts. Its index writes are
         # left out because every entry they touch is rewritten before a frame reads it.
         if record.reset_point:
@@ -152,12 +207,20 @@
             self.reset()
             return result
 
-        # Completed frame
+        # Completed frame. A region with a refused write is dropped from the memory,
+        # because no later frame may read it.
         write_base = packet.bases[result.buffer]
+        refused = {e.slice_number for e in result.errors if not e.read}
         for stream, code in enumerate(codes):
             for tile_row, column, size, q in code.index_writes:
                 self.index.write(stream, tile_row, column, size, q)
-            self.memory[write_base + stream * bm.REGION_BYTES] = list(code.words)
+            address = write_base + stream * bm.REGION_BYTES
+            if stream in refused:
+                self.memory.pop(address, None)
+            else:
+                self.memory[address] = list(code.words)
+        for error in result.errors:
+            self.error_bits |= error.bit
         result.checked = True
         result.word_counts = [len(code.words) for code in codes]
         result.word_hashes = [bm.hash_words(code.words) for code in codes]
@@ -172,3 +235,23 @@
             "word_counts": result.word_counts,
         }
         return result
+
+    def place_errors(self, record, result):
+        """Resolve the record's error responses against the frame's bursts and beats."""
+        placed = []
+        for error in record.errors:
+            stream = error.slice_number
+            if error.read:
+                if not result.reference:
+                    raise ValueError(f"{error}: the frame reads no reference")
+                if record.damage is not None and record.damage.slices >> stream & 1:
+                    raise ValueError(f"{error}: the slice's read data is damaged")
+                count = (self.last["word_counts"][stream] + 1) // 2
+            else:
+                words = len(result.codes[stream].words)
+                count = -(-words // WRITE_BURST_WORDS)
+            placed.append(error.resolved(count))
+        points = [(e.read, e.slice_number, e.index) for e in placed]
+        if len(set(points)) != len(points):
+            raise ValueError("two error responses on one burst or beat")
+        return placed
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Case file generator"""
 
+import argparse
 import os
 import re
 import sys
@@ -9,7 +10,8 @@
 sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 
 from model import billow_model as bm  # noqa: E402
-from model.block import Block, FrameRecord, ReadDamage  # noqa: E402
+from model.block import (DECERR, EXOKAY, SLVERR, Block, ErrorResponse,  # noqa: E402
+                         FrameRecord, ReadDamage)
 
 
 
@@ -29,14 +31,16 @@
 CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "tests", "cases")
 HEADER_LINE = "// Generated by model/gen_cases.py. Do not edit."
+ERROR_HEADER_LINE = "// Generated by model/gen_cases.py of release 1.1. Do not edit."
 
 
 class Case:
     """Builds the records of one run and feeds them to a fresh block."""
 
-    def __init__(self, name, first_frame):
+    def __init__(self, name, first_frame, error_words=False):
         self.name = name
         self.frame = first_frame
+        self.error_words = error_words
         self.block = Block(SEGMENTS)
         self.records = []
         self.results = []
@@ -54,8 +58,11 @@
         return bm.build_packet(self.frame, tile_rows, budget, qstart, reference, bases,
                                tables if tables is not None else self.tables(), word4)
 
-    def add(self, style, seed, rows, packet, sofs=None, reset_point=0, damage=None):
-        record = FrameRecord(style, seed, rows, self.frame, packet, sofs, reset_point, damage)
+    def add(self, style, seed, rows, packet, sofs=None, reset_point=0, damage=None, errors=()):
+        if errors and not self.error_words:
+            raise ValueError(f"{self.name}: error responses need the release 1.1 case file")
+        record = FrameRecord(style, seed, rows, self.frame, packet, sofs, reset_point, damage,
+                             errors)
         result = self.block.run(record)
         self.records.append(record)
         self.results.append(result)
@@ -65,16 +72,21 @@
                  else f"words {result.word_counts}")
         print(f"  {self.name} frame {record.header}: {rows} rows, "
               f"ref {int(result.reference)}, {state}", flush=True)
+        if self.error_words and result.accepted:
+            print(f"  {self.name} frame {record.header}: status {result.status:02b}, "
+                  f"errors: {', '.join(map(str, result.errors)) or 'none'}", flush=True)
         return result
 
     def add_frame(self, style, seed, rows, budget, qstart, reference, reset_point=0, dark=False,
-                  damage=None):
+                  damage=None, errors=()):
         packet = self.packet(rows // bm.TILE_HEIGHT, budget, qstart, reference,
                              self.tables(dark))
-        return self.add(style, seed, rows, packet, reset_point=reset_point, damage=damage)
+        return self.add(style, seed, rows, packet, reset_point=reset_point, damage=damage,
+                        errors=errors)
 
     def write(self, folder):
-        words = [bm.CASE_MAGIC, len(self.records), SEGMENTS]
+        magic = bm.CASE_MAGIC_ERRORS if self.error_words else bm.CASE_MAGIC
+        words = [magic, len(self.records), SEGMENTS]
         for record, result in zip(self.records, self.results):
             packet = record.packet_words()
             flags = result.flags | record.style << 8 | record.damage_flags()
@@ -83,9 +95,12 @@
             words += packet
             words += result.output_counts + result.output_hashes
             words += result.word_counts + result.word_hashes
+            if self.error_words:
+                words += [result.status, len(result.errors)]
+                words += [error.word() for error in result.errors]
         path = os.path.join(folder, f"{self.name}.hex")
         with open(path, "w") as out:
-            out.write(HEADER_LINE + "\n")
+            out.write((ERROR_HEADER_LINE if self.error_words else HEADER_LINE) + "\n")
             for word in words:
                 out.write(f"{word & bm.MASK32:08x}\n")
         return path, len(words)
@@ -281,18 +296,71 @@
     return case
 
 
+def errors():
+    """Error responses on writes and reads, the forced-off reference, a reset and a rejected
+    packet while the status bits are up."""
+    case = Case("errors", 0xC00, error_words=True)
+
+    def write(slice_number, index, response):
+        return ErrorResponse(False, slice_number, index, response)
+
+    def read(slice_number, index, response):
+        return ErrorResponse(True, slice_number, index, response)
+
+    case.add_frame(bm.STYLE_BANDED, 0xC000, 32, 300, 6, False)
+    case.add_frame(bm.STYLE_BANDED, 0xC001, 32, 300, 6, True,
+                   errors=[read(1, 0, EXOKAY), read(2, -1, SLVERR), read(3, 500, DECERR)])
+    case.add_frame(bm.STYLE_BANDED, 0xC002, 32, 300, 6, True,
+                   errors=[write(0, 0, EXOKAY), write(3, -1, DECERR), read(1, 700, SLVERR)])
+
+    # Both bits stay up across a rejected packet
+    packet = case.packet(1, 300, 6, True)
+    packet[-1] = (packet[-1] + 1) & 0x3FFF
+    case.add(bm.STYLE_BANDED, 0xC100 + case.frame, 1, packet)
+
+    # The write errors force the reference off once, and the next frame reads again
+    case.add_frame(bm.STYLE_BANDED, 0xC004, 32, 300, 6, True)
+    case.add_frame(bm.STYLE_SMOOTH, 0xC005, 32, 300, 6, True,
+                   errors=[write(2, 50, SLVERR), write(2, 51, SLVERR)])
+    case.add_frame(bm.STYLE_BANDED, 0xC006, 32, 300, 6, True)
+
+    # Errors early in a frame that a reset cuts, which the next status must not show
+    case.add_frame(bm.STYLE_BANDED, 0xC007, 32, 300, 6, True, reset_point=20_000,
+                   errors=[read(1, 3, EXOKAY), write(2, 2, SLVERR)])
+
+    # A write error in the last frame stays visible at the end of the run
+    case.add_frame(bm.STYLE_BANDED, 0xC008, 32, 300, 6, True,
+                   errors=[write(0, 100, DECERR), write(1, -1, EXOKAY)])
+
+    expected = [(True, False, True, 0), (True, True, True, 0), (True, True, True, 2),
+                (False, False, False, 0), (True, False, True, 3), (True, True, True, 0),
+                (True, False, True, 1), (True, True, False, 0), (True, False, True, 0)]
+    if [(r.accepted, r.reference, r.checked, r.status) for r in case.results] != expected:
+        raise AssertionError("errors: flags or statuses differ from the plan")
+    return case
+
+
 RUNS = (workload, tails, latency, height, midreset, badpackets, dense, backpressure, firstcycle,
-        corrupt, stalls)
+        corrupt, stalls, errors)
 RUN_NAMES = [run.__name__ for run in RUNS]
 
 
 def main():
-    os.makedirs(CASE_FOLDER, exist_ok=True)
+    parser = argparse.ArgumentParser(description="Write the bench's case files.")
+    parser.add_argument("--run", action="append", choices=RUN_NAMES,
+                        help="write only this run's case file (repeatable)")
+    parser.add_argument("--out", default=CASE_FOLDER,
+                        help="folder for the case files (default: tests/cases beside the model)")
+    args = parser.parse_args()
+    names = args.run or RUN_NAMES
+    os.makedirs(args.out, exist_ok=True)
     start = time.perf_counter()
     for run in RUNS:
+        if run.__name__ not in names:
+            continue
         print(f"case {run.__name__}", flush=True)
         case = run()
-        path, count = case.write(CASE_FOLDER)
+        path, count = case.write(args.out)
         print(f"case {run.__name__}: {len(case.records)} records, {count} words, "
               f"wrote {os.path.relpath(path)}", flush=True)
     print(f"done in {time.perf_counter() - start:.1f} s")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,7 +12,8 @@
 
 from model import billow_model as bm  # noqa: E402
 from model import gen_cases  # noqa: E402
-from model.block import Block, FrameRecord  # noqa: E402
+from model.block import (DECERR, EXOKAY, SLVERR, Block, ErrorResponse,  # noqa: E402
+                         FrameRecord)
 
 BASES = (0x12_3456_7000, 0xA9_8765_4000)
 
@@ -391,11 +392,12 @@
 
 # Frame sequence
 
-def record(frame, rows, reference, seed, reset_point=0, **changes):
+def record(frame, rows, reference, seed, reset_point=0, errors=(), **changes):
     tables = bm.noise_tables(frame)
     packet = bm.build_packet(frame, changes.get("tile_rows", rows // 32), 300, 6, reference,
                              BASES, tables, changes.get("word4"))
-    return FrameRecord(bm.STYLE_SMOOTH, seed, rows, frame, packet, reset_point=reset_point)
+    return FrameRecord(bm.STYLE_SMOOTH, seed, rows, frame, packet, reset_point=reset_point,
+                       errors=errors)
 
 
 def test_frame_sequence():
@@ -427,8 +429,117 @@
     assert again.reference and again.output_counts == [131072] * 4
 
 
+# Error responses (release 1.1)
+
+def write_error(slice_number, index, response=SLVERR):
+    return ErrorResponse(False, slice_number, index, response)
+
+
+def read_error(slice_number, index, response=SLVERR):
+    return ErrorResponse(True, slice_number, index, response)
+
+
+def test_error_response_words():
+    assert read_error(2, 5).word() == 5 << 8 | 2 << 4 | 1 << 2 | 2
+    assert write_error(3, 0x123456, DECERR).word() == 0x12345633
+    assert write_error(0, 7, EXOKAY).word() == 0x701
+    assert str(read_error(1, 9, EXOKAY)) == "EXOKAY on slice 1 read beat 9"
+    with pytest.raises(ValueError):
+        write_error(0, -1).word()
+    with pytest.raises(ValueError):
+        ErrorResponse(False, 0, 0, 0)
+    with pytest.raises(ValueError):
+        ErrorResponse(True, 4, 0, SLVERR)
+
+
+def test_read_error_is_reported_and_changes_nothing_else():
+    block = Block()
+    clean = Block()
+    block.run(record(1, 32, False, 20))
+    clean.run(record(1, 32, False, 20))
+    errors = [read_error(0, 0, EXOKAY), read_error(3, 17, DECERR)]
+    second = block.run(record(2, 32, True, 21, errors=errors))
+    intact = clean.run(record(2, 32, True, 21))
+    assert (second.status, second.reference) == (0, True)
+    assert second.output_hashes == intact.output_hashes
+    assert second.word_hashes == intact.word_hashes
+
+    third = block.run(record(3, 32, True, 22))
+    assert (third.status, third.reference) == (0b10, True)
+    fourth = block.run(record(4, 32, True, 23))
+    assert (fourth.status, fourth.reference) == (0, True)
+
+
+def test_last_read_beat_and_write_burst():
+    block = Block()
+    first = block.run(record(1, 32, False, 30, errors=[write_error(1, -1)]))
+    bursts = -(-first.word_counts[1] // 16)
+    assert first.errors[0].index == bursts - 1
+    block = Block()
+    first = block.run(record(1, 32, False, 30))
+    second = block.run(record(2, 32, True, 31, errors=[read_error(2, -1)]))
+    assert second.errors[0].index == (first.word_counts[2] + 1) // 2 - 1
+
+
+def test_write_error_forces_the_next_reference_off():
+    block = Block()
+    block.run(record(1, 32, False, 40))
+    errors = [write_error(0, 0, EXOKAY), read_error(1, 3, SLVERR)]
+    second = block.run(record(2, 32, True, 41, errors=errors))
+    assert (second.status, second.reference) == (0, True)
+    address = BASES[second.buffer]
+    assert address not in block.memory
+    assert address + bm.REGION_BYTES in block.memory
+
+    third = block.run(record(3, 32, True, 42))
+    assert (third.accepted, third.status, third.reference, third.checked) == (True, 0b11, False,
+                                                                             True)
+    assert third.output_counts == [0] * 4 and third.output_hashes == [0] * 4
+
+    fourth = block.run(record(4, 32, True, 43))
+    assert (fourth.status, fourth.reference) == (0, True)
+    assert fourth.output_hashes[0] == bm.hash_pixels(third.codes[0].pixels)
+
+
+def test_rejected_packet_keeps_error_bits():
+    block = Block()
+    block.run(record(1, 32, False, 50, errors=[write_error(2, 10, DECERR)]))
+    rejected = block.run(record(2, 1, True, 51, tile_rows=0))
+    assert not rejected.accepted and rejected.status == 0
+    third = block.run(record(3, 32, True, 52))
+    assert (third.status, third.reference) == (0b01, False)
+    fourth = block.run(record(4, 32, True, 53))
+    assert (fourth.status, fourth.reference) == (0, True)
+    with pytest.raises(ValueError):
+        block.run(record(5, 1, True, 54, tile_rows=0, errors=[write_error(0, 0)]))
+
+
+def test_reset_clears_error_bits():
+    block = Block()
+    block.run(record(1, 32, False, 60))
+    errors = [read_error(1, 3, EXOKAY), write_error(2, 2)]
+    cut = block.run(record(2, 32, True, 61, reset_point=20000, errors=errors))
+    assert (cut.reference, cut.checked, cut.status) == (True, False, 0)
+    after = block.run(record(3, 32, True, 62))
+    assert (after.status, after.reference) == (0, False)
+    again = block.run(record(4, 32, True, 63))
+    assert (again.status, again.reference) == (0, True)
+
+
+def test_error_points_must_exist():
+    block = Block()
+    with pytest.raises(ValueError):
+        block.run(record(1, 32, True, 70, errors=[read_error(0, 0)]))
+    block = Block()
+    with pytest.raises(ValueError):
+        block.run(record(1, 32, False, 70, errors=[write_error(0, 1000)]))
+    block = Block()
+    with pytest.raises(ValueError):
+        block.run(record(1, 32, False, 70, errors=[write_error(0, 4), write_error(0, 4, DECERR)]))
+
+
 def test_generated_case_files_are_current(tmp_path):
-    names = ["firstcycle", "backpressure"]
+    names = ["firstcycle", "backpressure", "errors"]
     for name in names:
         case = getattr(gen_cases, name)()
         path, _ = case.write(tmp_path)
@@ -443,7 +554,7 @@
         lines = file.read().splitlines()
     assert lines[0].startswith("// Generated by model/gen_cases.py")
     words = [int(line, 16) for line in lines[1:]]
-    assert words[0] == bm.CASE_MAGIC
+    assert words[0] in (bm.CASE_MAGIC, bm.CASE_MAGIC_ERRORS)
     count, segments = words[1], words[2]
     position = 3
     records = []
@@ -451,6 +562,8 @@
         length = words[position + 5]
         assert length == bm.packet_length(segments)
         end = position + 22 + length
+        if words[0] == bm.CASE_MAGIC_ERRORS:
+            end += 2 + words[end + 1]
         records.append(words[position:end])
         position = end
     assert position == len(words)
@@ -467,7 +580,7 @@
     for r in records:
         flags, length = r[0], r[5]
         checked = flags & 4
-        expectations = r[6 + length:]
+        expectations = r[6 + length:22 + length]
         if not checked:
             assert expectations == [0] * 16
         elif flags & 2:
@@ -476,6 +589,24 @@
             assert r[6] == (1 << 14) | bm.SYNC_WORD
 
 
+def test_errors_case_statuses():
+    path = os.path.join(ROOT, "tests", "cases", "errors.hex")
+    with open(path) as file:
+        assert "release 1.1" in file.readline()
+    records = parse_case(path)
+    statuses = [r[22 + r[5]] for r in records]
+    assert statuses == [0, 0, 0b10, 0, 0b11, 0, 0b01, 0, 0]
+    responses = [word for r in records for word in r[24 + r[5]:]]
+    assert len(responses) == sum(r[23 + r[5]] for r in records) == 12
+    assert {word & 3 for word in responses} == {EXOKAY, SLVERR, DECERR}
+    assert {(word >> 2 & 1, word & 3) for word in responses} >= {
+        (read, kind) for read in (0, 1) for kind in (EXOKAY, SLVERR, DECERR)}
+    # Each packet after a write error asks for a reference and is applied without one
+    forced = [r for r in records if r[22 + r[5]] & 1]
+    assert len(forced) == 2
+    assert all(r[6 + 4] & 0x10 and not r[0] & 2 for r in forced)
+
+
 def test_tails_case_counts_are_odd():
     records = parse_case(os.path.join(ROOT, "tests", "cases", "tails.hex"))
     assert len(records) == 3
