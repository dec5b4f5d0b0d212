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
    parser.add_argument("--extra-tcl", help="Tcl read before the placement estimate")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--limit-pct", type=float, default=5.0)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        # WORST PATHS ON EXTRACTION
        # The worst paths are ranked on the extracted wires, so that the estimate under test does not
        # choose the paths that it is judged on.
        report = timing_reports.run_path_timing(args.work, "extracted", args.level, args.sdc, args.odb, args.spef,
                                                "worst", paths=args.paths, functional_paths=1)
        extracted = timing_reports.json_paths(report)
        if len(extracted) < args.paths:
            fail(f"{len(extracted)} setup paths reported, {args.paths} wanted")
        pairs = os.path.join(args.work, "pairs.tsv")
        with open(pairs, "w") as output:
            for path in extracted:
                output.write(f"{path['startpoint']}\t{path['endpoint']}\n")

        # THE SAME PATHS ON THE PLACEMENT ESTIMATE
        report = timing_reports.run_path_timing(args.work, "estimated", args.level, args.sdc, args.odb, None, "pairs",
                                                extra_tcl=args.extra_tcl, pairs=pairs, functional_paths=1)
        estimated = timing_reports.json_paths(report)
        if len(estimated) != len(extracted):
            fail(f"{len(estimated)} of {len(extracted)} paths found again on the placement estimate")

        # COMPARISON
        rows = []
        for placed, routed in zip(estimated, extracted):
            if (placed["startpoint"], placed["endpoint"]) != (routed["startpoint"], routed["endpoint"]):
                fail(f"path {routed['startpoint']} to {routed['endpoint']} came back as "
                     f"{placed['startpoint']} to {placed['endpoint']}")
            estimate = timing_reports.data_delay(placed)
            extraction = timing_reports.data_delay(routed)
            rows.append((abs(estimate - extraction) / extraction * 100.0, estimate, extraction, routed["slack"] * 1e9,
                         routed["startpoint"], routed["endpoint"]))
    except timing_reports.ReportError as error:
        fail(str(error))

    rows.sort(reverse=True)
    table = os.path.join(args.work, "correlation.tsv")
    with open(table, "w") as output:
        output.write("error_pct\testimated_ns\textracted_ns\tslack_ns\tstartpoint\tendpoint\n")
        for row in rows:
            output.write(f"{row[0]:.2f}\t{row[1]:.3f}\t{row[2]:.3f}\t{row[3]:.3f}\t{row[4]}\t{row[5]}\n")
    over = [row for row in rows if row[0] > args.limit_pct]
    mean = sum(row[0] for row in rows) / len(rows)
    print(f"{len(rows)} paths, largest error {rows[0][0]:.2f}% ({rows[0][1]:.3f} ns estimated, "
          f"{rows[0][2]:.3f} ns extracted, {rows[0][5]}), mean {mean:.2f}%")
    if over:
        fail(f"{len(over)} of {len(rows)} paths differ by more than {args.limit_pct}%, see {table}")
    print(f"CHECK-CORRELATION PASS {len(rows)} paths within {args.limit_pct}%")


if __name__ == "__main__":
    main()
