#!/usr/bin/env python3
# ==============================================================================
# partition_gds.py
# Writes a partition's GDS view with its own via cells
# ==============================================================================

import argparse
import sys

import klayout.db as db


# The stream-out builds its via cells from the partition's own DEF, and pdngen
# names a via array by its cuts alone, so VIA_VIA56_2_2_66_58 has other M6
# enclosures in each level. The top's merge adds the shapes of cells that share
# a name, so each partition's via cells get its name as a prefix.
def drawn_from_def(name):
    return name.startswith("VIA_") or name.endswith("_DEF_FILL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, choices=["fht_lane", "fht_stats"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if [cell.name for cell in layout.top_cells()] != [args.partition]:
        sys.exit(f"partition_gds: {args.gds} does not have {args.partition} as its only top cell")

    prefix = f"{args.partition}_"
    renamed = 0
    for cell in layout.each_cell():
        if drawn_from_def(cell.name) and not cell.name.startswith(prefix):
            cell.name = prefix + cell.name
            renamed += 1

    layout.write(args.out)
    print(f"partition_gds: {args.partition} written, {renamed} via cells renamed")


if __name__ == "__main__":
    main()
