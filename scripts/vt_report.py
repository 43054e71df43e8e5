#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_report.py
# Vt mix and leakage report, before and after recovery
# ----------------------------------------------------------------------

import argparse
import filecmp
import gzip
import os
import re
import subprocess
import sys
import textwrap

import vt_mix
from vt_mix import CannotRun

ROLES     = ("before", "after")
CORNERS   = ("tt", "ss")
FLAVOURS  = list(vt_mix.FLAVOURS.values())
TOLERANCE = 1e-4


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def read_power(path):
    """Lines of a result of vt_power.tcl"""
    power = {"liberty": {corner: [] for corner in CORNERS},
             "design": {corner: {} for corner in CORNERS},
             "cells": {corner: {} for corner in CORNERS},
             "noview": {}}
    fields = {"tool": 3, "def": 2, "spef": 2, "liberty": 3, "design": 7, "cell": 5, "noview": 3, "end": 1}
    ended = False
    for index, line in enumerate(open(path), start=1):
        where = f"{path}:{index}"
        words = line.split()
        if ended:
            raise CannotRun(f"{where}: line after end")
        if not words or words[0] not in fields or len(words) != fields[words[0]]:
            raise CannotRun(f"{where}: unparsed line: {line.strip()}")
        key = words[0]
        if key in ("liberty", "design", "cell") and words[1] not in CORNERS:
            raise CannotRun(f"{where}: unknown corner {words[1]}")
        if key == "tool":
            power["tool"] = " ".join(words[1:])
        elif key in ("def", "spef"):
            power[key] = words[1]
        elif key == "liberty":
            power["liberty"][words[1]].append(words[2])
        elif key == "design":
            power["design"][words[1]][words[2]] = [number(word, where) for word in words[3:]]
        elif key == "cell":
            power["cells"][words[1]][words[2]] = (words[3], number(words[4], where))
        elif key == "noview":
            power["noview"][words[1]] = int(number(words[2], where))
        else:
            ended = True
    if not ended:
        raise CannotRun(f"{path}: no end line, the run did not finish")
    for key in ("tool", "def", "spef"):
        if key not in power:
            raise CannotRun(f"{path}: no {key} line")
    return power


def library_conditions(path):
    """Nominal voltage and temperature of a Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as library:
        for index, line in enumerate(library):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or index > 500:
                break
    if len(found) != 2:
        raise CannotRun(f"{path}: no nominal voltage and temperature")
    return found["voltage"], found["temperature"]


def check_database(role, def_path, spef_path, power):
    """Holds the power result to the DEF that it claims and returns the split"""
    for key, given in (("def", def_path), ("spef", spef_path)):
        if not os.path.exists(power[key]) or not os.path.samefile(power[key], given):
            raise CannotRun(f"{role}: power result read {power[key]}, not {given}")
    design, pairs = vt_mix.components(def_path)
    expected = {}
    physical = {}
    for instance, master in pairs:
        if vt_mix.kind(master) == "physical":
            physical[master] = physical.get(master, 0) + 1
        else:
            expected[instance] = master

    for master in power["noview"]:
        if vt_mix.kind(master) != "physical":
            raise CannotRun(f"{role}: {master} has no timing view, so its leakage is unknown")
    if power["noview"] != physical:
        raise CannotRun(f"{role}: cells without timing view differ from the taps, fill and decap of the DEF")

    split = {}
    for corner in CORNERS:
        cells = power["cells"][corner]
        if {name: master for name, (master, _) in cells.items()} != expected:
            raise CannotRun(f"{role}, {corner}: the cells of the power result differ from those of the DEF")
        groups = power["design"][corner]
        for group in ("Total", "Macro"):
            if group not in groups:
                raise CannotRun(f"{role}, {corner}: no {group} line of report_power")
        reported = {"standard": sum(values[2] for group, values in groups.items() if group not in ("Total", "Macro")),
                    "macro": groups["Macro"][2]}
        leakage = {"macro": 0.0, **{flavour: 0.0 for flavour in FLAVOURS}}
        for name, (master, value) in cells.items():
            leakage[vt_mix.kind(master)] += value
        summed = {"standard": sum(leakage[flavour] for flavour in FLAVOURS), "macro": leakage["macro"]}
        checks = [(f"{part} leakage of the cells", summed[part], f"report_power's {part} leakage", reported[part])
                  for part in ("standard", "macro")]
        checks.append(("report_power's groups", reported["standard"] + reported["macro"],
                       "its total", groups["Total"][2]))
        for label, value, other, reference in checks:
            if abs(value - reference) > TOLERANCE * max(abs(reference), 1e-12):
                raise CannotRun(f"{role}, {corner}: {label} add up to {value:.9e} W, "
                                f"{other} is {reference:.9e} W")
        split[corner] = {**leakage, **reported, "total": reported["standard"] + reported["macro"]}
    return design, split


def commit(report_path):
    """Short commit of the checkout, with +dirty for changes other than the report"""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    exclude = os.path.relpath(os.path.abspath(report_path), root)

    def git(*arguments):
        result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout.strip()
    head = git("rev-parse", "--short", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no", "--", ".", f":(exclude){exclude}")
    return head + ("+dirty" if changes else "")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(header, rows, spans=None):
    """reStructuredText simple table, with an optional spanning header row"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    if spans:
        for label, first, last in spans:
            width = sum(widths[first:last + 1]) + 2 * (last - first)
            if len(label) > width:
                widths[last] += len(label) - width
    numeric = [all(re.fullmatch(r"[-+0-9.,]*( %)?|n/a", str(row[index])) for row in rows)
               for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(
        (f"{cell:>{width}}" if right else f"{cell:<{width}}")
        for cell, width, right in zip(cells, widths, numeric)).rstrip()
    lines = [rule]
    if spans:
        cells, underline, column = [], [], 0
        for label, first, last in spans:
            while column < first:
                cells.append(" " * widths[column])
                underline.append("-" * widths[column])
                column += 1
            width = sum(widths[first:last + 1]) + 2 * (last - first)
            cells.append(f"{label:<{width}}")
            underline.append("-" * width)
            column = last + 1
        for width in widths[column:]:
            cells.append(" " * width)
            underline.append("-" * width)
        lines += ["  ".join(cells).rstrip(), "  ".join(underline)]
    lines += [line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join(lines)


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=78) + "\n"


def share(count, total):
    return f"{100 * count / total:.2f} %"


def micro(watts):
    return f"{1e6 * watts:.2f}"


def change(before, after):
    return f"{100 * (after - before) / before:+.1f} %" if before else "n/a"


def verdict(met):
    return "met" if met else "not met"


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'-' * len(heading)}\n"


