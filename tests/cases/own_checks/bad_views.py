# ============================================================================
# bad_views.py : damaged copies of the hand-off views
# ============================================================================

import os
import re
import subprocess
import sys


# One instance of the netlist takes a cell that no library holds.
def netlist(source, target):
    text = open(source).read()
    text, count = re.subn(r"^(\s*)(\w+_ASAP7_75t_[LR])(\s)", r"\1\2_MISSING\3", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_views: no cell to rename")
    open(target, "w").write(text)


# The VDD pin moves from M7 up to M8.
def lef(source, target):
    text = open(source).read()
    pin = re.search(r"^\s*PIN VDD\b.*?^\s*END VDD\b", text, re.S | re.M)
    if not pin or "LAYER M7 " not in pin.group(0):
        sys.exit("bad_views: no VDD pin on M7")
    moved = pin.group(0).replace("LAYER M7 ", "LAYER M8 ")
    open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])


# A shape outside the die, as a stray fill or label would add.
def gds(source, target):
    script = (
        "import sys\n"
        "import klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "top = layout.top_cell()\n"
        "box = top.dbbox()\n"
        "layer = layout.layer(19, 0)\n"
        "top.shapes(layer).insert(db.DBox(box.right + 1.0, box.top + 1.0, box.right + 2.0, box.top + 2.0))\n"
        "layout.write(sys.argv[2])\n"
    )
    subprocess.run([os.environ.get("PYTHON_EXE", "/opt/eda/bin/python"), "-c", script, source, target], check=True)


# The setup constraint of one data input drops by 10 ps, so the view gives
# that input 10 ps more setup slack than the block. The input is the first
# one of the view with a setup arc (its name is printed).
SETUP_DROP_PS = 10.0


def liberty(source, target):
    text = open(source).read()
    for pin in re.finditer(r'^(\s*)pin\("((?:pix|ref|axil|scan_in)[^"]*)"\)\s*\{\n\s*direction : input;', text, re.M):
        depth = 0
        for end in range(pin.start(), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0 and text[end] == "}":
                break
        body = text[pin.start():end]
        setup = re.search(r"timing\(\)\s*\{[^{}]*timing_type : setup_\w+;(?:[^{}]*\{[^{}]*\})+[^{}]*\}", body)
        if not setup:
            continue

        def lower(match):
            numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) - SETUP_DROP_PS:.5f}", match.group(2))
            return match.group(1) + numbers

        arcs, count = re.subn(r'(_constraint\(\w+\)\s*\{(?:\s*index_\d\("[^"]*"\);)*\s*values\(")([^"]*)', lower, setup.group(0))
        if count == 0:
            sys.exit(f"bad_views: no constraint tables in the setup arc of {pin.group(2)}")
        start = pin.start() + setup.start()
        open(target, "w").write(text[:start] + arcs + text[pin.start() + setup.end():])
        print(f"bad_views: setup constraint of {pin.group(2)} lowered by {SETUP_DROP_PS:g} ps in {count} tables")
        return
    sys.exit("bad_views: no data input with a setup arc")


if __name__ == "__main__":
    {"netlist": netlist, "lef": lef, "gds": gds, "liberty": liberty}[sys.argv[1]](sys.argv[2], sys.argv[3])
