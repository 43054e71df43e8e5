#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timer_correlation.py
# Recovery session against sign-off, setup at SS
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys


class CannotRun(Exception):
    pass


WORST = 100
DETAIL = 5

# Steps from the recovery session to sign-off, each a set-up of the
# timer that changes one thing (timer_correlation.tcl). The last is
# sign-off's own record of every endpoint.
STEPS = ("session", "parasitics", "setup", "signoff")
CAUSES = {
    "parasitics": "extraction",
    "setup": "libraries, corners, SDC order",
    "signoff": "timer",
}

# Path classes, first match wins: (name, test on endpoint and startpoint)
CLASSES = (
    ("answer register", lambda end, start: "u_cfg_regs.bridge_rdata" in end),
    ("scan inputs", lambda end, start: end.endswith("/SI")),
    ("port inputs", lambda end, start: "/" not in start),
    ("port outputs", lambda end, start: "/" not in end),
    ("macro inputs", lambda end, start: "u_macro/" in end),
    ("macro outputs", lambda end, start: "u_macro/" in start),
    ("toggle inputs", lambda end, start: "toggles_e1" in end),
    ("toggle registers", lambda end, start: "toggles_e1" in start),
    ("channel registers", lambda end, start: "gen_lane_sum" in start or "u_tree_merge" in end),
    ("other registers", lambda end, start: True),
)


