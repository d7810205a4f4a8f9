# ============================================================================
# unit_picture.py : placed cells coloured by design unit as PNG
# ============================================================================

import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_FILES = [
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeram_256x64.lef",
    f"{PLATFORM}/lef/fakeram7_256x32.lef",
]

PIXELS_PER_UM = 10
MARGIN        = 16
PANEL_WIDTH   = 440
TEXT_SCALE    = 2

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = [
    ("input",              ("u_input",),                                        (245, 130,  48)),
    ("current buffer",     ("u_cur_buffer",),                                   ( 67,  99, 216)),
    ("reference buffer",   ("u_ref_buffer",),                                   ( 66, 212, 244)),
    ("window",             ("u_window",),                                       ( 60, 180,  75)),
    ("search lanes",       ("u_search", "u_search_gate"),                       (255, 215,  25)),
    ("minimum select",     ("u_min_select",),                                   (145,  30, 180)),
    ("chroma check",       ("u_chroma_check",),                                 (240,  50, 230)),
    ("vector store",       ("u_mv_store",),                                     ( 70, 153, 144)),
    ("blend and dividers", ("u_blend",),                                        (154,  99,  36)),
    ("table",              ("u_table",),                                        (170, 230,  50)),
    ("AXI4-Lite",          ("u_axil",),                                         (  0,   0, 117)),
    ("resets",             ("u_core_reset", "u_axil_reset", "u_table_reset"),   (128,   0,   0)),
    ("untraced",           (),                                                  (  0,   0,   0)),
]
FLOW_INSERTED = len(UNITS) - 1
PREFIX_UNIT   = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}

PHYSICAL      = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO         = re.compile(r"^fakeram")
PHYSICAL_FILL = (215, 215, 215)
MACRO_FILL    = ( 90,  90,  90)
MACRO_LINE    = ( 20,  20,  20)
MACRO_TEXT    = (255, 255, 255)
PIN_FILL      = (230,   0,   0)
DIE_LINE      = (120, 120, 120)
BACKGROUND    = (255, 255, 255)
TEXT          = ( 20,  20,  20)
NOTE          = (110, 110, 110)
PIN_HALF      = 0.35

