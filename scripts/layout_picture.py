#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py
# Picture of macros, placement and M7 bands
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR   = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF  = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeregfile_128x64.lef"]

WEIGHT_MACRO = "fakeram7_256x256"
BIN_MACRO    = "fakeregfile_128x64"
PHYSICAL     = ("TAPCELL", "FILLER", "DECAP")

# ----------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------

# Cells the flow added (hold, repair and port buffers, clock tree, scan
# gates, ties) and the few gates of the top level itself have no unit
# prefix and are drawn together in grey. The three reset_pipe flops are
# too few to see and share the colour of cfg_axi.
UNITS = {
    "u_tog_ingress":  "tog_ingress",
    "u_inst_map":     "inst_map",
    "u_weight_store": "weight_store",
    "gen_lane_sum":   "lane_sum",
    "u_tree_merge":   "tree_merge",
    "u_frame_total":  "frame_total",
    "u_inst_bins":    "inst_bins",
    "u_cfg_axi":      "cfg_axi",
    "u_reset_pipe":   "cfg_axi",
    "u_cfg_regs":     "cfg_regs",
}

CELL_GROUPS = [
    ("tog_ingress",  0x1f77b4, "tog_ingress"),
    ("inst_map",     0x17becf, "inst_map"),
    ("weight_store", 0xff7f0e, "weight_store"),
    ("lane_sum",     0xd62728, "lane_sum (8)"),
    ("tree_merge",   0x9467bd, "tree_merge"),
    ("frame_total",  0x2ca02c, "frame_total"),
    ("inst_bins",    0xa5a800, "inst_bins"),
    ("cfg_axi",      0xe377c2, "cfg_axi, reset_pipe"),
    ("cfg_regs",     0x8c564b, "cfg_regs"),
    ("added",        0xc4c4c4, "flow-added, top glue"),
    ("spare",        0x000000, "spare cells"),
    ("used",         0xff00ff, "spares used by ECO-1"),
]

# Spare cells are a few sites wide, so each is drawn grown by this much
# on every side to be seen at the picture's scale.
SPARE_GROWTH_UM = 1.5

WEIGHT_FILL = 0xfbe3c8
BIN_FILL    = 0xeeeeb0
MACRO_EDGE  = 0x505050
BAND_EDGE   = 0x1040c0
TEXT_COLOUR = 0x202020
DIE_EDGE    = 0x000000

# Glyph size of the built-in font at magnification 1, in um
CAP_HEIGHT = 0.7
CHAR_PITCH = 0.6

# ----------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_layer_width(path, layer):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and len(words) >= 2 and words[0] == "WIDTH":
                return float(words[1])
    raise SystemExit(f"layout_picture: no WIDTH for layer {layer} in {path}")


def read_def(path):
    design = {"components": [], "tracks": None, "die": None, "dbu": None}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[:2] == ["TRACKS", "X"] and words[-2:] == ["M7", ";"]:
                    design["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"].append((name, master, int(x), int(y), orient))
            statement = ""
    for key in ("dbu", "die", "tracks"):
        if design[key] is None:
            raise SystemExit(f"layout_picture: {path} has no {key} entry")
    if not design["components"]:
        raise SystemExit(f"layout_picture: {path} has no placed components")
    return design


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    first = re.sub(r"\\?\[\d+\\?\]$", "", first)
    if first in UNITS:
        return UNITS[first]
    if first.startswith(("u_", "gen_")):
        raise SystemExit(f"layout_picture: no colour for unit {first}")
    return "added"


def macro_index(name, pattern):
    match = re.search(pattern + r"\\?\[(\d+)\\?\]", name)
    if not match:
        raise SystemExit(f"layout_picture: no index in macro name {name}")
    return match.group(1)

# ----------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------


def text_region(string, dbu, cap_height, x, y, rotate=False):
    scale = cap_height / CAP_HEIGHT
    region = db.TextGenerator.default_generator().text(string, dbu, scale)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region.moved(x, y)


def text_width(string, cap_height):
    return round((len(string) * CHAR_PITCH - 0.1) / CAP_HEIGHT * cap_height)


