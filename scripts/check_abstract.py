#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py
# LEF abstract against the routed DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Edge of each interface by port prefix, and the supply pins
EDGES = [("tog_", "west"), ("ft_", "east"), ("dr_", "east")]
DEFAULT_EDGE = "south"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------

def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def uncovered(area, rects):
    """Parts of area that no rectangle covers, as slabs along x."""
    xs = sorted({area[0], area[2]} | {x for r in rects for x in (r[0], r[2]) if area[0] < x < area[2]})
    holes = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        y = area[1]
        for low, high in spans:
            if low > y:
                holes.append((left, y, right, min(low, area[3])))
            y = max(y, high)
            if y >= area[3]:
                break
        if y < area[3]:
            holes.append((left, y, right, area[3]))
    return [h for h in holes if h[2] > h[0] and h[3] > h[1]]


def strips(holes, area):
    """Merges holes that run the full height into strips along x."""
    merged = []
    for hole in sorted(holes):
        if hole[1] > area[1] or hole[3] < area[3]:
            return None
        if merged and merged[-1][1] >= hole[0]:
            merged[-1][1] = max(merged[-1][1], hole[2])
        else:
            merged.append([hole[0], hole[2]])
    return [tuple(strip) for strip in merged]


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    (a, b), (c, d) = turn(x1, y1), turn(x2, y2)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

def read_tech(path):
    layers, vias = [], {}
    layer = via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = {"name": words[1], "type": None, "direction": None, "width": None}
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "rects": [], "layer": None}
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer and words[0] == "WIDTH" and layer["width"] is None and words[2:3] == [";"]:
                layer["width"] = float(words[1])
            elif via and words[0] == "LAYER":
                via["layer"] = words[1]
            elif via and words[0] == "RECT":
                via["rects"].append((via["layer"], tuple(float(v) for v in words[1:5])))
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer["name"]:
                layers.append(layer)
                layer = None
            elif words[0] == "END" and via and len(words) > 1 and words[1] == via["name"]:
                vias[via["name"]] = via["rects"]
                via = None
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    if not routing:
        raise Unreadable(f"{path}: no routing layers")
    return routing, vias


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes(pin),
        }
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    obstructions = {}
    for layer, rect in shapes(obs.group(1) if obs else ""):
        obstructions.setdefault(layer, []).append(rect)
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obs": obstructions}


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(v) for v in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise Unreadable(f"polygon on {layer} is not read")
    return found


# ----------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------

