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


# Every table of the view grows by half, as a view of the wrong corner would.
def liberty(source, target):
    text = open(source).read()

    def scale(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{1.5 * float(number.group(0)):.5g}", match.group(2))
        return match.group(1) + numbers

    text, count = re.subn(r"(values\s*\()([^)]*)", scale, text)
    if count == 0:
        sys.exit("bad_views: no tables to scale")
    open(target, "w").write(text)


if __name__ == "__main__":
    {"netlist": netlist, "lef": lef, "gds": gds, "liberty": liberty}[sys.argv[1]](sys.argv[2], sys.argv[3])
