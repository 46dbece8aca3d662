"""Reference model tests"""

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import billow_model as bm  # noqa: E402
from model import gen_cases  # noqa: E402
from model.block import Block, FrameRecord  # noqa: E402

BASES = (0x12_3456_7000, 0xA9_8765_4000)


# Straight reading of the specification, slow, for cross-checks

def spec_width(v):
    if v == 0:
        return 0
    n = 1
    while not -2 ** (n - 1) <= v <= 2 ** (n - 1) - 1:
        n += 1
    return n


def spec_segment_max(level):
    wmax = 15 if level == 0 else 16 - level
    return -(-(132 + 128 * wmax) // 64)


def spec_predict(R, x, y):
    if x >= 2 and y >= 2:
        a, b, c = R[y][x - 2], R[y - 2][x], R[y - 2][x - 2]
        if c >= max(a, b):
            return min(a, b)
        if c <= min(a, b):
            return max(a, b)
        return a + b - c
    if x >= 2:
        return R[y][x - 2]
    if y >= 2:
        return R[y - 2][x]
    return 8192


def spec_level(tables, R, x, y, q):
    plane = 2 * (y % 2) + (x % 2)
    n = len(tables[0])
    k = R[y - 2][x] * n // 16384 if y >= 2 else 0
    return min(14, tables[plane][k] + q)


def spec_encode(image, tables, budget, qstart, entries=None):
    rows = len(image)
    R = [[0] * 2048 for _ in range(rows)]
    bits = []
    starts, used = [0] * 16, [0] * 16
    levels, writes = [], []

    def put(value, count):
        bits.extend((value >> i) & 1 for i in range(count))

    for y in range(rows):
        j, t = y % 32, y // 32
        for c in range(16):
            if j == 0:
                used[c] = 0
                if entries is None:
                    starts[c] = qstart
                else:
                    size, q = entries[t][c]
                    q = min(q, 14)
                    if 8 * size > 7 * budget:
                        starts[c] = min(q + 1, 14)
                    elif 2 * size < budget:
                        starts[c] = max(q - 1, 0)
                    else:
                        starts[c] = q
            qmin = min(L for L in range(15)
                       if used[c] + spec_segment_max(L) + 7 * (31 - j) <= budget)
            q = max(starts[c], qmin)
            levels.append(q)
            first = len(bits)
            put(q, 4)
            es = []
            for x in range(128 * c, 128 * c + 128):
                P = spec_predict(R, x, y)
                L = spec_level(tables, R, x, y, q)
                h = 0 if L == 0 else 2 ** (L - 1)
                e = (image[y][x] - P + h) >> L
                R[y][x] = min(16383, max(0, P + e * 2 ** L))
                es.append(e)
            for g in range(0, 128, 4):
                w = max(spec_width(e) for e in es[g:g + 4])
                put(w, 4)
                for e in es[g:g + 4]:
                    put(e & ((1 << w) - 1), w)
            while len(bits) % 64:
                bits.append(0)
            used[c] += (len(bits) - first) // 64
            if j == 31:
                writes.append((t, c, used[c], starts[c]))
    words = [sum(bits[s + i] << i for i in range(64)) for s in range(0, len(bits), 64)]
    return words, R, levels, writes


def spec_decode(words, rows, tables):
    bits = [(w >> i) & 1 for w in words for i in range(64)]
    position = 0

    def take(count):
        nonlocal position
        value = sum(bits[position + i] << i for i in range(count))
        position += count
        return value

    R = [[0] * 2048 for _ in range(rows)]
    for y in range(rows):
        for c in range(16):
            q = take(4)
            es = []
            for _ in range(32):
                w = take(4)
                for _ in range(4):
                    v = take(w)
                    es.append(v - (1 << w) if w and v >> (w - 1) else v)
            position = -(-position // 64) * 64
            for x in range(128 * c, 128 * c + 128):
                P = spec_predict(R, x, y)
                L = spec_level(tables, R, x, y, q)
                R[y][x] = min(16383, max(0, P + es[x - 128 * c] * 2 ** L))
    return R


def flat_tables(value=0, segments=32):
    return [[value] * segments for _ in range(4)]


# Mixing, hashes and the image formula

def test_mix_and_hashes_match_hand_values():
    assert bm.mix(0) == 0
    assert bm.mix(1) == 0x688990C0
    assert bm.mix(0x811C9DC5) == 0x74141C20
    assert bm.hash_values([]) == 0x811C9DC5
    assert bm.hash_pixels([5]) == 0xA360EF15
    assert bm.hash_words([0x0123456789ABCDEF]) == 0x8847DBBD


def test_pixel_formula_hand_values():
    assert bm.pixel(bm.STYLE_SMOOTH, 0x1234, 1, 3, 5) == 6256
    assert bm.pixel(bm.STYLE_DENSE, 0x1234, 1, 3, 5) == 11546
    assert bm.pixel(bm.STYLE_FLAT, bm.SYNC_WORD, 2, 100, 7) == bm.SYNC_WORD


@pytest.mark.parametrize("style", range(4))
def test_image_array_matches_scalar_formula(style):
    image = bm.stripe_image(style, 0xDEADBEEF, 3, 40)
    rng = random.Random(style)
    for _ in range(300):
        x, y = rng.randrange(2048), rng.randrange(40)
        assert image[y][x] == bm.pixel(style, 0xDEADBEEF, 3, x, y)
    assert all(0 <= p <= 16383 for row in image for p in row)


# Widths and segment sizes

def test_widths():
    cases = {0: 0, -1: 1, 1: 2, -2: 2, 2: 3, 7: 4, -8: 4, 8: 5, 16383: 15, -16383: 15}
    for value, expected in cases.items():
        assert bm.width(value) == expected == spec_width(value)
    for value in range(-300, 300):
        assert bm.width(value) == spec_width(value)


def test_largest_segment_table():
    documented = {0: 33, 1: 33, 2: 31, 4: 27, 8: 19, 12: 11, 13: 9, 14: 7}
    for level, words in documented.items():
        assert bm.SEGMENT_WORDS_MAX[level] == words
    assert bm.SEGMENT_WORDS_MAX == [spec_segment_max(L) for L in range(15)]
    assert bm.segment_words([bm.WIDTH_MAX[0]] * 32) == 33


def test_qmin_and_start_level():
    assert bm.qmin(0, 0, 224) == 14
    assert bm.qmin(0, 0, 448) == 0
    assert bm.qmin(448 - 7 * 31 - 33, 0, 448) == 0
    assert bm.qmin(448 - 7 * 31 - 32, 0, 448) == 2
    assert bm.start_level((400, 5), 448) == 6
    assert bm.start_level((100, 5), 448) == 4
    assert bm.start_level((300, 5), 448) == 5
    assert bm.start_level((500, 15), 448) == 14
    assert bm.start_level((0, 0), 448) == 0


# Encoder and decoder

@pytest.mark.parametrize("style", range(4))
def test_fast_codec_matches_spec_reading(style):
    tables = bm.noise_tables(style + 11)
    image = bm.stripe_image(style, 0x51 + style, style, 5)
    code = bm.encode_stripe(image, tables, 300, 3)
    words, recon, levels, _ = spec_encode(image, tables, 300, 3)
    assert code.words == words
    assert code.recon == recon
    assert code.levels == levels
    assert spec_decode(code.words, 5, tables) == recon


def test_rate_control_matches_spec_reading_over_a_tile():
    tables = bm.noise_tables(99)
    image = bm.stripe_image(bm.STYLE_DENSE, 0x77, 0, 32)
    rng = random.Random(5)
    entries = [[(rng.randrange(512), rng.randrange(16)) for _ in range(16)]]
    code = bm.encode_stripe(image, tables, 230, 0, entries)
    words, recon, levels, writes = spec_encode(image, tables, 230, 0, entries)
    assert code.words == words
    assert code.recon == recon
    assert code.levels == levels
    assert code.index_writes == writes
    assert min(levels) < max(levels)


@pytest.mark.parametrize("style", range(4))
@pytest.mark.parametrize("level", [0, 3, 8, 14])
def test_round_trip(style, level):
    tables = bm.noise_tables(level * 7 + style)
    image = bm.stripe_image(style, 1000 + level, 1, 6)
    code = bm.encode_stripe(image, tables, 448, level)
    assert bm.decode_stripe(code.words, 6, tables) == code.recon
    assert min(code.levels) >= level


@pytest.mark.parametrize("style", range(4))
@pytest.mark.parametrize("level", [0, 1, 5, 14])
def test_error_bound(style, level):
    tables = bm.noise_tables(level + 40 * style)
    image = bm.stripe_image(style, 0xABC + level, 2, 6)
    code = bm.encode_stripe(image, tables, 448, level)
    recon = code.recon
    for y in range(6):
        for x in range(2048):
            q = code.levels[y * 16 + x // 128]
            L = spec_level(tables, recon, x, y, q)
            bound = 0 if L == 0 else 1 << (L - 1)
            assert abs(image[y][x] - recon[y][x]) <= bound


@pytest.mark.parametrize("budget", [224, 300, 448])
def test_tile_budget_never_exceeded(budget):
    image = bm.stripe_image(bm.STYLE_DENSE, budget, 0, 32)
    code = bm.encode_stripe(image, flat_tables(), budget, 0)
    sizes = [size for _, _, size, _ in code.index_writes]
    assert len(sizes) == 16
    assert max(sizes) <= budget
    assert sum(sizes) == len(code.words)
    if budget == 224:
        assert max(code.levels) == 14


def test_mutated_word_changes_decoded_output():
    tables = bm.noise_tables(3)
    image = bm.stripe_image(bm.STYLE_SMOOTH, 9, 0, 4)
    code = bm.encode_stripe(image, tables, 300, 2)
    assert bm.decode_stripe(code.words, 4, tables) == code.recon
    damaged = list(code.words)
    damaged[1] ^= 1 << 20
    assert bm.decode_stripe(damaged, 4, tables) != code.recon


def test_decoder_reads_zero_words_past_the_end():
    tables = flat_tables()
    image = bm.stripe_image(bm.STYLE_FLAT, 0, 0, 2)
    code = bm.encode_stripe(image, tables, 300, 0)
    recon = bm.decode_stripe(code.words[:-3], 2, tables)
    assert recon[0] == code.recon[0]
    assert len(recon[1]) == 2048


def test_bit_order_is_lsb_first():
    image = [[8192 + 1, 8192, 8192, 8192] + [8192] * 2044]
    code = bm.encode_stripe(image, flat_tables(), 448, 0)
    first = code.words[0]
    # header, then W = 2 and e = 1, 0, -1, 0
    assert first & 0xF == 0
    assert (first >> 4) & 0xF == 2
    assert (first >> 8) & 0xFF == 0b00110001
    assert code.recon[0][:4] == [8193, 8192, 8192, 8192]


def test_noise_tables_shape():
    for seed in range(20):
        tables = bm.noise_tables(seed, 32)
        assert len(tables) == 4
        for table in tables:
            assert len(table) == 32
            assert all(0 <= v <= 14 for v in table)
            assert table == sorted(table)
            assert table[-1] > table[0]
        assert len({tuple(t) for t in tables}) > 1
    assert bm.noise_tables(7) == bm.noise_tables(7)
    assert len(bm.noise_tables(1, 64)[0]) == 64


# Tile index

def test_index_word_and_field_map():
    assert bm.TileIndex.location(0, 0, 0) == (0, 0, 0)
    assert bm.TileIndex.location(1, 4, 2) == (0, 32 + 16 + 2, 1)
    assert bm.TileIndex.location(2, 5, 7) == (1, 32 + 7, 2)
    assert bm.TileIndex.location(3, 191, 15) == (1, 2047, 2)
    locations = {bm.TileIndex.location(s, t, c)
                 for s in range(4) for t in range(192) for c in range(16)}
    assert len(locations) == 12288


def test_index_merge_keeps_other_fields():
    index = bm.TileIndex(fill=0)
    index.write(1, 0, 3, 300, 7)
    index.write(1, 1, 3, 448, 14)
    index.write(1, 2, 3, 1, 0)
    word = index.memories[0][19]
    assert word == (0 << 35 | 1 << 26) | (14 << 22 | 448 << 13) | (7 << 9 | 300)
    assert index.read(1, 0, 3) == (300, 7)
    assert index.read(1, 1, 3) == (448, 14)
    assert index.read(0, 1, 3) == (0, 0)
    assert bm.TileIndex().read(2, 5, 5) == (511, 15)


# Configuration packet

def good_packet(**changes):
    tables = bm.noise_tables(4)
    return bm.build_packet(5, changes.get("tile_rows", 2), changes.get("budget", 300),
                           changes.get("qstart", 6), True, changes.get("bases", BASES),
                           tables, changes.get("word4"))


def test_packet_accepted_and_decoded():
    words = good_packet()
    packet, reason = bm.check_packet(words, [1] + [0] * 137, 32)
    assert reason is None
    assert len(words) == 138
    assert sum(words) % (1 << 14) == 0
    assert (packet.frame, packet.rows, packet.budget, packet.qstart) == (5, 64, 300, 6)
    assert packet.reference and packet.bases == list(BASES)
    assert packet.tables == bm.noise_tables(4)


@pytest.mark.parametrize("reason, changes", [
    ("height", {"tile_rows": 0}),
    ("height", {"tile_rows": 193}),
    ("budget", {"budget": 223}),
    ("budget", {"budget": 449}),
    ("start level", {"qstart": 15}),
    ("reserved bit in word 4", {"word4": 6 | 1 << 5}),
    ("base", {"bases": (BASES[0], (1 << 40) - bm.BUFFER_BYTES + 0x1000)}),
])
def test_packet_range_checks(reason, changes):
    words = good_packet(**changes)
    assert bm.check_packet(words, [1] + [0] * 137, 32) == (None, reason)


def test_packet_limits_accepted():
    for changes in ({"tile_rows": 1}, {"tile_rows": 192}, {"budget": 224}, {"budget": 448},
                    {"qstart": 14}, {"bases": (0, (1 << 40) - bm.BUFFER_BYTES)}):
        packet, reason = bm.check_packet(good_packet(**changes), [1] + [0] * 137, 32)
        assert reason is None, changes


def test_packet_table_check_word_and_sof():
    sofs = [1] + [0] * 137
    for value, reason in ((15, "table entry"), (0x14, "reserved bit in table entry")):
        words = good_packet()
        words[9 + 77] = value
        words[-1] = bm.check_word(words[:-1])
        assert bm.check_packet(words, sofs, 32) == (None, reason)
    words = good_packet()
    words[-1] ^= 1
    assert bm.check_packet(words, sofs, 32) == (None, "check word")
    stray = list(sofs)
    stray[70] = 1
    assert bm.check_packet(good_packet(), stray, 32) == (None, "stray sof")
    assert bm.check_packet(good_packet(), [0] * 138, 32) == (None, "sync")


# Frame sequence

def record(frame, rows, reference, seed, reset_point=0, **changes):
    tables = bm.noise_tables(frame)
    packet = bm.build_packet(frame, changes.get("tile_rows", rows // 32), 300, 6, reference,
                             BASES, tables, changes.get("word4"))
    return FrameRecord(bm.STYLE_SMOOTH, seed, rows, frame, packet, reset_point=reset_point)


def test_frame_sequence():
    block = Block()
    first = block.run(record(1, 32, True, 10))
    assert (first.accepted, first.reference, first.checked, first.buffer) == (True, False, True, 0)
    assert first.output_counts == [0] * 4

    rejected = block.run(record(2, 1, True, 11, tile_rows=0))
    assert not rejected.accepted and rejected.flags == 0
    assert rejected.word_counts == [0] * 4

    second = block.run(record(3, 32, True, 12))
    assert (second.reference, second.buffer) == (True, 1)
    assert second.output_counts == [65536] * 4
    expected = bm.hash_pixels(first.codes[2].pixels)
    assert second.output_hashes[2] == expected
    assert second.word_hashes[1] == bm.hash_words(second.codes[1].words)

    cut = block.run(record(4, 32, True, 13, reset_point=20000))
    assert (cut.accepted, cut.reference, cut.checked, cut.flags) == (True, True, False, 3)
    assert cut.word_counts == [0] * 4 and cut.output_hashes == [0] * 4

    after = block.run(record(5, 32, True, 14))
    assert (after.reference, after.buffer, after.checked) == (False, 0, True)
    taller = block.run(record(6, 64, True, 15))
    assert (taller.reference, taller.buffer) == (False, 1)
    again = block.run(record(7, 64, True, 16))
    assert again.reference and again.output_counts == [131072] * 4


def test_generated_case_files_are_current(tmp_path):
    names = ["firstcycle", "backpressure"]
    for name in names:
        case = getattr(gen_cases, name)()
        path, _ = case.write(tmp_path)
        stored = os.path.join(ROOT, "tests", "cases", name + ".hex")
        assert os.path.exists(stored), "run model/gen_cases.py"
        with open(path) as new, open(stored) as old:
            assert new.read() == old.read(), f"{name}.hex is stale: run model/gen_cases.py"


def parse_case(path):
    with open(path) as file:
        lines = file.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    words = [int(line, 16) for line in lines[1:]]
    assert words[0] == bm.CASE_MAGIC
    count, segments = words[1], words[2]
    position = 3
    records = []
    for _ in range(count):
        length = words[position + 5]
        assert length == bm.packet_length(segments)
        end = position + 22 + length
        records.append(words[position:end])
        position = end
    assert position == len(words)
    return records


@pytest.mark.parametrize("name", gen_cases.RUN_NAMES)
def test_case_file_structure(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".hex")
    assert os.path.exists(path), f"{name}.hex missing: run model/gen_cases.py"
    records = parse_case(path)
    frames = [r[3] for r in records]
    assert frames == sorted(frames) and len(set(frames)) == len(frames)
    for r in records:
        flags, length = r[0], r[5]
        checked = flags & 4
        expectations = r[6 + length:]
        if not checked:
            assert expectations == [0] * 16
        elif flags & 2:
            assert expectations[:4] == [2048 * r[2]] * 4
        if flags & 1:
            assert r[6] == (1 << 14) | bm.SYNC_WORD


def test_tails_case_counts_are_odd():
    records = parse_case(os.path.join(ROOT, "tests", "cases", "tails.hex"))
    assert len(records) == 3
    for r in records:
        counts = r[6 + r[5] + 8:6 + r[5] + 12]
        assert all(c % 2 == 1 and c % 16 for c in counts)


def test_dump_cli(tmp_path):
    command = [sys.executable, "-m", "model.dump", "--style", "banded", "--seed", "3",
               "--stream", "1", "--rows", "32", "--budget", "260", "--qstart", "4",
               "--frames", "2", "--out", str(tmp_path)]
    subprocess.run(command, cwd=ROOT, check=True, capture_output=True)
    frame1 = tmp_path / "frame1"
    pixels = (tmp_path / "frame0" / "pixels.hex").read_text().split()
    assert len(pixels) == 65536
    assert int(pixels[5], 16) == bm.pixel(bm.STYLE_BANDED, 3, 1, 5, 0)
    assert (frame1 / "decoded.hex").read_text() == (tmp_path / "frame0" / "recon.hex").read_text()
    assert (frame1 / "reads.hex").read_text() == (tmp_path / "frame0" / "index.hex").read_text()
    assert len((frame1 / "seglevels.hex").read_text().split()) == 512
    assert len((frame1 / "tables.hex").read_text().split()) == 128
    words = (frame1 / "words.hex").read_text().split()
    assert all(len(w) == 16 for w in words)
    bad = subprocess.run(command[:-2] + ["--budget", "500", "--out", str(tmp_path / "x")],
                         cwd=ROOT, capture_output=True)
    assert bad.returncode != 0
