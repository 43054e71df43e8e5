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
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()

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
    with open(os.path.join(inputs, "netlist.v"), "w") as candidate:
        candidate.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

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
