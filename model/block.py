"""Billow-RFC block frame sequence"""

from . import billow_model as bm


class FrameRecord:
    """What the blender sends for one frame: a packet and pixels on every stream."""

    def __init__(self, style, seed, rows, header, packet, sofs=None, reset_point=0,
                 damage=None):
        self.style = style
        self.seed = seed & bm.MASK32
        self.rows = rows
        self.header = header
        self.packet = list(packet)
        self.sofs = list(sofs) if sofs is not None else [1] + [0] * (len(packet) - 1)
        self.reset_point = reset_point
        self.damage = damage

    def packet_words(self):
        return [(sof << 14) | word for word, sof in zip(self.packet, self.sofs)]

    def damage_flags(self):
        """Flag bits 31:16: first damaged burst, all-ones slices, damaged slices."""
        if self.damage is None:
            return 0
        return self.damage.burst << 24 | self.damage.ones << 20 | self.damage.slices << 16


class ReadDamage:
    """Read data that the fabric replaces: from burst `burst` (word 8 * burst) of each
    slice in the mask `slices`, all ones for the slices in `ones`, else all zeros."""

    def __init__(self, slices, ones, burst):
        if not 0 < slices < 1 << bm.SLICES or ones & ~slices or not 0 <= burst < 256:
            raise ValueError("damage fields out of range")
        self.slices = slices
        self.ones = ones
        self.burst = burst

    def apply(self, stream, words):
        if not self.slices >> stream & 1:
            return list(words)
        fill = (1 << 64) - 1 if self.ones >> stream & 1 else 0
        first = 8 * self.burst
        return list(words[:first]) + [fill] * max(0, len(words) - first)


class FrameResult:
    def __init__(self):
        self.accepted = False
        self.reference = False
        self.checked = False
        self.reason = None
        self.buffer = None
        self.output_counts = [0] * bm.SLICES
        self.output_hashes = [0] * bm.SLICES
        self.word_counts = [0] * bm.SLICES
        self.word_hashes = [0] * bm.SLICES
        self.codes = None
        self.packet = None
        self.words_taken = None

    @property
    def flags(self):
        return int(self.accepted) | int(self.reference) << 1 | int(self.checked) << 2


class Block:
    """The whole block across frames: parser, index, buffers, slices."""

    def __init__(self, segments=32):
        self.segments = segments
        self.index = bm.TileIndex()
        self.memory = {}
        self.reset()

    def reset(self):
        """Reset of the block alone. The index and the fabric memory keep their contents."""
        self.applied = 0
        self.last = None

    def run(self, record):
        result = FrameResult()
        if record.damage is not None and record.reset_point:
            raise ValueError("read damage in a frame cut by a reset")
        packet, reason = bm.check_packet(record.packet, record.sofs, self.segments)

        # Rejected packet: nothing changes
        if packet is None:
            result.reason = reason
            if record.reset_point:
                self.reset()
            return result
        if record.rows != packet.rows:
            raise ValueError(f"record sends {record.rows} rows, packet says {packet.rows}")
        if packet.frame != record.header & 0x3FFF:
            raise ValueError("header word differs from the packet's frame number")

        # Apply: reference only after a completed frame of the same height
        result.accepted = True
        result.packet = packet
        result.reference = (packet.reference and self.last is not None
                            and self.last["rows"] == packet.rows)
        result.buffer = self.applied % 2
        self.applied += 1

        # Encode every stripe
        codes = []
        for stream in range(bm.SLICES):
            image = bm.stripe_image(record.style, record.seed, stream, packet.rows)
            entries = None
            if result.reference:
                entries = self.index.entries(stream, packet.tile_rows)
            codes.append(bm.encode_stripe(image, packet.tables, packet.budget,
                                          packet.qstart, entries))
        result.codes = codes

        # Decode the previous frame from the other buffer
        outputs = None
        if record.damage is not None and not result.reference:
            raise ValueError("read damage in a frame without reference")
        if result.reference:
            outputs = []
            result.words_taken = []
            read_base = packet.bases[1 - result.buffer]
            for stream in range(bm.SLICES):
                address = read_base + stream * bm.REGION_BYTES
                count = self.last["word_counts"][stream]
                stored = self.memory.get(address)
                if stored is None or len(stored) < count:
                    raise ValueError(f"no frame data at {address:#x} for stream {stream}")
                words = stored[:count]

                # A damaged stream still sends every pixel, but its values are not checked
                if record.damage is not None and record.damage.slices >> stream & 1:
                    words = record.damage.apply(stream, words)
                    result.words_taken.append(bm.words_taken(words, packet.rows))
                    outputs.append(None)
                    continue
                result.words_taken.append(count)
                recon = bm.decode_stripe(words, packet.rows, self.last["tables"])
                if recon != self.last["recon"][stream]:
                    raise AssertionError(f"stream {stream}: decoded reference differs")
                outputs.append([p for row in recon for p in row])

        # Reset point: the frame is cut and the block restarts. Its index writes are
        # left out because every entry they touch is rewritten before a frame reads it.
        if record.reset_point:
            if not 0 < record.reset_point < bm.COLUMNS * packet.rows:
                raise ValueError("reset point outside the frame")
            self.reset()
            return result

        # Completed frame
        write_base = packet.bases[result.buffer]
        for stream, code in enumerate(codes):
            for tile_row, column, size, q in code.index_writes:
                self.index.write(stream, tile_row, column, size, q)
            self.memory[write_base + stream * bm.REGION_BYTES] = list(code.words)
        result.checked = True
        result.word_counts = [len(code.words) for code in codes]
        result.word_hashes = [bm.hash_words(code.words) for code in codes]
        if outputs is not None:
            result.output_counts = [bm.COLUMNS * packet.rows] * bm.SLICES
            result.output_hashes = [0 if pixels is None else bm.hash_pixels(pixels)
                                    for pixels in outputs]
        self.last = {
            "rows": packet.rows,
            "tables": packet.tables,
            "recon": [code.recon for code in codes],
            "word_counts": result.word_counts,
        }
        return result
