import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif_window  # noqa: E402

SIMULATION_SECONDS = 7200
OPENROAD_SECONDS = 1800
WINDOWS = {"load": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
# Drivers without a load, such as the tree builder's dummy clock loads and unused ports, have no wire
# in the SPEF: they are 2.4% of the top's nets on dmsc_top_route_9.
UNANNOTATED_SHARE = 0.05


def fail(message):
    print(f"CHECK-POWER-IDLE FAIL {message}")
    sys.exit(1)


def figures(text):
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
    if missing:
        fail(f"the workload run printed no {' '.join(missing)}")
    return {name: float(value) for name, value in found.items()}


def simulate(job):
    model, window, start, end, work, plusargs = job
    saif = os.path.join(work, f"{window}.saif")
    log = os.path.join(work, f"{window}.log")
    command = [model, *plusargs, f"+activity_from_ns={start}", f"+activity_to_ns={end}", f"+activity={saif}"]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            return window, f"simulation ran past {SIMULATION_SECONDS} s, see {log}"
    text = open(log).read()
    if result.returncode != 0 or "BENCH FAIL" in text or "POWER HARNESS recorded" not in text:
        return window, f"simulation of the {window} window failed, see {log}"
    return window, None


def power(job):
    level, database, spef, saif, scope, sdc, work, name = job
    log = os.path.join(work, f"{name}.power.log")
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.join(os.environ.get("BUILD", "build"), level),
                       SDC=sdc, DATABASE=database, SPEF=spef, SAIF=saif, SCOPE=scope, CORNER="typ",
                       FLOW_DIR=os.environ.get("FLOW_DIR", "flow"),
                       TECH_DIR=os.environ.get("TECH_DIR", "build/tech"), THREADS="1")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "tests/checks/power_window.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=OPENROAD_SECONDS)
        except subprocess.TimeoutExpired:
            return name, None, f"openroad ran past {OPENROAD_SECONDS} s, see {log}"
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        return name, None, f"openroad failed, see {log}"
    nets = re.search(r"^nets (\d+)$", text, re.M)
    unannotated_drivers = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", text, re.M)
    if not nets or len(unannotated_drivers) != 2:
        return name, None, f"no parasitic annotation in {log}"
    if sum(map(int, unannotated_drivers)) > UNANNOTATED_SHARE * int(nets.group(1)):
        return name, None, (f"{' and '.join(unannotated_drivers)} drivers of {nets.group(1)} nets lack parasitics "
                            f"from {spef}, see {log}")
    groups = dict(re.findall(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$", text, re.M))
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not all(group in groups for group in CELL_GROUPS + ("Macro",)) or not annotated or not unannotated:
        return name, None, f"no power groups or annotation in {log}"
    cells = sum(float(groups[group]) for group in CELL_GROUPS)
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    return name, (cells, share), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-model", required=True)
    parser.add_argument("--netlist-model", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--part-odb", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--part-sdc", required=True)
    parser.add_argument("--top-spef", required=True, help="the top's extraction at the typical corner")
    parser.add_argument("--part-spef", required=True, help="the partition's extraction at the typical corner")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    for path in (args.rtl_model, args.netlist_model, args.top_odb, args.part_odb, args.top_sdc, args.part_sdc,
                 args.top_spef, args.part_spef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    basis = f"typical corner, extracted parasitics {args.top_spef} and {args.part_spef}"
    os.makedirs(args.work, exist_ok=True)
    plusargs = ["+test=workload", f"+period_ns={args.period_ns}"]

    # WINDOWS FROM THE WORKLOAD RUN
    result = subprocess.run([args.rtl_model, *plusargs], capture_output=True, text=True, timeout=600)
    open(os.path.join(args.work, "rtl_workload.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail("the workload run on RTL did not pass")
    windows = figures(result.stdout)
    for window, (start, end) in WINDOWS.items():
        print(f"{window} window {windows[start]:.3f} to {windows[end]:.3f} ns")

    # NETLIST ACTIVITY
    jobs = [(args.netlist_model, window, windows[start], windows[end], args.work, plusargs)
            for window, (start, end) in WINDOWS.items()]
    with ThreadPoolExecutor(max_workers=2) as pool:
        for window, error in pool.map(simulate, jobs):
            if error:
                fail(error)
    for window, (start, end) in WINDOWS.items():
        raw = os.path.join(args.work, f"{window}.saif")
        for scope in ["dut"] + PARTITIONS:
            try:
                saif_window.cut(raw, os.path.join(args.work, f"{window}_{scope}.saif"),
                                f"power_harness/bench/dut{'' if scope == 'dut' else '/' + scope}",
                                windows[start], windows[end])
            except saif_window.SaifError as error:
                fail(f"{window} window, {scope}: {error}")

    # POWER OF EACH LEVEL
    jobs = []
    for window in WINDOWS:
        jobs.append(("dmsc_top", args.top_odb, args.top_spef, os.path.join(args.work, f"{window}_dut.saif"), "dut",
                     args.top_sdc, args.work, f"{window}_top"))
        for scope in PARTITIONS:
            jobs.append(("dmsc_part", args.part_odb, args.part_spef, os.path.join(args.work, f"{window}_{scope}.saif"),
                         scope, args.part_sdc, args.work, f"{window}_{scope}"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(power, jobs))
    totals = {window: 0.0 for window in WINDOWS}
    lowest_share = 1.0
    print(f"{'window_level':<16} {'cells_mw':>10} {'annotated':>10}")
    for name, value, error in results:
        if error:
            fail(error)
        cells, share = value
        totals[name.split("_")[0]] += cells
        lowest_share = min(lowest_share, share)
        print(f"{name:<16} {cells * 1e3:>10.4f} {share * 100:>9.1f}%")

    # RATIO
    ratio = totals["idle"] / totals["load"] * 100.0
    print(f"standard cells: load {totals['load'] * 1e3:.4f} mW, idle {totals['idle'] * 1e3:.4f} mW, "
          f"idle {ratio:.2f}% of load ({basis})")
    if lowest_share < 0.9:
        fail(f"only {lowest_share * 100:.1f}% of the pins of one session have simulated activity")
    if ratio > args.limit_pct:
        fail(f"idle power is {ratio:.2f}% of full load, over {args.limit_pct}% ({basis})")
    print(f"CHECK-POWER-IDLE PASS idle {ratio:.2f}% of load ({basis})")


if __name__ == "__main__":
    main()
