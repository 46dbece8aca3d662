"""Billow-RFC reference model"""

import math
import struct

MASK32 = 0xFFFFFFFF
PIXEL_MAX = 16383
COLUMNS = 2048
SEGMENT_PIXELS = 128
TILE_COLUMNS = 16
TILE_HEIGHT = 32
TILE_ROWS_MAX = 192
SLICES = 4
BUDGET_MIN = 224
BUDGET_MAX = 448
LEVEL_MAX = 14
SYNC_WORD = 0x2D4B
HASH_INIT = 0x811C9DC5
CASE_MAGIC = 0xB1110001
BUFFER_BYTES = 44_040_192
REGION_BYTES = 11_010_048
ADDRESS_SPACE = 1 << 40

STYLE_SMOOTH = 0
STYLE_DENSE = 1
STYLE_FLAT = 2
STYLE_BANDED = 3
STYLE_NAMES = {"smooth": STYLE_SMOOTH, "dense": STYLE_DENSE,
               "flat": STYLE_FLAT, "banded": STYLE_BANDED}


# Mixing function and hashes

def mix(v):
    v &= MASK32
    v ^= v >> 16
    v = (v * 0x7FEB352D) & MASK32
    v ^= v >> 15
    v = (v * 0x846CA68B) & MASK32
    v ^= v >> 16
    return v


def hash_values(values, h=HASH_INIT):
    for v in values:
        v = (h ^ v) & MASK32
        v ^= v >> 16
        v = (v * 0x7FEB352D) & MASK32
        v ^= v >> 15
        v = (v * 0x846CA68B) & MASK32
        h = v ^ (v >> 16)
    return h


def hash_pixels(pixels):
    """Output stream hash, sof on the first pixel."""
    if not pixels:
        return HASH_INIT
    h = hash_values((pixels[0] | (1 << 14),))
    return hash_values(pixels[1:], h)


def hash_words(words):
    def halves():
        for w in words:
            yield w & MASK32
            yield w >> 32
    return hash_values(halves())


# Image formula