# ----------------------------------------------------------------------------
# Bitmap font
# ----------------------------------------------------------------------------
# Rows top down as 5-bit codes, the left pixel in the high bit. Glyphs sit on
# row 6; those with a descender carry two more rows.
GLYPHS = {
    "A": "0e 11 11 1f 11 11 11",  "a": "00 00 0e 01 0f 11 0f",
    "B": "1e 11 11 1e 11 11 1e",  "b": "10 10 16 19 11 11 1e",
    "C": "0e 11 10 10 10 11 0e",  "c": "00 00 0e 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c",  "d": "01 01 0d 13 11 11 0f",
    "E": "1f 10 10 1e 10 10 1f",  "e": "00 00 0e 11 1f 10 0e",
    "F": "1f 10 10 1e 10 10 10",  "f": "06 09 08 1c 08 08 08",
    "G": "0e 11 10 17 11 11 0f",  "g": "00 00 0f 11 11 11 0f 01 0e",
    "H": "11 11 11 1f 11 11 11",  "h": "10 10 16 19 11 11 11",
    "I": "0e 04 04 04 04 04 0e",  "i": "04 00 0c 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c",  "j": "02 00 06 02 02 02 02 12 0c",
    "K": "11 12 14 18 14 12 11",  "k": "10 10 12 14 18 14 12",
    "L": "10 10 10 10 10 10 1f",  "l": "0c 04 04 04 04 04 0e",
    "M": "11 1b 15 15 11 11 11",  "m": "00 00 1a 15 15 11 11",
    "N": "11 11 19 15 13 11 11",  "n": "00 00 16 19 11 11 11",
    "O": "0e 11 11 11 11 11 0e",  "o": "00 00 0e 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10",  "p": "00 00 1e 11 11 11 1e 10 10",
    "Q": "0e 11 11 11 15 12 0d",  "q": "00 00 0f 11 11 11 0f 01 01",
    "R": "1e 11 11 1e 14 12 11",  "r": "00 00 16 19 10 10 10",
    "S": "0f 10 10 0e 01 01 1e",  "s": "00 00 0e 10 0e 01 1e",
    "T": "1f 04 04 04 04 04 04",  "t": "08 08 1c 08 08 09 06",
    "U": "11 11 11 11 11 11 0e",  "u": "00 00 11 11 11 13 0d",
    "V": "11 11 11 11 11 0a 04",  "v": "00 00 11 11 11 0a 04",
    "W": "11 11 11 15 15 15 0a",  "w": "00 00 11 11 15 15 0a",
    "X": "11 11 0a 04 0a 11 11",  "x": "00 00 11 0a 04 0a 11",
    "Y": "11 11 11 0a 04 04 04",  "y": "00 00 11 11 11 11 0f 01 0e",
    "Z": "1f 01 02 04 08 10 1f",  "z": "00 00 1f 02 04 08 1f",
    "0": "0e 11 13 15 19 11 0e",  "5": "1f 10 1e 01 01 11 0e",
    "1": "04 0c 04 04 04 04 0e",  "6": "06 08 10 1e 11 11 0e",
    "2": "0e 11 01 02 04 08 1f",  "7": "1f 01 02 04 08 08 08",
    "3": "1f 02 04 02 01 11 0e",  "8": "0e 11 11 0e 11 11 0e",
    "4": "02 06 0a 12 1f 02 02",  "9": "0e 11 11 0f 01 02 0c",
    " ": "00 00 00 00 00 00 00",  ".": "00 00 00 00 00 0c 0c",
    ",": "00 00 00 00 00 0c 0c 04 08",  ":": "00 0c 0c 00 0c 0c 00",
    "-": "00 00 00 1f 00 00 00",  "_": "00 00 00 00 00 00 1f",
    "/": "00 01 02 04 08 10 00",  "%": "18 19 02 04 08 13 03",
    "(": "02 04 08 08 08 04 02",  ")": "08 04 02 02 02 04 08",
    "[": "0e 08 08 08 08 08 0e",  "]": "0e 02 02 02 02 02 0e",
    "+": "00 04 04 1f 04 04 00",  "=": "00 00 1f 00 1f 00 00",
    "'": "0c 04 08 00 00 00 00",  "?": "0e 11 01 02 04 00 04",
}
GLYPH_WIDTH  = 6
GLYPH_HEIGHT = 9


def glyph_mask(char):
    rows = [int(code, 16) for code in GLYPHS.get(char, GLYPHS["?"]).split()]
    rows += [0] * (GLYPH_HEIGHT - len(rows))
    return np.array([[(row >> (4 - bit)) & 1 for bit in range(5)] for row in rows], dtype=bool)


def text_mask(text, scale=TEXT_SCALE):
    mask = np.hstack([np.pad(glyph_mask(char), ((0, 0), (0, GLYPH_WIDTH - 5))) for char in text])
    return np.repeat(np.repeat(mask[:, :-1], scale, axis=0), scale, axis=1)


def draw_text(pixels, x, y, text, colour=TEXT, scale=TEXT_SCALE):
    mask = text_mask(text, scale)
    height, width = mask.shape
    pixels[y:y + height, x:x + width][mask] = colour


def text_width(text, scale=TEXT_SCALE):
    return (len(text) * GLYPH_WIDTH - 1) * scale


