import argparse
import os
import re
import subprocess
import sys


def verdicts(check, text):
    pattern = re.compile(rf"{check.upper()} (PASS|FAIL)\b")
    return [(line, pattern.match(line).group(1) == "PASS") for line in text.splitlines() if pattern.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("checks", nargs="+", help="make targets, each printing CHECK-NAME PASS or FAIL lines")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    # EACH CHECK IN ITS OWN MAKE
    # Make passes its command-line variables on to these through MAKEFLAGS.
    rows = []
    failed = []
    for check in args.checks:
        log = os.path.join(args.logs, f"{check}.log")
        with open(log, "w") as output:
            process = subprocess.Popen(["make", "--no-print-directory", check], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                sys.stdout.write(line)
                output.write(line)
            status = process.wait()
        found = verdicts(check, open(log).read())
        if status != 0 and all(passed for line, passed in found):
            found.append((f"{check.upper()} FAIL make stopped with status {status}, see {log}", False))
        elif not found:
            found.append((f"{check.upper()} FAIL no verdict line, see {log}", False))
        if not all(passed for line, passed in found):
            failed.append(check)
        rows += [line for line, passed in found]

    # SUMMARY
    passed = len(args.checks) - len(failed)
    verdict = "PASS" if not failed else "FAIL"
    rows.append(f"OWN CHECKS {verdict} {passed} of {len(args.checks)} checks passed"
                + (f", failed: {' '.join(failed)}" if failed else ""))
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as output:
        output.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
