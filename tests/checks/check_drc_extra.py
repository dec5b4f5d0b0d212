"""Runs the kit's extra DRC rules on a GDS in tiles, where a sign-off run leaves them out."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
DONE = re.compile(r"Number of DRC errors for maximum rule set: (\d+)")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile", type=float, default=300.0, help="tile edge in um")
    parser.add_argument("--halo", type=float, default=30.0, help="shapes read around each tile, in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="check only this part of the layout, in um")
    parser.add_argument("--inner", metavar="CELL",
                        help="leave out the inside of each instance of this cell, which its own sign-off checks")
    parser.add_argument("--inner-margin", type=float, default=40.0,
                        help="width in um of the edge strip of each such instance that is checked here")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a tile may take")
    parser.add_argument("--klayout", default="klayout")
    return parser.parse_args()


def tile_boxes(area, holes, tile):
    """Tiles of at most tile um over the area outside the holes, each on one cell of the grid that
    the holes' edges cut, so that no tile reaches into a hole."""
    xs = sorted({area.left, area.right} | {x for hole in holes for x in (hole.left, hole.right)})
    ys = sorted({area.bottom, area.top} | {y for hole in holes for y in (hole.bottom, hole.top)})
    for low_y, high_y in zip(ys, ys[1:]):
        for low_x, high_x in zip(xs, xs[1:]):
            block = db.DBox(low_x, low_y, high_x, high_y)
            if any(hole.contains(block.center()) for hole in holes):
                continue
            columns = max(1, math.ceil(block.width() / tile - 1e-9))
            rows = max(1, math.ceil(block.height() / tile - 1e-9))
            width = block.width() / columns
            height = block.height() / rows
            for row in range(rows):
                for column in range(columns):
                    x0 = low_x + column * width
                    y0 = low_y + row * height
                    core = db.DBox(x0, y0, x0 + width, y0 + height)
                    name = f"{xs.index(low_x)}_{ys.index(low_y)}_{column}_{row}"
                    yield (name, core, column == columns - 1 and high_x == area.right,
                           row == rows - 1 and high_y == area.top)


def write_tiles(layout, top, tiles, halo, folder):
    """Clips each tile with its halo out of the layout into a GDS of its own."""
    written = []
    for name, core, _, _ in tiles:
        reach = core.enlarged(halo, halo) & top.dbbox()
        clip = layout.clip(top.cell_index(), reach)
        cell_name = f"{top.name}_TILE_{name}"
        layout.rename_cell(clip, cell_name)
        path = folder / f"tile_{name}.gds"
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(str(path), options)
        layout.prune_cell(clip, -1)
        written.append((name, cell_name, path))
    return written


def run_tile(klayout, name, cell_name, path, folder, timeout):
    report = folder / f"tile_{name}.lyrdb"
    log = folder / f"tile_{name}.log"
    command = [klayout, "-b", "-r", str(DECK), "-rd", f"input={path}", "-rd", f"topcell={cell_name}",
               "-rd", f"report={report}", "-rd", f"log={folder / f'tile_{name}.deck.log'}",
               "-rd", "threads=1", "-rd", "run_mode=deep"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, f"timed out after {timeout:.0f} s", None, time.monotonic() - start
    text = log.read_text(errors="replace")
    done = DONE.search(text)
    if result.returncode != 0:
        return name, f"klayout exited {result.returncode}", None, time.monotonic() - start
    if not done:
        return name, "the deck's closing count is missing from its log", None, time.monotonic() - start
    if not report.is_file():
        return name, "no report database", None, time.monotonic() - start
    return name, None, report, time.monotonic() - start


def placements(database, cell_id, cache):
    """Every transformation from a report cell into the tile's top cell."""
    if cell_id in cache:
        return cache[cell_id]
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        found = [db.DCplxTrans()]
    else:
        found = []
        for reference in references:
            for outer in placements(database, reference.parent_cell_id, cache):
                found.append(outer * reference.trans)
    cache[cell_id] = found
    return found


def value_box(value):
    for test, attribute in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge_pair", "edge_pair"),
                            ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, attribute)()
            return shape.bbox()
    return None