# ----------------------------------------------------------------------------
# PNG output
# ----------------------------------------------------------------------------
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs():
    sizes = {}
    outputs = defaultdict(set)
    for path in LEF_FILES:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return sizes, outputs


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not (design and units and die):
        raise SystemExit(f"unit_picture: {path} has no DESIGN, UNITS or DIEAREA")
    design = design.group(1)
    units = float(units.group(1))
    die = [float(value) / units for value in die.groups()]

    components = []
    pattern = r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for match in re.finditer(pattern, section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))

    # Supply pins are straps across the block, not points on its edge
    pins = []
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M):
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        if location and not re.search(r"\+ USE (?:POWER|GROUND)", entry):
            pins.append((float(location.group(1)) / units, float(location.group(2)) / units))

    # Only the connection list ahead of the first '+' is read, since the
    # routed wires that follow it carry bracketed points of the same shape.
    nets = []
    for match in re.finditer(r"^\s*- \S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", section(text, "NETS"), re.M):
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1)))
    return design, die, components, pins, nets


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------
def macro_label(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    return parts[-2] if len(parts) >= 3 else parts[-1]


def unit_of_name(name):
    return PREFIX_UNIT.get(re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0])


# Unknown cells take the most common unit among their neighbours, one ring
# at a time outwards from the named cells, so that a cell is decided by its
# nearest named cells rather than by the order of the DEF.
def spread(unit, unknown, neighbours, reverse):
    decided = set()
    candidates = {cell for cell in unknown if any(other in unit for other in neighbours[cell])}
    while candidates:
        found = {}
        for cell in candidates:
            votes = Counter(unit[other] for other in neighbours[cell] if other in unit)
            if votes:
                found[cell] = max(votes, key=lambda index: (votes[index], -index))
        unit.update(found)
        decided.update(found)
        unknown.difference_update(found)
        candidates = {other for cell in found for other in reverse[cell] if other in unknown}
    return decided


def assign_units(components, nets, outputs):
    masters = {name: master for name, master, *_ in components}
    unit = {}
    unknown = set()
    for name, master, *_ in components:
        if PHYSICAL.match(master):
            continue
        index = unit_of_name(name)
        if index is None:
            unknown.add(name)
        else:
            unit[name] = index
    how = {name: "named" for name in unit}

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for connections in nets:
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN" and inst in masters]
        sources = [inst for inst, pin in cells if pin in outputs.get(masters[inst], ())]
        sinks = [inst for inst, pin in cells if pin not in outputs.get(masters[inst], ())]
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    how.update((name, "loads") for name in spread(unit, unknown, loads, drivers))
    how.update((name, "drivers") for name in spread(unit, unknown, drivers, loads))
    how.update((name, "none") for name in unknown)
    unit.update((name, FLOW_INSERTED) for name in unknown)
    return unit, how


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def outline(pixels, left, top, right, bottom, colour):
    pixels[top, left:right] = colour
    pixels[bottom - 1, left:right] = colour
    pixels[top:bottom, left] = colour
    pixels[top:bottom, right - 1] = colour


