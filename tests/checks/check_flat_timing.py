import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

STA_SECONDS = 3600
CORNERS = ("slow", "fast")


def fail(message):
    print(f"CHECK-FLAT-TIMING FAIL {message}")
    sys.exit(1)


def run(job):
    corner, mode, sdc, spefs, args = job
    name = f"{mode}_{corner}"
    out = os.path.join(args.work, f"{name}.txt")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CORNER=corner, MODE_SDC=sdc, OUT=out, TOP_NETLIST=args.top_netlist,
                       PART_NETLIST=args.part_netlist, TOP_SPEF=spefs[0], PART_SPEF=spefs[1],
                       TECH_DIR=os.environ.get("TECH_DIR", "build/tech"))
    log = os.path.join(args.work, f"{name}.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "tests/checks/flat_timing.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=STA_SECONDS)
        except subprocess.TimeoutExpired:
            return name, None, f"sta ran past {STA_SECONDS} s, see {log}"
    if result.returncode != 0 or not os.path.isfile(out):
        return name, None, f"sta failed, see {log}"
    figures = {}
    for line in open(out):
        key, value = line.split()
        figures[key] = float(value)
    missing = {"partitions", "setup_wns", "setup_tns", "hold_wns", "hold_tns"} - set(figures)
    if missing:
        return name, None, f"no {' '.join(sorted(missing))} in {out}"
    return name, figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    for corner in CORNERS:
        parser.add_argument(f"--top-spef-{corner}", required=True)
        parser.add_argument(f"--part-spef-{corner}", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    jobs = []
    for entry in args.mode:
        mode, sdc = entry.split("=", 1)
        for corner in CORNERS:
            spefs = (getattr(args, f"top_spef_{corner}"), getattr(args, f"part_spef_{corner}"))
            for path in (args.top_netlist, args.part_netlist, sdc) + spefs:
                if not path or not os.path.isfile(path):
                    fail(f"missing {path or 'a SPEF'} for {mode} at {corner}")
            jobs.append((corner, mode, sdc, spefs, args))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))

    # RESULTS
    failures = []
    print(f"{'mode_corner':<14} {'setup_wns':>10} {'setup_tns':>11} {'hold_wns':>10} {'hold_tns':>11}")
    for name, figures, error in results:
        if error:
            failures.append(f"{name}: {error}")
            continue
        print(f"{name:<14} {figures['setup_wns']:>10.3f} {figures['setup_tns']:>11.3f} "
              f"{figures['hold_wns']:>10.3f} {figures['hold_tns']:>11.3f}")
        if figures["partitions"] != 4:
            failures.append(f"{name}: {figures['partitions']:.0f} partitions linked, expected 4")
        if figures["setup_wns"] < 0:
            failures.append(f"{name}: setup slack {figures['setup_wns']:.3f} ns")
        if figures["hold_wns"] < 0:
            failures.append(f"{name}: hold slack {figures['hold_wns']:.3f} ns")
    if failures:
        fail("; ".join(failures))
    print(f"CHECK-FLAT-TIMING PASS {len(results)} mode and corner sessions")


if __name__ == "__main__":
    main()
