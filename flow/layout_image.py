#!/usr/bin/env python3
"""Render a placed DEF with its LEFs to a small PNG."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DEF PNG LEF...")
    definition, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(image, 1000, 660)


if __name__ == "__main__":
    main()
