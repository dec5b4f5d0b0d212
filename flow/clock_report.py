#!/usr/bin/env python3
"""Judge a clock tree from the clock pins that flow/clock_report.tcl writes, one file a corner."""

import argparse
import csv
import fnmatch
import json
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
SLEW_LIMIT_NS = 0.150


def read_pins(paths):
    pins = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    entry = (row["pin"], row["kind"], row["port_path"] == "1",
                             float(row["arrival_ns"]), float(row["slew_ns"]))
                except (KeyError, ValueError) as error:
                    sys.exit(f"clock_report.py: {path}: unreadable row {row} ({error})")
                pins.setdefault(row["corner"], []).append(entry)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--json", type=Path, help="figures for the run records")
    parser.add_argument("--blocks", help="clock pins of hardened blocks to list, as a pattern")
    parser.add_argument("--insertion", type=Path, help="the block's own clock report figures")
    parser.add_argument("pins", nargs="+", type=Path)
    args = parser.parse_args()

    pins = read_pins(args.pins)
    failures = []
    missing = [corner for corner in CORNERS if not pins.get(corner)]
    for corner in missing:
        failures.append(f"no clock pins for the {corner} corner")

    # Registers on port paths are held to the mean of all registers. With macros the wider bar holds.
    macros = any(kind == "macro" for rows in pins.values() for _, kind, _, _, _ in rows)
    share, floor = (0.03, 0.500) if macros else (0.02, 0.300)
    tolerance = max(share * args.period, floor)

    figures = {"tolerance_ns": round(tolerance, 3)}
    print(f"{'corner':8}{'registers':>10}{'on ports':>10}{'mean ns':>10}{'spread ns':>11}{'worst off ns':>14}{'slew ps':>9}")
    for corner in CORNERS:
        rows = pins.get(corner)
        if not rows:
            continue
        registers = [row for row in rows if row[1] == "register"]
        ported = [row for row in registers if row[2]]
        if not registers or not ported:
            failures.append(f"{corner}: {len(registers)} registers, {len(ported)} on port paths")
            continue
        mean = sum(row[3] for row in registers) / len(registers)
        arrivals = [row[3] for row in registers]
        worst = max(ported, key=lambda row: abs(row[3] - mean))
        off = abs(worst[3] - mean)
        slowest = max(rows, key=lambda row: row[4])
        print(f"{corner:8}{len(registers):>10}{len(ported):>10}{mean:>10.3f}{max(arrivals) - min(arrivals):>11.3f}"
              f"{off:>14.3f}{slowest[4] * 1000:>9.0f}")
        figures[corner] = {"mean_ns": round(mean, 3), "spread_ns": round(max(arrivals) - min(arrivals), 3),
                           "port_off_ns": round(off, 3), "slew_ps": round(slowest[4] * 1000, 1)}
        if off > tolerance:
            failures.append(f"{corner}: {worst[0]} arrives {worst[3] - mean:+.3f} ns from the mean, "
                            f"beyond {tolerance:.3f} ns")
        if corner == "typ" and slowest[4] > SLEW_LIMIT_NS:
            failures.append(f"typ: clock slew {slowest[4] * 1000:.0f} ps at {slowest[0]}, "
                            f"over {SLEW_LIMIT_NS * 1000:.0f} ps")

    # BLOCK CLOCK PINS
    # A block captures at its pin's arrival plus its own mean register arrival. All copies must
    # capture within the tolerance of each other, since one broadcast word reaches them all.
    if args.blocks:
        insertion = json.loads(args.insertion.read_text()) if args.insertion else {}
        print(f"{'corner':8}{'block clock pin':28}{'arrival ns':>11}{'insertion ns':>13}{'capture ns':>11}")
        for corner in CORNERS:
            blocks = [row for row in pins.get(corner, []) if fnmatch.fnmatch(row[0], args.blocks)]
            if not blocks:
                failures.append(f"{corner}: no clock pin matches {args.blocks}")
                continue
            inside = insertion.get(corner, {}).get("mean_ns", 0.0)
            for row in sorted(blocks):
                print(f"{corner:8}{row[0]:28}{row[3]:>11.3f}{inside:>13.3f}{row[3] + inside:>11.3f}")
            arrivals = [row[3] for row in blocks]
            spread = max(arrivals) - min(arrivals)
            figures.setdefault(corner, {})["block_pins_ns"] = {row[0]: round(row[3], 3) for row in blocks}
            figures[corner]["block_spread_ns"] = round(spread, 3)
            if spread > tolerance:
                failures.append(f"{corner}: block clock pins spread over {spread:.3f} ns, beyond {tolerance:.3f} ns")

    if args.json:
        figures["failures"] = failures
        args.json.write_text(json.dumps(figures, indent=1) + "\n")
    print(f"tolerance {tolerance:.3f} ns from the mean ({'with' if macros else 'without'} macros), "
          f"slew limit {SLEW_LIMIT_NS * 1000:.0f} ps at typ")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("clock tree PASS")


if __name__ == "__main__":
    main()