def path_class(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    raise CannotRun(f"no class for {end}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_facts(path):
    """Setup slack of every endpoint in sign-off's timing facts, in ps."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: sign-off facts not found")
    slack = {}
    start = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "max":
                continue
            if len(words) != 7:
                raise CannotRun(f"{path}:{number}: unparsed slack line")
            slack[words[5]] = float(words[4]) * 1000
            start[words[5]] = words[6]
    if not slack:
        raise CannotRun(f"{path}: no setup slack lines")
    return slack, start


def read_endpoints(folder):
    """Setup slack of every endpoint that timer_correlation.tcl wrote, in ps."""
    path = os.path.join(folder, "endpoints.tsv")
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: not found, so that timer did not run")
    slack = {}
    start = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "port", "slack_ns", "endpoint", "startpoint"]:
            raise CannotRun(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise CannotRun(f"{path}:{number}: unparsed line")
            slack[words[3]] = float(words[2]) * 1000
            start[words[3]] = words[4]
    if not slack:
        raise CannotRun(f"{path}: no endpoints")
    return slack, start


def read_steps(arguments):
    """Slack of every endpoint at each step, and sign-off's start points."""
    facts, starts = read_facts(arguments.facts)
    steps = {"signoff": facts}
    for key, folder in (("session", arguments.session), ("parasitics", arguments.parasitics),
                        ("setup", arguments.setup)):
        steps[key], _ = read_endpoints(folder)
        missing = set(facts) ^ set(steps[key])
        if missing:
            raise CannotRun(f"{folder}: {len(missing)} endpoints known to one timer only, "
                            f"such as {sorted(missing)[0]}")
    return steps, starts


def worst(slack, count):
    return sorted(slack, key=lambda name: (slack[name], name))[:count]


# ----------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------

COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")
PIN_ROW = re.compile(r"^([\^v]) (\S+)(?: \((\S+)\))?$")


def parse_rows(lines, where):
    """Rows of one path: numbers by column, and the description."""
    at = next((i for i, line in enumerate(lines) if line.startswith("Fanout")), None)
    if at is None:
        raise CannotRun(f"{where}: no column header")
    header = lines[at]
    lines = lines[at + 1:]
    ends = {name: header.index(name) + len(name) for name in COLUMNS}
    described = ends["Time"]
    rows = []
    for line in lines:
        if len(line) <= described or line.startswith(("Fanout", "---")):
            continue
        description = line[described:].strip()
        row = {"text": description}
        for match in re.finditer(r"\S+", line[:described]):
            column = min(ends, key=lambda name: abs(ends[name] - match.end()))
            if abs(ends[column] - match.end()) > 2 or not NUMBER.fullmatch(match.group()):
                raise CannotRun(f"{where}: unparsed row '{line.strip()}'")
            row[column] = float(match.group())
        pin = PIN_ROW.match(description)
        if pin:
            row["edge"], row["pin"], row["cell"] = pin.groups()
        rows.append(row)
    return rows


def summarize(rows, startpoint, where):
    """Launch and capture latency, margins and data delays of one path."""
    arrival = next((i for i, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    required = next((i for i, row in enumerate(rows) if row["text"] == "data required time"), None)
    if arrival is None or required is None:
        raise CannotRun(f"{where}: no arrival or required time")
    launch, capture = rows[:arrival], rows[arrival + 1:required]
    summary = {"arrival": rows[arrival]["Time"], "required": rows[required]["Time"]}
    summary["slack"] = summary["required"] - summary["arrival"]

    # Launch: the clock pin of the start register or macro ends the clock
    # network, an input delay stands for it at a port.
    edge_time = launch[0]["Time"]
    start_instance = startpoint.rsplit("/", 1)[0] if "/" in startpoint else None
    clock_pin = None
    for i, row in enumerate(launch):
        if start_instance and row.get("pin", "").startswith(start_instance + "/") and "Fanout" not in row:
            clock_pin = i
            break
    if clock_pin is None:
        # A port's input delay counts from the clock at its reference pin
        external = next((i for i, row in enumerate(launch) if row["text"].endswith("input external delay")), None)
        if external is None:
            raise CannotRun(f"{where}: no clock pin and no input delay at the start")
        reference = [row for row in launch[:external] if "pin" in row]
        summary["launch_latency"] = reference[-1]["Time"] - edge_time if reference else 0.0
        summary["input_delay"] = launch[external]["Delay"]
        clock_pin = external
    else:
        summary["launch_latency"] = launch[clock_pin]["Time"] - edge_time
        summary["input_delay"] = 0.0
    data = [row for row in launch[clock_pin + 1:] if "pin" in row]
    summary["data"] = data
    summary["cell_delay"] = sum(row.get("Delay", 0.0) for row in data if "Fanout" in row)
    summary["wire_delay"] = sum(row.get("Delay", 0.0) for row in data if "Fanout" not in row)
    summary["clock_to_output"] = next((row.get("Delay", 0.0) for row in data if "Fanout" in row), 0.0)

    pins = [i for i, row in enumerate(capture) if "pin" in row]
    summary["capture_latency"] = capture[pins[-1]]["Time"] - capture[0]["Time"] if len(pins) > 1 else 0.0
    labels = {row["text"]: row.get("Delay", 0.0) for row in capture if "pin" not in row}
    summary["uncertainty"] = labels.get("clock uncertainty", 0.0)
    summary["pessimism"] = labels.get("clock reconvergence pessimism", 0.0)
    summary["setup"] = labels.get("library setup time", 0.0) + labels.get("output external delay", 0.0)
    summary["launch_clock"] = [row for row in launch[:clock_pin + 1] if "pin" in row]
    summary["capture_clock"] = [capture[i] for i in pins]
    return summary


def start_pin(start, rows):
    """The startpoint of a report is an instance or a port; a port has no pin row of its own."""
    for row in rows:
        if row.get("pin", "").startswith(start + "/"):
            return row["pin"]
    return start


def read_paths(folder):
    """Summaries of the paths in paths.rpt, by endpoint."""
    path = os.path.join(folder, "paths.rpt")
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: not found")
    with open(path) as report:
        text = report.read()
    paths = {}
    for block in text.split("Correlation endpoint: ")[1:]:
        lines = block.split("\n")
        name = lines[0].strip()
        where = f"{path}, {name}"
        start = next((line.split(":", 1)[1].split(" (")[0].strip() for line in lines
                      if line.startswith("Startpoint:")), None)
        if start is None:
            raise CannotRun(f"{where}: no path reported")
        rows = parse_rows(lines[1:], where)
        summary = summarize(rows, start_pin(start, rows), where)
        summary["startpoint"] = start
        paths[name] = summary
    return paths


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def stage_table(mine, theirs, labels):
    """Stage by stage, where both set-ups report the same pins and edges."""
    if [(row["pin"], row["edge"]) for row in mine["data"]] != [(row["pin"], row["edge"]) for row in theirs["data"]]:
        return [f"  {labels[0]} and {labels[1]} report different data paths to this endpoint; "
                "stages not compared."]
    lines = [f"  {labels[0]} against {labels[1]}, stage by stage:",
             f"  {'pin':58s} {'cell':22s} {'slew ps':>15s} {'delay ps':>15s} {'load fF':>13s}"]
    for one, other in zip(mine["data"], theirs["data"]):
        load = f"{one['Cap']:6.2f} {other.get('Cap', 0.0):6.2f}" if "Cap" in one else ""
        lines.append(f"  {one['edge']} {one['pin'][-56:]:56s} {(one.get('cell') or '')[-22:]:22s} "
                     f"{one.get('Slew', 0.0):7.1f} {other.get('Slew', 0.0):7.1f} "
                     f"{one.get('Delay', 0.0):7.1f} {other.get('Delay', 0.0):7.1f} {load:>13s}")
    return lines


# Parts of a path's slack: label, summary key
PARTS = (
    ("launch clock latency", "launch_latency"),
    ("input delay", "input_delay"),
    ("first stage", "clock_to_output"),
    ("other cell delay", "other_cells"),
    ("wire delay", "wire_delay"),
    ("capture clock latency", "capture_latency"),
    ("clock uncertainty", "uncertainty"),
    ("pessimism removal", "pessimism"),
    ("setup or output delay", "setup"),
    ("slack", "slack"),
)


def part_table(paths):
    """Each part of the slack at each step, ps."""
    lines = ["  " + f"{'':24s}" + "".join(f"{step:>12s}" for step in STEPS)]
    for summary in paths.values():
        summary["other_cells"] = summary["cell_delay"] - summary["clock_to_output"]
    for label, key in PARTS:
        lines.append(f"  {label:24s}" + "".join(f"{paths[step][key]:12.1f}" for step in STEPS))
    return lines


def cause(entry):
    """The steps that make up an endpoint's difference, largest first."""
    parts = []
    previous = entry["session"]
    for key in STEPS[1:]:
        step = previous - entry[key]
        previous = entry[key]
        parts.append((abs(step), f"{CAUSES[key]} {step:+.1f}"))
    return ", ".join(text for size, text in sorted(parts, reverse=True) if size >= 0.05) or "none"


def compare(arguments):
    steps, starts = read_steps(arguments)
    facts = steps["signoff"]
    probe, _ = read_endpoints(arguments.probe)
    spread = max(abs(probe[name] - facts[name]) for name in facts if name in probe)
    if set(probe) != set(facts) or spread > 0.01:
        raise CannotRun(f"the sign-off set-up does not reproduce sign-off's facts ({spread:.3f} ps)")

    session_worst = set(worst(steps["session"], WORST))
    signoff_worst = set(worst(facts, WORST))
    chosen = session_worst | signoff_worst
    keys = STEPS
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    for name in facts:
        entry = {"endpoint": name, "startpoint": starts[name], "class": path_class(name, starts[name])}
        for key in keys:
            entry[key] = steps[key][name]
        entry["difference"] = entry["session"] - entry["signoff"]
        rows.append(entry)

    # Endpoints of both worst lists
    with open(os.path.join(arguments.out, "endpoints.tsv"), "w") as table:
        table.write("\t".join(["class", "session_worst", "signoff_worst"] + [f"{key}_ps" for key in keys] +
                              ["difference_ps", "endpoint", "startpoint"]) + "\n")
        for entry in sorted(rows, key=lambda entry: entry["signoff"]):
            if entry["endpoint"] in chosen:
                table.write("\t".join([entry["class"], str(int(entry["endpoint"] in session_worst)),
                                       str(int(entry["endpoint"] in signoff_worst))] +
                                      [f"{entry[key]:.1f}" for key in keys] +
                                      [f"{entry['difference']:+.1f}", entry["endpoint"], entry["startpoint"]]) + "\n")

    # Largest optimism and pessimism by class, in the worst lists and over all endpoints
    summary = []
    for name, _ in CLASSES:
        members = [entry for entry in rows if entry["class"] == name]
        if not members:
            continue
        line = {"class": name, "all": members, "chosen": [entry for entry in members if entry["endpoint"] in chosen]}
        for scope in ("chosen", "all"):
            if line[scope]:
                line[scope + "_extremes"] = (max(line[scope], key=lambda entry: entry["difference"]),
                                             min(line[scope], key=lambda entry: entry["difference"]))
        summary.append(line)

    with open(os.path.join(arguments.out, "classes.tsv"), "w") as table:
        table.write("class\tscope\tendpoints\tside\tdifference_ps\tsession_ps\tsignoff_ps\tendpoint\tsteps\n")
        for line in summary:
            for scope in ("chosen", "all"):
                if scope + "_extremes" not in line:
                    continue
                for side, entry in zip(("optimism", "pessimism"), line[scope + "_extremes"]):
                    table.write("\t".join([line["class"], "worst lists" if scope == "chosen" else "all",
                                           str(len(line[scope])), side, f"{entry['difference']:+.1f}",
                                           f"{entry['session']:.1f}", f"{entry['signoff']:.1f}",
                                           entry["endpoint"], cause(entry)]) + "\n")

    # Path by path on the largest differences of each class
    paths = {key: read_paths(folder) for key, folder in
             (("session", arguments.session), ("parasitics", arguments.parasitics),
              ("setup", arguments.setup), ("signoff", arguments.probe))}
    with open(os.path.join(arguments.out, "stages.txt"), "w") as text:
        text.write(f"{arguments.level}: setup slack at SS in ps at each step, from the recovery session "
                   "to sign-off. The difference is session less sign-off, positive where the session "
                   "is optimistic.\n")
        for line in summary:
            reported = [entry for entry in line["all"] if all(entry["endpoint"] in paths[key] for key in keys)]
            picked = sorted(reported, key=lambda entry: -abs(entry["difference"]))[:DETAIL]
            if not picked:
                continue
            text.write(f"\n{'=' * 78}\n{line['class']}\n{'=' * 78}\n")
            for entry in picked:
                found = {key: paths[key][entry["endpoint"]] for key in keys}
                text.write(f"\n{entry['endpoint']}\n")
                text.write("".join(f"  start ({key}) {found[key]['startpoint']}\n" for key in keys))
                text.write(f"  difference {entry['difference']:+.1f}: {cause(entry)}\n")
                text.write("\n".join(part_table(found)) + "\n")
                text.write("\n".join(stage_table(found["session"], found["parasitics"],
                                                 ("session", "sign-off extraction"))) + "\n")
                text.write("\n".join(stage_table(found["setup"], found["signoff"],
                                                 ("router", "sign-off timer"))) + "\n")

    print(f"{arguments.level}: worst setup at SS {min(steps['session'].values()):.1f} ps in the session, "
          f"{min(facts.values()):.1f} ps at sign-off; the sign-off set-up is within {spread:.3f} ps "
          "of sign-off's facts on every endpoint")
    for line in summary:
        for scope in ("chosen", "all"):
            if scope + "_extremes" not in line:
                continue
            optimistic, pessimistic = line[scope + "_extremes"]
            print(f"  {line['class']:17s} {'worst' if scope == 'chosen' else 'all':5s} {len(line[scope]):5d}: "
                  f"{optimistic['difference']:+6.1f} ({cause(optimistic)}) / "
                  f"{pessimistic['difference']:+6.1f} ({cause(pessimistic)})")


# ----------------------------------------------------------------------
# Endpoint list and libraries
# ----------------------------------------------------------------------

def lists(arguments):
    """Endpoints to report path by path: both worst lists, and in each
    class those with the largest difference and the largest step."""
    steps, starts = read_steps(arguments)
    names = worst(steps["session"], WORST) + worst(steps["signoff"], WORST)
    keys = STEPS
    for name, _ in CLASSES:
        members = [end for end in steps["signoff"] if path_class(end, starts[end]) == name]
        if not members:
            continue
        difference = lambda end: steps["session"][end] - steps["signoff"][end]
        names += sorted(members, key=difference)[:DETAIL // 2 + 1]
        names += sorted(members, key=difference, reverse=True)[:DETAIL // 2 + 1]
        for before, after in zip(keys, keys[1:]):
            names += sorted(members, key=lambda end: -abs(steps[after][end] - steps[before][end]))[:1]
    with open(arguments.out, "w") as listing:
        listing.write("\n".join(dict.fromkeys(names)) + "\n")


def libraries(arguments):
    """The Liberty files that sign-off's timing of the mode and corner read."""
    with open(arguments.script) as script:
        for line in script:
            found = re.match(r"set ::so::libs \[list (.*)\]$", line.strip())
            if found:
                print(" ".join(re.findall(r'"([^"]+)"', found.group(1))))
                return
    raise CannotRun(f"{arguments.script}: no library list")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lists")
    command.add_argument("--facts", required=True)
    command.add_argument("--session", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--setup", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=lists)

    command = commands.add_parser("libraries")
    command.add_argument("--script", required=True)
    command.set_defaults(run=libraries)

    command = commands.add_parser("compare")
    command.add_argument("--level", required=True)
    command.add_argument("--facts", required=True)
    command.add_argument("--session", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--setup", required=True)
    command.add_argument("--probe", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CannotRun as error:
        print(f"timer_correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
