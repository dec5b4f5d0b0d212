#!/usr/bin/env python3
"""Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply."""

import re
import sys

COUNTS = ("unconstrained_endpoints", "illegal_macros", "unconnected_supplies", "power_grid_faults")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_flow.py CHECK_LOG")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"check_flow.py: {error}")

    faults = []
    counts = {}
    done = False
    sdc_read = False
    for line in lines:
        if re.search(r"\[WARNING STA-\d+\] .*\bnot found\b", line) or re.search(r"\[ERROR STA-\d+\]", line):
            faults.append(f"constraint matches nothing or fails: {line.strip()}")
        if line.startswith("flow-check "):
            words = line.split()
            if words[1] == "done":
                done = True
            elif words[1] == "sdc":
                sdc_read = True
            elif words[1] in COUNTS:
                counts[words[1]] = int(words[2])
            elif words[1] in ("macro", "supply", "grid"):
                faults.append(" ".join(words[1:]))
            else:
                faults.append(f"unparsed line: {line}")
        if line.startswith("Error") or "[ERROR" in line:
            faults.append(f"tool error: {line.strip()}")

    if not done or not sdc_read:
        faults.append("the check session did not finish")
    for name in COUNTS:
        if name not in counts:
            faults.append(f"no {name} count in the log")
        elif counts[name]:
            faults.append(f"{counts[name]} {name.replace('_', ' ')}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_flow: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, {counts})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
