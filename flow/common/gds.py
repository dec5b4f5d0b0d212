#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map, with the cells' and macros' own layouts."""

import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the metals in the kit's map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

# Cells that the SRAM's LEF names but its GDS leaves empty
ALLOW_EMPTY = re.compile(r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ABSOLUTE LEF PATHS
    # A technology file's LEF paths count from the DEF's folder, and a missed LEF loses the vias
    # with only a warning, so the LEFs are named here in full.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # PIN SHAPES ON THE DRAWN LAYER
    # The decks read metal on the drawn datatype only. Any pin area that the map left on the pin
    # datatype alone is copied there.
    copied = 0.0
    for number in METALS.values():
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        target = layout.layer(number, DRAWING)
        missing = db.Region(top.shapes(source)) - db.Region(top.shapes(target))
        copied += missing.area() * layout.dbu * layout.dbu
        top.shapes(target).insert(missing)
    print(f"gds.py: {copied:.3f} um2 of pin shapes copied to the drawn layers")

    # TOP CELL ALONE
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    errors = 0
    for cell in out.each_cell():
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            print(f"gds.py: cell {cell.name} has no layout")
            errors += 1
    vias = sum(1 for cell in out.each_cell() if cell.name.startswith("VIA_"))
    print(f"gds.py: {len(list(out.each_cell()))} cells, {vias} via cells")
    if errors or not vias:
        sys.exit(f"gds.py: {errors} empty cells, {vias} via cells")
    out.write(args.out)
    print(f"gds.py: wrote {args.out}")


if __name__ == "__main__":
    main()