def style_layer(view, layer, fill, frame, width=1, filled=True, line_style=-1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Draw the macros, placement and M7 bands of a routed DEF.")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("png_path", help="picture to write")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--caption", help="line under the legend, default the DEF path")
    parser.add_argument("--used", help="used spare cells, one name a line, from the ECO")
    args = parser.parse_args()

    # Sizes, tracks and placement
    sizes = read_sizes([os.path.join(args.lef_dir, name) for name in CELL_LEFS])
    m7_width = read_layer_width(os.path.join(args.lef_dir, TECH_LEF), "M7")
    design = read_def(args.def_path)
    used = set()
    if args.used:
        with open(args.used) as lines:
            used = {line.strip() for line in lines if line.strip()}
        if not used:
            raise SystemExit(f"layout_picture: {args.used} names no cell")
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = design["die"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {group: layout.layer(index + 1, 0) for index, (group, _, _) in enumerate(CELL_GROUPS)}
    weight_layer = layout.layer(20, 0)
    bin_layer    = layout.layer(21, 0)
    band_layer   = layout.layer(22, 0)
    die_layer    = layout.layer(23, 0)
    text_layer   = layout.layer(24, 0)

    # Cells and macros
    cells = {group: db.Region() for group in layers}
    macros = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        plain = name.replace("\\", "")
        if master in (WEIGHT_MACRO, BIN_MACRO):
            macros.append((name, master, box))
        elif plain.startswith("spare_"):
            grown = box.enlarged(round(SPARE_GROWTH_UM * dbu), round(SPARE_GROWTH_UM * dbu))
            cells["used" if plain in used else "spare"].insert(grown)
        else:
            cells[unit_of(name)].insert(box)
    if missing:
        raise SystemExit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))
    for group, region in cells.items():
        top.shapes(layers[group]).insert(region.merged())

    # Macro fill and labels
    weight_macros = sorted((box.left, -box.bottom, name, box) for name, master, box in macros if master == WEIGHT_MACRO)
    bin_macros = sorted((box.bottom, name, box) for name, master, box in macros if master == BIN_MACRO)
    if len(weight_macros) != 8 or len(bin_macros) != 2:
        raise SystemExit(f"layout_picture: expected 8 + 2 macros, found {len(weight_macros)} + {len(bin_macros)}")
    labels = db.Region()
    for _, _, name, box in weight_macros:
        label = "WS" + macro_index(name, "gen_macro")
        top.shapes(weight_layer).insert(box)
        cap = 0.2 * box.width()
        labels += text_region(label, layout.dbu, cap * layout.dbu,
                              round(box.center().x - text_width(label, cap) / 2),
                              round(box.center().y - cap / 2))
    for _, name, box in bin_macros:
        label = "IB" + macro_index(name, "gen_bank")
        top.shapes(bin_layer).insert(box)
        cap = 0.55 * box.width()
        labels += text_region(label, layout.dbu, cap * layout.dbu,
                              round(box.center().x + cap / 2),
                              round(box.center().y - text_width(label, cap) / 2),
                              rotate=True)

    # The DEF keeps neither the band blockages nor the m7_bands property,
    # so the bands are placed again as flow/m7_bands.tcl places them.
    start, count, step = design["tracks"]
    tracks = [start + index * step for index in range(count)]
    band_tracks = math.ceil(count / 12.0)
    half_wire = round(m7_width * dbu) // 2
    centres = sorted({box.left: (box.left + box.right) // 2 for _, _, _, box in weight_macros}.values())
    if len(centres) != 4:
        raise SystemExit(f"layout_picture: expected 4 weight macro columns, found {len(centres)}")
    for centre in centres:
        nearest = sum(1 for track in tracks if track <= centre)
        first = nearest - band_tracks // 2
        last = first + band_tracks - 1
        band = db.Box(tracks[first] - half_wire, die_bottom, tracks[last] + half_wire, die_top)
        top.shapes(band_layer).insert(band)
        print(f"layout_picture: M7 band {band.left / dbu:.3f} to {band.right / dbu:.3f} um")

    # Die outline
    die = db.Box(die_left, die_bottom, die_right, die_top)
    top.shapes(die_layer).insert(die)

    # Legend below the die, columns spread to the die width
    entries = [(layers[group], text) for group, _, text in CELL_GROUPS if group != "used" or used]
    entries += [(weight_layer, "WS: weight SRAM"), (bin_layer, "IB: bin regfile"), (band_layer, "M7 band")]
    die_width = die.width()
    cap = round(0.02 * die_width)
    pitch = round(2.0 * cap)
    swatch = round(1.4 * cap)
    columns = 3
    rows = math.ceil((len(entries) + 1) / columns)
    widths = [max(swatch + cap + text_width(text, cap) for _, text in entries[column * rows:(column + 1) * rows])
              for column in range(columns)]
    gap = (die_width - sum(widths)) // (columns - 1)
    legend_top = die_bottom - round(1.5 * cap)
    for index, (layer, text) in enumerate(entries):
        column, row = index // rows, index % rows
        x = die_left + sum(widths[:column]) + column * gap
        y = legend_top - (row + 1) * pitch
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        labels += text_region(text, layout.dbu, cap * layout.dbu, x + swatch + cap, y + round(0.2 * cap))

    # Scale bar in the free legend slot
    bar_um = 50
    column, row = len(entries) // rows, len(entries) % rows
    x = die_left + sum(widths[:column]) + column * gap
    y = legend_top - (row + 1) * pitch
    labels.insert(db.Box(x, y + round(0.4 * cap), x + bar_um * dbu, y + round(0.9 * cap)))
    labels += text_region(f"{bar_um} um", layout.dbu, cap * layout.dbu, x + bar_um * dbu + cap, y + round(0.2 * cap))

    # Caption
    caption = args.caption or args.def_path
    die_size = f"{(die_right - die_left) / dbu:.3f} x {(die_top - die_bottom) / dbu:.3f} um"
    caption_y = legend_top - (rows + 1) * pitch
    labels += text_region(f"{caption}, die {die_size}", layout.dbu, round(0.8 * cap) * layout.dbu,
                          die_left, caption_y + round(0.2 * cap))
    top.shapes(text_layer).insert(labels)

    # View and image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    view.clear_layers()
    for group, colour, _ in CELL_GROUPS:
        style_layer(view, layers[group], colour, colour)
    style_layer(view, weight_layer, WEIGHT_FILL, MACRO_EDGE)
    style_layer(view, bin_layer, BIN_FILL, MACRO_EDGE)
    style_layer(view, band_layer, BAND_EDGE, BAND_EDGE, width=2, filled=False, line_style=2)
    style_layer(view, die_layer, DIE_EDGE, DIE_EDGE, width=2, filled=False)
    style_layer(view, text_layer, TEXT_COLOUR, TEXT_COLOUR)
    view.max_hier()

    margin = round(0.015 * die_width)
    frame = db.Box(die_left - margin, caption_y - margin, die_right + margin, die_top + margin)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png_path, args.width, height, 0, 3, 0,
                                 frame.to_dtype(layout.dbu), False)
    print(f"layout_picture: {len(design['components'])} components, wrote {args.png_path} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
