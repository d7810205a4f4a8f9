# ============================================================================
# check_hold_margin.py : hold margins at FF in both modes
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

NAME      = "hold_margin"
ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES     = ["func", "shift"]
LIMITS    = {"all_ps": 10.0, "sram_ps": 20.0}
TIMEOUT_S = 900


def verdict(passed, figure):
    print(f"own-check {NAME}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def read_limits(path):
    limits = dict(LIMITS)
    with open(path) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if not line:
                continue
            key, value = line.split()
            if key not in LIMITS:
                raise ValueError(f"unknown limit {key}")
            limits[key] = float(value)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", help="file of 'name value' lines that replace the default limits")
    arguments = parser.parse_args()

    database = os.environ.get("HOLD_MARGIN_DB", os.path.join(ROOT, "build/flow/final.odb"))
    spef = os.environ.get("HOLD_MARGIN_SPEF", os.path.join(ROOT, "build/flow/final_fast.spef"))
    for path in (database, spef):
        if not os.path.isfile(path):
            verdict(False, f"cannot run, {path} missing")
    try:
        limits = read_limits(arguments.limits) if arguments.limits else dict(LIMITS)
    except (OSError, ValueError) as error:
        verdict(False, f"cannot run, limits: {error}")
    work = os.environ.get("WORK", os.path.join(ROOT, "build/own/hold_margin"))
    os.makedirs(work, exist_ok=True)
    print(f"{NAME}: {database}, {spef}, limits " + ", ".join(f"{key} {value:g}" for key, value in limits.items()))

    # Slack by mode
    failures = []
    figures = []
    for mode in MODES:
        environment = dict(os.environ,
                           PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"),
                           HOLD_MARGIN_DB=database,
                           HOLD_MARGIN_SPEF=spef,
                           HOLD_MARGIN_SDC=os.path.join(ROOT, f"constraints/tnr_{mode}.sdc"))
        log_path = os.path.join(work, f"{mode}.log")
        try:
            with open(log_path, "w") as log:
                run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                      os.path.join(ROOT, "scripts/hold_margin_corner.tcl")],
                                     stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                     timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            verdict(False, f"cannot run, {mode} mode over {TIMEOUT_S} s")
        with open(log_path) as log:
            text = log.read()
        if run.returncode != 0:
            verdict(False, f"cannot run, openroad stopped in {mode} mode (see {log_path})")
        found = {}
        for match in re.finditer(r"^hold (all|sram) (\S+) (\S+)$", text, re.M):
            found[match.group(1)] = (float(match.group(2)), match.group(3))
        if set(found) != {"all", "sram"}:
            verdict(False, f"cannot run, no slack lines in {mode} mode (see {log_path})")
        for key in ("all", "sram"):
            slack, pin = found[key]
            print(f"  {mode:<6} {key:<5} {slack:8.2f} ps at {pin}")
            if slack < limits[f"{key}_ps"]:
                failures.append(f"{mode} {key} {slack:.1f} ps under {limits[f'{key}_ps']:g}")
        figures.append(f"{mode} {found['all'][0]:.1f} ps, SRAM inputs {found['sram'][0]:.1f} ps")

    figure = "hold at FF: " + "; ".join(figures)
    if failures:
        verdict(False, f"{'; '.join(failures)} ({figure})")
    verdict(True, figure)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        verdict(False, f"cannot run, {type(error).__name__}: {error}")
