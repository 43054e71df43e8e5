#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_flush.py
# Shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

FLAVOURS      = ("R", "L", "SL")
MACROS        = ("fakeram7_256x256", "fakeregfile_128x64")
MACRO_MODELS  = [os.path.join(ROOT, "macros", name + ".v") for name in MACROS]
PERIOD_NS     = 10.0
BENCH_TOP     = "scan_flush_tb"
TRACE_DEPTH   = 32
SPARE_FLOP    = re.compile(r"(spare_\w+_\d+)_(flop\d+)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def write_cell_models(path):
    """Writes the kit's RVT models again for each flavour; returns pin directions."""
    folder = os.path.join(PLATFORM, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    if len(sources) < 6:
        raise CannotRun(f"no cell models under {PLATFORM}/verilog/stdcell")
    text = ""
    for source in sources:
        part = open(source).read()
        # Flop and latch outputs get 10 ps, so that no shift depends on the
        # order in which a simulator runs zero-delay events behind the
        # clock tree. Clock cells stay at zero delay.
        if "_SEQ_" in source:
            part = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", part)
        text += part + "\n"
    # The user-defined primitives are guarded by ifdef, so the copies
    # renamed for LVT and SLVT reuse the first definition.
    with open(path, "w") as out:
        for flavour in FLAVOURS:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    directions = {}
    for module in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", module.group(2), re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        for flavour in FLAVOURS:
            directions[re.sub(r"_R$", f"_{flavour}", module.group(1))] = pins
    declaration = r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);"
    for name, model in zip(MACROS, MACRO_MODELS):
        directions[name] = {pin.strip(): kind for kind, pins in re.findall(declaration, open(model).read(), re.M)
                            for pin in pins.split(",")}
    return directions


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CannotRun(f"{path} has no module {top}")

    ports = {}
    instances = {}
    alias = {}
    for statement in module.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("wire "):
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            ports[match.group(4)] = (match.group(1), width)
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
        if not match:
            raise CannotRun(f"unparsed statement in {path}: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", match.group(3)) if net}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return ports, instances, alias


class Graph:
    def __init__(self, instances, alias, directions):
        self.instances = instances
        self.alias = alias
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise CannotRun(f"no model gives the pins of {master} ({name})")
            for pin, net in pins.items():
                net = self.canonical(net)
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net

    def master(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        net = self.instances[inst][1].get(pin)
        return self.canonical(net) if net else None

    def step(self, inst):
        """Inversion of a buffer (0) or inverter (1); None for other cells."""
        master = self.master(inst)
        if re.match(r"(BUF|HB)", master):
            return 0
        return 1 if re.match(r"(INV|CKINV)", master) else None

    def comes_from(self, net, port, depth=0):
        """Inversions between a port and a net that it drives through buffers and inverters."""
        if net == self.canonical(port):
            return 0
        source = self.driver.get(net)
        if source is None or depth > TRACE_DEPTH or self.step(source[0]) is None:
            return None
        found = self.comes_from(self.pin(source[0], "A"), port, depth + 1)
        return None if found is None else found ^ self.step(source[0])

    def clock_gate(self, inst):
        """Clock gate whose output reaches a flop's clock through buffers and inverters"""
        net = self.pin(inst, "CLK")
        for _ in range(TRACE_DEPTH):
            source = self.driver.get(net)
            if source is None:
                return None
            if self.master(source[0]).startswith("ICG"):
                return source[0]
            if self.step(source[0]) is None:
                return None
            net = self.pin(source[0], "A")
        return None

    def reaches(self, net, ports, depth=0):
        """The port that a net drives through buffers and inverters, and the inversions between."""
        for port in ports:
            if net == self.canonical(port):
                return port, 0
        for inst, pin in self.loads.get(net, []):
            if self.step(inst) is not None and depth < TRACE_DEPTH:
                found = self.reaches(self.pin(inst, "Y"), ports, depth + 1)
                if found:
                    return found[0], found[1] ^ self.step(inst)
        return None

    def scan_loads(self, net, outputs, inversions=0, depth=0):
        """Scan loads of a net, through buffers and inverters: (kind, inst, inversions, port)."""
        found = []
        for inst, pin in self.loads.get(net, []):
            master = self.master(inst)
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, inversions, None))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst, inversions, None))
            elif master.startswith("AND2") and pin in ("A", "B"):
                other = self.pin(inst, "B" if pin == "A" else "A")
                port = self.reaches(self.pin(inst, "Y"), outputs)
                if port and self.comes_from(other, "scan_en") == 0:
                    found.append(("out", inst, inversions + port[1], port[0]))
            elif self.step(inst) is not None and depth < TRACE_DEPTH:
                found += self.scan_loads(self.pin(inst, "Y"), outputs, inversions + self.step(inst), depth + 1)
        return found


