#!/usr/bin/env python3
"""Writes the spare ledger of a level from its final DEF: one row for each
spare and tie cell, with its group, master, origin and orientation, free."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--contents", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    contents = layout.read_contents(args.contents)
    functions = {function for rows in contents.values() for function, _, _ in rows} | {"tie"}
    design = layout.Layout(args.def_file, layout.read_lefs(args.lef))

    rows = []
    for cell in design.cells.values():
        if not cell.name.startswith("spare_"):
            continue
        parts = layout.split_spare(cell.name, functions)
        if parts is None:
            raise layout.LayoutError(f"{cell.name} is no spare name of the contents table")
        unit, function, index = parts
        rows.append((unit, function, index, cell))
    if not rows:
        raise layout.LayoutError(f"{args.def_file} holds no spares")

    # The ledger is replaced whole, so that a failed run leaves none behind.
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(f"# written by scripts/spares/ledger.py from {os.path.basename(args.def_file)}; "
                     "a metal-only change marks the spares it takes as used, with its name\n")
        handle.write("\t".join(layout.LEDGER_COLUMNS) + "\n")
        for unit, function, index, cell in rows:
            handle.write("\t".join([unit, cell.name, cell.master, f"{cell.x / design.units:.3f}",
                                    f"{cell.y / design.units:.3f}", cell.orient, "free", "-"]) + "\n")
    os.replace(temporary, args.out)
    units = sorted({row[0] for row in rows})
    print(f"ledger: {len(rows)} spare and tie cells in {len(units)} groups and clusters, {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"ledger: {error}", file=sys.stderr)
        sys.exit(2)
