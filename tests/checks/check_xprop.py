import argparse
import os
import subprocess
import sys

SIMULATION_SECONDS = 600


def fail(message):
    print(f"CHECK-XPROP FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit", help="sed script applied to a copy of the first netlist")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.models + [args.bench] + ([args.edit] if args.edit else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    netlists = list(args.netlist)
    if args.edit:
        edited = os.path.join(args.work, "edited_" + os.path.basename(netlists[0]))
        with open(edited, "w") as output:
            result = subprocess.run(["sed", "-f", args.edit, netlists[0]], stdout=output)
        if result.returncode != 0:
            fail(f"sed -f {args.edit} failed")
        if open(edited).read() == open(netlists[0]).read():
            fail(f"{args.edit} changes nothing")
        netlists[0] = edited

    # BUILD
    image = os.path.join(args.work, "xprop.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", image, args.bench, *netlists, *args.models],
                            capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        fail(f"iverilog: {errors[0] if errors else result.returncode}")

    # SIMULATION
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    log = os.path.join(args.work, "xprop.log")
    open(log, "w").write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    if "XPROP PASS" not in lines:
        fail(f"control outputs unknown or access failed, see {log}")
    print("CHECK-XPROP PASS")


if __name__ == "__main__":
    main()