def trace_chain(graph, chain, outputs):
    net = graph.canonical(f"scan_in[{chain}]")
    flops = latches = inversions = 0
    seen = set()
    members = []
    while True:
        following = graph.scan_loads(net, outputs)
        if len(following) != 1:
            return {"flops": flops, "members": members,
                    "problem": f"branches or stops after {flops} flops ({len(following)} scan loads)"}
        kind, inst, inverted, port = following[0]
        inversions += inverted
        if kind == "out":
            problem = None if port == f"scan_out[{chain}]" else f"ends at {port}"
            return {"flops": flops, "latches": latches, "parity": inversions % 2, "problem": problem,
                    "seen": seen, "members": members}
        if inst in seen:
            return {"flops": flops, "members": members, "problem": f"loops back to {inst}"}
        seen.add(inst)
        if kind == "flop":
            members.append(inst)
        if kind == "latch":
            latches += 1
            net = graph.pin(inst, "Q")
        elif graph.pin(inst, "QN"):
            flops += 1
            inversions += 1
            net = graph.pin(inst, "QN")
        else:
            flops += 1
            net = graph.pin(inst, "Q")


# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

def tie_level(graph, net):
    source = graph.driver.get(net) if net else None
    if source is None:
        return "open"
    master = graph.master(source[0])
    if master.startswith("TIELO"):
        return "tied low"
    if master.startswith("TIEHI"):
        return "tied high"
    return f"from {source[0]}"


def report_spares(graph, instances, traced):
    """Prints each spare flop's chain and place, and the spare clock gates; returns the failures"""
    spares = sorted(name for name, (master, _) in instances.items()
                    if master.startswith("SDF") and SPARE_FLOP.match(name))
    where = {}
    for chain, result in enumerate(traced):
        for place, inst in enumerate(result["members"], start=1):
            where[inst] = (chain, place)
    on_chain = [name for name in spares if name in where]
    islands = {}
    for name in spares:
        island, role = SPARE_FLOP.match(name).groups()
        islands.setdefault(island, {})[role] = name
    print(f"{len(spares)} spare scan flops in {len(islands)} islands, {len(on_chain)} on a chain")
    if not spares:
        return []

    roles = sorted({role for flops in islands.values() for role in flops})
    print(f"{'spare island':<18}" + "".join(f" {role + ' chain, place':>19}" for role in roles))
    for island in sorted(islands):
        cells = []
        for role in roles:
            name = islands[island].get(role)
            if name is None:
                cells.append("-")
            elif name in where:
                cells.append(f"{where[name][0]}, {where[name][1]}")
            else:
                cells.append("none")
        print(f"{island:<18}" + "".join(f" {cell:>19}" for cell in cells))

    # Spare clock gates
    gates = {}
    failures = []
    for name in spares:
        gate = graph.clock_gate(name)
        if gate is None or not re.fullmatch(r"spare_\w+_clock_gate", gate):
            failures.append(f"{name} is clocked by {gate or 'no clock gate'}, not a spare clock gate")
        else:
            gates.setdefault(gate, []).append(name)
    print(f"{'spare clock gate':<24} {'flops':>5}  {'enable':<24} test enable")
    for gate in sorted(gates):
        enable = tie_level(graph, graph.pin(gate, "ENA"))
        hold = gate.replace("_clock_gate", "_clock_hold")
        if enable == f"from {hold}" and tie_level(graph, graph.pin(hold, "D")) == "tied high":
            enable = "hold flop, low"
        elif enable != "tied high":
            failures.append(f"{gate} takes its enable {enable}, not from {hold} or a tie-high cell")
        test = graph.pin(gate, "SE")
        on_scan_enable = test is not None and graph.comes_from(test, "scan_en") == 0
        if not on_scan_enable:
            failures.append(f"{gate} takes its test enable from {test or 'nothing'}, not scan_en")
        print(f"{gate:<24} {len(gates[gate]):>5}  {enable:<24} {'scan_en' if on_scan_enable else 'not scan_en'}")

    # A flop whose scan input is tied or open was never stitched. The others
    # sit behind a break in their chain.
    left_out = [name for name in spares if name not in where]
    if left_out:
        levels = {name: tie_level(graph, graph.pin(name, "SI")) for name in left_out}
        unstitched = [name for name in left_out if not levels[name].startswith("from")]
        behind = [name for name in left_out if name not in unstitched]
        parts = [f"{name} with SI {levels[name]}" for name in unstitched[:6]]
        if behind:
            parts.append(f"{len(behind)} behind a break in their chain, such as {behind[0]}")
        failures.append(f"{len(left_out)} spare flops on no chain: {'; '.join(parts)}")
    return failures


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

