"""Billow-RFC block frame sequence"""

from . import billow_model as bm


class FrameRecord:
    """What the blender sends for one frame: a packet and pixels on every stream."""

    def __init__(self, style, seed, rows, header, packet, sofs=None, reset_point=0):
        self.style = style
        self.seed = seed & bm.MASK32
        self.rows = rows
        self.header = header
        self.packet = list(packet)
        self.sofs = list(sofs) if sofs is not None else [1] + [0] * (len(packet) - 1)
        self.reset_point = reset_point

    def packet_words(self):
        return [(sof << 14) | word for word, sof in zip(self.packet, self.sofs)]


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
        if result.reference:
            outputs = []
            read_base = packet.bases[1 - result.buffer]
            for stream in range(bm.SLICES):
                address = read_base + stream * bm.REGION_BYTES
                count = self.last["word_counts"][stream]
                stored = self.memory.get(address)
                if stored is None or len(stored) < count:
                    raise ValueError(f"no frame data at {address:#x} for stream {stream}")
                recon = bm.decode_stripe(stored[:count], packet.rows, self.last["tables"])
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
            result.output_counts = [len(pixels) for pixels in outputs]
            result.output_hashes = [bm.hash_pixels(pixels) for pixels in outputs]
        self.last = {
            "rows": packet.rows,
            "tables": packet.tables,
            "recon": [code.recon for code in codes],
            "word_counts": result.word_counts,
        }
        return result