def sections(path):
    """Yields (section, statement tokens) of the sections read here."""
    wanted = {"PINS", "COMPONENTS", "VIAS", "SPECIALNETS", "NETS"}
    section, statement = None, []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2:
                    section = words[0]
                else:
                    yield None, words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_def(path, tech_vias, widths):
    design = {"pins": {}, "macros": [], "vias": {}, "metal": {}, "tracks": {}, "supply_pins": []}
    scale = None

    def via_rects(name):
        if name in design["vias"]:
            return design["vias"][name]
        if name in tech_vias:
            return [(layer, tuple(round(v * scale) for v in rect)) for layer, rect in tech_vias[name]]
        raise Unreadable(f"{path}: via {name} is not defined")

    def add(layer, rect, net):
        design["metal"].setdefault(layer, []).append((rect, net))

    for section, words in sections(path):
        if section is None:
            if words[0] == "UNITS":
                scale = int(words[3])
                dbu_widths = {layer: width * scale for layer, width in widths.items()}
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                design["tracks"].setdefault((words[-2], words[1]), []).append(
                    (int(words[2]), int(words[4]), int(words[6])))
        elif section == "PINS":
            read_pin(words, design)
        elif section == "COMPONENTS":
            at = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED")), None)
            if at is not None:
                design["macros"].append((words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
        elif section == "VIAS":
            design["vias"][words[1]] = def_via(words)
        else:
            read_wiring(words, section, via_rects, add, dbu_widths)
    if scale is None or "die" not in design:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    design["scale"] = scale
    return design


def read_pin(words, design):
    name = words[1]
    net = words[words.index("NET") + 1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    special = "SPECIAL" in words
    rects, shapes = [], []
    i = 0
    while i < len(words):
        if words[i] == "LAYER":
            if words[i + 2] != "(":
                raise Unreadable(f"pin {name}: layer options are not read")
            rects.append((words[i + 1], tuple(int(words[i + k]) for k in (3, 4, 7, 8))))
            i += 10
        elif words[i] in ("PLACED", "FIXED"):
            x, y, orientation = int(words[i + 2]), int(words[i + 3]), words[i + 5]
            for layer, rect in rects:
                r = orient(rect, orientation)
                shapes.append((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)))
            rects = []
            i += 6
        else:
            i += 1
    if rects or not shapes:
        raise Unreadable(f"pin {name} is not placed")
    if special:
        design["supply_pins"].extend((net, layer, rect) for layer, rect in shapes)
    else:
        design["pins"][name] = {"direction": direction, "shapes": shapes}


def def_via(words):
    fields = {}
    key = None
    for word in words[2:]:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields.setdefault(key, [])
        elif word not in ("(", ")", ";"):
            fields[key].append(word)
    if "RECT" in fields:
        values = fields["RECT"]
        rects = []
        while values:
            rects.append((values[0], tuple(int(v) for v in values[1:5])))
            values = values[5:]
        return rects
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
        raise Unreadable(f"via {words[1]}: ORIGIN, OFFSET and PATTERN are not read")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    return [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
            (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]


def read_wiring(words, section, via_rects, add, widths):
    """Metal of one net: wires, vias and patches, with their layers."""
    net = words[1]
    special = section == "SPECIALNETS"
    i = 0
    layer, width, last = None, 0, None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words) \
                and (word == "NEW" or words[i - 1] == "+"):
            if word == "SHIELD":
                i += 1
            layer = words[i + 1]
            i += 2
            width = None
            if special:
                width = int(words[i])
                i += 1
            last = None
        elif word == "(" and layer is not None:
            close = words.index(")", i)
            point = words[i + 1:close]
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            if last is not None:
                # Regular wires extend half their width past each end,
                # special wires end flush.
                half = (width if width is not None else widths[layer]) / 2
                grow_x = grow_y = half
                if special and x == last[0]:
                    grow_y = 0
                elif special and y == last[1]:
                    grow_x = 0
                add(layer, (min(x, last[0]) - grow_x, min(y, last[1]) - grow_y,
                            max(x, last[0]) + grow_x, max(y, last[1]) + grow_y), net)
            last = (x, y)
            i = close + 1
        elif word == "RECT" and layer is not None and last is not None:
            dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:i + 6])
            add(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), net)
            i += 7
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            i += 2
        elif word == "TAPER":
            i += 1
        elif word == "+" and i + 1 < len(words) and words[i + 1] == "SHAPE":
            i += 3
        elif word == "+":
            layer = None
            i += 1
        elif layer is not None and last is not None and re.fullmatch(r"[A-Za-z]\S*", word):
            for via_layer, rect in via_rects(word):
                add(via_layer, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]), net)
            i += 1
        else:
            i += 1


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def expected_edge(name):
    for prefix, edge in EDGES:
        if name.startswith(prefix):
            return edge
    return DEFAULT_EDGE


def edge_of(rect, die):
    edges = []
    if rect[0] <= die[0]:
        edges.append("west")
    if rect[2] >= die[2]:
        edges.append("east")
    if rect[1] <= die[1]:
        edges.append("south")
    if rect[3] >= die[3]:
        edges.append("north")
    return edges


