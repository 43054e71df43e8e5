#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION_SLACK = 0.02
ASPECT            = 1.3
ASPECT_SLACK      = 0.01
HALO_UM           = 2.0
ROW_MIN_UM        = 14.0
ROW_HEIGHT_UM     = 0.27
CHANNEL_UM        = 30.0
CHANNEL_SLACK_UM  = 3.0
CHAINS            = 8
HEAD_DISTANCE_UM  = 30.0
M7_SHARE          = 1.0 / 3.0
M7_SHARE_SLACK    = 0.02
TOP_LAYER         = "M7"
LAYERS            = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Core grid straps on M5, in VSS and VDD pairs
GRID_LAYER        = "M5"
GRID_STRAP_UM     = 0.12
GRID_SPACING_UM   = 0.072
SUPPLY_NETS       = ("VDD", "VSS")

WEIGHT_MACRO = "fakeram7_256x256"
BIN_MACRO    = "fakeregfile_128x64"

# Starting utilization and die by grade
GRADES      = ("base", "fast", "compact")
UTILIZATION = {"base": 0.52, "fast": 0.52, "compact": 0.607}
DIE_UM      = {"base": (263.952, 203.040), "fast": (263.952, 203.040), "compact": (244.296, 187.920)}

# Spare cell islands: the cells of one island by role, and the clock gate
# of each group with its ties
SPARE_GROUPS       = ("west", "south", "east", "merge", "grid")
SPARE_ISLAND       = {
    "flop0": "SDFH",  "flop1": "SDFH",
    "nand0": "NAND2", "nand1": "NAND2",
    "nor0":  "NOR2",  "nor1":  "NOR2",
    "inv0":  "INV",   "inv1":  "INV",
    "xor0":  "XOR2",  "aoi0":  "AO22|AOI22",
    "buf0":  "BUF",
    "tielo": "TIELO", "tiehi": "TIEHI",
}
SPARE_CLOCK        = {"gate": "ICG", "hold": "SDFH", "tielo": "TIELO", "tiehi": "TIEHI"}

# ECO-1 takes 11 flops and about 40 gates. Twice over, that is 22 flops in
# 11 islands, whose 99 gates also cover the 80. The layout places 13
# islands beside tog_ingress, and all 13 must stay within reach.
SPARE_NEAR_UNIT    = "u_tog_ingress"
SPARE_NEAR_UM      = 40.0
SPARE_NEAR_COUNT   = 13

# Islands stay out of the lane_sum columns, all but the tree_merge ones,
# which stand between the columns by design.
LANE_UNIT          = "gen_lane_sum"
LANE_CLEAR_UM      = 6.0
LANE_CLEAR_EXEMPT  = ("merge",)

# The compact's south strip guide, a partial blockage from the halo of
# this weight column to the east strip at this density (flow/config.mk).
# The placer fills the share that it leaves to its target density, so the
# cells in it, spare islands and taps included, take at most the product.
SOUTH_GUIDE        = {"compact": (2, 0.30)}
PLACE_DENSITY      = 0.60

# Port edges, first match wins
EDGES = [
    (r"tog_", "west"),
    (r"(ft|dr)_", "east"),
    (r"(s_axi_|clk_|rst_|scan_)", "south"),
]

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def read_config(path):
    """Returns the plain and exported assignments of a make file."""
    values = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lefs(paths):
    """Returns size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def lef_vias(path):
    """Returns the layers of each fixed via of a technology LEF."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words and words[0] == "LAYER":
            vias[name].add(words[1])
        elif name and words[:1] == ["END"]:
            name = None
    return vias


