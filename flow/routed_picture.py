# ============================================================================
# routed_picture.py : routing metals of the final GDS as PNG
# ============================================================================

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import klayout.lay as klay

FLOW_HOME    = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM     = os.environ.get("PLATFORM_DIR", f"{FLOW_HOME}/platforms/asap7")
LAYER_FILE   = f"{PLATFORM}/KLayout/asap7.lyp"
TECH_FILE    = f"{PLATFORM}/KLayout/asap7.lyt"
TOP_CELL     = "tnr"
IMAGE_WIDTH  = 2400
OVERSAMPLING = 2
BACKGROUND   = "#ffffff"
REQUIRED     = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# ----------------------------------------------------------------------------
# Layer styles
# ----------------------------------------------------------------------------
# Listed from the bottom of the stack up, since KLayout paints the layer
# list in order. The dense lower metals are pale and dithered so that the
# long upper wires and the supply straps stay readable over them.
#  name     colour     dither
METALS = [
    ("M1",  0xd6d6d6,  2),
    ("M2",  0xa9cff5,  2),
    ("M3",  0xa8dba8,  2),
    ("M4",  0xfb8c00,  0),
    ("M5",  0xe53935,  0),
    ("M6",  0x8e24aa,  0),
    ("M7",  0x1a237e,  0),
    ("M8",  0x00897b,  0),
    ("M9",  0x8d6e63,  0),
]
MACRO_FILL   = 0x616161
MACRO_FRAME  = 0x212121
DIE_FRAME    = 0x757575

# Empty cells (the SRAMs, whose GDS the kit lacks) get their LEF outline, and
# the key its text, on layers that exist only in this session and are never
# written.
MACRO_LAYER  = kdb.LayerInfo(10000, 0)
KEY_LAYER    = kdb.LayerInfo(10001, 0)
KEY_COLOUR   = 0x212121


def layer_numbers():
    numbers = {}
    for entry in ElementTree.parse(LAYER_FILE).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        words = name.split()
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match and len(words) >= 2 and words[-1] == "drawing":
            numbers[words[-2]] = (int(match.group(1)), int(match.group(2)))
    with open(TECH_FILE) as handle:
        match = re.search(r"'DIEAREA : (\d+)/(\d+)'", handle.read())
    if match:
        numbers["DIEAREA"] = (int(match.group(1)), int(match.group(2)))
    return numbers


def lef_size(name):
    path = f"{PLATFORM}/lef/{name}.lef"
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.search(rf"^\s*MACRO {re.escape(name)}\b.*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.S | re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def mark_macros(layout, top):
    marker = layout.layer(MACRO_LAYER)
    marked = []
    unknown = []
    for index in sorted({instance.cell_index for instance in top.each_inst()}):
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        size = lef_size(cell.name)
        if size is None:
            unknown.append(cell.name)
            continue
        cell.shapes(marker).insert(kdb.DBox(0, 0, *size))
        marked.append(cell.name)
    if unknown:
        print(f"routed_picture: {len(unknown)} empty cells with no LEF of their own in {PLATFORM}/lef, "
              f"{', '.join(unknown[:5])}", file=sys.stderr)
    return marked


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# A row of swatches on the layers themselves under the die, so that the key
# is drawn in the same style as the layout. The title is left out where it
# would run into the swatches.
def add_key(layout, top, die, entries, title):
    size = die.width() * 0.02
    generator = kdb.TextGenerator.default_generator()
    magnification = 0.8 * size / generator.dheight()
    text_layer = layout.layer(KEY_LAYER)
    y = die.bottom - 2 * size

    def text(words, left):
        region = generator.text(words, layout.dbu, magnification)
        region.move(kdb.Vector(round(left / layout.dbu), round((y + 0.1 * size) / layout.dbu)))
        return region

    x = die.left
    for label, layer in entries:
        top.shapes(layer).insert(kdb.DBox(x, y, x + size, y + size))
        region = text(label, x + 1.4 * size)
        top.shapes(text_layer).insert(region)
        x = region.bbox().right * layout.dbu + 1.6 * size
    region = text(title, 0)
    left = die.right - region.bbox().width() * layout.dbu
    if left > x + size:
        top.shapes(text_layer).insert(text(title, left))


def routed_picture(gds_path, path):
    numbers = layer_numbers()
    view = klay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds_path, False)
    cellview = view.cellview(index)
    layout = cellview.layout()
    top = layout.cell(TOP_CELL)
    if top is None:
        raise SystemExit(f"routed_picture: no top cell {TOP_CELL} in {gds_path}")
    cellview.cell = top
    marked = mark_macros(layout, top)

    # Layers
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    layers = [("SRAM", MACRO_LAYER, MACRO_FILL, MACRO_FRAME, 0, 2)] if marked else []
    for name, colour, dither in METALS:
        if name not in numbers:
            raise SystemExit(f"routed_picture: {name} is not in {LAYER_FILE}")
        if numbers[name] in present:
            layers.append((name, kdb.LayerInfo(*numbers[name]), colour, colour, dither, 1))
    shown = [name for name, *_ in layers if name.startswith("M")]
    missing = [name for name in REQUIRED if name not in shown]
    if missing:
        raise SystemExit(f"routed_picture: no {', '.join(missing)} layer in {gds_path}")
    die = top.dbbox()
    if "DIEAREA" in numbers and numbers["DIEAREA"] in present:
        outline = layout.layer(*numbers["DIEAREA"])
        if not top.shapes(outline).is_empty():
            die = top.dbbox_per_layer(outline)
            layers.insert(0, ("die", kdb.LayerInfo(*numbers["DIEAREA"]), DIE_FRAME, DIE_FRAME, 1, 2))
    add_key(layout, top, die, [(name, layout.layer(info)) for name, info, *_ in layers if name != "die"],
            f"{TOP_CELL}  {os.path.basename(gds_path)}")
    layers.append(("key", KEY_LAYER, KEY_COLOUR, KEY_COLOUR, 0, 1))

    view.clear_layers()
    for name, info, fill, frame, dither, width in layers:
        node = klay.LayerPropertiesNode()
        node.name = name
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Image
    view.max_hier()
    box = top.dbbox().enlarged(die.width() * 0.005, die.width() * 0.005)
    view.zoom_box(box)
    height = int(round(IMAGE_WIDTH * box.height() / box.width()))
    view.save_image_with_options(path, IMAGE_WIDTH, height, 0, OVERSAMPLING, 0, box, False)
    if not os.path.exists(path):
        raise SystemExit(f"routed_picture: {path} was not written")
    print(f"routed_picture: {', '.join(shown)} and {len(marked)} macro outlines ({', '.join(marked) or 'none'}), "
          f"{IMAGE_WIDTH} x {height} pixels for a die of {die.width():.2f} x {die.height():.2f} um")


def main():
    if len(sys.argv) != 3:
        print("usage: routed_picture.py GDS OUT.png", file=sys.stderr)
        return 2
    routed_picture(sys.argv[1], sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
