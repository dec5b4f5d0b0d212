#!/usr/bin/env python3
"""Show each of the flow's own checks failing on a bad input, from a database or from written facts."""

import copy
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CASES = Path("tests/cases/flow")

# level, case file (none: the database as it stands), checker, the text that its failure must show (none: it
# must pass)
FLOW_CASES = [
    ("dmsc_part", "unmatched_port.sdc", "check_flow", "constraint matches nothing"),
    ("dmsc_part", "unconstrained_outputs.sdc", "check_flow", "unconstrained endpoints"),
    ("dmsc_part", "macro_off_grid.tcl", "check_flow", "off the manufacturing grid"),
    ("dmsc_part", "supply_cut.tcl", "check_flow", "unconnected"),
    ("dmsc_part", "bank_flipped.tcl", "floorplan", "its pins must face the pin edge"),
    ("dmsc_part", "pin_north.tcl", "floorplan", "pin px_data[0] on the top edge"),
    ("dmsc_part", "pin_off_track.tcl", "floorplan", "pin bc_raw[3] off the"),
    # Utilization is judged on the final placement, 3_place.odb, which must pass as it stands.
    ("dmsc_part", None, "floorplan_final", None),
    ("dmsc_part", "cells_removed.tcl", "floorplan_final", "below its target of 52.0%"),
    ("dmsc_part", "cell_in_halo.tcl", "floorplan", "cells within 10.0 um of"),
    ("dmsc_part", "chain_cut.tcl", "floorplan", "complete scan chains"),
    ("dmsc_part", "layers_above_metal5.tcl", "floorplan", "partition signals up to TopMetal1"),
    ("dmsc_top", "partition_off_track.tcl", "floorplan", "off the top's"),
    ("dmsc_top", "channel_wide.tcl", "floorplan", "at most 40 expected"),
    ("dmsc_top", "band_channel_shallow.tcl", "floorplan", "south logic channel 22.68 um deep"),
    ("dmsc_top", "die_square.tcl", "floorplan", "aspect"),
    ("dmsc_top", "logic_in_channel.tcl", "floorplan", "cells other than repeaters in a plain channel"),
    ("dmsc_top", "chain_ends_on_first_stage.tcl", "floorplan", "ends on the synchronizer first stage"),
    ("dmsc_top", "synchronizers_renamed.tcl", "floorplan", "no synchronizer first stage found"),
]

# WRITTEN FACTS
# A top of 735 rows round 264-row partitions with its line buffers in pairs towards the band's ends,
# an 880 um centre free of macros, an empty halo row beside each row of partitions, and 10 and 9
# channel rows between the halo rows and the line buffers' halos.
BUFFER = (784.48, 336.46)
TOP_TRACKS = [
    {"layer": "Metal1", "axis": "y", "origin": 0.42, "step": 0.42, "count": 6615},
    {"layer": "Metal2", "axis": "x", "origin": 0.48, "step": 0.48, "count": 8500},
    {"layer": "Metal3", "axis": "y", "origin": 0.42, "step": 0.42, "count": 6615},
    {"layer": "Metal4", "axis": "x", "origin": 0.48, "step": 0.48, "count": 8500},
    {"layer": "Metal5", "axis": "y", "origin": 0.42, "step": 0.42, "count": 6615},
    {"layer": "TopMetal1", "axis": "x", "origin": 1.64, "step": 3.28, "count": 1244},
    {"layer": "TopMetal2", "axis": "y", "origin": 2.0, "step": 4.0, "count": 694},
]


def macro(name, master, orient, x, y, size, status="FIRM"):
    return {"name": name, "master": master, "orient": orient, "box": [x, y, round(x + size[0], 3), round(y + size[1], 3)],
            "status": status}


def vertical_pin(name, x, y_edge, downward):
    low = y_edge - 0.72 if downward else y_edge
    return {"name": name, "use": "SIGNAL", "layer": "Metal2", "box": [x - 0.1, low, x + 0.1, low + 0.72]}


def horizontal_pin(name, x_edge, y):
    return {"name": name, "use": "SIGNAL", "layer": "Metal3", "box": [x_edge, y - 0.1, x_edge + 0.72, y + 0.1]}