def statements(lines):
    """Joins the lines of a DEF section into statements ending in ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {
        "rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {},
        "blockages": [], "vias": {}, "special": [], "wires": [],
    }
    sections = defaultdict(list)
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section:
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
            continue
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = head
        elif head == "UNITS":
            design["dbu"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11])
            design["rows"].append((x, y, x + count_x * step_x, count_y))
        elif head == "TRACKS":
            layer = words[words.index("LAYER") + 1]
            design["tracks"].setdefault(layer, {})[words[1]] = (int(words[2]), int(words[4]), int(words[6]))

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        if not match:
            continue
        rest = match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place and place.group(2) else None,
            "orient": place.group(4) if place and place.group(4) else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    for text in statements(sections["PINS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    for text in statements(sections["NETS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        body = text.split("+", 1)[0]
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design["nets"][unescape(match.group(1))] = terms

    for text in statements(sections["BLOCKAGES"]):
        match = re.search(r"LAYER\s+(\S+).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            design["blockages"].append((match.group(1),) + tuple(int(match.group(i)) for i in range(2, 6)))

    for text in statements(sections["VIAS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        layers = set(re.findall(r"\+\s+RECT\s+(\S+)", text))
        listed = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if listed:
            layers.update(listed.groups())
        design["vias"][match.group(1)] = layers

    # Special wiring as (layer, x, y, via name or None)
    for text in statements(sections["SPECIALNETS"]):
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "(" and layer:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                design["special"].append((layer, x, y, None))
                index = close + 1
                continue
            if layer and last and re.match(r"[A-Za-z_]", token) and token not in ("SHAPE", "MASK", "STYLE"):
                previous = tokens[index - 1]
                if previous == ")":
                    design["special"].append((None, last[0], last[1], token))
            index += 1

    # Special wires as (net, layer, width, box), in database units. A path
    # is kept as its centre line widened to both sides, with flush ends.
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    rectangle = re.compile(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for text in statements(sections["SPECIALNETS"]):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            continue
        net = unescape(match.group(1))
        for layer, *corners in rectangle.findall(text):
            x0, y0, x1, y1 = (int(value) for value in corners)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            design["wires"].append((net, layer, min(box[2] - box[0], box[3] - box[1]), box))
        for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", rectangle.sub("", text))[1:]:
            words = path.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            layer, width = words[0], int(words[1])
            last = None
            for x, y in point.findall(path):
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and width:
                    half = width // 2
                    box = (min(last[0], current[0]), min(last[1], current[1]),
                           max(last[0], current[0]), max(last[1], current[1]))
                    if box[0] == box[2]:
                        box = (box[0] - half, box[1], box[2] + half, box[3])
                    else:
                        box = (box[0], box[1] - half, box[2], box[3] + half)
                    design["wires"].append((net, layer, width, box))
                last = current
    return design


def read_netlist_cells(path):
    """Counts the cells of a flat Verilog netlist by master."""
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            counts[match.group(1)] += 1
    return counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------


def box_of(component, macros, dbu):
    """Returns the placed box of a component in um."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(a, b):
    epsilon = 1e-6
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def check_outline(report, design, macros, cell_area, core, grade):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    size = [design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]]
    wanted = DIE_UM[grade]
    exact = size == [round(value * dbu) for value in wanted]
    measured = f"{size[0] / dbu:.3f} x {size[1] / dbu:.3f} um"
    report.item("die", exact, f"{measured} for the {grade} grade" if exact
                else f"{measured}, not the {wanted[0]:.3f} x {wanted[1]:.3f} um of the {grade} grade")

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT_SLACK * ASPECT,
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.4f}:1")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                     for c in design["components"].values() if c["master"] in (WEIGHT_MACRO, BIN_MACRO))
    utilization = (cell_area + macro_area) / core_area
    report.item("utilization", abs(utilization - UTILIZATION[grade]) <= UTILIZATION_SLACK,
                f"{100 * utilization:.1f} % at the floorplan ({cell_area:.0f} um2 synthesized,"
                f" {macro_area:.0f} um2 macros, core {core_area:.0f} um2)")

    placed = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                 for c in design["components"].values()
                 if c["master"] in macros and not re.match(r"(FILLER|DECAP)", c["master"]))
    print(f"INFO placed utilization {100 * placed / core_area:.1f} % (cells, taps and macros)")