def report(args, data):
    design = data["before"]["design"]
    mix = {role: data[role]["mix"] for role in ROLES}
    total = {role: sum(mix[role]["overall"].values()) for role in ROLES}
    split = {role: data[role]["split"] for role in ROLES}
    labels = {"before": "Before recovery", "after": "After recovery"}
    runs = {role: data[role]["run"] for role in ROLES}
    out = []

    # Header
    out += [f".. Generated file, do not edit. Made at commit {data['commit']} by",
            "",
            f"     {args.command.strip()}",
            "",
            "   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:",
            ""]
    for role in ROLES:
        out += [f"   {labels[role].lower()} (run {runs[role]}): {data[role]['def']}",
                f"   {' ' * len(labels[role] + runs[role] + ' (run ): ')}{data[role]['spef']}"]
    out.append("")

    title = f"Threshold voltage mix and leakage of {design}"
    out += [title, "=" * len(title), ""]
    out.append(paragraph(
        "The slice is laid out in LVT cells, with SLVT cells where timing repair needed them.",
        "Leakage recovery then moves cells to their RVT twins of the same footprint and keeps",
        "placement and wires. This report counts the cells of each flavour and gives the leakage",
        f"of the routed database before recovery (run {runs['before']}) and after it",
        f"(run {runs['after']}), at commit {data['commit']}."))
    if data["same"]:
        out.append(paragraph("Note that both were made from the same database, so the report shows",
                             "no recovery."))

    # Databases
    out += [section(1, "Databases"),
            paragraph("The report was made from the following routed databases."),
            table(["Role", "Run", "DEF", "SPEF"],
                  [[labels[role], runs[role], data[role]["def"], data[role]["spef"]] for role in ROLES]), ""]

    # Cells by flavour
    left = mix["before"]["left_out"]
    out += [section(2, "Cells by flavour"),
            paragraph("Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the",
                      "netlist counts, tie cells and spare cells included, while taps, fill and decap",
                      f"({left['physical']:,} before recovery) and the {left['macro']} macros are left out.",
                      "The following table gives the count of each flavour and its share of the cells.")]
    bounds = vt_mix.limits(True)
    rows = []
    for flavour in FLAVOURS:
        target = ""
        if flavour in bounds:
            sense, bound = bounds[flavour]
            target = f"{'at most' if sense == '<=' else 'at least'} {100 * bound:.0f} %"
            if flavour == "RVT":
                target += " after recovery"
        rows.append([flavour]
                    + [value for role in ROLES
                       for value in (f"{mix[role]['overall'][flavour]:,}",
                                     share(mix[role]["overall"][flavour], total[role]))]
                    + [target])
    rows.append(["All", f"{total['before']:,}", "100.00 %", f"{total['after']:,}", "100.00 %", ""])
    out += [table(["Flavour", "Cells", "Share", "Cells", "Share", "Target"], rows,
                  spans=[(labels["before"], 1, 2), (labels["after"], 3, 4)]), ""]
    slvt = {role: mix[role]["overall"]["SLVT"] / total[role] for role in ROLES}
    rvt_after = mix["after"]["overall"]["RVT"] / total["after"]
    out.append(paragraph(
        f"The SLVT target is {verdict(slvt['before'] <= vt_mix.SLVT_MAX)} before recovery and",
        f"{verdict(slvt['after'] <= vt_mix.SLVT_MAX)} after it. The RVT target is",
        f"{verdict(rvt_after >= vt_mix.RVT_MIN_RECOVERED)} after recovery."))

    # Spare cells
    spares = {role: vt_mix.spare_totals(mix[role]) for role in ROLES}
    spare_count = {role: sum(spares[role].values()) for role in ROLES}
    out.append(section(3, "Spare cells"))
    if not any(spare_count.values()):
        out.append(paragraph("Neither database holds spare cells (instances named spare_*)."))
    else:
        out.append(paragraph(
            "The spare cells are placed in LVT, and leakage recovery leaves them, because a",
            "metal-only change cannot swap a flavour afterwards. They count as placed cells in",
            "the tables above. The following table lists them by kind and flavour."))
        keys = vt_mix.spare_order(set(mix["before"]["spares"]) | set(mix["after"]["spares"]))
        empty = {flavour: 0 for flavour in FLAVOURS}
        rows = [[kind, cell] + [f"{mix[role]['spares'].get((kind, cell), empty)[flavour]:,}"
                                for role in ROLES for flavour in FLAVOURS] for kind, cell in keys]
        rows.append(["All", ""] + [f"{spares[role][flavour]:,}" for role in ROLES for flavour in FLAVOURS])
        out += [table(["Kind", "Cell", "SLVT", "LVT", "RVT", "SLVT", "LVT", "RVT"], rows,
                      spans=[(labels["before"], 2, 4), (labels["after"], 5, 7)]), ""]
        off = {role: spare_count[role] - spares[role][vt_mix.SPARE_VT] for role in ROLES}
        if not any(off.values()):
            flavour_text = f"All of them are {vt_mix.SPARE_VT} in both databases."
        else:
            flavour_text = (f"Of them, {off['before']:,} before recovery and {off['after']:,} after it are not "
                            f"{vt_mix.SPARE_VT}, against the rule that every spare cell stays {vt_mix.SPARE_VT}.")
        others = total["after"] - spare_count["after"]
        out.append(paragraph(
            f"The spare cells are {share(spare_count['before'], total['before'])} of the cells before",
            f"recovery and {share(spare_count['after'], total['after'])} after it. {flavour_text}",
            f"The RVT share after recovery is {share(mix['after']['overall']['RVT'], total['after'])}",
            "of all cells and would be",
            f"{share(mix['after']['overall']['RVT'] - spares['after']['RVT'], others)} of the cells without",
            "the spare cells. The RVT target counts them, as it counts every placed cell."))

    # Cells by unit
    out += [section(4, "Cells by unit"),
            paragraph("The following table splits the counts by top-level unit. Cells that the flow",
                      "added form rows by kind, the spare cells among them. The row top level holds",
                      "the tie cells and the cells that synthesis left without a unit in their name.")]
    names = vt_mix.row_order(set(mix["before"]["rows"]) | set(mix["after"]["rows"]))
    empty = {flavour: 0 for flavour in FLAVOURS}
    rows = []
    for name in names:
        counts = {role: mix[role]["rows"].get(name, empty) for role in ROLES}
        cells_after = sum(counts["after"].values())
        rows.append([name] + [f"{counts[role][flavour]:,}" for role in ROLES for flavour in FLAVOURS]
                    + [share(counts["after"]["RVT"], cells_after) if cells_after else "n/a"])
    rows.append(["All"] + [f"{mix[role]['overall'][flavour]:,}" for role in ROLES for flavour in FLAVOURS]
                + [share(mix["after"]["overall"]["RVT"], total["after"])])
    out += [table(["Unit", "SLVT", "LVT", "RVT", "SLVT", "LVT", "RVT", "RVT share"], rows,
                  spans=[(labels["before"], 1, 3), (labels["after"], 4, 7)]), ""]

    # Leakage
    out += [section(5, "Leakage"),
            paragraph("The following table gives the leakage of the same databases in uW, at TT and,",
                      "for reference, at SS. The macro figures rest on the typical-only model of the",
                      "SRAMs and are estimates at both corners.")]
    rows = []
    for label, key in (("Standard cells", "standard"), ("Macros (estimate)", "macro"), ("Total", "total")):
        rows.append([label] + [value for corner in CORNERS
                               for value in (micro(split["before"][corner][key]), micro(split["after"][corner][key]),
                                             change(split["before"][corner][key], split["after"][corner][key]))])
    rows.append(["Standard-cell share"] + [value for corner in CORNERS
                                           for value in [share(split[role][corner]["standard"],
                                                               split[role][corner]["total"]) for role in ROLES] + [""]])
    out += [table(["Part", "Before", "After", "Change", "Before", "After", "Change"], rows,
                  spans=[("TT", 1, 3), ("SS", 4, 6)]), ""]

    out.append(paragraph("The standard-cell leakage splits by flavour as the following table shows, in uW."))
    rows = [[flavour] + [micro(split[role][corner][flavour]) for corner in CORNERS for role in ROLES]
            for flavour in FLAVOURS]
    out += [table(["Flavour", "Before", "After", "Before", "After"], rows,
                  spans=[("TT", 1, 2), ("SS", 3, 4)]), ""]

    # Method
    conditions = data["conditions"]
    out += [section(6, "Method"),
            paragraph(f"Each database was read into {data['tool']} from its DEF and the SPEF that the",
                      "flow extracted, with the kit's NLDM Liberty of all three flavours at each corner",
                      "and the macros' own Liberty. The following table gives the nominal conditions",
                      "of these libraries."),
            table(["Corner", "Standard cells", "Macros"],
                  [[corner.upper()] + [f"{conditions[corner][part][0]:g} V, {conditions[corner][part][1]:g} C"
                                       for part in ("standard", "macro")] for corner in CORNERS]), ""]
    out.append(paragraph(
        "The figures are the leakage column of report_power at each corner. The standard cells",
        "are its sequential, combinational and clock groups, and the macros its macro group.",
        "The split by flavour adds up the leakage of each cell in the same run. The cell sums",
        "and the groups and total of report_power were checked to agree within 0.01 %."))
    out.append(paragraph(
        "No constraints were read, so the power engine took its default input activity.",
        "Leakage does not depend on activity, but the kit's leakage tables depend on the input",
        "state, and the tool weights them with the state probabilities that follow from that",
        "activity. Both databases are weighted alike."))
    out.append(paragraph(
        "Taps, fill and decap have no Liberty view and add no leakage. The macro Liberty has",
        "one typical view, which was also read for the SS corner, so the macro leakage is the",
        "same at both corners."))
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    for role in ROLES:
        parser.add_argument(f"--{role}-run", required=True)
        parser.add_argument(f"--{role}-def", required=True)
        parser.add_argument(f"--{role}-spef", required=True)
        parser.add_argument(f"--{role}-power", required=True, help="result of vt_power.tcl")
    parser.add_argument("--command", required=True, help="command that made the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    data = {}
    tools = set()
    libraries = {}
    for role in ROLES:
        paths = {key: getattr(args, f"{role}_{key}") for key in ("def", "spef", "power")}
        for key, path in paths.items():
            if not os.path.isfile(path):
                raise CannotRun(f"{role}: missing {key} {path}")
        power = read_power(paths["power"])
        design, split = check_database(role, paths["def"], paths["spef"], power)
        tools.add(power["tool"])
        for corner in CORNERS:
            libraries.setdefault(corner, set()).update(power["liberty"][corner])
        data[role] = {"run": getattr(args, f"{role}_run"), "def": paths["def"], "spef": paths["spef"],
                      "design": design, "split": split, "mix": vt_mix.tally(paths["def"])}
    if len(tools) != 1:
        raise CannotRun(f"the databases were read by different tools: {sorted(tools)}")
    data["tool"] = tools.pop()

    conditions = {}
    for corner in CORNERS:
        found = {}
        for path in sorted(libraries[corner]):
            part = "macro" if re.search(vt_mix.MACROS.rstrip("$") + r"\.lib", os.path.basename(path)) else "standard"
            found.setdefault(part, set()).add(library_conditions(path))
        for part in ("standard", "macro"):
            if len(found.get(part, ())) != 1:
                raise CannotRun(f"{corner}: {part} libraries at {sorted(found.get(part, ()))}, not one condition")
        conditions[corner] = {part: found[part].pop() for part in ("standard", "macro")}
    data["conditions"] = conditions

    data["same"] = all(filecmp.cmp(data["before"][key], data["after"][key], shallow=False) for key in ("def", "spef"))
    data["commit"] = commit(args.out)

    text = report(args, data)
    with open(args.out + ".new", "w") as output:
        output.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"VT REPORT CANNOT RUN: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"VT REPORT CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
