#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xcheck.py
# Unknown control outputs after reset, four-state
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

# The scan flush script lends its cell models and netlist writer. No
# bytecode is left beside it in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import MACRO_MODELS, CannotRun, netlist_from_def, write_cell_models  # noqa: E402

BENCH_TOP = "xcheck_tb"

CONTROL_OUTPUTS = [
    "tog_ready", "ft_valid", "dr_valid", "dr_last",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "scan_out",
]

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# Every register starts unknown. Both resets are held for eight clk_cfg
# cycles and released together; from then on every control output is
# sampled at each clk_core edge. Data inputs are unknown whenever their
# valid is low, so a control output that leans on idle data shows too.
BENCH = """`timescale 1ns/1ps
module xcheck_tb;
  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         tog_valid;
  logic         tog_ready;
  logic [127:0] tog_word;
  logic [7:0]   tog_group;
  logic         tog_last;
  logic         ft_valid;
  logic         ft_ready;
  logic [31:0]  ft_total;
  logic [15:0]  ft_frame;
  logic         dr_valid;
  logic         dr_ready;
  logic [63:0]  dr_data;
  logic         dr_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         checking = 1'b0;
  int           cycle    = 0;
  int           high [NAMES];

  pwr_slice dut (.*);

  // clk_cfg rises with every second clk_core rising edge
  initial forever begin
    #0.5 clk_core = 1'b1;
    #0.5 clk_core = 1'b0;
  end

  initial forever begin
    #0.5 clk_cfg = 1'b1;
    #1.0 clk_cfg = 1'b0;
    #0.5;
  end

  // Control outputs at every clk_core edge
  always @(posedge clk_core) begin
    if (checking) begin
CHECKS
      cycle = cycle + 1;
    end
  end

  always @(posedge clk_core) begin
    ft_ready <= #0.1 (cycle % 7) != 3;
    dr_ready <= #0.1 (cycle % 5) != 1;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'b1111;
    do @(posedge clk_cfg); while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    do @(posedge clk_cfg); while (!s_axi_bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge clk_cfg);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do @(posedge clk_cfg); while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    do @(posedge clk_cfg); while (!s_axi_rvalid);
  endtask

  task automatic send_word(input logic [7:0] group, input logic last, input logic [127:0] word);
    @(posedge clk_core);
    #0.1;
    tog_valid = 1'b1;
    tog_word  = word;
    tog_group = group;
    tog_last  = last;
    do @(posedge clk_core); while (!tog_ready);
    #0.1;
    tog_valid = 1'b0;
    tog_word  = 'x;
    tog_group = 'x;
    tog_last  = 'x;
  endtask

  initial begin
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    tog_valid     = 1'b0;
    tog_word      = 'x;
    tog_group     = 'x;
    tog_last      = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 'x;

    repeat (8) @(posedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    checking   = 1'b1;

    // Windows of one frame, so that every frame drains a bank
    axi_write(12'h00C, 32'd1);
    send_word(8'd3, 1'b1, {4{32'h9e3779b9}});
    send_word(8'd7, 1'b0, {4{32'h7f4a7c15}});
    send_word(8'd9, 1'b1, {4{32'h00ff00ff}});
    axi_read(12'h008);
    send_word(8'd1, 1'b1, {4{32'h12345678}});
    axi_write(12'h004, 32'd1);
    axi_read(12'h000);
    repeat (RUN_OUT) @(posedge clk_core);
REPORT
    $display("XCHECK END %0d", cycle);
    $finish;
  end

  initial begin
    #(STALL_NS);
    $display("XCHECK STALL %0d", cycle);
    $finish;
  end
endmodule
"""


def write_bench(path, run_out, stall_ns):
    checks = "\n".join(f'      if ($isunknown({name})) $display("XCHECK X %0d {name} %b", cycle, {name});\n'
                       f'      else if ({name} != 0) high[{index}] = high[{index}] + 1;'
                       for index, name in enumerate(CONTROL_OUTPUTS))
    report = "\n".join(f'    $display("XCHECK HIGH {name} %0d", high[{index}]);'
                       for index, name in enumerate(CONTROL_OUTPUTS))
    text = BENCH.replace("CHECKS", checks).replace("REPORT", report).replace("NAMES", str(len(CONTROL_OUTPUTS)))
    text = text.replace("RUN_OUT", str(run_out)).replace("STALL_NS", str(stall_ns))
    with open(path, "w") as out:
        out.write(text)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--sources", nargs="+", help="RTL files of pwr_slice, or its netlist")
    source.add_argument("--def", dest="def_path", help="routed DEF; the netlist is written from it")
    parser.add_argument("--work", required=True, help="folder for the bench, models and log")
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIMULATOR"),
                        help="command with {top} and {files} (a file list); default $XCHECK_SIMULATOR")
    parser.add_argument("--run-out", type=int, default=600, help="clk_core cycles after the last transfer")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not args.simulator:
        raise CannotRun("no simulator command (--simulator or XCHECK_SIMULATOR)")
    os.makedirs(args.work, exist_ok=True)
    sources = args.sources or [netlist_from_def(args.def_path, args.work)]
    for source in sources + MACRO_MODELS:
        if not os.path.exists(source):
            raise CannotRun(f"missing {source}")

    models = os.path.join(args.work, "cells.v")
    write_cell_models(models)
    bench = os.path.join(args.work, f"{BENCH_TOP}.sv")
    write_bench(bench, args.run_out, stall_ns=20000)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([bench, models] + MACRO_MODELS + [os.path.abspath(s) for s in sources]) + "\n")

    command = args.simulator.format(top=BENCH_TOP, files=file_list)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"simulating: {command}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {args.timeout} s, see {log_path}")
    except FileNotFoundError as error:
        raise CannotRun(f"simulator not found: {error}")

    unknown = {}
    high = {}
    end = stall = None
    for line in open(log_path, errors="replace"):
        match = re.match(r"XCHECK X (\d+) (\w+) (\S+)", line)
        if match:
            unknown.setdefault(match.group(2), []).append(int(match.group(1)))
        match = re.match(r"XCHECK HIGH (\w+) (\d+)", line)
        if match:
            high[match.group(1)] = int(match.group(2))
        match = re.match(r"XCHECK (END|STALL) (\d+)", line)
        if match:
            end, stall = int(match.group(2)), match.group(1) == "STALL"
    if status != 0 or end is None:
        raise CannotRun(f"the simulation did not finish (exit {status}), see {log_path}")

    print(f"{end} clk_core cycles checked after reset")
    for name in CONTROL_OUTPUTS:
        cycles = unknown.get(name, [])
        detail = f"unknown in {len(cycles)} cycles, first {cycles[0]}" if cycles else "known in every cycle"
        if name in high:
            detail += f", nonzero in {high[name]}"
        print(f"{'FAIL' if cycles else 'pass'} {name}: {detail}")
    if stall:
        print("FAIL the bench stalled: a transfer was never accepted")
    failed = bool(unknown) or stall
    print("XCHECK FAIL" if failed else "XCHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"XCHECK CANNOT RUN: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"XCHECK CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
