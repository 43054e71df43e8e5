#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_report.py
# Own figures of a metal-only change
# ----------------------------------------------------------------------

import argparse
import re
import sys

import drop_share

TIMING_LINE = re.compile(r"^(SS|FF) (setup|hold) (-?[0-9.]+) (.+)$")
COMPONENT   = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE_NAME  = re.compile(r"^spare_(west|south|east|merge|grid)_")


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def def_masters(path):
    masters = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = COMPONENT.match(line)
                    if found:
                        masters[found.group(1).replace("\\", "")] = found.group(2)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not masters:
        raise CannotRun(f"{path} has no components")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Figures of a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF after the change")
    parser.add_argument("--used", required=True, help="used spare cells, one name a line")
    parser.add_argument("--nets", required=True, help="nets routed again, one name a line")
    parser.add_argument("--timing", nargs="+", required=True, help="eco_timing.tcl results, one a corner")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--grade", choices=sorted(drop_share.CHIP_SHARE_PCT), required=True)
    args = parser.parse_args()

    try:
        masters = def_masters(args.def_file)
        used = read_lines(args.used)
        nets = read_lines(args.nets)
        timing = {}
        for path in args.timing:
            for line in read_lines(path):
                found = TIMING_LINE.match(line)
                if not found:
                    raise CannotRun(f"unparsed line in {path}: {line!r}")
                timing[(found.group(1), found.group(2))] = (float(found.group(3)), found.group(4))
        drops = drop_share.rail_drops(args.report)
    except (CannotRun, drop_share.CannotRun) as error:
        print(f"ERROR {error}")
        return 2

    failed = False

    # Spares used, by kind
    kinds = {}
    for name in used:
        if name not in masters:
            print(f"FAIL used cell {name} is not in the DEF")
            failed = True
            continue
        if not SPARE_NAME.match(name):
            print(f"FAIL used cell {name} is not a spare")
            failed = True
        kind = re.sub(r"_ASAP7_75t_\w+$", "", masters[name])
        kinds[kind] = kinds.get(kind, 0) + 1
    spares = sum(1 for name in masters if SPARE_NAME.match(name))
    print(f"spares used {len(used)} of {spares}")
    for kind in sorted(kinds):
        print(f"  {kind:<12} {kinds[kind]:>4}")
    print(f"nets routed again {len(nets)}")

    # New paths
    for corner, side in (("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")):
        if (corner, side) not in timing:
            print(f"ERROR no {side} slack at {corner}")
            return 2
        slack, path = timing[(corner, side)]
        met = slack >= 0
        failed |= not met
        print(f"{'pass' if met else 'FAIL'} {corner} {side} {slack:.1f} ps, {path}")

    # Drop against the share
    share = drop_share.LIMIT_PCT - drop_share.CHIP_SHARE_PCT[args.grade]
    for rail in drop_share.RAILS:
        met = drops[rail] <= share
        failed |= not met
        print(f"{'pass' if met else 'FAIL'} {rail} drop {drops[rail]:.3f} % of {share:.2f} %")

    print("ECO REPORT FAIL" if failed else "ECO REPORT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
