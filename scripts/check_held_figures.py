#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_held_figures.py
# Figures of a layout held to their bounds: the compact's placement and
# the read path at the start of leakage recovery
# ----------------------------------------------------------------------

"""Hold the figures that a new placement is free to lose to their bounds.

A new draw of the netlist or of the placement moves every figure that no
step of the flow aims at. The figures below are the ones that the
specification states for a release and that a later build must keep:

- placement: the report of flow/placement_report.tcl on the global
  placement (make place-report), with its worst setup, instance loop and
  read path slacks at SS and its half-perimeter wire length;
- recovery: the start line of the leakage recovery session's log
  (flow/leakage_recovery.tcl), with the setup slack into the answer
  register of cfg_regs before any cell is swapped.

Each bound is given on the command line. A figure that misses its bound
and that the list of listed misses (--listed-misses, runs/listed_misses.csv)
names for the grade is reported as a listed miss, with its figure, as long
as it stays within the value that the list gives; past that value it fails.
A listed miss must name the same bound as the command line.

The check exits with 1 when a figure misses its bound and is not a listed
miss within its listed value, and with 2 when a file, a line or a list row
that it needs is missing or unparsed, since a figure that cannot be read is
never a pass.
"""

import argparse
import csv
import re
import sys

PLACEMENT_LINES = {
    "setup": re.compile(r"^Setup at the slow corner: worst (-?[0-9.]+) ps, total -?[0-9.]+ ps$"),
    "loop": re.compile(r"^Instance loop from the bin macros: slack (-?[0-9.]+) ps to \S+$"),
    "read": re.compile(r"^Read path into the answer register: slack (-?[0-9.]+) ps from \S+$"),
    "hpwl": re.compile(r"^Half-perimeter wire length: ([0-9]+) um$"),
}

RECOVERY_START = re.compile(
    r"\[INFO FLW-0971\] Start: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, "
    r"(-?[0-9.]+) ps into the answer register\.$")


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def placement_figures(path):
    figures = {}
    for line in read_lines(path):
        for name, pattern in PLACEMENT_LINES.items():
            found = pattern.match(line)
            if found:
                if name in figures:
                    raise CannotRun(f"{path} gives the {name} figure twice")
                figures[name] = float(found.group(1))
    missing = [name for name in PLACEMENT_LINES if name not in figures]
    if missing:
        raise CannotRun(f"{path} gives no line for {', '.join(missing)}")
    return figures


def recovery_figures(path):
    starts = [RECOVERY_START.search(line) for line in read_lines(path)]
    starts = [found for found in starts if found]
    if len(starts) != 1:
        raise CannotRun(f"{path} holds {len(starts)} start lines of the recovery, not one")
    return {"read_start": float(starts[0].group(3))}


LIST_COLUMNS = ["grade", "figure", "bound", "listed", "unit", "run", "reason"]


def listed_misses(path, grade):
    """The rows of the list of listed misses for one grade, by figure"""
    rows = [line for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if not rows:
        raise CannotRun(f"{path} has no header row")
    reader = csv.DictReader(rows)
    if reader.fieldnames != LIST_COLUMNS:
        raise CannotRun(f"{path} has the columns {reader.fieldnames}, not {LIST_COLUMNS}")
    misses = {}
    for number, row in enumerate(reader, start=2):
        if None in row or any(row[column] in (None, "") for column in LIST_COLUMNS):
            raise CannotRun(f"{path}: row {number} is not a full row")
        try:
            bound, listed = float(row["bound"]), float(row["listed"])
        except ValueError:
            raise CannotRun(f"{path}: row {number} gives a bound or a listed value that is not a number")
        if row["grade"] != grade:
            continue
        if row["figure"] in misses:
            raise CannotRun(f"{path} lists {row['figure']} of grade {grade} twice")
        misses[row["figure"]] = dict(row, bound=bound, listed=listed)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--placement", help="report of make place-report")
    parser.add_argument("--recovery", help="log of the leakage recovery session")
    parser.add_argument("--min-setup-ps", type=float, help="least worst setup slack of the placement")
    parser.add_argument("--min-loop-ps", type=float, help="least instance loop slack of the placement")
    parser.add_argument("--min-read-ps", type=float, help="least read path slack of the placement")
    parser.add_argument("--max-hpwl-um", type=float, help="largest half-perimeter wire length of the placement")
    parser.add_argument("--min-read-start-ps", type=float,
                        help="least read path slack at the start of recovery")
    parser.add_argument("--listed-misses", help="list of listed misses (runs/listed_misses.csv)")
    parser.add_argument("--grade", help="grade whose listed misses apply")
    args = parser.parse_args()

    bounds = []
    misses = {}
    try:
        if args.listed_misses:
            if not args.grade:
                raise CannotRun("--listed-misses needs --grade")
            misses = listed_misses(args.listed_misses, args.grade)
        if args.placement:
            figures = placement_figures(args.placement)
            for name, bound, at_least in (("setup", args.min_setup_ps, True),
                                          ("loop", args.min_loop_ps, True),
                                          ("read", args.min_read_ps, True),
                                          ("hpwl", args.max_hpwl_um, False)):
                if bound is not None:
                    bounds.append((f"placement {name}", figures[name], bound, at_least))
        if args.recovery:
            figures = recovery_figures(args.recovery)
            if args.min_read_start_ps is not None:
                bounds.append(("recovery read path start", figures["read_start"],
                               args.min_read_start_ps, True))
    except CannotRun as error:
        print(f"CHECK CANNOT RUN: {error}")
        return 2

    if not bounds:
        print("CHECK CANNOT RUN: no file with a bound was given")
        return 2

    for name, value, bound, at_least in bounds:
        if name in misses and misses[name]["bound"] != bound:
            print(f"CHECK CANNOT RUN: the listed miss of {name} names the bound "
                  f"{misses[name]['bound']:g}, and the check is given {bound:g}")
            return 2

    failed = 0
    missed = 0
    for name, value, bound, at_least in bounds:
        held = value >= bound if at_least else value <= bound
        relation = "at least" if at_least else "at most"
        line = f"{name}: {value:g} against {relation} {bound:g}"
        miss = misses.get(name)
        if held:
            print(f"pass {line}" + (f" (listed as a miss at {miss['listed']:g} {miss['unit']})" if miss else ""))
        elif miss is None:
            print(f"FAIL {line}")
            failed += 1
        elif (value >= miss["listed"]) if at_least else (value <= miss["listed"]):
            print(f"MISS {line}, a listed miss of {miss['listed']:g} {miss['unit']} "
                  f"from the {miss['run']}: {miss['reason']}")
            missed += 1
        else:
            print(f"FAIL {line}, and past its listed miss of {miss['listed']:g} {miss['unit']} "
                  f"from the {miss['run']}")
            failed += 1
    held_count = len(bounds) - failed - missed
    print(f"held figures: {held_count} of {len(bounds)} within their bounds, "
          f"{missed} listed {'miss within its listed value' if missed == 1 else 'misses within their listed values'}, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
