#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_mix.py
# Threshold voltage mix of a placed design
# ----------------------------------------------------------------------

import argparse
import re
import sys

SLVT_MAX           = 0.28
RVT_MIN_RECOVERED  = 0.35

FLAVOURS  = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS    = r"(fakeram7_256x256|fakeregfile_128x64)$"
PHYSICAL  = r"(TAPCELL|FILLER|DECAP)"

# Counting rule. Every standard cell of the netlist counts once, under the
# flavour of its master's suffix, tie cells included because recovery can
# swap them too. Taps, fill and decap carry no logic and are left out, and
# so are the macros. The taps follow the layout's primary flavour (TAPCELL_ASAP7_75t_L
# here, the RVT tap in the kit's own setting), so counting them would shift
# the mix either way. By unit, a cell goes to the first component of its
# instance name. Cells that the flow added have flat names and get rows of
# their own, flat synthesis names (_4992_) and tie cells go to the row top
# level, and any other flat name to the row other.
FLOW_GROUPS = [
    ("clock tree",      r"(clkbuf|clkload|macro_clock|clk_cfg_delay)\w*"),
    ("hold buffers",    r"hold\d+"),
    ("repair buffers",  r"(rebuffer|split|load_slew)\d+"),
    ("port buffers",    r"(input|output)\d+"),
    ("scan",            r"scan_\w+"),
    ("spare cells",     r"spare_\w+"),
]
TOP_ROW    = "top level"
OTHER_ROW  = "other"

# Spare cells are placed cells and count in the mix. They must all stay
# LVT, because a metal-only change cannot swap a flavour afterwards.
SPARE        = r"spare_\w+"
SPARE_VT     = "LVT"
SPARE_KINDS  = [
    ("flop",        r"SDF"),
    ("clock gate",  r"ICG"),
    ("tie",         r"TIE(LO|HI)"),
    ("gate",        r""),
]


class CannotRun(Exception):
    pass


def components(path):
    """Design name and (instance, master) pairs of the components of a DEF."""
    pairs = []
    design = None
    declared = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "COMPONENTS":
            declared = int(words[1])
        elif declared is not None and words[:2] == ["END", "COMPONENTS"]:
            break
        elif declared is not None and words[0] == "-":
            if len(words) < 3:
                raise CannotRun(f"unparsed component line: {line.strip()}")
            pairs.append((words[1].replace("\\", ""), words[2]))
    if declared is None or len(pairs) != declared:
        raise CannotRun(f"{path}: {len(pairs)} components read, {declared} declared")
    if design is None:
        raise CannotRun(f"{path}: no DESIGN statement")
    return design, pairs


def kind(master):
    """physical, macro or the flavour of a standard cell"""
    if re.match(PHYSICAL, master):
        return "physical"
    if re.match(MACROS, master):
        return "macro"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise CannotRun(f"{master} has no threshold voltage flavour")
    return FLAVOURS[match.group(1)]


def group(instance, design):
    """Row of an instance: its top-level unit or a group of flow cells"""
    for name, pattern in FLOW_GROUPS:
        if re.fullmatch(pattern, instance):
            return name
    unit = re.match(r"([^./]+)[./]", instance)
    if unit:
        return unit.group(1)
    if re.fullmatch(r"_\d+_", instance) or re.fullmatch(re.escape(design) + r"_\d+", instance):
        return TOP_ROW
    return OTHER_ROW


def spare_kind(master):
    """Kind of a spare cell and its cell name without the flavour"""
    cell = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)
    return next(name for name, pattern in SPARE_KINDS if re.match(pattern, cell)), cell


def row_order(rows):
    """Units in name order with lane indices as numbers, then the fixed rows"""
    fixed = [TOP_ROW] + [name for name, _ in FLOW_GROUPS] + [OTHER_ROW]
    units = [row for row in rows if row not in fixed]
    key = lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row)]
    return sorted(units, key=key) + [row for row in fixed if row in rows]


