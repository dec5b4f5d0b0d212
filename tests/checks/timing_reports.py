import json
import os
import re
import subprocess

OPENROAD_SECONDS = 3600


class ReportError(Exception):
    pass


def run_path_timing(work, name, level, sdc, database, spef, report, extra_tcl=None, **settings):
    for path in [database, sdc] + ([spef] if spef else []) + ([extra_tcl] if extra_tcl else []):
        if not os.path.isfile(path):
            raise ReportError(f"missing {path}")
    out = os.path.join(work, f"{name}.rpt")
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.join(os.environ.get("BUILD", "build"), level),
                       SDC=sdc, DATABASE=database, SPEF=spef or "", REPORT=report, OUT=out,
                       EXTRA_TCL=extra_tcl or "", CORNER="slow", FLOW_DIR=os.environ.get("FLOW_DIR", "flow"),
                       TECH_DIR=os.environ.get("TECH_DIR", "build/tech"), THREADS=os.environ.get("THREADS", "4"))
    environment.update({key.upper(): str(value) for key, value in settings.items()})
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "tests/checks/path_timing.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=OPENROAD_SECONDS)
        except subprocess.TimeoutExpired:
            raise ReportError(f"openroad ran past {OPENROAD_SECONDS} s, see {log}")
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        raise ReportError(f"openroad failed, see {log}")
    if not os.path.isfile(out):
        raise ReportError(f"openroad wrote no {out}, see {log}")
    return out


def json_paths(path):
    # A warning that the timer gives while it reports lands in the report between the paths.
    text = re.sub(r"(?m)^\[WARNING [A-Z]+-\d+\].*\n", "", open(path).read())
    paths = []
    for document in re.split(r'(?m)^(?=\{"checks")', text):
        if not document.strip():
            continue
        try:
            paths += json.loads(document)["checks"]
        except (json.JSONDecodeError, KeyError) as error:
            raise ReportError(f"unparsed report {path}: {error}")
    return paths


def data_delay(path):
    """Delay from the launching clock pin, or from the input port, to the endpoint in ns."""
    points = path.get("source_path") or []
    clock_points = path.get("source_clock_path") or []
    if not points:
        raise ReportError(f"path to {path.get('endpoint')} has no data points")
    start = clock_points[-1]["arrival"] if clock_points else points[0]["arrival"]
    delay = (points[-1]["arrival"] - start) * 1e9
    if delay <= 0:
        raise ReportError(f"path to {path.get('endpoint')} has no delay")
    return delay


def endpoint_slacks(path):
    slacks = {}
    groups = 0
    for line in open(path):
        # As in json_paths, a warning of the timer may land in the report.
        if re.match(r"^\[WARNING [A-Z]+-\d+\]", line):
            continue
        if line.startswith("max_delay/setup group"):
            groups += 1
            continue
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            endpoint = match.group(1)
            slack = float(match.group(4))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        elif line.strip() and not re.match(r"^(\s*Required|Endpoint|-+$|\s+Delay)", line):
            raise ReportError(f"unparsed line in {path}: {line.strip()}")
    if groups == 0 or not slacks:
        raise ReportError(f"no setup endpoints in {path}")
    return slacks
