import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_reports  # noqa: E402


def fail(message):
    print(f"CHECK-CORRELATION FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-tcl", help="Tcl read before the placement estimate's report")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--limit-pct", type=float, default=5.0)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        # WORST PATHS ON THE PLACEMENT ESTIMATE
        report = timing_reports.run_path_timing(args.work, "estimated", args.level, args.sdc, args.odb, None, "worst",
                                                extra_tcl=args.extra_tcl, paths=args.paths)
        estimated = timing_reports.json_paths(report)
        if len(estimated) < args.paths:
            fail(f"{len(estimated)} setup paths reported, {args.paths} wanted")
        pairs = os.path.join(args.work, "pairs.tsv")
        with open(pairs, "w") as output:
            for path in estimated:
                output.write(f"{path['startpoint']}\t{path['endpoint']}\n")

        # THE SAME PATHS EXTRACTED
        report = timing_reports.run_path_timing(args.work, "extracted", args.level, args.sdc, args.odb, args.spef,
                                                "pairs", pairs=pairs)
        extracted = timing_reports.json_paths(report)
        if len(extracted) != len(estimated):
            fail(f"{len(extracted)} of {len(estimated)} paths found again with extracted parasitics")

        # COMPARISON
        rows = []
        for before, after in zip(estimated, extracted):
            if (before["startpoint"], before["endpoint"]) != (after["startpoint"], after["endpoint"]):
                fail(f"path {before['startpoint']} to {before['endpoint']} came back as "
                     f"{after['startpoint']} to {after['endpoint']}")
            placement = timing_reports.data_delay(before)
            routed = timing_reports.data_delay(after)
            rows.append((abs(placement - routed) / routed * 100.0, placement, routed, before["endpoint"]))
    except timing_reports.ReportError as error:
        fail(str(error))

    rows.sort(reverse=True)
    table = os.path.join(args.work, "correlation.tsv")
    with open(table, "w") as output:
        output.write("error_pct\testimated_ns\textracted_ns\tendpoint\n")
        for row in rows:
            output.write(f"{row[0]:.2f}\t{row[1]:.3f}\t{row[2]:.3f}\t{row[3]}\n")
    over = [row for row in rows if row[0] > args.limit_pct]
    mean = sum(row[0] for row in rows) / len(rows)
    print(f"{len(rows)} paths, largest error {rows[0][0]:.2f}% ({rows[0][1]:.3f} ns estimated, "
          f"{rows[0][2]:.3f} ns extracted, {rows[0][3]}), mean {mean:.2f}%")
    if over:
        fail(f"{len(over)} of {len(rows)} paths differ by more than {args.limit_pct}%, see {table}")
    print(f"CHECK-CORRELATION PASS {len(rows)} paths within {args.limit_pct}%")


if __name__ == "__main__":
    main()