def write_bench(path, ports, chains, patterns, cycles):
    bits = len(patterns[0])
    connections = []
    for name, (kind, width) in sorted(ports.items()):
        if name in ("clk_core", "clk_cfg", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif kind == "input":
            connections.append(f"    .{name}({{{width}{{1'b0}}}})")
        else:
            connections.append(f"    .{name}()")
    connections = ",\n".join(connections)
    loads = "\n".join(f"    pattern[{chain}] = {bits}'b{''.join(str(bit) for bit in reversed(pattern))};"
                      for chain, pattern in enumerate(patterns))
    half = PERIOD_NS / 2
    text = f"""`timescale 1ns/10ps
module {BENCH_TOP};
  reg              clk_core = 1'b0;
  reg              clk_cfg  = 1'b0;
  reg  [{chains - 1}:0]        scan_in  = {chains}'d0;
  wire [{chains - 1}:0]        scan_out;
  reg  [{bits - 1}:0]      pattern [0:{chains - 1}];
  integer          cycle;
  integer          chain;

  pwr_slice dut (
{connections}
  );

  // Both clocks run in phase at the shift rate. Each bit is applied
  // while the clocks are low, and scan_out is sampled before the edge.
  initial begin
{loads}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {chains}; chain = chain + 1)
        scan_in[chain] = cycle < {bits} ? pattern[chain][cycle] : 1'b0;
      #{half / 2};
      $display("FLUSH %0d %b", cycle, scan_out);
      #{half / 2};
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #{half};
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
    end
    $display("FLUSH END");
    $finish;
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


# ----------------------------------------------------------------------
# Netlist from the layout
# ----------------------------------------------------------------------

def netlist_from_def(def_path, work):
    if not os.path.exists(def_path):
        raise CannotRun(f"missing {def_path}")
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{f}_1x_220121a.lef" for f in FLAVOURS]
            + [f"{macro}.lef" for macro in MACROS]]
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.writelines(f"read_lef {lef}\n" for lef in lefs)
        out.write(f"read_def {os.path.abspath(def_path)}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    with open(os.path.join(work, "write_netlist.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CannotRun(f"openroad could not write the netlist from {def_path}, see {work}/write_netlist.log")
    return netlist


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="routed DEF; the netlist is written from it")
    source.add_argument("--netlist", help="flat Verilog netlist")
    parser.add_argument("--top", default="pwr_slice")
    parser.add_argument("--work", required=True, help="folder for the bench, models and logs")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {top} and {files} (a file list); default $SCAN_SIMULATOR")
    parser.add_argument("--bits", type=int, default=128, help="pattern length per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    if not args.simulator:
        raise CannotRun("no simulator command (--simulator or SCAN_SIMULATOR)")
    for model in MACRO_MODELS:
        if not os.path.exists(model):
            raise CannotRun(f"missing {model}")
    os.makedirs(args.work, exist_ok=True)

    # Chains in the netlist
    netlist = args.netlist or netlist_from_def(args.def_path, args.work)
    if not os.path.exists(netlist):
        raise CannotRun(f"missing {netlist}")
    models = os.path.join(args.work, "cells.v")
    directions = write_cell_models(models)
    ports, instances, alias = read_netlist(netlist, args.top)
    for port in ("clk_core", "clk_cfg", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise CannotRun(f"{args.top} has no port {port}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise CannotRun("scan_in and scan_out differ in width")
    graph = Graph(instances, alias, directions)
    outputs = [f"scan_out[{i}]" for i in range(chains)]
    traced = [trace_chain(graph, chain, outputs) for chain in range(chains)]

    failed = False
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    in_chains = set().union(*(t.get("seen", set()) for t in traced))
    left_out = scan_flops - in_chains
    print(f"{len(scan_flops)} scan flops, {len(scan_flops & in_chains)} in chains")
    if left_out:
        failed = True
        print(f"FAIL {len(left_out)} scan flops in no chain, such as {sorted(left_out)[0]}")
    for chain, result in enumerate(traced):
        if result["problem"]:
            failed = True
            print(f"FAIL chain {chain}: {result['problem']}")
    for problem in report_spares(graph, instances, traced):
        failed = True
        print(f"FAIL {problem}")
    if failed:
        print("SCAN FLUSH FAIL")
        return 1

    # Shift simulation
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(args.bits)] for _ in range(chains)]
    longest = max(t["flops"] for t in traced)
    cycles = longest + args.bits + 4
    bench = os.path.join(args.work, f"{BENCH_TOP}.v")
    write_bench(bench, ports, chains, patterns, cycles)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([bench, models] + MACRO_MODELS + [os.path.abspath(netlist)]) + "\n")

    command = args.simulator.format(top=BENCH_TOP, files=file_list)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"simulating {cycles} shift cycles: {command}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {args.timeout} s, see {log_path}")
    except FileNotFoundError as error:
        raise CannotRun(f"simulator not found: {error}")

    samples = {}
    finished = False
    for line in open(log_path, errors="replace"):
        match = re.match(r"FLUSH (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "FLUSH END":
            finished = True
    if any(len(bits) != chains for bits in samples.values()):
        raise CannotRun(f"a scan_out sample is not {chains} bits wide, see {log_path}")
    if status != 0 or not finished or len(samples) != cycles:
        raise CannotRun(f"the simulation did not finish (exit {status}, {len(samples)} of {cycles} samples), see {log_path}")

    # Compare
    print(f"{'chain':>5} {'flops':>6} {'spares':>6} {'lockups':>7} {'parity':>6} {'first known':>11}  result")
    for chain, result in enumerate(traced):
        length, parity = result["flops"], result["parity"]
        bits = [samples[cycle][chains - 1 - chain] for cycle in range(cycles)]
        first_known = next((cycle for cycle, bit in enumerate(bits) if bit in "01"), None)
        mismatches = []
        for cycle in range(length, cycles):
            applied = patterns[chain][cycle - length] if cycle - length < args.bits else 0
            expected = str(applied ^ parity)
            if bits[cycle] != expected:
                mismatches.append(f"cycle {cycle} gave {bits[cycle]}, not {expected}")
        verdict = "pass" if not mismatches else f"FAIL {len(mismatches)} bits wrong, first at {mismatches[0]}"
        failed |= bool(mismatches)
        spares = sum(1 for inst in result["members"] if SPARE_FLOP.match(inst))
        print(f"{chain:>5} {length:>6} {spares:>6} {result['latches']:>7} {'odd' if parity else 'even':>6} "
              f"{'-' if first_known is None else first_known:>11}  {verdict}")
    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"SCAN FLUSH CANNOT RUN: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"SCAN FLUSH CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
