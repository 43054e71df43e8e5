#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_report.py
# Vt mix and leakage report, recovery and ECO-1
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
ECO_ROLE  = "eco"
LABELS    = {"before": "Before recovery", "after": "After recovery", "eco": "After ECO-1"}
CORNERS   = ("tt", "ss")
FLAVOURS  = list(vt_mix.FLAVOURS.values())
TOLERANCE = 1e-4
USED_ROW  = "used spare cells"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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


def spare_nets(path):
    """Nets of a DEF that reach a spare cell, as sets of (instance, pin)"""
    nets = {}
    inside = collecting = False
    name, members = None, []
    for index, line in enumerate(open(path), start=1):
        words = line.split()
        if not inside:
            inside = words[:1] == ["NETS"]
            continue
        if words[:2] == ["END", "NETS"]:
            if collecting:
                raise CannotRun(f"{path}:{index}: net {name} has no end")
            return nets
        if words[:1] == ["-"]:
            if collecting:
                raise CannotRun(f"{path}:{index}: net {name} has no end")
            if len(words) < 2:
                raise CannotRun(f"{path}:{index}: unparsed net line: {line.strip()}")
            name, members, collecting = words[1].replace("\\", ""), [], True
            text = line.split(None, 2)[2] if len(words) > 2 else ""
        elif collecting:
            text = line
        else:
            continue

        # Connections come before the first + or the closing semicolon,
        # and routing points after them look alike.
        head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
        members += [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[0])]
        if len(head) > 1:
            collecting = False
            if any(re.fullmatch(vt_mix.SPARE, instance) for instance, _ in members):
                nets[name] = frozenset(members)
    raise CannotRun(f"{path}: no NETS section or no END NETS")


def spare_pins(nets):
    """Net of each connected pin of each spare cell"""
    pins = {}
    for name, members in nets.items():
        for instance, pin in members:
            if re.fullmatch(vt_mix.SPARE, instance):
                pins.setdefault(instance, {})[pin] = name
    return pins


def eco_changes(before_path, after_path):
    """Cells that a change added, removed or gave another master, and the spare cells it used"""
    _, before_pairs = vt_mix.components(before_path)
    _, after_pairs = vt_mix.components(after_path)
    before, after = dict(before_pairs), dict(after_pairs)
    swapped = [name for name in before.keys() & after.keys() if before[name] != after[name]]
    changes = {"added": len(after.keys() - before.keys()),
               "removed": len(before.keys() - after.keys()),
               "masters": len(swapped),
               "flavours": sum(vt_mix.kind(before[name]) != vt_mix.kind(after[name]) for name in swapped)}

    # A spare cell is used when the change moved one of its pins to
    # another net. A tie cell keeps its net, so it is used when that net
    # gained a pin.
    nets = {"before": spare_nets(before_path), "after": spare_nets(after_path)}
    pins = {role: spare_pins(nets[role]) for role in nets}
    used = {}
    for instance in sorted(pins["before"].keys() | pins["after"].keys()):
        if instance not in after:
            continue
        kind, cell = vt_mix.spare_kind(after[instance])
        moved = pins["before"].get(instance, {}) != pins["after"].get(instance, {})
        loaded = kind == "tie" and any(not nets["after"][name] <= nets["before"].get(name, frozenset())
                                       for name in pins["after"].get(instance, {}).values())
        if moved or loaded:
            used[instance] = (kind, cell, vt_mix.kind(after[instance]))
    changes["used"] = used
    return changes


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
    return textwrap.fill(" ".join(sentences), width=78, break_on_hyphens=False) + "\n"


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