def markers(report, core, last_column, last_row):
    """Markers whose centre lies in the tile's core, as (rule, x, y); each edge is owned by one tile."""
    database = rdb.ReportDatabase("tile")
    database.load(str(report))
    cache = {}
    found = []
    unread = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
        if not boxes:
            unread += 1
            continue
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        for trans in placements(database, item.cell_id(), cache):
            centre = trans * box.center()
            inside_x = core.left <= centre.x < core.right or (last_column and centre.x == core.right)
            inside_y = core.bottom <= centre.y < core.top or (last_row and centre.y == core.top)
            if inside_x and inside_y:
                found.append((rule, centre.x, centre.y))
    return found, unread


def main():
    args = parse_args()
    # The deck opens its report relative to the input's folder, so every path it gets is absolute.
    folder = Path(args.work).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("tile_*"):
        old.unlink()
    if not DECK.is_file():
        print(f"CHECK-DRC-EXTRA FAIL missing deck {DECK}")
        return 1
    if not Path(args.gds).is_file():
        print(f"CHECK-DRC-EXTRA FAIL missing {args.gds}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"CHECK-DRC-EXTRA FAIL {args.gds} has no cell {args.top}")
        return 1
    area = top.dbbox()
    if args.window:
        area = area & db.DBox(*args.window)
        if area.empty():
            print("CHECK-DRC-EXTRA FAIL the window lies outside the layout")
            return 1
    holes = []
    if args.inner:
        inner = layout.cell(args.inner)
        if inner is None:
            print(f"CHECK-DRC-EXTRA FAIL {args.gds} has no cell {args.inner}")
            return 1
        for instance in top.each_inst():
            if instance.cell_index == inner.cell_index():
                hole = instance.dbbox().enlarged(-args.inner_margin, -args.inner_margin) & area
                if not hole.empty():
                    holes.append(hole)
        if not holes:
            print(f"CHECK-DRC-EXTRA FAIL no instance of {args.inner} in the checked area")
            return 1
    tiles = list(tile_boxes(area, holes, args.tile))
    written = write_tiles(layout, top, tiles, args.halo, folder)
    checked = sum(core.area() for _, core, _, _ in tiles)
    print(f"{len(tiles)} tiles of at most {args.tile:.0f} um with a {args.halo:.0f} um halo over "
          f"{area.left:.2f} {area.bottom:.2f} {area.right:.2f} {area.top:.2f} um, {checked / 1e6:.3f} mm2 checked")
    for hole in holes:
        print(f"left to the sign-off of {args.inner}: {hole.left:.2f} {hole.bottom:.2f} {hole.right:.2f} {hole.top:.2f} um")

    cores = {name: (core, last_column, last_row) for name, core, last_column, last_row in tiles}
    failures = []
    counts = {}
    places = {}
    unread_total = 0
    slowest = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_tile, args.klayout, name, cell_name, path, folder, args.timeout)
                for name, cell_name, path in written]
        for run in concurrent.futures.as_completed(runs):
            name, problem, report, seconds = run.result()
            slowest = max(slowest, seconds)
            if problem:
                failures.append(f"tile {name}: {problem}")
                continue
            core, last_column, last_row = cores[name]
            try:
                found, unread = markers(report, core, last_column, last_row)
            except Exception as error:
                failures.append(f"tile {name}: report not read ({error})")
                continue
            unread_total += unread
            for rule, x, y in found:
                counts[rule] = counts.get(rule, 0) + 1
                places.setdefault(rule, []).append((x, y))

    for rule in sorted(counts):
        spots = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(places[rule])[:5])
        print(f"rule {rule}: {counts[rule]} markers, at {spots}")
    if unread_total:
        failures.append(f"{unread_total} markers without a shape to place")
    for failure in failures:
        print(f"CHECK-DRC-EXTRA FAIL {failure}")
    total = sum(counts.values())
    summary = f"{args.top}: {len(tiles)} tiles, slowest {slowest:.0f} s, {total} markers of the kit's extra rules"
    if failures or total:
        rules = ", ".join(f"{rule} {counts[rule]}" for rule in sorted(counts))
        print(f"CHECK-DRC-EXTRA FAIL {summary}" + (f" ({rules})" if rules else ""))
        return 1
    print(f"CHECK-DRC-EXTRA PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