def check(abstract, design, routing, macro_width, macro_name):
    faults = []
    notes = []
    scale = design["scale"]
    die = design["die"]
    die_um = tuple(v / scale for v in die)
    directions = {layer["name"]: layer["direction"] for layer in routing}
    order = [layer["name"] for layer in routing]

    def um(rect):
        return tuple(v / scale for v in rect)

    def same(a, b):
        return all(abs(p - q) <= 0.5 / scale for p, q in zip(a, b))

    # Outline
    if abstract["name"] != design["name"]:
        faults.append(f"abstract is of {abstract['name']}, DEF of {design['name']}")
    if not same((0, 0) + abstract["size"], die_um):
        faults.append(f"abstract size {abstract['size']} differs from the die {die_um}")

    # Signal pins
    signal = {n: p for n, p in abstract["pins"].items() if n not in SUPPLIES}
    for name in sorted(set(design["pins"]) - set(signal)):
        faults.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(signal) - set(design["pins"])):
        faults.append(f"pin {name} of the abstract is not in the DEF")
    edge_count = {}
    for name in sorted(set(signal) & set(design["pins"])):
        pin, placed = signal[name], design["pins"][name]
        if pin["direction"] != placed["direction"]:
            faults.append(f"pin {name}: direction {pin['direction']}, DEF {placed['direction']}")
        want = sorted((layer, um(rect)) for layer, rect in placed["shapes"])
        have = sorted(pin["shapes"])
        if len(want) != len(have) or any(a[0] != b[0] or not same(a[1], b[1]) for a, b in zip(want, have)):
            faults.append(f"pin {name}: shapes {have} differ from the DEF's {want}")
            continue
        edge = expected_edge(name)
        for layer, rect in have:
            if edge not in edge_of(rect, die_um):
                faults.append(f"pin {name} on {layer} at {rect} is not on the {edge} edge")
            across = "VERTICAL" if edge in ("south", "north") else "HORIZONTAL"
            if directions.get(layer) != across:
                faults.append(f"pin {name} on the {edge} edge is on {layer}, which does not run {across.lower()}")
        key = (edge, have[0][0])
        edge_count[key] = edge_count.get(key, 0) + 1
    for (edge, layer), count in sorted(edge_count.items()):
        notes.append(f"{count} signal pins on the {edge} edge, {layer}")

    # Layers of the block
    signal_layers = {layer for layer, metal in design["metal"].items() if layer in order
                     and any(net not in SUPPLIES for _, net in metal)}
    if not signal_layers:
        faults.append("the DEF has no signal routing")
        return faults, notes
    top_signal = max(signal_layers, key=order.index)
    supply_layers = [layer for _, layer, _ in design["supply_pins"]]
    if not supply_layers:
        faults.append("the DEF has no supply pins")
        return faults, notes
    grid = max(supply_layers, key=order.index)
    grid_metal = max((layer for layer, metal in design["metal"].items() if layer in order
                      and any(net in SUPPLIES for _, net in metal)), key=order.index)
    if grid_metal != grid:
        faults.append(f"the supply pins are on {grid}, but the grid reaches {grid_metal}")
    notes.append(f"top signal layer {top_signal}, top grid layer {grid}")

    # Obstructions below the top grid layer
    open_regions = {}
    for layer in order[:order.index(grid)]:
        holes = uncovered(die_um, abstract["obs"].get(layer, []))
        open_regions[layer] = holes
        if holes and layer != top_signal and order.index(layer) <= order.index(top_signal):
            faults.append(f"{layer} is open over {len(holes)} regions, first {holes[0]}")
        if not holes:
            continue
        for rect, net in design["metal"].get(layer, []):
            region = next((h for h in holes if overlap(um(rect), h)), None)
            if region is not None:
                faults.append(f"{layer} metal of {net} at {um(rect)} lies in an open region {region}")
                break

    # Bands on the top signal layer
    bands = strips(open_regions[top_signal], die_um)
    if bands is None:
        faults.append(f"{top_signal} is open in regions that do not run the die's height")
        bands = []
    columns = {}
    for master, x, y, orientation in design["macros"]:
        if master == macro_name:
            columns[x] = (x / scale, x / scale + macro_width)
    tracks = design["tracks"].get((top_signal, "X" if directions[top_signal] == "VERTICAL" else "Y"), [])
    positions = [(start + k * step) / scale for start, count, step in tracks for k in range(count)]
    pitch = tracks[0][2] / scale if tracks else 0
    if not positions:
        faults.append(f"the DEF has no {top_signal} tracks")
    in_bands = [p for p in positions if any(left < p < right for left, right in bands)]
    if 3 * len(in_bands) < len(positions):
        faults.append(f"the {top_signal} bands hold {len(in_bands)} of {len(positions)} tracks, under one third")
    if len(bands) != len(columns):
        faults.append(f"{len(bands)} {top_signal} bands for {len(columns)} columns of {macro_name}")
    for left, right in bands:
        centre = (left + right) / 2
        near = [c for c in columns.values() if abs((c[0] + c[1]) / 2 - centre) <= 2 * pitch]
        if not near:
            faults.append(f"{top_signal} band {left:.3f} to {right:.3f} is over no column of {macro_name}")
        notes.append(f"{top_signal} band {left:.3f} to {right:.3f} um, "
                     f"{sum(1 for p in in_bands if left < p < right)} tracks")
    notes.append(f"{top_signal} bands hold {len(in_bands)} of {len(positions)} tracks "
                 f"({100.0 * len(in_bands) / max(len(positions), 1):.1f} %)")

    # Supply pins on the top grid layer
    for net, use in SUPPLIES.items():
        pin = abstract["pins"].get(net)
        if pin is None:
            faults.append(f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {net} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {grid}:
            faults.append(f"supply pin {net} is on {sorted(layers)}, not on the top grid layer {grid} alone")
        want = sorted(um(rect) for n, layer, rect in design["supply_pins"] if n == net and layer == grid)
        have = sorted(rect for layer, rect in pin["shapes"] if layer == grid)
        if len(want) != len(have) or any(not same(a, b) for a, b in zip(want, have)):
            faults.append(f"supply pin {net}: {len(have)} shapes on {grid}, the DEF has {len(want)} or others")
        for rect in have:
            covering = [o for o in abstract["obs"].get(grid, []) if overlap(o, rect)]
            if covering:
                faults.append(f"supply pin {net} at {rect} lies under the {grid} obstruction {covering[0]}")
                break
        notes.append(f"supply pin {net}: {len(have)} straps on {grid}")
    pin_rects = [um(rect) for _, layer, rect in design["supply_pins"] if layer == grid]
    for rect, net in design["metal"].get(grid, []):
        if not any(p[0] <= um(rect)[0] + 1e-9 and p[1] <= um(rect)[1] + 1e-9 and
                   p[2] >= um(rect)[2] - 1e-9 and p[3] >= um(rect)[3] - 1e-9 for p in pin_rects):
            faults.append(f"{grid} metal of {net} at {um(rect)} is not a supply pin of the abstract")
            break
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Checks a LEF abstract against the routed DEF.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True, help="LEF of the macro that the bands stand over")
    args = parser.parse_args()

    try:
        routing, tech_vias = read_tech(args.tech_lef)
        macro_text = open(args.macro_lef).read()
        macro = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY", macro_text, re.M | re.S)
        if not macro:
            raise Unreadable(f"{args.macro_lef}: no MACRO with a SIZE")
        abstract = read_abstract(args.lef)
        widths = {layer["name"]: layer["width"] for layer in routing if layer["width"]}
        design = read_def(args.def_file, tech_vias, widths)
        faults, notes = check(abstract, design, routing, float(macro.group(2)), macro.group(1))
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot check the abstract: {error}")
        return 2

    print(f"abstract {args.lef}")
    print(f"layout   {args.def_file}")
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("pass abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