def check_macros(report, design, macros, core):
    dbu = design["dbu"]
    weights = {name: c for name, c in design["components"].items() if c["master"] == WEIGHT_MACRO}
    bins = {name: c for name, c in design["components"].items() if c["master"] == BIN_MACRO}
    report.item("macro count", len(weights) == 8 and len(bins) == 2,
                f"{len(weights)} {WEIGHT_MACRO}, {len(bins)} {BIN_MACRO}")
    if len(weights) != 8 or len(bins) != 2:
        return None
    every = {**weights, **bins}
    unfixed = [name for name, c in every.items() if c["status"] != "FIXED" or c["location"] is None]
    report.item("macros fixed", not unfixed, ", ".join(unfixed) or "all ten FIXED")
    if unfixed:
        return None
    boxes = {name: box_of(c, macros, dbu) for name, c in every.items()}

    # Columns of weight macros, west to east
    columns = defaultdict(list)
    for name, box in boxes.items():
        if name in weights:
            columns[round(box[0], 2)].append(name)
    ordered = [columns[x] for x in sorted(columns)]
    report.item("weight columns", len(ordered) == 4 and all(len(c) == 2 for c in ordered),
                f"{len(ordered)} columns of {[len(c) for c in ordered]}")
    if len(ordered) != 4:
        return None

    # Pins of the LEF are on the left edge, so the left macro of each pair
    # is mirrored (FN) and the right one upright (N).
    wanted = ["FN", "N", "FN", "N"]
    wrong = [f"{name} is {weights[name]['orient']}, not {wanted[index]}"
             for index, column in enumerate(ordered) for name in column
             if weights[name]["orient"] != wanted[index]]
    wrong += [f"{name} is {c['orient']}, not N" for name, c in bins.items() if c["orient"] != "N"]
    report.item("macro orientation", not wrong, "; ".join(wrong) or "columns 1 and 3 MY, 2 and 4 R0, banks R0")

    tops = [max(boxes[name][3] for name in column) for column in ordered]
    report.item("north edge", all(abs(top - core[3]) < 1.0 for top in tops),
                f"column tops {', '.join(f'{top:.2f}' for top in tops)} um, core top {core[3]:.2f} um")

    channels = [boxes[ordered[1][0]][0] - boxes[ordered[0][0]][2], boxes[ordered[3][0]][0] - boxes[ordered[2][0]][2]]
    report.item("channels", all(abs(width - CHANNEL_UM) <= CHANNEL_SLACK_UM for width in channels),
                f"{channels[0]:.2f} and {channels[1]:.2f} um between the facing columns")

    names = sorted(boxes)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.item("macro overlap", not clashes and not outside,
                "; ".join(clashes + [f"{name} outside the core" for name in outside]) or "none, all inside the core")
    return [(name, boxes[name]) for name in names], ordered, boxes


def check_keepouts(report, design, macros, placed_macros):
    dbu = design["dbu"]
    bloated = [(name, (box[0] - HALO_UM + 1e-3, box[1] - HALO_UM + 1e-3, box[2] + HALO_UM - 1e-3, box[3] + HALO_UM - 1e-3))
               for name, box in placed_macros]

    halos = [name for name, _ in placed_macros
             if not design["components"][name]["halo"]
             or min(design["components"][name]["halo"]) < HALO_UM * dbu]
    report.item("macro halos", not halos, ", ".join(halos) or f"every macro has a halo of {HALO_UM} um or more")

    rows_in = set()
    narrow = []
    for x0, y0, x1, _ in design["rows"]:
        row = (x0 / dbu, y0 / dbu, x1 / dbu, y0 / dbu + ROW_HEIGHT_UM)
        if (row[2] - row[0]) < ROW_MIN_UM:
            narrow.append(f"{row[2] - row[0]:.2f} um at ({row[0]:.2f}, {row[1]:.2f})")
        for name, box in bloated:
            if overlaps(row, box):
                rows_in.add(name)
    report.item("rows beside macros", not narrow, "; ".join(narrow[:5]) or f"no row under {ROW_MIN_UM} um")

    # Cells are held to the keep-outs once they stand on rows. Before
    # legalization the rows alone decide where they may go.
    row_heights = {y0 for _, y0, _, _ in design["rows"]}
    cells = [c for c in design["components"].values()
             if c["master"] not in (WEIGHT_MACRO, BIN_MACRO) and c["location"] and c["master"] in macros]
    legal = all(c["location"][1] in row_heights for c in cells)
    if not legal:
        print("INFO cells are not legalized yet, so the rows alone are held to the keep-outs")
    cells_in = defaultdict(int)
    for c in cells if legal else []:
        box = box_of(c, macros, dbu)
        for macro, zone in bloated:
            if overlaps(box, zone):
                cells_in[macro] += 1
    report.item("macro keep-outs", not rows_in and not cells_in,
                "; ".join([f"rows within {HALO_UM} um of {name}" for name in sorted(rows_in)]
                          + [f"{count} cells within {HALO_UM} um of {name}" for name, count in cells_in.items()])
                or f"no row or cell within {HALO_UM} um of a macro")


