import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_reports  # noqa: E402


def fail(message):
    print(f"CHECK-MARGIN FAIL {message}")
    sys.exit(1)


def stage_margin(scripts):
    margins = []
    for script in scripts:
        if not os.path.isfile(script):
            fail(f"missing {script}")
        margins += re.findall(r"repair_timing\s+-setup\b[^\n]*-setup_margin\s+([\d.]+)", open(script).read())
    if len(margins) != 1:
        fail(f"{' and '.join(scripts)} have {len(margins)} setup repairs with a margin, expected one")
    return float(margins[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cts-odb", required=True)
    parser.add_argument("--cts-script", action="append", required=True, help="a script of the clock tree stage")
    parser.add_argument("--final-odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-tcl", help="Tcl read before the sign-off report")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    margin = stage_margin(args.cts_script)
    try:
        report = timing_reports.run_path_timing(args.work, "cts", args.level, args.sdc, args.cts_odb, None,
                                                "endpoints")
        after_tree = timing_reports.endpoint_slacks(report)
        report = timing_reports.run_path_timing(args.work, "signoff", args.level, args.sdc, args.final_odb,
                                                args.spef, "endpoints", extra_tcl=args.extra_tcl)
        signoff = timing_reports.endpoint_slacks(report)
    except timing_reports.ReportError as error:
        fail(f"{args.level}: {error}")

    # ENDPOINTS THAT MET THE MARGIN
    kept = [endpoint for endpoint, slack in after_tree.items() if slack >= margin]
    missing = [endpoint for endpoint in kept if endpoint not in signoff]
    failing = sorted((signoff[endpoint], endpoint, after_tree[endpoint]) for endpoint in kept if endpoint in signoff
                     and signoff[endpoint] < 0.0)
    table = os.path.join(args.work, "margin.tsv")
    with open(table, "w") as output:
        output.write("endpoint\tcts_slack_ns\tsignoff_slack_ns\n")
        for endpoint in sorted(after_tree):
            output.write(f"{endpoint}\t{after_tree[endpoint]:.3f}\t{signoff.get(endpoint, float('nan')):.3f}\n")
    found = [signoff[endpoint] for endpoint in kept if endpoint in signoff]
    if not found:
        fail(f"{args.level}: no endpoint that met the margin after the clock tree is in the sign-off report, "
             f"see {table}")
    print(f"{args.level}: stage margin {margin} ns: {len(kept)} of {len(after_tree)} endpoints met it after the clock "
          f"tree, worst sign-off slack among them {min(found):.3f} ns")
    if len(missing) > len(kept) // 100:
        fail(f"{args.level}: {len(missing)} endpoints of the clock tree stage are not in the sign-off report, "
             f"see {table}")
    if failing:
        slack, endpoint, before = failing[0]
        fail(f"{args.level}: {len(failing)} endpoints met the margin after the clock tree and fail at sign-off, worst "
             f"{endpoint} {before:.3f} ns then {slack:.3f} ns, see {table}")
    print(f"CHECK-MARGIN PASS {args.level}: 0 of {len(kept)} endpoints lost, worst {min(found):.3f} ns at sign-off")


if __name__ == "__main__":
    main()