def pairs_top():
    width, height, part, parts_north = 4080.48, 2778.3, (2020.32, 997.92), 1780.38
    south_y, north_y = 1049.5, 1395.96
    columns = [21.28, 815.76, 2480.24, 3274.72]
    macros = [
        macro("u_part0", "dmsc_part", "R0", 0.0, parts_north, part),
        macro("u_part1", "dmsc_part", "MY", 2060.16, parts_north, part),
        macro("u_part2", "dmsc_part", "MX", 0.0, 0.0, part),
        macro("u_part3", "dmsc_part", "R180", 2060.16, 0.0, part),
    ]
    for index, x in enumerate(columns):
        macros.append(macro(f"u_linebuf/south{index}", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "R0", x, south_y, BUFFER))
        macros.append(macro(f"u_linebuf/north{index}", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "MX", x, north_y, BUFFER))
    under = [[21.28, 1600.24], [2480.24, 4059.2]]
    profile = [40, 70, 95, 124, 118, 80, 45]
    cuts = [[21.28, 400.0, profile[0]], [400.0, 805.76, profile[1]], [805.76, 1200.0, profile[2]],
            [1200.0, under[0][1], profile[3]], [under[1][0], 2900.0, profile[4]], [2900.0, 3600.0, profile[5]],
            [3600.0, under[1][1], profile[6]]]
    chains = [{"from": f"scan_in[{index}]", "to": f"scan_out[{index}]", "length": 0, "last": "",
               "through": [f"u_part{index // 4}/scan_out[{index % 4}]"]} for index in range(16)]
    chains += [{"from": f"scan_in[{index}]", "to": f"scan_out[{index}]", "length": 10, "last": f"u_seq/state{index}_reg",
                "through": []} for index in range(16, 20)]
    return {
        "level": "dmsc_top",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "signal_layers": ["Metal2", "TopMetal1"],
        "manufacturing_grid": 0.005,
        "macros": macros,
        "cells": [[600.0, 1001.7, 602.88, 1005.48, "sg13g2_nand2_1"], [2036.16, 1200.78, 2041.92, 1204.56, "sg13g2_sdfrbpq_1"],
                  [2030.4, 500.22, 2035.2, 504.0, "sg13g2_buf_4"]],
        "cell_area": 462600.0,
        "plain_flops": 0,
        "scan_flops": 40,
        "blockages": [],
        "regions": [{"name": "plain_channel_north", "type": "EXCLUSIVE", "box": [2020.32, parts_north, 2060.16, height]},
                    {"name": "plain_channel_south", "type": "EXCLUSIVE", "box": [2020.32, 0.0, 2060.16, part[1]]}],
        "rows": [[0.0, round(3.78 * row, 2), width, round(3.78 * (row + 1), 2)] for row in range(265, 470)],
        "pins": [horizontal_pin("s_axis_tdata[0]", 0.0, 1400.28), horizontal_pin("m_axis_tdata[0]", width - 0.72, 1500.24),
                 vertical_pin("clk", 2040.0, height, True), vertical_pin("csr_ack", 2030.4, height, True),
                 vertical_pin("scan_in[0]", 2049.6, 0.0, False)],
        "block_pins": [dict(vertical_pin("px_data[0]", x, y, downward), instance=name) for name, x, y, downward in
                       (("u_part0", 1800.0, parts_north, False), ("u_part1", 2300.16, parts_north, False),
                        ("u_part2", 1800.0, part[1], True), ("u_part3", 2300.16, part[1], True))],
        "channels": [{"side": "north", "box": [21.28, round(north_y + BUFFER[1], 2), 4059.2, parts_north], "cuts": copy.deepcopy(cuts)},
                     {"side": "south", "box": [21.28, part[1], 4059.2, south_y], "cuts": copy.deepcopy(cuts)}],
        "tracks": TOP_TRACKS,
        "chains": chains,
        "first_stages": ["u_core_reset/first_stage_reg"],
    }


