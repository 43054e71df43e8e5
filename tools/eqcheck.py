#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck.py
# eqcheck job of a gate netlist against the RTL
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import traceback

CLOCKS       = ["clk_core", "clk_cfg"]
SCAN_ENABLE  = "scan_en"
SCAN_OUTPUTS = ["scan_out"]
OPEN_KINDS   = {"x", "undriven", "full_case", "parallel_case"}

# Cells that bring a mapped register out to a port of its own
MAP_PORT     = "eqmap_{index}"
MAP_BUFFER   = "BUFx2_ASAP7_75t_L"
MAP_INVERTER = "INVx1_ASAP7_75t_L"

# Only eqcheck's own verdict of a difference exits with 1. A check that
# could not decide (no answer, a refused input, a crash) exits with 2, so
# that a run on a bad netlist can tell the two apart.
NOT_EQUIVALENT = 1
NO_ANSWER      = 2

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
               "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
               "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACROS = ["fakeram7_256x256.lib", "fakeregfile_128x64.lib"]


def stop(message):
    print("eqcheck.py: " + message, file=sys.stderr)
    sys.exit(NO_ANSWER)


def libraries():
    found = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(vt=vt))
             for vt in ("LVT", "RVT", "SLVT") for group in CELL_GROUPS]
    found += [os.path.join(LIB_DIR, name) for name in MACROS]
    missing = [path for path in found if not os.path.isfile(path)]
    if missing:
        stop("missing libraries: " + " ".join(missing))
    return found


# ----------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------

