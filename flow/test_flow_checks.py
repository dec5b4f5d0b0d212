#!/usr/bin/env python3
"""Show each of the flow's own checks failing on a bad input from tests/cases/flow."""

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CASES = Path("tests/cases/flow")
SESSIONS = 4

# level, case file, checker, the text that its failure must show
FLOW_CASES = [
    ("dmsc_part", "unmatched_port.sdc", "check_flow", "constraint matches nothing"),
    ("dmsc_part", "unconstrained_outputs.sdc", "check_flow", "unconstrained endpoints"),
    ("dmsc_part", "macro_off_grid.tcl", "check_flow", "off the manufacturing grid"),
    ("dmsc_part", "supply_cut.tcl", "check_flow", "unconnected"),
    ("dmsc_part", "bank_flipped.tcl", "floorplan", "its pins must face the pin edge"),
    ("dmsc_part", "pin_north.tcl", "floorplan", "pin px_data[0] on the top edge"),
    ("dmsc_part", "pin_off_track.tcl", "floorplan", "pin bc_raw[3] off the"),
    ("dmsc_part", "cells_removed.tcl", "floorplan", "outside 52.0 +/- 8.0 points"),
    ("dmsc_part", "cell_in_halo.tcl", "floorplan", "cells within 10.0 um of"),
    ("dmsc_part", "chain_cut.tcl", "floorplan", "complete scan chains"),
    ("dmsc_part", "layers_above_metal5.tcl", "floorplan", "partition signals up to TopMetal1"),
    ("dmsc_top", "partition_off_track.tcl", "floorplan", "off the top's"),
    ("dmsc_top", "channel_wide.tcl", "floorplan", "at most 40 expected"),
    ("dmsc_top", "band_channel_shallow.tcl", "floorplan", "logic channel"),
    ("dmsc_top", "die_square.tcl", "floorplan", "aspect"),
    ("dmsc_top", "logic_in_channel.tcl", "floorplan", "cells other than repeaters in a plain channel"),
    ("dmsc_top", "chain_ends_on_first_stage.tcl", "floorplan", "ends on the synchronizer first stage"),
    ("dmsc_top", "synchronizers_renamed.tcl", "floorplan", "no synchronizer first stage found"),
]


def run_case(builds, level, case, checker, text):
    build = builds[level]
    out = build / "cases"
    log = out / f"{case}.log"
    threads = str(max(1, int(os.environ.get("THREADS", "8")) // SESSIONS))
    env = dict(os.environ, LEVEL=level, BUILD_DIR=str(build), SDC=f"constraints/{level}.func.sdc",
               DATABASE=str(build / "3_1_global_place.odb"), FLOW_DIR="flow",
               TECH_DIR=os.environ.get("TECH_DIR", "build/tech"), THREADS=threads)
    if case.endswith(".sdc"):
        env["SDC"] = str(CASES / case)
    else:
        env["EDIT"] = str(CASES / case)
    if checker == "check_flow":
        script = "check_flow.tcl"
        command = [sys.executable, "flow/check_flow.py", str(log)]
    else:
        facts = out / f"{case}.json"
        facts.unlink(missing_ok=True)
        env["FACTS"] = str(facts)
        script = "floorplan_facts.tcl"
        command = [sys.executable, "flow/check_floorplan.py", level, str(facts)]
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, f"flow/common/{script}"],
                       env=env, stdout=handle, stderr=subprocess.STDOUT, check=False, timeout=1800)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    shown = text in result.stdout
    if result.returncode != 0 and shown:
        return True, f"PASS {level} {case}: the check failed as it should"
    return False, f"FAIL {level} {case}: exit {result.returncode}, '{text}' {'shown' if shown else 'not shown'}\n" \
        + result.stdout[-2000:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_flow_checks.py BUILD_DIR_OF_DMSC_PART BUILD_DIR_OF_DMSC_TOP")
    builds = {"dmsc_part": Path(sys.argv[1]), "dmsc_top": Path(sys.argv[2])}
    for build in builds.values():
        (build / "cases").mkdir(parents=True, exist_ok=True)
    missing = [case for _, case, _, _ in FLOW_CASES if not (CASES / case).is_file()]
    if missing:
        sys.exit(f"test_flow_checks.py: missing cases {missing}")
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        results = list(pool.map(lambda case: run_case(builds, *case), FLOW_CASES))
    for _, message in results:
        print(message)
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
