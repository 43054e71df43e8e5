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

# Taps, fill and decap carry no logic and are left out. Tie cells stay in:
# they are netlist cells, and the recovery can swap them like any other.
PHYSICAL  = r"(TAPCELL|FILLER|DECAP)"


class CannotRun(Exception):
    pass


def components(path):
    """Masters of the components of a DEF."""
    masters = []
    declared = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
        elif declared is not None and words[:2] == ["END", "COMPONENTS"]:
            break
        elif declared is not None and words[0] == "-":
            if len(words) < 3:
                raise CannotRun(f"unparsed component line: {line.strip()}")
            masters.append(words[2])
    if declared is None or len(masters) != declared:
        raise CannotRun(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--after-recovery", action="store_true",
                        help=f"also require {RVT_MIN_RECOVERED:.0%} RVT")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {"physical": 0, "macro": 0}
    for master in components(args.def_path):
        if re.match(PHYSICAL, master):
            left_out["physical"] += 1
        elif re.match(MACROS, master):
            left_out["macro"] += 1
        else:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not match:
                raise CannotRun(f"{master} has no threshold voltage flavour")
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun("no standard cells")

    print(f"{total} cells; left out: {left_out['physical']} taps, fill and decap, {left_out['macro']} macros")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}  limit")
    share = {name: count / total for name, count in counts.items()}
    limits = {"SLVT": ("<=", SLVT_MAX)}
    if args.after_recovery:
        limits["RVT"] = (">=", RVT_MIN_RECOVERED)
    failed = False
    for name, count in counts.items():
        limit = ""
        if name in limits:
            sense, bound = limits[name]
            met = share[name] <= bound if sense == "<=" else share[name] >= bound
            failed |= not met
            limit = f"{sense} {100 * bound:.0f} %  {'pass' if met else 'FAIL'}"
        print(f"{name:<8} {count:>7} {100 * share[name]:>6.2f} %  {limit}")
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