def check_strips(report, design, ordered, boxes, core):
    dbu = design["dbu"]
    weights = [name for column in ordered for name in column]
    bins = [name for name in boxes if name not in weights]
    array_left = min(boxes[name][0] for name in ordered[0])
    array_right = max(boxes[name][2] for name in ordered[-1])
    west = array_left - core[0]
    east = core[2] - array_right
    gap = min(boxes[name][0] for name in bins) - HALO_UM - (array_right + HALO_UM)
    south = min(boxes[name][1] for name in weights) - HALO_UM - core[1]

    # The rows west of each bin macro are read from the DEF, because the
    # row cutter drops a piece that the gap alone would allow.
    beside = []
    for name in bins:
        middle = (boxes[name][1] + boxes[name][3]) / 2
        widths = [(x1 - x0) / dbu for x0, y0, x1, _ in design["rows"]
                  if y0 / dbu <= middle < y0 / dbu + ROW_HEIGHT_UM
                  and abs(x1 / dbu - (boxes[name][0] - HALO_UM)) <= 0.054 + 1e-6]
        beside.append(max(widths) if widths else 0.0)
    rows_beside = min(beside) if beside else 0.0

    # The south strip's rows run below the columns across the core, so its
    # height is reported and not held to the row width.
    rows = {"west of the array": west - HALO_UM, "beside the bin macros": rows_beside}
    narrow = [label for label, width in rows.items() if width < ROW_MIN_UM - 1e-6]
    report.item("strips", not narrow,
                f"west {west:.3f} um (rows of {west - HALO_UM:.3f} um), east {east:.3f} um,"
                f" gap west of the bin macros {gap:.3f} um with rows of {rows_beside:.3f} um,"
                f" south {south:.3f} um high"
                + (f"; rows {' and '.join(narrow)} under {ROW_MIN_UM} um or missing" if narrow else ""))


def check_south_guide(report, design, macros, ordered, boxes, core, grade):
    if grade not in SOUTH_GUIDE:
        return
    column, density = SOUTH_GUIDE[grade]
    dbu = design["dbu"]
    weights = [name for names in ordered for name in names]
    guide = (boxes[ordered[column - 1][0]][0] - HALO_UM, core[1],
             max(boxes[name][2] for name in ordered[-1]) + HALO_UM,
             min(boxes[name][1] for name in weights) - HALO_UM)
    area = (guide[2] - guide[0]) * (guide[3] - guide[1])
    used = 0.0
    for component in design["components"].values():
        if component["master"] in (WEIGHT_MACRO, BIN_MACRO) or component["master"] not in macros:
            continue
        if not component["location"]:
            continue
        box = box_of(component, macros, dbu)
        width = min(box[2], guide[2]) - max(box[0], guide[0])
        height = min(box[3], guide[3]) - max(box[1], guide[1])
        if width > 0 and height > 0:
            used += width * height
    limit = density * PLACE_DENSITY
    report.item("south strip guide", used / area <= limit,
                f"cells take {100 * used / area:.1f} % of the strip from {guide[0]:.3f} to {guide[2]:.3f} um"
                f" (blockage at {100 * density:.0f} %, at most {100 * limit:.0f} %)")


def check_pins(report, design, core):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    wrong = []
    scan_inputs = {}
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = (value / dbu for value in pin["location"])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if wanted is None and pin["net"] not in ("VDD", "VSS") and name not in ("VDD", "VSS"):
            wrong.append(f"{name} has no edge")
        elif wanted and edge != wanted:
            wrong.append(f"{name} on the {edge} edge, not {wanted}")
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if match:
            scan_inputs[int(match.group(1))] = x
    report.item("pin sides", not wrong, "; ".join(wrong[:8]) or "tog_* west, ft_* and dr_* east, the rest south")

    positions = [scan_inputs.get(index) for index in range(CHAINS)]
    spread = None not in positions and all(b - a >= (core[2] - core[0]) / (2 * CHAINS)
                                           for a, b in zip(positions, positions[1:]))
    report.item("scan inputs spread", spread,
                "x " + ", ".join("-" if x is None else f"{x:.1f}" for x in positions) + " um")
    return scan_inputs


