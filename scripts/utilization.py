#!/usr/bin/env python3
# ----------------------------------------------------------------------
# utilization.py
# Core utilization at the floorplan and after routing
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR   = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS      = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeregfile_128x64.lef"]

# The product's outline was sized at 52 %. The compact derivative's tile
# is given by the chip, at 60.7 % of its core with the same cell area.
START        = {"base": 0.52, "fast": 0.52, "compact": 0.607}
START_SLACK  = 0.02

# The outline never grows, so scan, the clock tree, hold buffers and
# timing repair all land in the same core. The ceiling leaves the cells
# 20 points of it, about one and a half times what the 48,000 placed
# cells of the estimate take at this design's mean cell area (0.14 um2).
# The compact tile keeps the same ceiling, with 4 points above its start.
FINAL_MAX    = 0.65

# The floorplan DEF already holds the scan flops, which are swapped in at
# the end of that step, so its figure lies a little above the 52 % that
# sized the outline. Taps, fill and decap are left out of the cells.
PHYSICAL     = r"(FILLER|DECAP)"
TAP          = r"TAPCELL"


class CannotRun(Exception):
    pass


def lef_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        for line in open(os.path.join(LEF_DIR, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    """Units, rows and component masters of a DEF."""
    dbu = None
    rows = []
    masters = []
    declared = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] == "COMPONENTS":
            declared = int(words[1])
        elif declared is not None and words[:2] == ["END", "COMPONENTS"]:
            break
        elif declared is not None and words[0] == "-":
            if len(words) < 3:
                raise CannotRun(f"unparsed component line: {line.strip()}")
            masters.append(words[2])
    if dbu is None or not rows or declared is None or len(masters) != declared:
        raise CannotRun(f"{path}: units, rows or components missing ({len(masters)} of {declared} components)")
    return dbu, rows, masters


def measure(path, sizes):
    dbu, rows, masters = read_def(path)

    # The rows span the core.
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / dbu
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    area = {"cells": 0.0, "macros": 0.0, "taps": 0.0}
    for master in masters:
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master}")
        if re.match(PHYSICAL, master):
            continue
        kind = "taps" if re.match(TAP, master) else "macros" if master.startswith("fake") else "cells"
        area[kind] += sizes[master]
    utilization = (area["cells"] + area["macros"]) / core_area
    print(f"{os.path.basename(path)}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.0f} um2, "
          f"cells {area['cells']:.0f}, macros {area['macros']:.0f}, taps {area['taps']:.0f} um2")
    return utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="DEF after the floorplan, held to the start utilization")
    parser.add_argument("--final", help="routed DEF, held to the ceiling")
    parser.add_argument("--grade", choices=sorted(START), default="base")
    args = parser.parse_args()
    if not args.floorplan and not args.final:
        raise CannotRun("give --floorplan, --final or both")

    sizes = lef_sizes()
    failed = False
    if args.floorplan:
        start = measure(args.floorplan, sizes)
        planned = START[args.grade]
        met = abs(start - planned) <= START_SLACK
        failed |= not met
        print(f"{'pass' if met else 'FAIL'} start utilization {100 * start:.1f} %, "
              f"planned {100 * planned:.{0 if args.grade != 'compact' else 1}f} +- {100 * START_SLACK:.0f} %")
    if args.final:
        final = measure(args.final, sizes)
        met = final <= FINAL_MAX
        failed |= not met
        print(f"{'pass' if met else 'FAIL'} final utilization {100 * final:.1f} %, ceiling {100 * FINAL_MAX:.0f} %")
    print("UTILIZATION FAIL" if failed else "UTILIZATION PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"UTILIZATION CANNOT RUN: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"UTILIZATION CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
