"""Stripe dump for unit benches"""

import argparse
import os
import sys

from . import billow_model as bm


def parse_style(text):
    if text in bm.STYLE_NAMES:
        return bm.STYLE_NAMES[text]
    value = int(text, 0)
    if value not in bm.STYLE_NAMES.values():
        raise argparse.ArgumentTypeError(f"style must be 0 to 3 or a name, not {text}")
    return value


def parse_args(argv):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.dump",
        description="Write the model's data for one stripe as hex files.")
    parser.add_argument("--style", type=parse_style, required=True,
                        help="smooth, dense, flat, banded or 0 to 3")
    parser.add_argument("--seed", type=lambda s: int(s, 0), required=True,
                        help="image seed z of the first frame")
    parser.add_argument("--stream", type=int, choices=range(4), required=True,
                        help="stripe number i in the image formula")
    parser.add_argument("--rows", type=int, required=True, help="rows of each frame")
    parser.add_argument("--budget", type=int, required=True, help="tile budget, 224 to 448")
    parser.add_argument("--qstart", type=int, required=True,
                        help="start level of the first frame, 0 to 14")
    parser.add_argument("--table-seed", type=lambda s: int(s, 0), default=None,
                        help="noise table seed of the first frame (default: the image seed)")
    parser.add_argument("--segments", type=int, default=32, help="NOISE_SEGMENTS, 16 to 64")
    parser.add_argument("--frames", type=int, choices=(1, 2), default=1,
                        help="2 adds a second frame that uses the first as its reference")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args(argv)
    if not 1 <= args.rows <= bm.TILE_ROWS_MAX * bm.TILE_HEIGHT:
        parser.error("--rows must be 1 to 6144")
    if not bm.BUDGET_MIN <= args.budget <= bm.BUDGET_MAX:
        parser.error("--budget must be 224 to 448")
    if not 0 <= args.qstart <= bm.LEVEL_MAX:
        parser.error("--qstart must be 0 to 14")
    if not 16 <= args.segments <= 64:
        parser.error("--segments must be 16 to 64")
    if args.table_seed is None:
        args.table_seed = args.seed
    return args


def write_hex(folder, name, values, digits):
    path = os.path.join(folder, name)
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")
    return path


def index_line(tile_row, column, size, q):
    return (tile_row << 17) | (column << 13) | bm.TileIndex.pack(size, q)


def dump_frame(folder, args, frame, index, previous):
    os.makedirs(folder, exist_ok=True)
    seed = (args.seed + frame) & bm.MASK32
    table_seed = (args.table_seed + frame) & bm.MASK32
    tables = bm.noise_tables(table_seed, args.segments)
    image = bm.stripe_image(args.style, seed, args.stream, args.rows)

    # Read the previous frame's entries when there is one
    entries = None
    reads = []
    if previous is not None:
        tile_rows = (args.rows + bm.TILE_HEIGHT - 1) // bm.TILE_HEIGHT
        entries = index.entries(args.stream, tile_rows)
        reads = [index_line(t, c, *entries[t][c])
                 for t in range(tile_rows) for c in range(bm.TILE_COLUMNS)]

    print(f"frame {frame}: encoding {args.rows} rows, seed {seed:#x}, table seed {table_seed:#x}, "
          f"{'reference' if entries else 'no reference'}")
    code = bm.encode_stripe(image, tables, args.budget, args.qstart, entries)
    for tile_row, column, size, q in code.index_writes:
        index.write(args.stream, tile_row, column, size, q)

    print(f"frame {frame}: decoding {len(code.words)} words")
    recon = bm.decode_stripe(code.words, args.rows, tables)
    if recon != code.recon:
        sys.exit(f"frame {frame}: decoder output differs from the encoder's reconstruction")

    pixels = [p for row in image for p in row]
    write_hex(folder, "pixels.hex", pixels, 4)
    write_hex(folder, "words.hex", code.words, 16)
    write_hex(folder, "recon.hex", code.pixels, 4)
    write_hex(folder, "seglevels.hex", code.levels, 1)
    write_hex(folder, "index.hex", [index_line(*w) for w in code.index_writes], 7)
    write_hex(folder, "tables.hex", [v for table in tables for v in table], 1)
    info = {
        "style": args.style, "seed": f"{seed:#x}", "stream": args.stream, "rows": args.rows,
        "budget": args.budget, "qstart": args.qstart, "reference": int(entries is not None),
        "table_seed": f"{table_seed:#x}", "segments": args.segments,
        "words": len(code.words), "word_hash": f"{bm.hash_words(code.words):08x}",
        "recon_hash": f"{bm.hash_pixels(code.pixels):08x}",
    }

    # Reference side: the entries read and the previous frame decoded
    if previous is not None:
        prev_code, prev_tables = previous
        decoded = bm.decode_stripe(prev_code.words, args.rows, prev_tables)
        if decoded != prev_code.recon:
            sys.exit(f"frame {frame}: reference decode differs from the previous reconstruction")
        flat = [p for row in decoded for p in row]
        write_hex(folder, "reads.hex", reads, 7)
        write_hex(folder, "decoded.hex", flat, 4)
        info["decoded_hash"] = f"{bm.hash_pixels(flat):08x}"

    with open(os.path.join(folder, "info.txt"), "w") as out:
        for key, value in info.items():
            out.write(f"{key} {value}\n")
    print(f"frame {frame}: {len(code.words)} words, wrote {folder}")
    return code, tables


def main(argv=None):
    args = parse_args(argv)
    if args.rows % bm.TILE_HEIGHT:
        print(f"note: {args.rows} rows is not a whole number of tile rows, "
              "so the last tile row writes no index entry")
    index = bm.TileIndex()
    previous = None
    for frame in range(args.frames):
        folder = args.out if args.frames == 1 else os.path.join(args.out, f"frame{frame}")
        previous = dump_frame(folder, args, frame, index, previous)


if __name__ == "__main__":
    main()
