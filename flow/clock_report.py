#!/usr/bin/env python3
"""Judge a clock tree from the clock pins that flow/clock_report.tcl writes, one file a corner."""

import argparse
import csv
import fnmatch
import json
import sys
from pathlib import Path
from typing import NamedTuple

CORNERS = ["slow", "typ", "fast"]
SLEW_LIMIT_NS = 0.150
COLUMNS = ["corner", "pin", "clock", "kind", "port_path", "arrival_ns", "slew_ns"]

# The top's flow reads the partition's insertion from each corner's own figures, so those stay the
# main clock's and any other clock's go under the corner's "clocks".
MAIN_CLOCK = "clk"


class Pin(NamedTuple):
    name: str
    clock: str
    kind: str
    port_path: bool
    arrival: float
    slew: float


def read_pins(paths):
    pins = {}
    for path in paths:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                sys.exit(f"clock_report.py: {path}: no column {', '.join(missing)}")
            for row in reader:
                try:
                    if None in row or None in row.values() or not row["clock"]:
                        raise ValueError(f"not the {len(COLUMNS)} columns {' '.join(COLUMNS)}")
                    entry = Pin(row["pin"], row["clock"], row["kind"], row["port_path"] == "1",
                                float(row["arrival_ns"]), float(row["slew_ns"]))
                except (TypeError, ValueError) as error:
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

    # Registers on port paths are held to the mean of their own clock's registers. With macros the
    # wider bar holds.
    macros = any(row.kind == "macro" for rows in pins.values() for row in rows)
    share, floor = (0.03, 0.500) if macros else (0.02, 0.300)
    tolerance = max(share * args.period, floor)

    # Failures name the clock only where a level has more than one.
    clocks = {row.clock for rows in pins.values() for row in rows if row.clock != "-" and "," not in row.clock}
    clocks = sorted(clocks, key=lambda clock: (clock != MAIN_CLOCK, clock))
    single = len(clocks) == 1

    figures = {"tolerance_ns": round(tolerance, 3)}
    print(f"{'corner':8}{'clock':10}{'registers':>10}{'on ports':>10}{'mean ns':>10}{'spread ns':>11}"
          f"{'worst off ns':>14}{'port off ns':>13}{'slew ps':>9}")
    for corner in CORNERS:
        rows = pins.get(corner)
        if not rows:
            continue

        # Pins of no clock or of several
        unclocked = [row for row in rows if row.clock == "-"]
        shared = [row for row in rows if "," in row.clock]
        if unclocked:
            failures.append(f"{corner}: clock pins reached by no clock: {len(unclocked)}, {unclocked[0].name} first")
        if shared:
            failures.append(f"{corner}: clock pins reached by more than one clock: {len(shared)}, "
                            f"{shared[0].name} by {shared[0].clock} first")
        if MAIN_CLOCK not in {row.clock for row in rows}:
            failures.append(f"{corner}: no clock pin on {MAIN_CLOCK}")

        # Each clock against its own mean
        for clock in clocks:
            domain = "" if single else f"{clock} "
            members = [row for row in rows if row.clock == clock]
            registers = [row for row in members if row.kind == "register"]
            ported = [row for row in registers if row.port_path]
            if not registers or not ported:
                failures.append(f"{corner}: {len(registers)} {domain}registers, {len(ported)} on port paths")
                continue
            arrivals = [row.arrival for row in registers]
            mean = sum(arrivals) / len(arrivals)
            spread = max(arrivals) - min(arrivals)
            worst = max(abs(arrival - mean) for arrival in arrivals)
            port = max(ported, key=lambda row: abs(row.arrival - mean))
            off = abs(port.arrival - mean)
            slowest = max(members, key=lambda row: row.slew)
            print(f"{corner:8}{clock:10}{len(registers):>10}{len(ported):>10}{mean:>10.3f}{spread:>11.3f}"
                  f"{worst:>14.3f}{off:>13.3f}{slowest.slew * 1000:>9.0f}")
            entry = {"mean_ns": round(mean, 3), "spread_ns": round(spread, 3),
                     "port_off_ns": round(off, 3), "slew_ps": round(slowest.slew * 1000, 1)}
            if clock == MAIN_CLOCK:
                figures[corner] = entry
            else:
                figures.setdefault(corner, {}).setdefault("clocks", {})[clock] = entry
            if off > tolerance:
                failures.append(f"{corner}: {port.name} arrives {port.arrival - mean:+.3f} ns from the {domain}mean, "
                                f"beyond {tolerance:.3f} ns")
            if corner == "typ" and slowest.slew > SLEW_LIMIT_NS:
                failures.append(f"typ: clock slew {slowest.slew * 1000:.0f} ps at {slowest.name}, "
                                f"over {SLEW_LIMIT_NS * 1000:.0f} ps")

    # BLOCK CLOCK PINS
    # A block captures at its pin's arrival plus its own mean register arrival. All copies must
    # capture within the tolerance of each other, since one broadcast word reaches them all.
    if args.blocks:
        insertion = json.loads(args.insertion.read_text()) if args.insertion else {}
        print(f"{'corner':8}{'block clock pin':28}{'arrival ns':>11}{'insertion ns':>13}{'capture ns':>11}")
        for corner in CORNERS:
            blocks = [row for row in pins.get(corner, []) if fnmatch.fnmatch(row.name, args.blocks)]
            if not blocks:
                failures.append(f"{corner}: no clock pin matches {args.blocks}")
                continue
            inside = insertion.get(corner, {}).get("mean_ns", 0.0)
            for row in sorted(blocks):
                print(f"{corner:8}{row.name:28}{row.arrival:>11.3f}{inside:>13.3f}{row.arrival + inside:>11.3f}")
            arrivals = [row.arrival for row in blocks]
            spread = max(arrivals) - min(arrivals)
            figures.setdefault(corner, {})["block_pins_ns"] = {row.name: round(row.arrival, 3) for row in blocks}
            figures[corner]["block_spread_ns"] = round(spread, 3)
            if spread > tolerance:
                failures.append(f"{corner}: block clock pins spread over {spread:.3f} ns, beyond {tolerance:.3f} ns")

    if args.json:
        figures["failures"] = failures
        args.json.write_text(json.dumps(figures, indent=1) + "\n")
    print(f"tolerance {tolerance:.3f} ns from each clock's mean ({'with' if macros else 'without'} macros), "
          f"slew limit {SLEW_LIMIT_NS * 1000:.0f} ps at typ")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("clock tree PASS")


if __name__ == "__main__":
    main()