def banks_partition():
    tracks = [dict(track, count=count) for track, count in zip(TOP_TRACKS, (2376, 4208, 2376, 4208, 2376, 616, 249))]
    return {
        "level": "dmsc_part",
        "die": [0.0, 0.0, 2020.32, 997.92],
        "core": [4.8, 3.78, 2015.52, 994.14],
        "signal_layers": ["Metal2", "Metal5"],
        "manufacturing_grid": 0.005,
        "macros": [macro(f"u_bank/g_bank{index}", "RM_IHPSG13_1P_2048x64_c2_bm_bist", "R0", x, 366.66, (784.48, 626.7),
                         "LOCKED") for index, x in enumerate((4.8, 799.68))],
        "cells": [[1700.16, 100.0, 1703.04, 103.78, "sg13g2_nand2_1"]],
        "cell_area": 512058.2,
        "plain_flops": 0,
        "scan_flops": 40,
        "blockages": [],
        "regions": [],
        "rows": [],
        "pins": [vertical_pin("px_data[0]", 1800.0, 0.0, False),
                 {"name": "VDD", "use": "POWER", "layer": "TopMetal1", "box": [1952.3, 3.15, 1957.3, 994.77]},
                 {"name": "VSS", "use": "GROUND", "layer": "TopMetal1", "box": [1977.3, 3.15, 1982.3, 994.77]}],
        "block_pins": [],
        "channels": [],
        "tracks": tracks,
        "chains": [{"from": f"scan_in[{index}]", "to": f"scan_out[{index}]", "length": 10, "last": f"u_stats/sum{index}_reg",
                    "through": []} for index in range(4)],
        "first_stages": [],
    }


def set_cell_area(value):
    def edit(facts):
        facts["cell_area"] = value
    return edit


def lower_south_row(distance):
    def edit(facts):
        for item in facts["macros"]:
            if "south" in item["name"]:
                item["box"][1] = round(item["box"][1] - distance, 3)
                item["box"][3] = round(item["box"][3] - distance, 3)
        for channel in facts["channels"]:
            if channel["side"] == "south":
                channel["box"][3] = round(channel["box"][3] - distance, 3)
    return edit


def crowd_south_channel(nets):
    def edit(facts):
        for channel in facts["channels"]:
            if channel["side"] == "south":
                channel["cuts"][3][2] = nets
    return edit


def close_centre(gap):
    def edit(facts):
        shift = (880.0 - gap) / 2
        for item in facts["macros"]:
            if item["master"].startswith("RM_IHPSG13"):
                step = shift if item["box"][0] < 2040.0 else -shift
                item["box"][0] = round(item["box"][0] + step, 3)
                item["box"][2] = round(item["box"][2] + step, 3)
    return edit


def raise_die(distance):
    def edit(facts):
        facts["die"][3] = round(facts["die"][3] + distance, 3)
        facts["core"][3] = facts["die"][3]
    return edit


def add_halo_row(facts):
    facts["rows"].append([0.0, round(3.78 * 264, 2), 4080.48, round(3.78 * 265, 2)])


# name, level, facts, edit, the text that the check's failure must show (none: it must pass), further arguments
LISTED_MISS = ["--ceiling", "54.004"]
FACTS_CASES = [
    ("top_pairs", "dmsc_top", pairs_top, None, None),
    ("partition_banks", "dmsc_part", banks_partition, None, None),
    # Taken one by one, the halos would leave 51.85% here and the partition 52.28%, at their targets.
    ("top_halos_shared", "dmsc_top", pairs_top, set_cell_area(450000.0), "utilization 49.23% below its target of 50.0%"),
    ("partition_halos_shared", "dmsc_part", banks_partition, set_cell_area(508150.0),
     "utilization 51.95% below its target of 52.0%"),
    ("partition_rows_short", "dmsc_part", banks_partition, set_cell_area(533100.0),
     "utilization 54.50% over 54.0%, more than 2.0 points above its target"),
    ("top_rows_short", "dmsc_top", pairs_top, set_cell_area(476000.0),
     "more than 2.0 points above its target"),
    ("partition_off_rows", "dmsc_part", banks_partition, raise_die(13.18), "not a whole number of 3.78 um rows"),
    ("top_halo_row_placed", "dmsc_top", pairs_top, add_halo_row, "1 rows in the halo row from y 997.92 to 1001.70 um"),
    ("top_channel_crowded", "dmsc_top", pairs_top, crowd_south_channel(293),
     "south logic channel 37.80 um deep gives 226 tracks to 293 nets"),
    ("top_channel_shallow", "dmsc_top", pairs_top, lower_south_row(22.68),
     "south logic channel 15.12 um deep gives 118 tracks to 124 nets"),
    ("top_centre_narrow", "dmsc_top", pairs_top, close_centre(50.0), "spine 30.0 um of placeable width"),
    ("top_die_off_rows", "dmsc_top", pairs_top, raise_die(1.89), "not a whole number of 3.78 um rows"),
    # The partition's listed miss, 528,243 um2 of cells at 54.004%, and the ceiling that may hold it there
    ("partition_listed_miss", "dmsc_part", banks_partition, set_cell_area(528243.0), "utilization 54.00% over 54.0%"),
    ("partition_listed_miss_ceiling", "dmsc_part", banks_partition, set_cell_area(528243.0), None, LISTED_MISS),
    ("partition_over_ceiling", "dmsc_part", banks_partition, set_cell_area(528247.0),
     "utilization 54.005% over the ceiling of 54.004%", LISTED_MISS),
    ("partition_ceiling_in_band", "dmsc_part", banks_partition, None, "ceiling 53.5% is not above the band's top of 54.0%",
     ["--ceiling", "53.5"]),
]