def pixel(style, seed, stream, x, y):
    z = seed & MASK32
    n = mix(z ^ ((stream * 0x27D4EB2F) & MASK32) ^ ((y * 0x165667B1) & MASK32)
            ^ ((x * 0x9E3779B1) & MASK32))
    plane = 2 * (y & 1) + (x & 1)
    smooth = 4096 + ((3 * x + 5 * y + (z & 0xFFF)) & 0x1FFF) + 512 * plane + (n & 63)
    if style == STYLE_SMOOTH:
        return smooth
    if style == STYLE_DENSE:
        return n & 0x3FFF
    if style == STYLE_FLAT:
        return z & 0x3FFF
    if style == STYLE_BANDED:
        return n & 0x3FFF if (x // 128 + y // 32) % 3 == 0 else smooth
    raise ValueError(f"unknown style {style}")


def stripe_image(style, seed, stream, rows):
    """Rows of one stripe as lists of ints."""
    z = seed & MASK32
    if style == STYLE_FLAT:
        return [[z & 0x3FFF] * COLUMNS for _ in range(rows)]
    if style not in STYLE_NAMES.values():
        raise ValueError(f"unknown style {style}")
    column_terms = [(x * 0x9E3779B1) & MASK32 for x in range(COLUMNS)]
    salt = z ^ ((stream * 0x27D4EB2F) & MASK32)
    image = []
    for y in range(rows):
        row_salt = salt ^ ((y * 0x165667B1) & MASK32)
        row_base = 4096 + 1024 * (y & 1)
        ramp = 5 * y + (z & 0xFFF)
        band = y // 32
        row = []
        append = row.append
        for x in range(COLUMNS):
            v = row_salt ^ column_terms[x]
            v ^= v >> 16
            v = (v * 0x7FEB352D) & MASK32
            v ^= v >> 15
            v = (v * 0x846CA68B) & MASK32
            v ^= v >> 16
            if style == STYLE_DENSE or (style == STYLE_BANDED and (x // 128 + band) % 3 == 0):
                append(v & 0x3FFF)
            else:
                append(row_base + ((3 * x + ramp) & 0x1FFF) + 512 * (x & 1) + (v & 63))
        image.append(row)
    return image


# Noise tables

def noise_tables(seed, segments=32):
    """Per-plane step offsets T[p][k] that follow a shot and read noise curve.

    The step 2^T stays at or below the noise standard deviation of the plane. Black
    level, read noise, white balance and analog gain come from the seed.
    """
    base = mix(seed ^ 0x5EED7AB1)
    analog = 1 << (base & 3)
    tables = []
    for plane in range(4):
        r = mix(base ^ ((plane + 1) * 0x9E3779B1))
        black = 256 + (r & 0x1FF)
        read = 1 + ((r >> 9) & 3)
        gain = (48 + ((r >> 12) & 0x7F)) * analog
        table = []
        for k in range(segments):
            signal = max(0, (2 * k + 1) * 8192 // segments - black)
            sigma = math.isqrt(read * read * analog * analog + gain * signal // 64)
            table.append(min(LEVEL_MAX, sigma.bit_length() - 1))
        tables.append(table)
    return tables


# Widths and segment sizes

def width(v):
    if v == 0:
        return 0
    return (v if v > 0 else ~v).bit_length() + 1


WIDTH_MAX = [15] + [16 - level for level in range(1, LEVEL_MAX + 1)]
SEGMENT_WORDS_MAX = [(132 + 128 * w + 63) // 64 for w in WIDTH_MAX]

# Indexed by e directly: negative e lands in the upper half of the list.
_WIDTHS = [0] * 32768
for _v in range(-16384, 16384):
    _WIDTHS[_v] = width(_v)
del _v
_MASKS = [(1 << w) - 1 for w in range(16)]
_HALF = [0] + [1 << (level - 1) for level in range(1, LEVEL_MAX + 1)]


def segment_words(widths):
    return (4 + sum(4 + 4 * w for w in widths) + 63) // 64


def _qmin_table(budget_max=BUDGET_MAX):
    table = [None] * (budget_max + 1)
    for avail in range(budget_max + 1):
        for level in range(LEVEL_MAX + 1):
            if SEGMENT_WORDS_MAX[level] <= avail:
                table[avail] = level
                break
    return table


QMIN = _qmin_table()


def qmin(used, segment, budget):
    """Least level whose largest segment keeps 7 words for each segment left."""
    available = budget - used - 7 * (31 - segment)
    level = QMIN[available] if available >= 0 else None
    if level is None:
        raise AssertionError(f"tile over budget: used {used} at segment {segment}")
    return level


def start_level(entry, budget):
    size, q = entry
    q = min(q, LEVEL_MAX)
    if 8 * size > 7 * budget:
        return min(q + 1, LEVEL_MAX)
    if 2 * size < budget:
        return max(q - 1, 0)
    return q


class LevelMaps:
    def __init__(self, tables):
        self.tables = tables
        self.segments = len(tables[0])
        self._maps = {}

    def __getitem__(self, key):
        q, plane = key
        m = self._maps.get(key)
        if m is None:
            levels = [min(LEVEL_MAX, t + q) for t in self.tables[plane]]
            n = self.segments
            m = [levels[(b * n) >> 14] for b in range(16384)]
            self._maps[key] = m
        return m


# Encoder

class StripeCode:
    def __init__(self):
        self.words = []
        self.recon = []
        self.levels = []
        self.index_writes = []

    @property
    def pixels(self):
        return [p for row in self.recon for p in row]


def _encode_segment_row0(X, cur, x0, lev_even, lev_odd, es):
    for x in range(x0, x0 + SEGMENT_PIXELS):
        L = lev_odd if x & 1 else lev_even
        P = cur[x]
        e = (X[x] - P + _HALF[L]) >> L
        R = P + (e << L)
        if R < 0:
            R = 0
        elif R > PIXEL_MAX:
            R = PIXEL_MAX
        cur[x + 2] = R
        es[x - x0] = e


def _encode_segment(X, cur, up, x0, map_even, map_odd, es):
    half = _HALF
    for start, lev in ((x0, map_even), (x0 + 1, map_odd)):
        for x in range(start, x0 + SEGMENT_PIXELS, 2):
            a = cur[x]
            b = up[x + 2]
            c = up[x]
            if a < b:
                if c >= b:
                    P = a
                elif c <= a:
                    P = b
                else:
                    P = a + b - c
            elif c >= a:
                P = b
            elif c <= b:
                P = a
            else:
                P = a + b - c
            L = lev[b]
            e = (X[x] - P + half[L]) >> L
            R = P + (e << L)
            if R < 0:
                R = 0
            elif R > PIXEL_MAX:
                R = PIXEL_MAX
            cur[x + 2] = R
            es[x - x0] = e


def _pack_segment(q, es):
    widths = _WIDTHS
    masks = _MASKS
    acc = q
    pos = 4
    for g in range(0, SEGMENT_PIXELS, 4):
        e0 = es[g]
        e1 = es[g + 1]
        e2 = es[g + 2]
        e3 = es[g + 3]
        w = widths[e0]
        v = widths[e1]
        if v > w:
            w = v
        v = widths[e2]
        if v > w:
            w = v
        v = widths[e3]
        if v > w:
            w = v
        if w:
            m = masks[w]
            acc |= (w | (e0 & m) << 4 | (e1 & m) << (4 + w) | (e2 & m) << (4 + 2 * w)
                    | (e3 & m) << (4 + 3 * w)) << pos
        pos += 4 + 4 * w
    count = (pos + 63) >> 6
    return struct.unpack(f"<{count}Q", acc.to_bytes(count * 8, "little"))


def encode_stripe(image, tables, budget, qstart, entries=None):
    """Encode one stripe (a list of rows of 2048 pixels).

    entries is None for a frame without a reference, otherwise entries[t][c] is the
    (size, q) of the tile from the previous frame.
    """
    code = StripeCode()
    maps = LevelMaps(tables)
    starts = [0] * TILE_COLUMNS
    used = [0] * TILE_COLUMNS
    es = [0] * SEGMENT_PIXELS
    words = code.words
    levels = code.levels
    up = None
    for y, X in enumerate(image):
        segment = y % TILE_HEIGHT
        tile_row = y // TILE_HEIGHT
        plane_even = 2 * (y & 1)
        cur = [8192, 8192] + [0] * COLUMNS
        if y >= 2:
            above = code.recon[y - 2]
            up = [above[0], above[1]] + above
            cur[0] = above[0]
            cur[1] = above[1]
        for column in range(TILE_COLUMNS):
            # Tile start
            if segment == 0:
                used[column] = 0
                if entries is None:
                    starts[column] = qstart
                else:
                    starts[column] = start_level(entries[tile_row][column], budget)
            q = max(starts[column], qmin(used[column], segment, budget))
            x0 = column * SEGMENT_PIXELS
            if y < 2:
                lev_even = min(LEVEL_MAX, tables[plane_even][0] + q)
                lev_odd = min(LEVEL_MAX, tables[plane_even + 1][0] + q)
                _encode_segment_row0(X, cur, x0, lev_even, lev_odd, es)
            else:
                _encode_segment(X, cur, up, x0, maps[q, plane_even], maps[q, plane_even + 1], es)
            packed = _pack_segment(q, es)
            words.extend(packed)
            levels.append(q)
            used[column] += len(packed)
            if used[column] > budget:
                raise AssertionError(f"tile ({tile_row}, {column}) over budget")

            # Tile end
            if segment == TILE_HEIGHT - 1:
                code.index_writes.append((tile_row, column, used[column], starts[column]))
        code.recon.append(cur[2:])
    return code


# Decoder

def _decode_segment_row0(cur, x0, lev_even, lev_odd, es):
    for x in range(x0, x0 + SEGMENT_PIXELS):
        L = lev_odd if x & 1 else lev_even
        R = cur[x] + (es[x - x0] << L)
        if R < 0:
            R = 0
        elif R > PIXEL_MAX:
            R = PIXEL_MAX
        cur[x + 2] = R


def _decode_segment(cur, up, x0, map_even, map_odd, es):
    for start, lev in ((x0, map_even), (x0 + 1, map_odd)):
        for x in range(start, x0 + SEGMENT_PIXELS, 2):
            a = cur[x]
            b = up[x + 2]
            c = up[x]
            if a < b:
                if c >= b:
                    P = a
                elif c <= a:
                    P = b
                else:
                    P = a + b - c
            elif c >= a:
                P = b
            elif c <= b:
                P = a
            else:
                P = a + b - c
            R = P + (es[x - x0] << lev[b])
            if R < 0:
                R = 0
            elif R > PIXEL_MAX:
                R = PIXEL_MAX
            cur[x + 2] = R


def _unpack_segment(data, offset, es):
    """Return (Q, words used). Bytes past the end read as zero words."""
    seg = int.from_bytes(data[offset:offset + 8 * SEGMENT_WORDS_MAX[0]], "little")
    masks = _MASKS
    q = seg & 15
    seg >>= 4
    bits = 4
    for g in range(0, SEGMENT_PIXELS, 4):
        w = seg & 15
        seg >>= 4
        if w:
            m = masks[w]
            sign = 1 << (w - 1)
            es[g] = ((seg & m) ^ sign) - sign
            es[g + 1] = (((seg >> w) & m) ^ sign) - sign
            es[g + 2] = (((seg >> (2 * w)) & m) ^ sign) - sign
            es[g + 3] = (((seg >> (3 * w)) & m) ^ sign) - sign
            seg >>= 4 * w
        else:
            es[g] = es[g + 1] = es[g + 2] = es[g + 3] = 0
        bits += 4 + 4 * w
    return q, (bits + 63) >> 6


def decode_stripe(words, rows, tables, levels=None):
    """Rebuild rows x 2048 pixels from a stripe's words; returns a list of rows."""
    data = struct.pack(f"<{len(words)}Q", *words)
    maps = LevelMaps(tables)
    es = [0] * SEGMENT_PIXELS
    offset = 0
    recon = []
    up = None
    for y in range(rows):
        plane_even = 2 * (y & 1)
        cur = [8192, 8192] + [0] * COLUMNS
        if y >= 2:
            above = recon[y - 2]
            up = [above[0], above[1]] + above
            cur[0] = above[0]
            cur[1] = above[1]
        for column in range(TILE_COLUMNS):
            q, count = _unpack_segment(data, offset, es)
            offset += 8 * count
            if levels is not None:
                levels.append(q)
            x0 = column * SEGMENT_PIXELS
            if y < 2:
                lev_even = min(LEVEL_MAX, tables[plane_even][0] + q)
                lev_odd = min(LEVEL_MAX, tables[plane_even + 1][0] + q)
                _decode_segment_row0(cur, x0, lev_even, lev_odd, es)
            else:
                _decode_segment(cur, up, x0, maps[q, plane_even], maps[q, plane_even + 1], es)
        recon.append(cur[2:])
    return recon


def words_taken(words, rows):
    """Words the decoder takes for a frame of the given rows, zero words past the end."""
    data = struct.pack(f"<{len(words)}Q", *words)
    es = [0] * SEGMENT_PIXELS
    offset = 0
    for _ in range(rows * TILE_COLUMNS):
        offset += 8 * _unpack_segment(data, offset, es)[1]
    return offset // 8


# Tile index

class TileIndex:
    """Two 2048 x 39 memories of three 13-bit entries a word."""

    WORDS = 2048
    FIELD_BITS = 13

    def __init__(self, fill=(1 << 39) - 1):
        self.memories = [[fill] * self.WORDS, [fill] * self.WORDS]

    @staticmethod
    def location(slice_number, tile_row, column):
        """(memory, word, field): memory 0 is west (slices 0 and 1), 1 is east."""
        m = (slice_number % 2) * 16 + column
        return slice_number // 2, (tile_row // 3) * 32 + m, tile_row % 3

    @staticmethod
    def pack(size, q):
        return (q << 9) | size

    @staticmethod
    def unpack(entry):
        return entry & 0x1FF, (entry >> 9) & 0xF

    def read(self, slice_number, tile_row, column):
        memory, word, field = self.location(slice_number, tile_row, column)
        entry = (self.memories[memory][word] >> (13 * field)) & 0x1FFF
        return self.unpack(entry)

    def write(self, slice_number, tile_row, column, size, q):
        memory, word, field = self.location(slice_number, tile_row, column)
        shift = 13 * field
        value = self.memories[memory][word] & ~(0x1FFF << shift)
        self.memories[memory][word] = value | (self.pack(size, q) << shift)

    def entries(self, slice_number, tile_rows):
        return [[self.read(slice_number, t, c) for c in range(TILE_COLUMNS)]
                for t in range(tile_rows)]


# Configuration packet

def packet_length(segments):
    return 10 + 4 * segments


def build_packet(frame, tile_rows, budget, qstart, reference, bases, tables,
                 word4=None):
    """Packet words (14-bit values) with a correct check word."""
    words = [SYNC_WORD, frame & 0x3FFF, tile_rows & 0x3FFF, budget & 0x3FFF]
    words.append(word4 if word4 is not None else (qstart & 0xF) | (int(reference) << 4))
    for base in bases:
        words.append((base >> 12) & 0x3FFF)
        words.append((base >> 26) & 0x3FFF)
    for table in tables:
        words.extend(v & 0x3FFF for v in table)
    words.append(check_word(words))
    return words


def check_word(words):
    return (-sum(words)) & 0x3FFF


class Packet:
    def __init__(self, words, segments):
        self.words = words
        self.frame = words[1]
        self.tile_rows = words[2]
        self.rows = words[2] * TILE_HEIGHT
        self.budget = words[3]
        self.qstart = words[4] & 0xF
        self.reference = bool(words[4] & 0x10)
        self.bases = [(words[5] << 12) | (words[6] << 26), (words[7] << 12) | (words[8] << 26)]
        self.tables = [words[9 + p * segments:9 + (p + 1) * segments] for p in range(4)]


def check_packet(words, sofs, segments):
    """Return (Packet, None) when accepted, else (None, reason)."""
    if len(words) != packet_length(segments) or len(sofs) != len(words):
        return None, "length"
    if words[0] != SYNC_WORD or not sofs[0]:
        return None, "sync"
    if any(sofs[1:]):
        return None, "stray sof"
    if any(w >> 14 for w in words):
        return None, "word wider than 14 bits"
    if sum(words) & 0x3FFF:
        return None, "check word"
    if not 1 <= words[2] <= TILE_ROWS_MAX:
        return None, "height"
    if not BUDGET_MIN <= words[3] <= BUDGET_MAX:
        return None, "budget"
    if words[4] >> 5:
        return None, "reserved bit in word 4"
    if words[4] & 0xF > LEVEL_MAX:
        return None, "start level"
    packet = Packet(words, segments)
    for base in packet.bases:
        if base + BUFFER_BYTES > ADDRESS_SPACE:
            return None, "base"
    for entry in words[9:9 + 4 * segments]:
        if entry >> 4:
            return None, "reserved bit in table entry"
        if entry > LEVEL_MAX:
            return None, "table entry"
    return packet, None
