#!/usr/bin/env python3
"""Show each of the flow's own checks failing on a bad input from tests/cases/flow."""

import os
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases/flow")

# case file, checker, the text that its failure must show
FLOW_CASES = [
    ("unmatched_port.sdc", "constraint matches nothing"),
    ("unconstrained_outputs.sdc", "unconstrained endpoints"),
    ("macro_off_grid.tcl", "off the manufacturing grid"),
    ("supply_cut.tcl", "unconnected"),
]
FLOORPLAN_CASES = [
    ("bank_flipped.tcl", "its pins must face the pin edge"),
    ("pin_north.tcl", "pin px_data[0] on the top edge"),
]


def openroad(build, script, log, extra):
    env = dict(os.environ, LEVEL="dmsc_part", BUILD_DIR=str(build), SDC="constraints/dmsc_part.func.sdc",
               DATABASE=str(build / "3_1_global_place.odb"), FLOW_DIR="flow",
               TECH_DIR=os.environ.get("TECH_DIR", "build/tech"), THREADS=os.environ.get("THREADS", "8"))
    env.update(extra)
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", env["THREADS"], f"flow/common/{script}"],
                       env=env, stdout=handle, stderr=subprocess.STDOUT, check=False, timeout=1800)


def expect_failure(name, command, text):
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    shown = text in result.stdout
    if result.returncode != 0 and shown:
        print(f"PASS {name}: the check failed as it should")
        return True
    print(f"FAIL {name}: exit {result.returncode}, '{text}' {'shown' if shown else 'not shown'}")
    print(result.stdout[-2000:])
    return False


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: test_flow_checks.py BUILD_DIR_OF_DMSC_PART")
    build = Path(sys.argv[1])
    out = build / "cases"
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for case, text in FLOW_CASES:
        log = out / f"{case}.log"
        extra = {"SDC": str(CASES / case)} if case.endswith(".sdc") else {"EDIT": str(CASES / case)}
        openroad(build, "check_flow.tcl", log, extra)
        ok = expect_failure(case, [sys.executable, "flow/check_flow.py", str(log)], text)
        passed, failed = passed + ok, failed + (not ok)
    for case, text in FLOORPLAN_CASES:
        facts = out / f"{case}.json"
        openroad(build, "floorplan_facts.tcl", out / f"{case}.log", {"EDIT": str(CASES / case), "FACTS": str(facts)})
        ok = expect_failure(case, [sys.executable, "flow/check_floorplan.py", "dmsc_part", str(facts)], text)
        passed, failed = passed + ok, failed + (not ok)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
