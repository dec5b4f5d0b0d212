#!/usr/bin/env python3
"""Draw a level's macros, cells, keep-outs and pins from its floorplan facts to a small PNG."""

import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# layer, fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLES = {
    "die": (0xFFFFFF, 0x000000, 1),
    "soft": (0xF4E39A, 0xC9A800, 5),
    "hard": (0xF2B8B8, 0xC05050, 5),
    "macro": (0xB8B8B8, 0x404040, 0),
    "partition": (0xD9D2C3, 0x404040, 0),
    "cell": (0x2F5FB3, 0x2F5FB3, 0),
    "region": (0xF4E39A, 0xC9A800, 5),
    "block_pin": (0x1E8C3A, 0x1E8C3A, 0),
    "pin": (0xD01010, 0xD01010, 0),
    "overflow": (0xFF00FF, 0xFF00FF, 0),
}

# Global routing's congestion report: one entry a congested tile, with its overflow and box
CONGESTION = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def box(values):
    return db.DBox(values[0], values[1], values[2], values[3])


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: layout_image.py FACTS_JSON PNG [WIDTH_PIXELS [CONGESTION_REPORT]]")
    with open(sys.argv[1]) as handle:
        facts = json.load(handle)
    width = int(sys.argv[3]) if len(sys.argv) >= 4 else 1000

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(facts["level"])
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(STYLES)}

    die = box(facts["die"])
    top.shapes(layers["die"]).insert(die)
    for blockage in facts["blockages"]:
        top.shapes(layers["soft" if blockage["soft"] else "hard"]).insert(box(blockage["box"]))
    for macro in facts["macros"]:
        kind = "partition" if macro["master"] == "dmsc_part" else "macro"
        top.shapes(layers[kind]).insert(box(macro["box"]))
        centre = box(macro["box"]).center()
        top.shapes(layers[kind]).insert(db.DText(macro["name"].split("/")[-1] if kind == "partition" else "", centre.x, centre.y))
    for cell in facts["cells"]:
        top.shapes(layers["cell"]).insert(box(cell[:4]))
    for region in facts["regions"]:
        top.shapes(layers["region"]).insert(box(region["box"]))
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            for overflow, *corners in CONGESTION.findall(handle.read()):
                top.shapes(layers["overflow"]).insert(box([float(value) for value in corners]))

    # Pins are a fraction of a micron wide, so each is drawn as a marker a few pixels across.
    marker = die.width() / width * 3.0
    pins = [("pin", pin) for pin in facts["pins"] if pin["use"] == "SIGNAL"]
    pins += [("block_pin", pin) for pin in facts["block_pins"]]
    for layer, pin in pins:
        centre = box(pin["box"]).center()
        top.shapes(layers[layer]).insert(db.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0.5")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, dither) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{list(STYLES).index(name) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
    height = int(width * die.height() / die.width()) + 10
    view.save_image(sys.argv[2], width, height)


if __name__ == "__main__":
    main()
