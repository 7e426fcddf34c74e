#!/usr/bin/env python3
"""Place every kit cell that a layout uses, each alone with the kit's tap
cell beside it, into a GDS for the DRC deck."""

import argparse
import re
import sys

import klayout.db as db

SLOT_UM = (8.0, 2.16)
SLOTS_A_LINE = 16


def fail(message):
    print(f"FAIL kit cells: {message}")
    sys.exit(1)


def used_masters(def_path):
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {def_path} ({error.strerror})")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no components in {def_path}")
    return sorted(set(re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout whose cells are placed")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--tap", required=True, help="the kit's tap cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    for path in arguments.gds:
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path} ({error})")
    cells = {cell.name: cell for cell in layout.each_cell()}
    masters = used_masters(arguments.def_file)
    if arguments.tap not in cells:
        fail(f"the kit has no cell {arguments.tap}")
    placed = [master for master in masters if master in cells]
    missing = sorted(set(masters) - set(placed))
    if not placed:
        fail("no cell of the layout is in the kit's libraries")

    # PLACEMENT
    # Each cell sits at the start of a slot of its own, in row orientation,
    # with the tap cell abutted on its left as in the layout's rows.
    top = layout.create_cell("kit_cells")
    tap = cells[arguments.tap]
    tap_width = tap.dbbox().width()
    for index, master in enumerate(placed):
        x = (index % SLOTS_A_LINE) * SLOT_UM[0] + tap_width
        y = (index // SLOTS_A_LINE) * SLOT_UM[1]
        top.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(x - tap_width, y)))
        if master != arguments.tap:
            top.insert(db.DCellInstArray(cells[master].cell_index(), db.DTrans(x, y)))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"kit cells: {len(placed)} cells written to {arguments.out}; not in the kit's libraries: "
          f"{', '.join(missing) if missing else 'none'}")


if __name__ == "__main__":
    main()