def strip_outputs(text, top, names):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        stop("no module " + top + " in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port.lstrip("\\").split("[")[0] not in names]
    if len(kept) == len(ports):
        stop("the netlist has no port " + " ".join(names))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            stop("no single output declaration of " + name)
    return text


# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

# One line for each flop that stands for a register of the RTL under a
# name of its own, such as a spare flop used by a metal-only change:
#   <instance in the netlist>  <RTL register>  <true|inverted>
# where inverted means that the flop holds the complement of the register.
def read_map(path):
    entries = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[2] not in ("true", "inverted"):
                stop("%s:%d: not an entry of instance, register and true or inverted: %s"
                     % (path, number, line.strip()))
            entries.append({"instance": fields[0], "register": fields[1],
                            "inverted": fields[2] == "inverted"})
    if not entries:
        stop(path + ": no entries")
    for key in ("instance", "register"):
        names = [entry[key] for entry in entries]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            stop(path + ": mapped more than once: " + " ".join(twice))
    return entries


def flop_output(text, instance):
    escaped = re.escape(instance.lstrip("\\"))
    found = list(re.finditer(r"^\s*\S+\s+\\?" + escaped + r"\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        stop("map: the netlist has %s instance %s" % ("no" if not found else "more than one", instance))
    pin = re.search(r"\.QN\(\s*(\\\S+\s|[^\s()]+)\s*\)", found[0].group(1))
    if not pin:
        stop("map: instance " + instance + " has no QN output")
    return pin.group(1).strip()


def reference_bit(text, register):
    widths = {}
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        widths[match.group(3).lstrip("\\")] = (match.group(1), match.group(2))
    if widths.get(register) == (None, None):
        return "\\" + register + " "
    word = re.fullmatch(r"(.+)\[(\d+)\]", register)
    if word and word.group(1) in widths and widths[word.group(1)][0] is not None:
        low, high = sorted(int(bound) for bound in widths[word.group(1)])
        if low <= int(word.group(2)) <= high:
            return "\\" + word.group(1) + " [" + word.group(2) + "]"
    stop("map: the reference has no register " + register)


# The ladder of the hints names, for each register of the RTL, the flop
# that holds it and the polarity of the pin that is read. A mapped
# register is moved to its flop's QN, which is inverted unless the flop
# holds the complement.
def remap_ladder(path, entries, netlist):
    if not os.path.isfile(path):
        stop("map: the hints hold no ladder.txt")
    with open(path) as ladder:
        lines = ladder.read().splitlines()
    by_source = {}
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 6 and not line.startswith("#"):
            by_source[fields[0].replace("/", ".")] = index
    for entry in entries:
        index = by_source.get(entry["register"])
        if index is None:
            stop("map: synthesis has no register " + entry["register"])
        fields = lines[index].split("\t")
        if fields[1] != "kept":
            stop("map: register " + entry["register"] + " is " + fields[1] + " in synthesis")
        fields[2:5] = [entry["instance"].lstrip("\\"), "QN", "same" if entry["inverted"] else "inverted"]
        lines[index] = "\t".join(fields)
    with open(path, "w") as ladder:
        ladder.write("\n".join(lines) + "\n")

    # A kept register that is neither in the netlist nor in the map leaves
    # the ladder unused, and the search alone seldom decides the design.
    instances = set(match.group(1).lstrip("\\")
                    for match in re.finditer(r"^\s*\S+\s+(\\\S+|\w+)\s*\(", netlist, re.M))
    missing = [fields[0] for fields in (lines[index].split("\t") for index in by_source.values())
               if fields[1] == "kept" and fields[2].replace("/", ".") not in instances]
    if missing:
        print("eqcheck.py: %d kept registers have no flop in the netlist and no map entry: %s"
              % (len(missing), " ".join(missing[:20])))


def add_ports(text, top, names, body):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        stop("map: no module " + top + " in the reference")
    end = text.index("endmodule", header.end())
    for name in names:
        if re.search(r"\b" + name + r"\b", text):
            stop("map: the name " + name + " is taken")
    declarations = "".join("  output %s;\n  wire %s;\n" % (name, name) for name in names)
    return (text[:header.end(1)] + ", " + ", ".join(names) + text[header.end(1):header.end()] + "\n"
            + declarations + text[header.end():end] + body + text[end:])


# Each mapped register also becomes an output of both designs, so the
# proof holds the map itself and a wrong flop or polarity is a difference.
def map_registers(entries, reference, candidate, top):
    names = [MAP_PORT.format(index=index) for index in range(len(entries))]
    reference_body = ""
    candidate_body = ""
    for name, entry in zip(names, entries):
        reference_body += "  assign %s = %s;\n" % (name, reference_bit(reference, entry["register"]))
        output = flop_output(candidate, entry["instance"])
        cell = MAP_BUFFER if entry["inverted"] else MAP_INVERTER
        candidate_body += " %s %s_cell (.A(%s ), .Y(%s));\n" % (cell, name, output, name)
        print("eqcheck.py: port %s compares %s with %s (%s)"
              % (name, entry["register"], entry["instance"], "inverted" if entry["inverted"] else "true"))
    return add_ports(reference, top, names, reference_body), add_ports(candidate, top, names, candidate_body)


# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def write_job(path, top, libs, threads, budget):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '" + top + "'",
        "verilog_design2_top: '" + top + "'",
        "liberty_files: " + quoted(libs),
        "mode: replace",
        # The reference's unknowns sit behind enables and index ranges that never select them.
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(CLOCKS),
        "constants: {" + SCAN_ENABLE + ": 0}",
        # With two clocks, glitches and crossings are left to timing sign-off.
        "control_rule: off",
        "hints: ['in/stages']",
        "ignored_cells: ['TAPCELL*']",
        "threads: " + str(threads),
        "budget_wall_s: " + str(budget),
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist equal to the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--map", help="flops that stand for RTL registers under other names")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()
    entries = read_map(args.map) if args.map else []

    # Reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.call(command + args.sources, stdout=log, stderr=subprocess.STDOUT):
            stop("reference failed, see " + os.path.join(out, "ref.log"))

    # Open values of the reference are listed only. The job waives none of
    # them, so one that reaches an output or a register fails the check.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        open_values = sorted({line.strip() for line in findings
                              if line.split(" ", 1)[0] in OPEN_KINDS})
    for line in open_values:
        print("eqcheck.py: reference has " + line + ", checked with golden_x: free")

    # Candidate and hints
    with open(args.netlist) as netlist:
        text = strip_outputs(netlist.read(), args.top, SCAN_OUTPUTS)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    if entries:
        with open(os.path.join(inputs, "ref.v")) as reference:
            reference_text = reference.read()
        reference_text, text = map_registers(entries, reference_text, text, args.top)
        with open(os.path.join(inputs, "ref.v"), "w") as reference:
            reference.write(reference_text)
        remap_ladder(os.path.join(inputs, "stages", "ladder.txt"), entries, text)
    with open(os.path.join(inputs, "netlist.v"), "w") as candidate:
        candidate.write(text)

    write_job(os.path.join(out, "job.yaml"), args.top, libs, args.threads, args.budget)
    with open(os.path.join(out, "run.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=out,
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(out, "run.log")) as log:
        tail = log.read().splitlines()[-12:]
    print("\n".join(tail))

    # Verdict
    if status == 1:
        print("eqcheck.py: the netlist differs from the RTL, see " + os.path.join(out, "eqcheck.log"),
              file=sys.stderr)
        sys.exit(NOT_EQUIVALENT)
    if status != 0:
        stop("eqcheck ended with " + str(status) + ", no answer")
    open(os.path.join(out, "pass"), "w").close()


# A fault of this script, such as a missing input, is no verdict either.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(NO_ANSWER)
