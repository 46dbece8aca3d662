"""Synthetic bit streams for the decoder bench"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import billow_model as bm  # noqa: E402
from model.dump import write_hex  # noqa: E402


def pack_segment(rng, level, widths):
    acc = level
    pos = 4
    for width in widths:
        acc |= width << pos
        pos += 4
        for _ in range(4):
            acc |= rng.getrandbits(width) << pos
            pos += width
    count = (pos + 63) // 64
    return [(acc >> (64 * i)) & ((1 << 64) - 1) for i in range(count)]


def make_stream(rng, kind, rows):
    words = []
    for _ in range(rows * bm.TILE_COLUMNS):
        if kind == "widest":
            level = 0
            widths = [15] * 32
        else:
            level = rng.randrange(15)
            widths = [rng.choice((0, 0, 1, 2, 3, 5, 8, 13, 14, 15)) for _ in range(32)]
        words.extend(pack_segment(rng, level, widths))
    return words


def main():
    parser = argparse.ArgumentParser(description="Write a decoder case as hex files.")
    parser.add_argument("--kind", choices=("widest", "random", "zeros"), required=True)
    parser.add_argument("--rows", type=int, default=32)
    parser.add_argument("--segments", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.kind == "widest":
        tables = [[0] * args.segments for _ in range(4)]
    else:
        tables = [[rng.randrange(15) for _ in range(args.segments)] for _ in range(4)]
    words = [] if args.kind == "zeros" else make_stream(rng, args.kind, args.rows)

    # Decode with the model, which reads zero words past the last one
    print(f"{args.kind}: {len(words)} words, decoding {args.rows} rows")
    recon = bm.decode_stripe(words, args.rows, tables)
    pixels = [p for row in recon for p in row]

    os.makedirs(args.out, exist_ok=True)
    write_hex(args.out, "words.hex", words, 16)
    write_hex(args.out, "recon.hex", pixels, 4)
    write_hex(args.out, "tables.hex", [v for table in tables for v in table], 1)
    with open(os.path.join(args.out, "info.txt"), "w") as out:
        out.write(f"rows {args.rows}\nsegments {args.segments}\nwords {len(words)}\n")
    print(f"{args.kind}: wrote {args.out}")


if __name__ == "__main__":
    main()