def check_chains(report, design, macros, scan_inputs):
    dbu = design["dbu"]
    components = design["components"]

    def direction(inst, pin):
        if inst == "PIN":
            return None
        master = macros.get(components.get(inst, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin)

    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            kind = direction(inst, pin)
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif kind == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def clock_of(inst, pin="CLK", inverted=False, depth=0):
        net = net_of.get((inst, pin))
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        if source[0] == "PIN":
            return source[1] + ("/fall" if inverted else "")
        kind = master(source[0])
        if kind.startswith("ICG"):
            return clock_of(source[0], "CLK", inverted, depth + 1)
        if re.match(r"(BUF|HB|CKBUF)", kind):
            return clock_of(source[0], "A", inverted, depth + 1)
        if re.match(r"(INV|CKINV)", kind):
            return clock_of(source[0], "A", not inverted, depth + 1)
        return None

    def reaches_port(net, depth=0):
        """Follows buffers from a net to a scan_out port."""
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return pin
            if re.match(r"(BUF|HB|INV)", master(inst)) and depth < 16:
                found = reaches_port(net_of.get((inst, "Y")), depth + 1)
                if found:
                    return found
        return None

    # Repair may move a scan load behind buffers or a pair of inverters,
    # so the trace passes through both.
    def successors(net, depth=0):
        """Scan loads of a net: (kind, inst, port)."""
        found = []
        for inst, pin in loads.get(net, []):
            kind = master(inst)
            if kind.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, None))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("latch", inst, None))
            elif kind.startswith("AND2") and pin in ("A", "B"):
                port = reaches_port(net_of.get((inst, "Y")))
                if port:
                    found.append(("out", inst, port))
            elif re.match(r"(BUF|HB|INV)", kind) and depth < 16:
                found += successors(net_of.get((inst, "Y")), depth + 1)
        return found

    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL)", c["master"])]
    report.item("scan flops", not plain and flops,
                f"{len(flops)} scan flops" + (f", {len(plain)} flops without scan, such as {plain[0]}" if plain else ""))

    seen = set()
    lengths = []
    problems = []
    lockups = 0
    farthest = 0.0
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        members = []
        latches_between = []
        end = None
        while net is not None and len(members) <= len(flops):
            following = successors(net)
            if len(following) != 1:
                problems.append(f"chain {chain} branches or stops after {len(members)} flops ({len(following)} scan loads)")
                break
            kind, inst, out = following[0]
            if kind == "out":
                end = out
                break
            if kind == "latch":
                latches_between.append((len(members), inst))
                net = net_of.get((inst, "Q"))
                continue
            members.append(inst)
            net = net_of.get((inst, "QN"))
        lengths.append(len(members))
        seen.update(members)
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'no port'}")
        if not members:
            continue

        # Head beside its input, on clk_cfg
        head = members[0]
        head_clock = clock_of(head)
        location = components[head]["location"]
        width, height = macros[master(head)]["size"]
        head_x, head_y = location[0] / dbu + width / 2, location[1] / dbu + height / 2
        # The scan inputs stand on the south edge, at y = 0.
        distance = abs(head_x - scan_inputs.get(chain, head_x)) + head_y
        if head_clock != "clk_cfg":
            problems.append(f"chain {chain} starts on {head} clocked by {head_clock}")
        farthest = max(farthest, distance)
        if distance > HEAD_DISTANCE_UM:
            problems.append(f"chain {chain} starts {distance:.0f} um from {port}")

        # Lockup latches exactly where the clock changes
        latch_at = dict(latches_between)
        for position in range(1, len(members)):
            before, after = clock_of(members[position - 1]), clock_of(members[position])
            latch = latch_at.get(position)
            if before != after and latch is None:
                problems.append(f"chain {chain}: {before} to {after} at flop {position} without a lockup latch")
            elif before == after and latch is not None:
                problems.append(f"chain {chain}: lockup latch {latch} where the clock stays {before}")
            elif latch is not None and clock_of(latch) != before:
                problems.append(f"chain {chain}: lockup latch {latch} clocked by {clock_of(latch)}, not {before}")
            elif latch is not None:
                lockups += 1
        if 0 in latch_at or len(members) in latch_at:
            problems.append(f"chain {chain}: lockup latch at a chain end")

    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    spread = max(lengths) - min(lengths) if lengths else 0
    balanced = lengths and spread <= max(2, 0.01 * sum(lengths) / len(lengths))
    report.item("scan chains", not problems,
                "; ".join(problems[:6]) or f"{CHAINS} chains from clk_cfg heads at most {farthest:.1f} um"
                f" from their inputs, {lockups} lockup latches")
    report.item("chain lengths", bool(balanced), f"{', '.join(str(n) for n in lengths)} flops")