def tally(path):
    """Cells by flavour, overall and by row, and the cells left out"""
    design, pairs = components(path)
    overall = {name: 0 for name in FLAVOURS.values()}
    by_row = {}
    spares = {}
    left_out = {"physical": 0, "macro": 0}
    for instance, master in pairs:
        flavour = kind(master)
        if flavour in left_out:
            left_out[flavour] += 1
            continue
        overall[flavour] += 1
        row = by_row.setdefault(group(instance, design), {name: 0 for name in FLAVOURS.values()})
        row[flavour] += 1
        if re.fullmatch(SPARE, instance):
            counts = spares.setdefault(spare_kind(master), {name: 0 for name in FLAVOURS.values()})
            counts[flavour] += 1
    if sum(overall.values()) == 0:
        raise CannotRun("no standard cells")
    return {"design": design, "overall": overall, "rows": by_row, "left_out": left_out, "spares": spares}


def spare_order(spares):
    """(kind, cell) keys by the kinds' order, then by cell"""
    rank = {name: index for index, (name, _) in enumerate(SPARE_KINDS)}
    return sorted(spares, key=lambda key: (rank[key[0]], key[1]))


def spare_totals(mix):
    """Spare cells by flavour"""
    totals = {name: 0 for name in FLAVOURS.values()}
    for counts in mix["spares"].values():
        for flavour, count in counts.items():
            totals[flavour] += count
    return totals


def limits(after_recovery):
    """Share limits by flavour: (sense, bound)"""
    bounds = {"SLVT": ("<=", SLVT_MAX)}
    if after_recovery:
        bounds["RVT"] = (">=", RVT_MIN_RECOVERED)
    return bounds


def meets(share, sense, bound):
    return share <= bound if sense == "<=" else share >= bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--after-recovery", action="store_true",
                        help=f"also require {RVT_MIN_RECOVERED:.0%} RVT")
    args = parser.parse_args()

    mix = tally(args.def_path)
    counts = mix["overall"]
    total = sum(counts.values())

    # Overall
    print(f"{total} cells; left out: {mix['left_out']['physical']} taps, fill and decap, "
          f"{mix['left_out']['macro']} macros")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}  limit")
    failed = False
    bounds = limits(args.after_recovery)
    for name, count in counts.items():
        share = count / total
        limit = ""
        if name in bounds:
            sense, bound = bounds[name]
            met = meets(share, sense, bound)
            failed |= not met
            limit = f"{sense} {100 * bound:.0f} %  {'pass' if met else 'FAIL'}"
        print(f"{name:<8} {count:>7} {100 * share:>6.2f} %  {limit}")

    # By unit
    print()
    print(f"{'unit':<20} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7} {'RVT %':>7}")
    for row in row_order(mix["rows"]):
        flavours = mix["rows"][row]
        cells = sum(flavours.values())
        print(f"{row:<20} {cells:>7} {flavours['SLVT']:>7} {flavours['LVT']:>7} {flavours['RVT']:>7} "
              f"{100 * flavours['SLVT'] / cells:>7.2f} {100 * flavours['RVT'] / cells:>7.2f}")

    # Spare cells
    print()
    spares = spare_totals(mix)
    spare_count = sum(spares.values())
    off_flavour = spare_count - spares[SPARE_VT]
    failed |= off_flavour > 0
    if spare_count:
        verdict = f"all {SPARE_VT}  pass" if not off_flavour else f"{off_flavour} not {SPARE_VT}  FAIL"
        print(f"spare cells {spare_count} ({100 * spare_count / total:.2f} % of cells), {verdict}")
        print(f"{'kind':<11} {'cell':<10} {'cells':>6} {'SLVT':>6} {'LVT':>6} {'RVT':>6}")
        for key in spare_order(mix["spares"]):
            flavours = mix["spares"][key]
            print(f"{key[0]:<11} {key[1]:<10} {sum(flavours.values()):>6} {flavours['SLVT']:>6} "
                  f"{flavours['LVT']:>6} {flavours['RVT']:>6}")
        others = total - spare_count
        print(f"without the spare cells: {others} cells, "
              + ", ".join(f"{name} {100 * (counts[name] - spares[name]) / others:.2f} %" for name in bounds))
    else:
        print("spare cells 0")

    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"VT MIX CANNOT RUN: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"VT MIX CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