def judge(name, result, text):
    if text is None:
        if result.returncode == 0 and "PASS" in result.stdout:
            return True, f"PASS {name}: the check passed as it should"
        return False, f"FAIL {name}: exit {result.returncode} on a good input\n" + result.stdout[-2000:]
    shown = text in result.stdout
    if result.returncode != 0 and shown:
        return True, f"PASS {name}: the check failed as it should"
    return False, f"FAIL {name}: exit {result.returncode}, '{text}' {'shown' if shown else 'not shown'}\n" \
        + result.stdout[-2000:]


def run_facts_case(out, name, level, build, edit, text, arguments=()):
    facts = build()
    if edit:
        edit(facts)
    path = out / f"{name}.json"
    path.write_text(json.dumps(facts))
    # The facts stand for final placements, whose utilization is held to its band.
    result = subprocess.run([sys.executable, "flow/check_floorplan.py", level, str(path), "--final", *arguments],
                            capture_output=True, text=True, check=False)
    return judge(name, result, text)


def run_flow_case(build, threads, level, case, checker, text):
    out = build / "cases"
    final = checker == "floorplan_final"
    database = build / ("3_place.odb" if final else "3_1_global_place.odb")
    label = case or f"unedited {database.name}"
    stem = case or f"unedited_{database.stem}"
    log = out / f"{stem}.log"
    env = dict(os.environ, LEVEL=level, BUILD_DIR=str(build), SDC=f"constraints/{level}.func.sdc",
               DATABASE=str(database), FLOW_DIR="flow",
               TECH_DIR=os.environ.get("TECH_DIR", "build/tech"), THREADS=str(threads))
    env.pop("EDIT", None)
    if case and case.endswith(".sdc"):
        env["SDC"] = str(CASES / case)
    elif case:
        env["EDIT"] = str(CASES / case)
    if checker == "check_flow":
        script = "check_flow.tcl"
        command = [sys.executable, "flow/check_flow.py", str(log)]
    else:
        facts = out / f"{stem}.json"
        facts.unlink(missing_ok=True)
        env["FACTS"] = str(facts)
        script = "floorplan_facts.tcl"
        command = [sys.executable, "flow/check_floorplan.py", level, str(facts)]
        if final:
            command += ["--final"] + ceiling_arguments(level)
    if not database.is_file():
        return False, f"FAIL {level} {label}: missing {database}"
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), f"flow/common/{script}"],
                       env=env, stdout=handle, stderr=subprocess.STDOUT, check=False, timeout=1800)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return judge(f"{level} {label}", result, text)


def ceiling_arguments(level):
    """The make variable PART_UTILIZATION_CEILING, as check-floorplan applies it to the partition."""
    ceiling = os.environ.get("PART_UTILIZATION_CEILING", "")
    return ["--ceiling", ceiling] if level == "dmsc_part" and ceiling else []


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("facts", "dmsc_part", "dmsc_top"):
        sys.exit("usage: test_flow_checks.py facts WORK_DIR | dmsc_part|dmsc_top BUILD_DIR_OF_THE_LEVEL")
    kind, folder = sys.argv[1], Path(sys.argv[2])
    out = folder if kind == "facts" else folder / "cases"
    out.mkdir(parents=True, exist_ok=True)
    if kind == "facts":
        results = [run_facts_case(out, *case) for case in FACTS_CASES]
    else:
        cases = [case for case in FLOW_CASES if case[0] == kind]
        missing = [case for _, case, _, _ in cases if case and not (CASES / case).is_file()]
        if missing:
            sys.exit(f"test_flow_checks.py: missing cases {missing}")

        # Sessions share the thread budget, one thread each at the least.
        budget = int(os.environ.get("THREADS", "8"))
        sessions = max(1, min(4, budget))
        threads = max(1, budget // sessions)
        with ThreadPoolExecutor(max_workers=sessions) as pool:
            results = list(pool.map(lambda case: run_flow_case(folder, threads, *case), cases))
    for _, message in results:
        print(message)
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