def check_spares(report, design, macros):
    dbu = design["dbu"]
    components = design["components"]
    island_name = re.compile(rf"spare_({'|'.join(SPARE_GROUPS)})_(\d+)_(\w+)$")
    clock_name = re.compile(rf"spare_({'|'.join(SPARE_GROUPS)})_clock_(\w+)$")

    def stem(master):
        return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)

    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Names
    islands = defaultdict(dict)
    clocks = defaultdict(dict)
    unknown = []
    spares = [name for name in components if name.startswith("spare_")]
    for name in spares:
        match = clock_name.match(name) or island_name.match(name)
        if not match:
            unknown.append(name)
        elif match.re is clock_name:
            clocks[match.group(1)][match.group(2)] = name
        else:
            islands[(match.group(1), match.group(2))][match.group(3)] = name
    report.item("spare names", spares and not unknown,
                (f"{len(spares)} spare cells in {len(islands)} islands and {len(clocks)} clock gate groups"
                 if spares else "no spare cells (spare_*)")
                + (f"; names outside the scheme: {', '.join(sorted(unknown)[:4])}" if unknown else ""))
    if not spares:
        return

    # Kinds
    def wrong_cells(cells, wanted, owner):
        problems = [f"{owner} has no {role}" for role in wanted if role not in cells]
        problems += [f"{owner} has an extra {role}" for role in cells if role not in wanted]
        problems += [f"{cells[role]} is {components[cells[role]]['master']}" for role in wanted
                     if role in cells and not re.fullmatch(rf"({wanted[role]})x\w+", stem(components[cells[role]]["master"]))]
        return problems

    problems = []
    for (group, number), cells in sorted(islands.items()):
        problems += wrong_cells(cells, SPARE_ISLAND, f"spare_{group}_{number}")
    for group in sorted(set(clocks) | {group for group, _ in islands}):
        problems += wrong_cells(clocks.get(group, {}), SPARE_CLOCK, f"spare_{group}_clock")
    report.item("spare islands", not problems,
                "; ".join(problems[:6]) or f"every island holds the {len(SPARE_ISLAND)} cells of the plan,"
                f" every group its clock gate, hold flop and ties")

    count = {group: sum(1 for key in islands if key[0] == group) for group in SPARE_GROUPS}
    report.item("spare groups", all(count.values()),
                ", ".join(f"{group} {count[group]}" for group in SPARE_GROUPS) + " islands")

    unfixed = [name for name in spares if components[name]["status"] != "FIXED" or not components[name]["location"]]
    report.item("spares fixed", not unfixed,
                f"{len(unfixed)} not FIXED, such as {sorted(unfixed)[0]}" if unfixed else f"all {len(spares)} FIXED")
    if any(not components[name]["location"] for name in spares):
        return

    # Island centres
    centres = {}
    for key, cells in islands.items():
        boxes = [box_of(components[name], macros, dbu) for name in cells.values()]
        centres[key] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes)))

    # Within reach of tog_ingress, from the median of its registers as the
    # placement script takes it, without the ingress data register (e0_*),
    # which a change of control leaves alone. Its gates and that register
    # spread over the west edge and would pull the centre away.
    unit = [centre(box_of(c, macros, dbu)) for name, c in components.items()
            if name.split(".", 1)[0] == SPARE_NEAR_UNIT and c["location"] and c["master"] in macros
            and c["master"].startswith("SDF") and not name.split(".", 1)[1].startswith("e0_")]
    if not unit:
        report.item("spares near tog_ingress", False, f"no placed register of {SPARE_NEAR_UNIT}")
    else:
        unit_x = sorted(x for x, _ in unit)[len(unit) // 2]
        unit_y = sorted(y for _, y in unit)[len(unit) // 2]
        near = sorted(key for key, (x, y) in centres.items() if math.hypot(x - unit_x, y - unit_y) <= SPARE_NEAR_UM)
        by_group = defaultdict(int)
        for group, _ in near:
            by_group[group] += 1
        report.item("spares near tog_ingress", len(near) >= SPARE_NEAR_COUNT,
                    f"{len(near)} islands within {SPARE_NEAR_UM:.0f} um of its registers' centre"
                    f" ({unit_x:.1f}, {unit_y:.1f}),"
                    f" at least {SPARE_NEAR_COUNT}: " + ", ".join(f"{group} {n}" for group, n in sorted(by_group.items())))

    # Out of the lane_sum columns
    lanes = [centre(box_of(c, macros, dbu)) for name, c in components.items()
             if name.startswith(LANE_UNIT) and c["location"] and c["master"] in macros]
    closest = {}
    for key, (x, y) in centres.items():
        if key[0] in LANE_CLEAR_EXEMPT or not lanes:
            continue
        closest[key] = min(math.hypot(x - lane_x, y - lane_y) for lane_x, lane_y in lanes)
    inside = sorted(f"spare_{group}_{number} ({distance:.1f} um)"
                    for (group, number), distance in closest.items() if distance < LANE_CLEAR_UM)
    if not lanes:
        report.item("spares off lane_sum", False, f"no placed cell of {LANE_UNIT}")
    else:
        report.item("spares off lane_sum", not inside,
                    f"lane_sum cells within {LANE_CLEAR_UM:.0f} um of " + ", ".join(inside[:6]) if inside else
                    f"nearest lane_sum cell {min(closest.values()):.1f} um from an island centre,"
                    f" {' and '.join(LANE_CLEAR_EXEMPT)} islands excepted")

    placed = sum(1 for c in components.values()
                 if c["master"] in macros and c["master"] not in (WEIGHT_MACRO, BIN_MACRO)
                 and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"]))
    print(f"INFO spare cells {len(spares)} of {placed} placed cells ({100 * len(spares) / placed:.2f} %),"
          f" {sum(1 for name in spares if components[name]['master'].startswith('SDF'))} spare flops")


def check_layers(report, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    ok = low in LAYERS and high == TOP_LAYER
    report.item("routing layers", ok, f"{low} to {high}, allowed {LAYERS[0]} to {TOP_LAYER}")


def check_bands(report, design, ordered, boxes, via_layers):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    bands = sorted((x0 / dbu, x1 / dbu, y0 / dbu, y1 / dbu)
                   for layer, x0, y0, x1, y1 in design["blockages"] if layer == TOP_LAYER)
    start, count, step = design["tracks"].get(TOP_LAYER, {}).get("X", (0, 0, 1))
    tracks = [(start + index * step) / dbu for index in range(count)]
    covered = sum(1 for x in tracks if any(b[0] <= x <= b[1] for b in bands))
    share = covered / len(tracks) if tracks else 0.0

    problems = []
    if not tracks:
        problems.append(f"no {TOP_LAYER} tracks")
    if not M7_SHARE <= share + 1e-9 <= M7_SHARE + M7_SHARE_SLACK:
        problems.append(f"{covered} of {len(tracks)} tracks ({100 * share:.1f} %)")
    for band in bands:
        if band[2] > die[1] + 1e-3 or band[3] < die[3] - 1e-3:
            problems.append(f"band {band[0]:.2f}-{band[1]:.2f} does not cross the die")
    columns = [(boxes[c[0]][0], boxes[c[0]][2]) for c in ordered] if ordered else []
    over = [any(left <= band[0] and band[1] <= right for left, right in columns) for band in bands]
    if len(bands) != len(columns) or not all(over):
        problems.append(f"{len(bands)} bands, {sum(over)} over a macro column of {len(columns)}")

    # No supply wire or via on M7 inside a band
    intruders = 0
    for layer, x, y, via in design["special"]:
        layers = via_layers.get(via, set()) if via else {layer}
        if TOP_LAYER in layers and any(b[0] < x / dbu < b[1] for b in bands):
            intruders += 1
    if intruders:
        problems.append(f"{intruders} supply shapes or vias on {TOP_LAYER} inside the bands")
    report.item("M7 bands", not problems,
                "; ".join(problems) or f"{len(bands)} bands over the weight columns hold {covered} of {len(tracks)}"
                f" {TOP_LAYER} tracks ({100 * share:.1f} %), no supply via in them")


def check_grid_pairs(report, design):
    dbu = design["dbu"]
    width = round(GRID_STRAP_UM * dbu)
    pair_step = round((GRID_STRAP_UM + GRID_SPACING_UM) * dbu)
    height = round(ROW_HEIGHT_UM * dbu)

    # Vertical core straps, sorted by their centre
    straps = sorted(((box[0] + box[2]) // 2, net, box) for net, layer, wide, box in design["wires"]
                    if layer == GRID_LAYER and net in SUPPLY_NETS and wide == width
                    and box[2] - box[0] == width and box[3] - box[1] > width)
    centres = [strap[0] for strap in straps]
    if not straps:
        report.item("M5 pairs", False, f"no {GRID_LAYER} supply straps {GRID_STRAP_UM} um wide in SPECIALNETS")
        return

    # A strap stands over a row segment where its box overlaps the row's.
    # Its partner is the strap of the other net one strap and one spacing
    # away, on either side, over the same segment.
    def over(row):
        first = bisect.bisect_left(centres, row[0] - width)
        last = bisect.bisect_right(centres, row[2] + width)
        return [strap for strap in straps[first:last]
                if strap[2][0] < row[2] and row[0] < strap[2][2] and strap[2][1] < row[3] and row[1] < strap[2][3]]

    lone = defaultdict(list)
    segments = 0
    pairs = set()
    for x0, y0, x1, _ in design["rows"]:
        row = (x0, y0, x1, y0 + height)
        places = {(x, net) for x, net, _ in over(row)}
        segments += bool(places)
        for x, net in places:
            other = "VDD" if net == "VSS" else "VSS"
            partner = next((p for p in ((x - pair_step, other), (x + pair_step, other)) if p in places), None)
            if partner:
                pairs.add(min(x, partner[0]))
                continue
            # Distance from the row end next to the lone strap to the
            # nearest strap of the missing net over the same segment
            end = x0 if x - x0 < x1 - x else x1
            reach = min((abs(other_x - end) for other_x, other_net in places if other_net == other), default=math.inf)
            lone[(x, net)].append((reach, end, row))

    if not lone:
        report.item("M5 pairs", segments > 0,
                    f"every {GRID_LAYER} pair over a row segment keeps both straps, {len(pairs)} pairs"
                    f" over {segments} of {len(design['rows'])} row segments")
        return

    (x, net), rows = max(lone.items(), key=lambda entry: max(entry[1])[0])
    other = "VDD" if net == "VSS" else "VSS"
    reach, end, _ = max(rows)
    boxes = [row for _, _, row in rows]
    report.item("M5 pairs", False,
                f"{len(lone)} {GRID_LAYER} strap{'s' if len(lone) > 1 else ''} without a partner over"
                f" {sum(len(entries) for entries in lone.values())} row segments; worst: {net} at x {x / dbu:.3f} um"
                f" without its {other} strap over {len(rows)} row segments from x {min(b[0] for b in boxes) / dbu:.3f}"
                f" to {max(b[2] for b in boxes) / dbu:.3f} um, y {min(b[1] for b in boxes) / dbu:.3f}"
                f" to {max(b[3] for b in boxes) / dbu:.3f} um, row end at x {end / dbu:.3f} um "
                + (f"{reach / dbu:.3f} um from the nearest {other} strap" if reach != math.inf
                   else f"with no {other} strap over its segment"))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/pwr_slice/place/pwr_slice.def"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/pwr_slice/synth/pwr_slice.v"),
                        help="synthesized netlist, for the utilization at the floorplan")
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms/asap7/lef"))
    parser.add_argument("--grade", choices=GRADES, default="base",
                        help="grade or derivative, for the starting utilization and the die")
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.netlist):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    lef_files = [os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                 if re.match(r"asap7sc7p5t_28_(L|SL|R)_1x_.*\.lef$", name)
                 or name in (f"{WEIGHT_MACRO}.lef", f"{BIN_MACRO}.lef")]
    macros = read_lefs(lef_files)
    via_layers = lef_vias(os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef"))
    config = read_config(args.config)
    design = read_def(args.def_file)
    via_layers.update(design["vias"])

    unknown = {c["master"] for c in design["components"].values() if c["master"] not in macros}
    cells = read_netlist_cells(args.netlist)
    unknown_cells = {name for name in cells if name not in macros}
    report = Report()
    report.item("inputs", not unknown and not unknown_cells and design["rows"] and "die" in design,
                f"{len(design['components'])} components, {len(design['nets'])} nets, {len(design['rows'])} rows"
                + (f"; masters without LEF: {', '.join(sorted(unknown | unknown_cells)[:5])}" if unknown or unknown_cells else ""))

    dbu = design["dbu"]
    core = (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
            max(r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + ROW_HEIGHT_UM)
    cell_area = sum(count * macros[name]["size"][0] * macros[name]["size"][1]
                    for name, count in cells.items() if name in macros and name not in (WEIGHT_MACRO, BIN_MACRO))

    check_outline(report, design, macros, cell_area, core, args.grade)
    placed = check_macros(report, design, macros, core)
    ordered, boxes = [], {}
    if placed:
        placed_macros, ordered, boxes = placed
        check_keepouts(report, design, macros, placed_macros)
        check_strips(report, design, ordered, boxes, core)
        check_south_guide(report, design, macros, ordered, boxes, core, args.grade)
    else:
        report.item("strips", False, "no macro array to measure")
    scan_inputs = check_pins(report, design, core)
    check_chains(report, design, macros, scan_inputs)
    check_spares(report, design, macros)
    check_layers(report, config)
    check_bands(report, design, ordered, boxes, via_layers)
    check_grid_pairs(report, design)

    if report.failed:
        print(f"floorplan check failed: {', '.join(report.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