def legend(design, source, counts, physical, macros, pins):
    row = 13 * TEXT_SCALE
    swatch = 8 * TEXT_SCALE
    left = 24
    right = PANEL_WIDTH - MARGIN
    panel = np.full((40 * row, PANEL_WIDTH, 3), BACKGROUND, dtype=np.uint8)
    y = MARGIN + 4

    def entry(label, count, fill=None, line=None, size=swatch):
        nonlocal y
        if fill:
            offset = (swatch - size) // 2
            panel[y + offset:y + offset + size, left + offset:left + offset + size] = fill
            if line:
                outline(panel, left + offset, y + offset, left + offset + size, y + offset + size, line)
        draw_text(panel, left + swatch + 10, y, label)
        number = str(count)
        draw_text(panel, right - text_width(number), y, number)
        y += row

    draw_text(panel, left, y, f"{design} cells by unit")
    y += row
    draw_text(panel, left, y, source, colour=NOTE)
    y += row + row // 2
    for index, (label, _, colour) in enumerate(UNITS):
        entry(label, counts[index], colour)
    y += row // 2
    entry("taps, fill, decaps", physical, PHYSICAL_FILL, line=(160, 160, 160))
    entry("macros", macros, MACRO_FILL, line=MACRO_LINE)
    entry("pins", pins, PIN_FILL, size=swatch // 2 + 2)
    y += row // 2
    entry("standard cells", sum(counts.values()))
    y += row // 2
    for line in ("A cell without a unit in its", "name takes the unit of its", "loads, else of its drivers."):
        draw_text(panel, left, y, line, colour=NOTE)
        y += row
    return panel[:y + MARGIN]


def unit_picture(def_path, path):
    design, die, components, pins, nets = read_def(def_path)
    sizes, outputs = read_lefs()
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        raise SystemExit(f"unit_picture: no LEF size for {', '.join(missing[:5])} in {PLATFORM}/lef")
    unit, how = assign_units(components, nets, outputs)

    die_width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    die_height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
    pixels = np.full((die_height + 2 * MARGIN, die_width + 2 * MARGIN, 3), BACKGROUND, dtype=np.uint8)

    def box(x1, y1, x2, y2):
        left = MARGIN + int((x1 - die[0]) * PIXELS_PER_UM)
        right = max(left + 1, MARGIN + int((x2 - die[0]) * PIXELS_PER_UM))
        top = MARGIN + die_height - int((y2 - die[1]) * PIXELS_PER_UM)
        bottom = max(top + 1, MARGIN + die_height - int((y1 - die[1]) * PIXELS_PER_UM))
        return left, top, right, bottom

    outline(pixels, *box(*die), DIE_LINE)

    # Cells
    counts = Counter()
    physical = 0
    macros = []
    for name, master, x, y, orient in components:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, top, right, bottom = box(x, y, x + cell_width, y + cell_height)
        if MACRO.match(master):
            macros.append((name, (left, top, right, bottom)))
        elif PHYSICAL.match(master):
            physical += 1
            pixels[top:bottom, left:right] = PHYSICAL_FILL
        else:
            counts[unit[name], how[name]] += 1
            pixels[top:bottom, left:right] = UNITS[unit[name]][2]

    # Macros over the cells and pins over everything
    for name, (left, top, right, bottom) in macros:
        pixels[top:bottom, left:right] = MACRO_FILL
        outline(pixels, left, top, right, bottom, MACRO_LINE)
        label = text_mask(macro_label(name))
        if label.shape[1] > right - left - 6:
            label = np.rot90(label)
        height, width = label.shape
        if height < bottom - top - 6 and width < right - left - 6:
            x = (left + right - width) // 2
            y = (top + bottom - height) // 2
            pixels[y:y + height, x:x + width][label] = MACRO_TEXT
    for x, y in pins:
        left, top, right, bottom = box(x - PIN_HALF, y - PIN_HALF, x + PIN_HALF, y + PIN_HALF)
        pixels[top:bottom, left:right] = PIN_FILL

    # Die and legend side by side
    totals = Counter()
    for (index, _), count in counts.items():
        totals[index] += count
    panel = legend(design, os.path.basename(def_path), totals, physical, len(macros), len(pins))
    height = max(pixels.shape[0], panel.shape[0])
    picture = np.full((height, pixels.shape[1] + PANEL_WIDTH, 3), BACKGROUND, dtype=np.uint8)
    picture[:pixels.shape[0], :pixels.shape[1]] = pixels
    picture[:panel.shape[0], pixels.shape[1]:] = panel
    write_png(path, picture)

    # Counts
    ways = ("named", "loads", "drivers")
    print(f"{'unit':<20}" + "".join(f"{way:>9}" for way in ways + ("cells",)))
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:<20}" + "".join(f"{counts[index, way]:>9}" for way in ways) + f"{totals[index]:>9}")
    print(f"{'standard cells':<20}" + "".join(f"{sum(counts[index, way] for index in range(len(UNITS))):>9}" for way in ways)
          + f"{sum(totals.values()):>9}")
    print(f"{'taps, fill, decaps':<20}{physical:>36}")
    print(f"{'macros':<20}{len(macros):>36}")
    print(f"{'pins':<20}{len(pins):>36}")


def main():
    if len(sys.argv) != 3:
        print("usage: unit_picture.py DEF OUT.png", file=sys.stderr)
        return 2
    unit_picture(sys.argv[1], sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
