# ============================================================================
# check_port_latency.py : bench port and blend latency against the specification
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

NAME      = "port_latency"
ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 600


def verdict(passed, figure):
    print(f"own-check {NAME}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def cannot_run(reason):
    verdict(False, f"cannot run, {reason}")


def read(path):
    with open(path) as file:
        return file.read()


def search_range():
    match = re.search(r"parameter\s+int\s+SEARCH_RANGE\s*=\s*(\d+)", read(os.path.join(ROOT, "rtl/tnr.sv")))
    return int(match.group(1)) if match else None


def specified_port_latency(schedule, radius):
    # The row of the offsets table whose R equals the RTL's search range.
    match = re.search(r"list-table:: Offsets by search range\n(.*?)\n\S", schedule, re.S)
    if not match:
        return None
    rows = []
    for line in match.group(1).splitlines():
        item = re.match(r"^\s*(\*)?\s*- (.*)$", line)
        if not item:
            continue
        if item.group(1):
            rows.append([])
        if rows:
            rows[-1].append(item.group(2).strip())
    header = rows[0]
    if "Port latency" not in header:
        return None
    column = header.index("Port latency")
    for row in rows[1:]:
        if row[0] == str(radius):
            return int(row[column])
    return None


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# tb/run.sh builds in build/bench of the folder it lies in. It runs here from
# a folder of links to the sources, so that its build does not disturb
# another run of the bench. The workload gives the port latency. The blend
# latency is judged on the workload and the gaps case, whose lines between
# them take every grid delay.
CASES = ("workload", "gaps")


def run_cases(work):
    root = os.path.join(work, "root")
    os.makedirs(os.path.join(root, "build"), exist_ok=True)
    for name in ("rtl", "tb", "tests", "design.json"):
        link = os.path.join(root, name)
        if not os.path.islink(link):
            os.symlink(os.path.join(ROOT, name), link)
    runs = []
    for case in CASES:
        try:
            run = subprocess.run([os.path.join(root, "tb/run.sh"), case], capture_output=True, text=True,
                                 timeout=TIMEOUT_S, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            cannot_run(f"the {case} case took over {TIMEOUT_S} s")
        print(run.stdout.rstrip())
        runs.append((run.returncode, os.path.join(root, f"build/bench/{case}.log")))
    return runs


# ----------------------------------------------------------------------------
# Figures of a log
# ----------------------------------------------------------------------------
# Every FIGURE line of the latencies must parse, and each single figure must
# appear exactly once. The blend latency table holds one value per pixel
# position p and line delay d that the case reached.
BLEND = ("blend_latency_max", "blend_latency_min", "blend_latency_fixed")
CELL  = re.compile(r"blend_latency_p([0-2])_d([0-2])$")


def log_figures(path, status, names):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    log = read(path)
    if status != 0 or not re.search(r"^BENCH PASS$", log, re.M):
        cannot_run(f"the bench did not pass ({path})")
    single = {name: [] for name in names}
    cells = {}
    for line in log.splitlines():
        if not re.match(r"FIGURE (latency_cycles|blend_latency)", line):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (\d+)", line)
        if not match:
            cannot_run(f"unparsed figure line '{line}'")
        name, value = match.group(1), int(match.group(2))
        cell = CELL.match(name)
        if name in single:
            single[name].append(value)
        elif cell and (int(cell.group(1)), int(cell.group(2))) not in cells:
            cells[int(cell.group(1)), int(cell.group(2))] = value
        else:
            cannot_run(f"unknown or repeated figure line '{line}' in {path}")
    for name, values in single.items():
        if len(values) != 1:
            cannot_run(f"{path} holds {len(values)} lines of FIGURE {name}, not one")
    figures = {name: values[0] for name, values in single.items()}
    if (not cells or figures["blend_latency_fixed"] not in (0, 1)
            or figures["blend_latency_min"] > figures["blend_latency_max"]
            or figures["blend_latency_max"] != max(cells.values())
            or (figures["blend_latency_fixed"] and figures["blend_latency_min"] != min(cells.values()))):
        cannot_run(f"the blend latency figures of {path} do not agree with their table")
    return figures, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", nargs=2, metavar=("WORKLOAD", "GAPS"),
                        help="judge these logs of the workload and gaps cases instead of running the bench")
    arguments = parser.parse_args()
    work = os.environ.get("WORK", os.path.join(ROOT, "build/own/port_latency"))
    runs = [(0, path) for path in arguments.log] if arguments.log else run_cases(work)

    # Figures of both cases
    workload, cells = log_figures(runs[0][1], runs[0][0], ("latency_cycles",) + BLEND)
    gaps, gaps_cells = log_figures(runs[1][1], runs[1][0], BLEND)
    measured = workload["latency_cycles"]
    highest  = max(workload["blend_latency_max"], gaps["blend_latency_max"])
    lowest   = min(workload["blend_latency_min"], gaps["blend_latency_min"])
    fixed    = workload["blend_latency_fixed"] == 1 and gaps["blend_latency_fixed"] == 1
    for cell, value in gaps_cells.items():
        if cells.setdefault(cell, value) != value:
            fixed = False
    missing = [f"p{p} d{d}" for p in range(3) for d in range(3) if (p, d) not in cells]

    # Documents
    radius = search_range()
    schedule = read(os.path.join(ROOT, "doc/schedule.rst"))
    specification = read(os.path.join(ROOT, "doc/specification.rst"))
    specified = specified_port_latency(schedule, radius) if radius else None
    bound = re.search(r"latency from the blend's current-buffer read to the registered output\s+depends only on "
                      r".*?, and is at most (\d+) cycles", specification, re.S)
    if specified is None or bound is None:
        cannot_run("a latency figure is missing from the Schedule or Specification chapter")
    bound = int(bound.group(1))

    print(f"{NAME}: SEARCH_RANGE {radius}, logs {runs[0][1]} {runs[1][1]}")
    print(f"  port latency measured         {measured:3d} cycles, specified {specified}")
    print(f"  blend read to output, max     {highest:3d} cycles, bound {bound}")
    print(f"  blend read to output, min     {lowest:3d} cycles")
    print(f"  fixed by position and delay   {'yes' if fixed else 'no'}")
    print(f"  cells not reached             {', '.join(missing) if missing else 'none'}")
    print("  p  d  cycles")
    for (position, delay), value in sorted(cells.items()):
        print(f"  {position}  {delay}  {value:6d}")

    passed = measured == specified and highest <= bound and fixed and not missing
    figure = (f"port latency {measured} cycles (specified {specified}), blend read to output "
              f"{lowest} to {highest} cycles (bound {bound}), {'fixed' if fixed else 'not fixed'} "
              f"by position and delay, {9 - len(missing)} of 9 cells reached")
    verdict(passed, figure)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
