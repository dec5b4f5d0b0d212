"""Cuts a window around one edge-rail via stack of the top and takes away its Metal2 and Metal3 pads."""

import argparse
import sys

import klayout.db as db

METAL2 = (10, 0)
METAL3 = (30, 0)
PAD_SIZES = {METAL2: (0.70, 0.21), METAL3: (0.70, 0.21)}
REACH = 30.0
CLIP_MARGIN = 40.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window-out", required=True, help="file for the window to check, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.gds}")
        return 1

    pads = {}
    for layer, (width, height) in PAD_SIZES.items():
        index = layout.find_layer(*layer)
        if index is None:
            print(f"no layer {layer[0]}/{layer[1]} in {args.gds}")
            return 1
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            rectangle = abs(shape.darea() - width * height) < 1e-6
            if rectangle and abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6:
                pads.setdefault((round(box.center().x, 3), round(box.center().y, 3)), []).append((index, shape))
    stacks = sorted(centre for centre, shapes in pads.items() if len(shapes) == 2)
    if not stacks:
        print("no via stack with both pads in the top cell")
        return 1

    x, y = stacks[0]
    for index, shape in pads[stacks[0]]:
        top.shapes(index).erase(shape)
    # The cut reaches further than the window, so that its own edges lie outside the check's reach.
    window = db.DBox(x - REACH, y - REACH, x + REACH, y + REACH)
    clip = layout.clip(top.cell_index(), window.enlarged(CLIP_MARGIN, CLIP_MARGIN))
    layout.rename_cell(top.cell_index(), f"{args.top}_FULL")
    layout.rename_cell(clip, args.top)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(args.out, options)
    with open(args.window_out, "w") as out:
        out.write(f"{window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f}\n")
    print(f"pads taken from the via stack at ({x:.3f}, {y:.3f}) um; window {window.left:.3f} {window.bottom:.3f} "
          f"{window.right:.3f} {window.top:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
