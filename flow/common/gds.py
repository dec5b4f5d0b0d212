#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map, with the cells' and macros' own layouts."""

import argparse
import os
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
    # The reader takes LEF paths from the DEF's folder, and a missed LEF costs only a warning: the
    # vias are lost, or a block becomes a macro of no size and is placed wrongly when mirrored.
    # So the LEFs are named here in full.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # BLOCK PLACEMENT
    # A block whose LEF the reader missed has no size, and mirrored it lands off its place: with the
    # partition's LEF named relative to the working folder, a partition at (0, 0) with FS came out
    # below the die. Such an instance is placed again so that its outline's lower left corner is
    # its DEF location, and every block must then be where the DEF puts it.
    blocks = placed_blocks(args.def_file, args.lef)
    for name, boxes in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds.py: no cell {name} for the block instances of {args.def_file}")
        width, height = boxes["size"]
        wanted = sorted(boxes["at"])
        found = []
        for inst in top.each_inst():
            if inst.cell_index != cell.cell_index():
                continue
            trans = inst.dcplx_trans
            placed = trans * db.DBox(0.0, 0.0, width, height)
            if (round(placed.left, 3), round(placed.bottom, 3)) not in wanted:
                turn = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), 0.0, 0.0)
                outline = turn * db.DBox(0.0, 0.0, width, height)
                shift = db.DVector(trans.disp.x - outline.left, trans.disp.y - outline.bottom)
                inst.dcplx_trans = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), shift)
                placed = inst.dcplx_trans * db.DBox(0.0, 0.0, width, height)
            found.append((round(placed.left, 3), round(placed.bottom, 3)))
        if sorted(found) != wanted:
            sys.exit(f"gds.py: {name} placed at {sorted(found)}, the DEF says {wanted}")
        print(f"gds.py: {len(found)} {name} blocks at their DEF places")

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


def placed_blocks(def_file, lefs):
    """The CLASS BLOCK macros of the LEFs, with their size and the DEF locations of their instances."""
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
                if size is None:
                    sys.exit(f"gds.py: block {name} in {path} has no SIZE")
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        sys.exit(f"gds.py: no UNITS in {def_file}")
    scale = float(units.group(1))
    blocks = {}
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"gds.py: block {master} with orientation {orient}, which this script does not place")
        entry = blocks.setdefault(master, {"size": sizes[master], "at": []})
        entry["at"].append((round(int(x) / scale, 3), round(int(y) / scale, 3)))
    return blocks


if __name__ == "__main__":
    main()