def listing(items):
    """Words joined as in a sentence: a, b and c"""
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def report(args, data):
    roles = data["roles"]
    eco = ECO_ROLE in roles
    design = data["before"]["design"]
    mix = {role: data[role]["mix"] for role in roles}
    total = {role: sum(mix[role]["overall"].values()) for role in roles}
    split = {role: data[role]["split"] for role in roles}
    labels = {role: LABELS[role] for role in roles}
    runs = {role: data[role]["run"] for role in roles}
    spans = lambda first, width: [(labels[role], first + index * width, first + index * width + width - 1)
                                  for index, role in enumerate(roles)]
    last = roles[-1]
    out = []

    # Header
    out += [f".. Generated file, do not edit. Made at commit {data['commit']} by",
            "",
            f"     {args.command.strip()}",
            "",
            "   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:",
            ""]
    for role in roles:
        out += [f"   {labels[role][0].lower() + labels[role][1:]} (run {runs[role]}): {data[role]['def']}",
                f"   {' ' * len(labels[role] + runs[role] + ' (run ): ')}{data[role]['spef']}"]
    out.append("")

    title = f"Threshold voltage mix and leakage of {design}"
    out += [title, "=" * len(title), ""]
    if eco:
        out.append(paragraph(
            "The slice is laid out in LVT cells, with SLVT cells where timing repair needed them.",
            "Leakage recovery then moves cells to their RVT twins of the same footprint and keeps",
            "placement and wires. The first metal-only change, ECO-1, is made on the recovered",
            "database by wiring spare cells into the function. This report counts the cells of",
            "each flavour and gives the leakage of the routed database before recovery",
            f"(run {runs['before']}), after it (run {runs['after']}) and after ECO-1",
            f"(run {runs['eco']}), at commit {data['commit']}."))
    else:
        out.append(paragraph(
            "The slice is laid out in LVT cells, with SLVT cells where timing repair needed them.",
            "Leakage recovery then moves cells to their RVT twins of the same footprint and keeps",
            "placement and wires. This report counts the cells of each flavour and gives the leakage",
            f"of the routed database before recovery (run {runs['before']}) and after it",
            f"(run {runs['after']}), at commit {data['commit']}."))
    if data["same"]:
        if eco:
            out.append(paragraph("Note that the databases before and after recovery are the same, so the",
                                 "report shows no recovery."))
        else:
            out.append(paragraph("Note that both were made from the same database, so the report shows",
                                 "no recovery."))
    if eco and data["same_eco"]:
        out.append(paragraph("Note that the database after ECO-1 is the same as the recovered one,",
                             "so the report shows no change."))

    # Databases
    out += [section(1, "Databases"),
            paragraph("The report was made from the following routed databases."),
            table(["Role", "Run", "DEF", "SPEF"],
                  [[labels[role], runs[role], data[role]["def"], data[role]["spef"]] for role in roles]), ""]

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
                    + [value for role in roles
                       for value in (f"{mix[role]['overall'][flavour]:,}",
                                     share(mix[role]["overall"][flavour], total[role]))]
                    + [target])
    rows.append(["All"] + [value for role in roles for value in (f"{total[role]:,}", "100.00 %")] + [""])
    out += [table(["Flavour"] + ["Cells", "Share"] * len(roles) + ["Target"], rows, spans=spans(1, 2)), ""]
    slvt = {role: verdict(mix[role]["overall"]["SLVT"] / total[role] <= vt_mix.SLVT_MAX) for role in roles}
    rvt = {role: verdict(mix[role]["overall"]["RVT"] / total[role] >= vt_mix.RVT_MIN_RECOVERED)
           for role in roles if role != "before"}
    if eco:
        out.append(paragraph(
            f"The SLVT target is {slvt['before']} before recovery, {slvt['after']} after it and",
            f"{slvt['eco']} after ECO-1. The RVT target is {rvt['after']} after recovery and",
            f"{rvt['eco']} after ECO-1."))
    else:
        out.append(paragraph(
            f"The SLVT target is {slvt['before']} before recovery and {slvt['after']} after it.",
            f"The RVT target is {rvt['after']} after recovery."))

    if eco:
        changes = data["changes"]
        cells = ("adds and removes no cell" if not changes["added"] and not changes["removed"]
                 else f"adds {changes['added']:,} cells and removes {changes['removed']:,} cells")
        if not changes["masters"]:
            masters = "gives no cell another master, so it swaps no flavour"
        else:
            masters = (f"gives {changes['masters']:,} cells another master, {changes['flavours']:,} of them "
                       "of another flavour")
        same_mix = mix["eco"]["overall"] == mix["after"]["overall"]
        counts = ("The count of each flavour is the same as after recovery." if same_mix
                  else "The count of each flavour differs from that after recovery.")
        out.append(paragraph(
            f"Compared with the recovered database, ECO-1 {cells}, and {masters}. {counts}",
            f"It uses {len(changes['used']):,} spare cells, which change from spare to used but count",
            "as placed cells before and after the change alike (sections 3 and 4)."))

    # Spare cells
    spares = {role: vt_mix.spare_totals(mix[role]) for role in roles}
    spare_count = {role: sum(spares[role].values()) for role in roles}
    out.append(section(3, "Spare cells"))
    if not any(spare_count.values()):
        out.append(paragraph("No database holds spare cells (instances named spare_*)."))
    else:
        out.append(paragraph(
            "The spare cells are placed in LVT, and leakage recovery leaves them, because a",
            "metal-only change cannot swap a flavour afterwards. They count as placed cells in",
            "the tables above. The following table lists them by kind and flavour."
            + (" The column Used gives those that ECO-1 wired into the function." if eco else "")))
        keys = vt_mix.spare_order(set().union(*(mix[role]["spares"] for role in roles)))
        empty = {flavour: 0 for flavour in FLAVOURS}
        used = {}
        if eco:
            for kind, cell, _ in changes["used"].values():
                used[(kind, cell)] = used.get((kind, cell), 0) + 1
        rows = []
        for key in keys:
            row = list(key)
            for role in roles:
                row += [f"{mix[role]['spares'].get(key, empty)[flavour]:,}" for flavour in FLAVOURS]
                if role == ECO_ROLE:
                    row.append(f"{used.get(key, 0):,}")
            rows.append(row)
        row = ["All", ""]
        for role in roles:
            row += [f"{spares[role][flavour]:,}" for flavour in FLAVOURS]
            if role == ECO_ROLE:
                row.append(f"{len(changes['used']):,}")
        rows.append(row)
        header = ["Kind", "Cell"] + FLAVOURS * len(roles) + (["Used"] if eco else [])
        groups = spans(2, 3)
        if eco:
            groups[-1] = (groups[-1][0], groups[-1][1], groups[-1][2] + 1)
        out += [table(header, rows, spans=groups), ""]

        if eco:
            unused = spare_count["eco"] - len(changes["used"])
            kinds = {}
            for kind, _, _ in changes["used"].values():
                kinds[kind] = kinds.get(kind, 0) + 1
            names = {"tie": "tie cell"}
            kinds_text = listing(f"{count:,} {names.get(kind, kind)}{'s' if count > 1 else ''}"
                                 for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
            out.append(paragraph(
                f"ECO-1 uses {len(changes['used']):,} of the {spare_count['eco']:,} spare cells",
                f"({kinds_text}) and leaves {unused:,} spare. A spare cell counts as used where",
                "the change moved one of its pins to another net, or gave the net of a tie cell a",
                "new pin. The used cells keep their spare_* names and their flavour."))

        off = {role: spare_count[role] - spares[role][vt_mix.SPARE_VT] for role in roles}
        if not any(off.values()):
            flavour_text = f"All of them are {vt_mix.SPARE_VT} in {'the three' if eco else 'both'} databases."
        elif eco:
            flavour_text = (f"Of them, {off['before']:,} before recovery, {off['after']:,} after it and "
                            f"{off['eco']:,} after ECO-1 are not {vt_mix.SPARE_VT}, against the rule that "
                            f"every spare cell stays {vt_mix.SPARE_VT}.")
        else:
            flavour_text = (f"Of them, {off['before']:,} before recovery and {off['after']:,} after it are not "
                            f"{vt_mix.SPARE_VT}, against the rule that every spare cell stays {vt_mix.SPARE_VT}.")
        others = total["after"] - spare_count["after"]
        if eco:
            used_rvt = sum(flavour == "RVT" for _, _, flavour in changes["used"].values())
            out.append(paragraph(
                f"The spare cells are {share(spare_count['before'], total['before'])} of the cells before",
                f"recovery, {share(spare_count['after'], total['after'])} after it and",
                f"{share(spare_count['eco'], total['eco'])} after ECO-1, the used ones included. {flavour_text}",
                f"The RVT share after recovery is {share(mix['after']['overall']['RVT'], total['after'])}",
                "of all cells and would be",
                f"{share(mix['after']['overall']['RVT'] - spares['after']['RVT'], others)} of the cells without",
                f"the spare cells. After ECO-1 it is {share(mix['eco']['overall']['RVT'], total['eco'])} and",
                "would be",
                share(mix["eco"]["overall"]["RVT"] - spares["eco"]["RVT"] + used_rvt, total["eco"] - unused),
                f"without the {unused:,} spare cells left unused. The RVT target counts them, as it counts",
                "every placed cell."))
        else:
            out.append(paragraph(
                f"The spare cells are {share(spare_count['before'], total['before'])} of the cells before",
                f"recovery and {share(spare_count['after'], total['after'])} after it. {flavour_text}",
                f"The RVT share after recovery is {share(mix['after']['overall']['RVT'], total['after'])}",
                "of all cells and would be",
                f"{share(mix['after']['overall']['RVT'] - spares['after']['RVT'], others)} of the cells without",
                "the spare cells. The RVT target counts them, as it counts every placed cell."))

    # Cells by unit
    rows_of = {role: mix[role]["rows"] for role in roles}
    text = ["The following table splits the counts by top-level unit. Cells that the flow",
            "added form rows by kind, the spare cells among them. The row top level holds",
            "the tie cells and the cells that synthesis left without a unit in their name."]
    if eco:
        rows_of["eco"] = {name: dict(counts) for name, counts in rows_of["eco"].items()}
        for _, _, flavour in changes["used"].values():
            rows_of["eco"]["spare cells"][flavour] -= 1
            rows_of["eco"].setdefault(USED_ROW, {name: 0 for name in FLAVOURS})[flavour] += 1
        text += ["After ECO-1 the spare cells that the change uses move to the row",
                 f"{USED_ROW}, and the RVT share is that of the database after ECO-1."]
    out += [section(4, "Cells by unit"), paragraph(*text)]
    names = vt_mix.row_order(set().union(*(set(rows_of[role]) for role in roles)) - {USED_ROW})
    if eco and USED_ROW in rows_of["eco"]:
        names.insert(names.index("spare cells") + 1 if "spare cells" in names else len(names), USED_ROW)
    empty = {flavour: 0 for flavour in FLAVOURS}
    rows = []
    for name in names:
        counts = {role: rows_of[role].get(name, empty) for role in roles}
        cells_last = sum(counts[last].values())
        rows.append([name] + [f"{counts[role][flavour]:,}" for role in roles for flavour in FLAVOURS]
                    + [share(counts[last]["RVT"], cells_last) if cells_last else "n/a"])
    rows.append(["All"] + [f"{mix[role]['overall'][flavour]:,}" for role in roles for flavour in FLAVOURS]
                + [share(mix[last]["overall"]["RVT"], total[last])])
    groups = spans(1, 3)
    groups[-1] = (groups[-1][0], groups[-1][1], groups[-1][2] + 1)
    out += [table(["Unit"] + FLAVOURS * len(roles) + ["RVT share"], rows, spans=groups), ""]

    # Leakage
    out.append(section(5, "Leakage"))
    if eco:
        out.append(paragraph(
            "The following table gives the leakage of the same databases in uW, at TT and,",
            "for reference, at SS. The column Recovery gives the change from before to after",
            "recovery, and the column By ECO-1 the change from after recovery to after ECO-1.",
            "The macro figures rest on the typical-only model of the SRAMs and are estimates at",
            "both corners."))
        header = ["Before", "After", "ECO-1", "Recovery", "By ECO-1"]
        pairs = [("before", "after"), ("after", "eco")]
    else:
        out.append(paragraph(
            "The following table gives the leakage of the same databases in uW, at TT and,",
            "for reference, at SS. The macro figures rest on the typical-only model of the",
            "SRAMs and are estimates at both corners."))
        header = ["Before", "After", "Change"]
        pairs = [("before", "after")]
    width = len(header)
    rows = []
    for label, key in (("Standard cells", "standard"), ("Macros (estimate)", "macro"), ("Total", "total")):
        rows.append([label] + [value for corner in CORNERS
                               for value in [micro(split[role][corner][key]) for role in roles]
                               + [change(split[first][corner][key], split[second][corner][key])
                                  for first, second in pairs]])
    rows.append(["Standard-cell share"] + [value for corner in CORNERS
                                           for value in [share(split[role][corner]["standard"],
                                                               split[role][corner]["total"]) for role in roles]
                                           + [""] * len(pairs)])
    out += [table(["Part"] + header * len(CORNERS), rows,
                  spans=[("TT", 1, width), ("SS", width + 1, 2 * width)]), ""]

    flavour_header = ["Before", "After", "ECO-1"] if eco else ["Before", "After"]
    out.append(paragraph("The standard-cell leakage splits by flavour as the following table shows, in uW."))
    rows = [[flavour] + [micro(split[role][corner][flavour]) for corner in CORNERS for role in roles]
            for flavour in FLAVOURS]
    out += [table(["Flavour"] + flavour_header * len(CORNERS), rows,
                  spans=[("TT", 1, len(roles)), ("SS", len(roles) + 1, 2 * len(roles))]), ""]

    if eco:
        standard = {role: split[role]["tt"]["standard"] for role in ("after", "eco")}
        text = [f"ECO-1 changes the standard-cell leakage at TT by {change(standard['after'], standard['eco'])},",
                f"from {micro(standard['after'])} to {micro(standard['eco'])} uW."]
        if not changes["added"] and not changes["removed"] and not changes["masters"]:
            text += ["It adds, removes and swaps no cell, so the difference comes only from the",
                     "state weights, which change at the inputs that it rewired and in the logic that",
                     "these drive."]
        out.append(paragraph(*text))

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
        f"activity. {'All three' if eco else 'Both'} databases are weighted alike."))
    out.append(paragraph(
        "Taps, fill and decap have no Liberty view and add no leakage. The macro Liberty has",
        "one typical view, which was also read for the SS corner, so the macro leakage is the",
        "same at both corners."))
    if eco:
        out.append(paragraph(
            "The changes of ECO-1 were found by comparing the components and nets of its DEF",
            "with those of the recovered DEF, by instance name."))
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    for role in ROLES:
        parser.add_argument(f"--{role}-run", required=True)
        parser.add_argument(f"--{role}-def", required=True)
        parser.add_argument(f"--{role}-spef", required=True)
        parser.add_argument(f"--{role}-power", required=True, help="result of vt_power.tcl")
    parser.add_argument("--eco-run", help="ECO-1 database, with --eco-def, --eco-spef and --eco-power")
    parser.add_argument("--eco-def")
    parser.add_argument("--eco-spef")
    parser.add_argument("--eco-power", help="result of vt_power.tcl")
    parser.add_argument("--command", required=True, help="command that made the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    eco_given = [getattr(args, f"eco_{key}") is not None for key in ("run", "def", "spef", "power")]
    if any(eco_given) and not all(eco_given):
        parser.error("--eco-run, --eco-def, --eco-spef and --eco-power go together")
    roles = ROLES + ((ECO_ROLE,) if all(eco_given) else ())

    data = {"roles": roles}
    tools = set()
    libraries = {}
    for role in roles:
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
    designs = {data[role]["design"] for role in roles}
    if len(designs) != 1:
        raise CannotRun(f"the databases hold different designs: {sorted(designs)}")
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

    same = lambda first, second: all(filecmp.cmp(data[first][key], data[second][key], shallow=False)
                                     for key in ("def", "spef"))
    data["same"] = same("before", "after")
    if ECO_ROLE in roles:
        data["same_eco"] = same("after", ECO_ROLE)
        data["changes"] = eco_changes(data["after"]["def"], data[ECO_ROLE]["def"])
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
