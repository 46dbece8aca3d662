#!/usr/bin/env python3
"""RTL copies with a reset taken out"""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))

FAULTS = {
    "enc-busy-reset": (
        "rtl/billow_slice.sv",
        "    if (!reset_n)\n      cfg_enc_busy <= 1'b0;\n    else\n      cfg_enc_busy <=",
        "    cfg_enc_busy <=",
        "cfg_enc_busy of the slice has no reset",
    ),
    "awvalid-port-clear": (
        "rtl/axi_write.sv",
        "    if (!rst_n || port_clear)\n      fab_awvalid <= 1'b0;",
        "    if (!rst_n)\n      fab_awvalid <= 1'b0;",
        "fab_awvalid is cleared by the units' reset only, not by rst_n at the pin",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("folder", help="where the changed copy is written, under the file's own name")
    args = parser.parse_args()
    path, old, new, description = FAULTS[args.fault]
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"{path} no longer holds the text that {args.fault} changes")
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, os.path.basename(path)), "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{args.fault}: {description}")


if __name__ == "__main__":
    main()
