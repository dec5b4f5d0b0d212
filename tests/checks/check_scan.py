import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

PARTITION_CHAINS = 4
TOP_CLOCK_CHAINS = {"clk": 3, "reg_clk": 1}
SIMULATION_SECONDS = 1200
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \(Q, int_fwire_IQ\);", re.M)
CLOCK_TO_OUTPUT_NS = 0.1


def fail(message):
    print(f"CHECK-SCAN FAIL {message}")
    sys.exit(1)


def expect_partition(chains):
    if len(chains) != PARTITION_CHAINS:
        fail(f"partition has {len(chains)} chains, expected {PARTITION_CHAINS}")
    for chain in chains:
        if chain["clocks"] != ["clk"]:
            fail(f"partition chain scan_out[{chain['scan_out']}] is clocked by {chain['clocks']}")


def expect_top(chains, instances):
    through = [chain for chain in chains if chain["blocks"]]
    own = [chain for chain in chains if not chain["blocks"]]
    routed = sorted(block for chain in through for block in chain["blocks"])
    wanted = sorted(f"{name}/scan_out[{k}]" for name in instances for k in range(PARTITION_CHAINS))
    if routed != wanted:
        fail(f"partition chains at the top ports are {routed}, expected {wanted}")
    for chain in through:
        if len(chain["blocks"]) != 1 or chain["own"]:
            fail(f"top chain scan_out[{chain['scan_out']}] mixes {chain['blocks']} "
                 f"with {len(chain['own'])} top registers")
    counts = {}
    for chain in own:
        if len(chain["clocks"]) != 1:
            fail(f"top chain scan_out[{chain['scan_out']}] mixes clocks {chain['clocks']}")
        counts[chain["clocks"][0]] = counts.get(chain["clocks"][0], 0) + 1
    if counts != TOP_CLOCK_CHAINS:
        fail(f"top chains by clock are {counts}, expected {TOP_CLOCK_CHAINS}")


def delayed_models(models, work):
    """Copies of the cell models in which each register and latch output follows its clock."""
    copies = []
    outputs = 0
    for path in models:
        text = open(path).read()
        edited, count = REGISTER_OUTPUT.subn(rf"\1buf #{CLOCK_TO_OUTPUT_NS} (Q, int_fwire_IQ);", text)
        if count:
            path = os.path.join(work, "delayed_" + os.path.basename(path))
            open(path, "w").write(edited)
            outputs += count
        copies.append(path)
    if not outputs:
        fail("no register output found in the cell models to delay")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dmsc_part", "dmsc_top"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.models + [args.bench]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # CHAINS FROM THE NETLIST
    try:
        chains = scan_chains.trace(args.netlist, args.level)
    except scan_chains.NetlistError as error:
        fail(str(error))
    if args.level == "dmsc_part":
        expect_partition(chains["dmsc_part"])
    else:
        if "dmsc_part" not in chains:
            fail("no partition netlist with scan ports")
        expect_partition(chains["dmsc_part"])
        instances = sorted({block.split("/")[0] for chain in chains["dmsc_top"] for block in chain["blocks"]})
        if len(instances) != 4:
            fail(f"chains pass through {len(instances)} partitions, expected 4")
        expect_top(chains["dmsc_top"], instances)
    level_chains = chains[args.level]
    for chain in level_chains:
        if chain["inverted"]:
            fail(f"chain scan_out[{chain['scan_out']}] inverts, which the bench does not expect")
        latches = f", {len(chain['latches'])} lockup latches" if chain["latches"] else ""
        print(f"chain scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}]: {chain['length']} registers"
              f"{latches}, clock {' '.join(chain['clocks'])}")

    # SHIFT SIMULATION
    # The kit's cell models have no delays, so behind the buffers of a routed clock tree a register
    # takes its neighbour's new value on the same edge. The shift runs on copies of the models in
    # which every register output follows its clock by a short delay, which keeps the edges apart.
    os.makedirs(args.work, exist_ok=True)
    models = delayed_models(args.models, args.work)
    image = os.path.join(args.work, f"{args.level}_scan.vvp")
    defines = ["-DLEVEL_TOP"] if args.level == "dmsc_top" else []
    compile_command = ["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", image,
                       args.bench, *args.netlist, *models]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        fail(f"iverilog: {errors[0] if errors else result.returncode}")

    plusargs = []
    for chain in level_chains:
        plusargs += [f"+length{chain['scan_out']}={chain['length']}", f"+source{chain['scan_out']}={chain['scan_in']}"]
    try:
        result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True,
                                timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    log = os.path.join(args.work, f"{args.level}_scan.log")
    open(log, "w").write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    compared = [line for line in lines if re.match(r"SCAN CHAIN .* bits compared [1-9]", line)]
    if len(compared) != len(level_chains):
        fail(f"simulation compared {len(compared)} of {len(level_chains)} chains, see {log}")
    if "SCAN PASS" not in lines:
        fail(f"shifted pattern does not come out, see {log}")
    print(f"CHECK-SCAN PASS {args.level}: {len(level_chains)} chains")


if __name__ == "__main__":
    main()
