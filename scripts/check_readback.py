# ============================================================================
# check_readback.py : hand-off views read back as integration reads them
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HANDOFF   = os.environ.get("READBACK_HANDOFF", os.path.join(ROOT, "build/handoff"))
FINAL_DEF = os.environ.get("READBACK_DEF", os.path.join(ROOT, "build/flow/final.def"))
PLATFORM  = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TOP       = "tnr"
TIMEOUT_S = 900
TOLERANCE_PS = 5.0
OPTIMISM_PS  = 0.5
CORNERS   = {"slow": "SS", "fast": "FF"}

# Edges of specification 6.1: streams in on the west, out on the east, and
# the rest on the north.
EDGES     = [(re.compile(r"^(pix|ref)_"), "west"), (re.compile(r"^out_"), "east"), (re.compile(r""), "north")]
SUPPLY_LAYER = "M7"
ABOVE_SUPPLY = {"V7", "M8", "V8", "M9", "Pad"}

PORT_GROUPS = [
    ("pix",      "in",  "pix_*"),
    ("ref",      "in",  "ref_*"),
    ("axil_in",  "in",  "axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] "
                        "axil_bready axil_arvalid axil_araddr[*] axil_rready"),
    ("scan_in",  "in",  "scan_in*"),
    ("out",      "out", "out_*"),
    ("axil_out", "out", "axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready "
                        "axil_rvalid axil_rdata[*] axil_rresp[*]"),
    ("scan_out", "out", "scan_out*"),
]


class CannotRun(Exception):
    pass


def verdict(name, passed, figure):
    print(f"own-check readback_{name}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def view_path(default):
    path = os.environ.get("READBACK_VIEW", os.path.join(HANDOFF, default))
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    return path


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def work_dir(name):
    path = os.environ.get("WORK", os.path.join(ROOT, "build/own/readback", name))
    os.makedirs(path, exist_ok=True)
    return path


def run(command, log, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, PLATFORM_DIR=PLATFORM, **(environment or {})),
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {TIMEOUT_S} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"{command[0]} exit {result.returncode}, see {log}: {tail}")
    return text


def die_size():
    if not os.path.isfile(FINAL_DEF):
        raise CannotRun(f"{FINAL_DEF} is missing")
    with open(FINAL_DEF) as handle:
        head = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    x1, y1, x2, y2 = (float(value) / units for value in
                      re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups())
    pins = set()
    with open(FINAL_DEF) as handle:
        section = re.search(r"^PINS.*?^END PINS", handle.read(), re.S | re.M).group(0)
    for name, body in re.findall(r"^\s*- (\S+) \+ NET([^;]*);", section, re.M | re.S):
        if not re.search(r"\+ USE (POWER|GROUND)", body):
            pins.add(name.replace("\\", ""))
    return x1, y1, x2, y2, pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def check_netlist():
    netlist = view_path("tnr.v")
    work = work_dir("netlist")
    figures = []
    failures = []
    for corner, process in CORNERS.items():
        log = os.path.join(work, f"link_{corner}.log")
        text = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/readback_timing.tcl"], log,
                   {"READBACK_PROCESS": process, "READBACK_NETLIST": netlist, "READBACK_TOP": TOP})
        match = re.search(r"^readback link (\d+) (\d+)$", text, re.M)
        if not match:
            raise CannotRun(f"no link line in {log}")
        instances, missing = int(match.group(1)), int(match.group(2))
        warnings = re.findall(r"^.*(?:Warning|Error).*$", text.split("\nreadback netlist\n", 1)[-1], re.M)
        figures.append(f"{instances} instances at {process}")
        if instances == 0 or missing:
            failures.append(f"{missing} of {instances} instances without a Liberty cell at {process}")
        if warnings:
            failures.append(f"{len(warnings)} warnings at {process}, such as '{warnings[0].strip()}'")
    verdict("netlist", not failures, "; ".join(failures or figures) + f" ({shown(netlist)})")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = []
    if abs(x1) < 1e-3:
        sides.append("west")
    if abs(x2 - width) < 1e-3:
        sides.append("east")
    if abs(y2 - height) < 1e-3:
        sides.append("north")
    if abs(y1) < 1e-3:
        sides.append("south")
    return sides


