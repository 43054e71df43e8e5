#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_share.py
# Block's static drop against its share of the split
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

# The 2% of static drop on each rail is split once, at the current of the
# 1.25 GHz grade, between the block and the chip's grid above it. At the
# current of the 1.0 GHz grade the chip's grid drops 1.06 / 1.25 = 0.85%.
# The compact tile draws the 1.0 GHz current from 14.3% less area, 1.167
# times the current per area, and the chip's grid drops 0.848 x 1.167 =
# 0.99% over it.
LIMIT_PCT       = 2.0
CHIP_SHARE_PCT  = {"fast": 1.06, "base": 0.85, "compact": 0.99}
RAILS           = ("VDD", "VSS")
DROP_TEXT       = re.compile(r"^\s*([0-9.]+) %")


class CannotRun(Exception):
    pass


def rail_drops(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {report_path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check or "items" not in check:
        raise CannotRun(f"{report_path} has no ir check")

    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise CannotRun(f"unparsed ir item {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(found.group(1))

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{report_path} gives no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the ir check")
    parser.add_argument("--grade", choices=sorted(CHIP_SHARE_PCT), required=True)
    args = parser.parse_args()

    try:
        drops = rail_drops(args.report)
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2

    share = LIMIT_PCT - CHIP_SHARE_PCT[args.grade]
    failed = False
    print(f"grade {args.grade}: chip's grid {CHIP_SHARE_PCT[args.grade]:.2f} %, block share {share:.2f} %")
    for rail in RAILS:
        met = drops[rail] <= share
        failed |= not met
        print(f"{'pass' if met else 'FAIL'} {rail} {drops[rail]:.3f} % of {share:.2f} %")
    print("DROP SHARE FAIL" if failed else "DROP SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
