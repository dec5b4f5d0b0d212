#!/usr/bin/env python3
"""Count a synthesized level's cells from Yosys's JSON statistics."""

import json
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_JSON LEVEL")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)["design"]
    by_type = design["num_cells_by_type"]
    cells = {name: count for name, count in by_type.items() if name.startswith("sg13g2_")}
    if not cells:
        sys.exit("cell_count.py: no standard cells in the statistics")
    macros = {name: count for name, count in by_type.items() if name.startswith("RM_IHPSG13_")}
    blocks = {name: count for name, count in by_type.items() if name == "dmsc_part"}
    buffers = sum(count for name, count in cells.items() if BUFFER.match(name))
    ties = sum(count for name, count in cells.items() if TIE.match(name))
    flops = sum(count for name, count in cells.items() if FLOP.match(name))
    gates = sum(count for name, count in cells.items() if GATE.match(name))
    total = sum(cells.values())
    print(f"level {sys.argv[2]}")
    print(f"all_cells {total}")
    print(f"logic_cells {total - buffers - ties}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for name, count in sorted({**macros, **blocks}.items()):
        print(f"instances {name} {count}")


if __name__ == "__main__":
    main()