def check_lef():
    lef = view_path("tnr.lef")
    work = work_dir("lef")
    log = os.path.join(work, "lef.log")
    text = run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/readback_lef.tcl"], log,
               {"READBACK_LEF": lef, "READBACK_TOP": TOP})
    x1, y1, x2, y2, def_pins = die_size()
    width, height = x2 - x1, y2 - y1

    macro = re.search(r"^readback macro (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not macro:
        raise CannotRun(f"no macro line in {log}")
    failures = []
    lef_width, lef_height = float(macro.group(3)), float(macro.group(4))
    if abs(lef_width - width) > 1e-3 or abs(lef_height - height) > 1e-3:
        failures.append(f"outline {lef_width} x {lef_height} against the die's {width:.3f} x {height:.3f}")

    pins = {}
    for name, signal, _, layer, *box in re.findall(r"^readback pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                   text, re.M):
        pins.setdefault(name, []).append((signal, layer, tuple(float(value) for value in box)))
    if not pins:
        raise CannotRun(f"no pins in {log}")

    supplies = {name for name, shapes in pins.items() if shapes[0][0] in ("POWER", "GROUND")}
    signals = set(pins) - supplies
    if supplies != {"VDD", "VSS"}:
        failures.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    for name in sorted(supplies):
        layers = {layer for _, layer, _ in pins[name]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"{name} on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    if signals != def_pins:
        extra, lost = sorted(signals - def_pins), sorted(def_pins - signals)
        failures.append(f"signal pins differ from the layout: {len(extra)} extra {extra[:3]}, {len(lost)} lost {lost[:3]}")

    misplaced = []
    for name in sorted(signals):
        wanted = next(side for pattern, side in EDGES if pattern.match(name))
        for _, layer, box in pins[name]:
            if wanted not in edge_of(box, lef_width, lef_height):
                misplaced.append(f"{name} ({layer} at {box[0]:.2f},{box[1]:.2f}, wants {wanted})")
    if misplaced:
        failures.append(f"{len(misplaced)} pin shapes off their edge, such as {misplaced[0]}")

    obstructions = dict((layer, int(count)) for layer, count in re.findall(r"^readback obstruction (\S+) (\d+)$", text, re.M))
    if SUPPLY_LAYER not in obstructions:
        failures.append(f"no obstruction on {SUPPLY_LAYER} (layers {sorted(obstructions)})")
    above = sorted(set(obstructions) & ABOVE_SUPPLY)
    if above:
        failures.append(f"obstructions above {SUPPLY_LAYER} on {above}")

    print(f"readback_lef: {lef}: {lef_width} x {lef_height} um, {len(signals)} signal pins, "
          f"supplies {sorted(supplies)}, obstructions on {', '.join(sorted(obstructions))}")
    verdict("lef", not failures, "; ".join(failures) if failures else
            f"{len(signals)} pins on their edges, VDD and VSS on {SUPPLY_LAYER}, obstructions up to {SUPPLY_LAYER}, "
            f"outline {lef_width} x {lef_height} um")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
GDS_SCRIPT = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"readback top {cell.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} "
          f"{sum(1 for _ in cell.each_inst())}")
"""


def check_gds():
    gds = view_path("tnr.gds")
    work = work_dir("gds")
    script = os.path.join(work, "top.py")
    with open(script, "w") as handle:
        handle.write(GDS_SCRIPT)
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    text = run([python, script, gds], os.path.join(work, "gds.log"))
    tops = re.findall(r"^readback top (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$", text, re.M)
    x1, y1, x2, y2, _ = die_size()
    failures = []
    if [top[0] for top in tops] != [TOP]:
        failures.append(f"top cells {[top[0] for top in tops]}, not {TOP} alone")
    for name, *values in tops:
        left, bottom, right, top, instances = (float(value) for value in values)
        if max(abs(left - x1), abs(bottom - y1), abs(right - x2), abs(top - y2)) > 1e-3:
            failures.append(f"{name} spans ({left}, {bottom}) to ({right}, {top}), the die ({x1}, {y1}) to ({x2}, {y2})")
        if instances == 0:
            failures.append(f"{name} places no cells")
    verdict("gds", not failures, "; ".join(failures) if failures else
            f"top cell {TOP}, bounding box ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um equals the die, "
            f"{int(float(tops[0][5]))} instances")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def port_declarations(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            if line.startswith(" wire") or re.match(r"\s*\S+_ASAP7_75t_\S+\s", line):
                break
    if not ports:
        raise CannotRun(f"no ports in {netlist}")
    return ports


def write_wrapper(netlist, path):
    ports = port_declarations(netlist)
    lines = [f"module {TOP}_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


NUMBER    = r"(-?\d+\.\d+)"
REFERENCE = re.compile(rf"^\s*(\S+)\s+(slow|fast)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
DELAY     = re.compile(r"^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^}]*\}\] "
                       r"((?:-max |-min )?)(\S+) (.*)$")


# Clock arrivals at the reference registers, written by the hand-off SDC
# stage beside the SDC: {corner: {clock: {"early": ps, "late": ps}}}.
def reference_arrivals(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            match = REFERENCE.match(line)
            if not match:
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            clock, corner, _, _, early, late, _, _ = match.groups()
            arrivals.setdefault(corner, {})[clock] = {"early": float(early), "late": float(late)}
    if set(arrivals) != set(CORNERS):
        raise CannotRun(f"{path} holds arrivals at {sorted(arrivals)}, not at {sorted(CORNERS)}")
    return arrivals


# The view holds the clock's insertion delay in its arcs and its clock-tree
# latency, so the wrapper's clocks are propagated (with ideal clocks OpenSTA
# takes that latency back out of every check). Each budget moves from the
# reference register to the pin by that register's arrival, as OpenSTA
# times the block: the late arrival for every -max budget and the early one
# for every -min budget, outputs included. The view's own arcs already carry
# the block's derates, so the wrapper sets them to 1 on the view's instance
# and keeps the SDC's derates for the driving cells around it, as the SoC
# would.
def write_wrapper_sdc(sdc, arrivals, path):
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    result = [f"# generated by scripts/check_readback.py from {shown(sdc)}"]
    moved = 0
    for line in lines:
        match = DELAY.match(line)
        if match:
            command, clock, side, value, rest = match.groups()
            if clock not in arrivals:
                raise CannotRun(f"no reference arrival of {clock}")
            for bound in ([side.strip()] if side else ["-max", "-min"]):
                late = bound == "-max"
                shift = arrivals[clock]["late" if late else "early"]
                if command == "set_output_delay":
                    shift = -shift
                result.append(f"{command} -clock {clock} {bound} {float(value) + shift:.2f} {rest}")
            moved += 1
            continue
        elif "-reference_pin" in line:
            raise CannotRun(f"unparsed reference in {sdc}: {line}")
        result.append(line)
    if moved == 0:
        raise CannotRun(f"no port budgets in {sdc}")
    result.append(f"set_timing_derate -cell_delay -early 1.0 [get_cells u_{TOP}]")
    result.append(f"set_timing_derate -cell_delay -late  1.0 [get_cells u_{TOP}]")
    result.append(f"set_timing_derate -cell_check -early 1.0 [get_cells u_{TOP}]")
    result.append(f"set_timing_derate -cell_check -late  1.0 [get_cells u_{TOP}]")
    with open(path, "w") as handle:
        handle.write("\n".join(result) + "\n")


def port_slacks(text, log):
    slacks = {}
    for group, side, value in re.findall(r"^readback slack (\S+) (max|min) (\S+)", text, re.M):
        slacks[(group, side)] = None if value == "none" else float(value)
    if len(slacks) != 2 * len(PORT_GROUPS):
        raise CannotRun(f"{len(slacks)} port slacks in {log}, {2 * len(PORT_GROUPS)} expected")
    ports = {}
    for name, side, value in re.findall(r"^readback port (\S+) (max|min) (\S+)$", text, re.M):
        ports[(name, side)] = None if value == "none" else float(value)
    if not ports:
        raise CannotRun(f"no slack of single ports in {log}")
    return slacks, ports


def check_liberty():
    netlist = os.path.join(HANDOFF, "tnr.v")
    sdc = os.path.join(HANDOFF, "tnr_func.sdc")
    for path in (netlist, sdc):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    references = os.environ.get("READBACK_REFERENCES", os.path.join(HANDOFF, "tnr_references_func.txt"))
    arrivals = reference_arrivals(references)
    work = work_dir("liberty")
    wrapper = os.path.join(work, f"{TOP}_wrapper.v")
    write_wrapper(netlist, wrapper)
    groups = " ".join(f"{name} {direction} {{{patterns}}}" for name, direction, patterns in PORT_GROUPS)
    command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/readback_timing.tcl"]

    rows = []
    crossings = []
    failures = []
    optimistic = []
    spread = []
    for corner, process in CORNERS.items():
        liberty = os.environ.get(f"READBACK_VIEW_{corner.upper()}", os.path.join(HANDOFF, f"tnr_{corner}.lib"))
        spef = os.path.join(HANDOFF, f"tnr_{corner}.spef")
        for path in (liberty, spef):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")

        log = os.path.join(work, f"block_{corner}.log")
        block, block_ports = port_slacks(run(command, log, {
            "READBACK_PROCESS": process, "READBACK_NETLIST": netlist, "READBACK_TOP": TOP,
            "READBACK_SPEF": spef, "READBACK_SDC": sdc, "READBACK_GROUPS": groups, "READBACK_CROSS": "1"}), log)
        with open(log) as handle:
            for source, target, side, value in re.findall(r"^readback cross (\S+) (\S+) (max|min) (\S+)$", handle.read(), re.M):
                crossings.append((process, source, target, side, value))

        wrapper_sdc = os.path.join(work, f"wrapper_{corner}.sdc")
        write_wrapper_sdc(sdc, arrivals[corner], wrapper_sdc)
        print(f"readback_liberty: {corner} reference arrivals " +
              ", ".join(f"{clock} {value['early']:.2f} to {value['late']:.2f} ps"
                        for clock, value in sorted(arrivals[corner].items())))
        log = os.path.join(work, f"view_{corner}.log")
        text = run(command, log, {
            "READBACK_PROCESS": process, "READBACK_LIBERTY": liberty, "READBACK_NETLIST": wrapper,
            "READBACK_TOP": f"{TOP}_wrapper", "READBACK_SDC": wrapper_sdc, "READBACK_GROUPS": groups})
        view, view_ports = port_slacks(text, log)
        if re.search(r"^readback link \d+ [1-9]", text, re.M):
            failures.append(f"the {corner} view did not link")

        for name, _, _ in PORT_GROUPS:
            for side in ("max", "min"):
                own, other = block[(name, side)], view[(name, side)]
                if own is None and other is None:
                    continue
                if own is None or other is None:
                    failures.append(f"{name} {side} at {process}: timed in one view only")
                    rows.append((process, name, side, own, other, None))
                    continue
                difference = other - own
                rows.append((process, name, side, own, other, difference))
                if abs(difference) > TOLERANCE_PS:
                    failures.append(f"{name} {'setup' if side == 'max' else 'hold'} at {process}: "
                                    f"view {other:.1f} ps, block {own:.1f} ps")

        # Single ports: a view may give less slack than the block, but more
        # only within the rounding of its tables.
        if set(block_ports) != set(view_ports):
            lost = sorted(set(block_ports) ^ set(view_ports))
            failures.append(f"{len(lost)} port slacks at {process} in one view only, such as {lost[0][0]} {lost[0][1]}")
        for key in sorted(set(block_ports) & set(view_ports)):
            own, other = block_ports[key], view_ports[key]
            if own is None or other is None:
                if own is not other:
                    failures.append(f"{key[0]} {key[1]} at {process}: timed in one view only")
                continue
            spread.append((other - own, process, *key))
            if other - own > OPTIMISM_PS:
                optimistic.append((other - own, process, *key, own, other))

    for difference, process, name, side, own, other in sorted(optimistic, reverse=True)[:4]:
        failures.append(f"{name} {'setup' if side == 'max' else 'hold'} at {process}: view {other:.1f} ps, "
                        f"block {own:.1f} ps, {difference:.1f} ps more than the block (limit {OPTIMISM_PS:g} ps)")

    table = os.path.join(work, "port_slacks.txt")
    with open(table, "w") as handle:
        handle.write(f"# generated by scripts/check_readback.py: worst port slack (ps), block netlist with SPEF "
                     f"against the Liberty view in a wrapper\n")
        handle.write(f"{'corner':<7}{'ports':<10}{'check':<7}{'block':>9}{'view':>9}{'diff':>8}\n")
        for process, name, side, own, other, difference in rows:
            show = lambda value: "-" if value is None else f"{value:.1f}"
            handle.write(f"{process:<7}{name:<10}{'setup' if side == 'max' else 'hold':<7}"
                         f"{show(own):>9}{show(other):>9}{show(difference):>8}\n")
        if spread:
            low, high = min(spread), max(spread)
            handle.write(f"# single ports, view less block (ps): {len(spread)} slacks from {low[0]:.2f} "
                         f"({low[2]} {low[3]} at {low[1]}) to {high[0]:.2f} ({high[2]} {high[3]} at {high[1]}), "
                         f"{len(optimistic)} over +{OPTIMISM_PS:g}\n")
        handle.write("# worst slack of paths between the clocks in the block (ps)\n")
        for process, source, target, side, value in crossings:
            handle.write(f"{process:<7}{source + ' to ' + target:<20}{'setup' if side == 'max' else 'hold':<7}{value:>9}\n")
    with open(table) as handle:
        print(handle.read(), end="")
    worst = max((abs(row[5]) for row in rows if row[5] is not None), default=0.0)
    verdict("liberty", not failures, "; ".join(failures[:4]) if failures else
            f"{len(rows)} group slacks at SS and FF within {worst:.1f} ps of the block's (limit {TOLERANCE_PS:g} ps), "
            f"{len(spread)} port slacks at most {max(spread)[0]:+.2f} ps over the block's (limit +{OPTIMISM_PS:g} ps)")


CHECKS = {"netlist": check_netlist, "lef": check_lef, "gds": check_gds, "liberty": check_liberty}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=sorted(CHECKS))
    arguments = parser.parse_args()
    try:
        CHECKS[arguments.view]()
    except CannotRun as error:
        verdict(arguments.view, False, f"cannot run, {error}")
    except Exception as error:
        verdict(arguments.view, False, f"cannot run, {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
