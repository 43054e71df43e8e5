# pwr_slice: toggle-weighted power summation slice

pwr_slice is one of the 16 power summation slices of the Karshi-PWR emulator
compute chip. In every 1.0 GHz clk_core cycle it takes a toggle word of 128
nets, reads the 16-bit capacitance of each net from eight 256x256 weight SRAMs,
and adds the capacitances of the nets that toggled in a pipelined carry-save
tree. Group sums are accumulated into a 32-bit total per frame, sent on a
valid/ready stream, and into a 48-bit sum and an active-frame count for each
of 128 hierarchy instances, held in two swapped 128x64 register files and
drained at each window end. An AXI4-Lite port on the 500 MHz clk_cfg loads
the weights and the group-to-instance map. The block is built on ASAP7.

<img src="doc/layout.png" alt="Routed layout of pwr_slice" width="360">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The requirements' targets are compared with the measured results in the
following table. Layout figures are those of run r5 of commit 90ed930, signed
off by `signoff run signoff/pwr_slice.toml --record` (runs/r5-signoff.rst);
bench figures are from the sign-off bench run of the same commit.

| Item | Target | Measured | Source |
|---|---|---|---|
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +67.9 ps (func, SS), hold +7.0 ps (FF) | sign-off slack, r5 |
| Clock | 1.0 GHz clk_core, 500 MHz clk_cfg | met | sign-off slack, r5 |
| SLVT | at most 28% of cells | 0.67% (241 of 36,124) | scripts/vt_mix.py, r5 |
| RVT after recovery | at least 35% of cells, timing met | not run yet | open |
| Frame-total latency | at most 10 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | bench workload run |
| Static IR drop | 2% per rail | 0.75% VDD, 0.74% VSS | sign-off ir, r5 |
| Placed cells | about 48,000 (estimate) | 36,124 after hold repair | runs/runs.rst, r5 |
| Outline | 1.3:1 from 52% start | 263.952 x 203.040 um die, 51.8% start | doc/spec.rst section 7.1 |
| Routing | M1 to M7, a third of M7 kept free | bands over 1,376 of the die's 4,124 M7 tracks (33.4%), no metal in them | scripts/check_floorplan.py, r5 |
| Power at the workload | none | 83.8 mW (macros at 5 and 2 mW each) | sign-off power, r5 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off mutants |

The macros have typical-only timing views, so every path through them, the
drop and the power are estimates.

## Status

The RTL is frozen at commit 90ed930, and the outline is fixed from it. The
routed layout of run r5 gives SIGNOFF PASS in the whole sign-off, with both
modes at SS and FF. `make signoff` from a clean checkout of commit dcab0ee
rebuilt the same layout, gave SIGNOFF PASS with 29 checks passed, wrote the
hand-off views, and passed the project's own checks: scan flush through all
eight chains, four-state reset check, Vt mix, clock offsets, utilization,
floorplan and scan rules (runs/make-signoff.rst). Nothing stands in
signoff/pending.

Still open:

- Leakage recovery to the product Vt mix (at least 35% RVT) is not done, so
  the `pwr_slice_leak` level has no database and has not been signed off, and
  the block is not yet ready for hand-off as the requirements define it.
  Stage E1 to E2 misses by 67.8 ps with every lane_sum cell in RVT
  (runs/stage-e2-rvt.rst), so the recovery must leave part of lane_sum in LVT.
- Hold has 7.0 ps of margin at FF, on the south inputs into their capture
  flops; the flow has no repair after detailed routing.
- The weight macros are clocked 41.5 to 46.5 ps ahead of the mean register
  arrival at SS and 16 to 26 ps at FF, against the plan's 50 ps; 5,786 hold
  buffers stand at macro inputs.
- The ASAP7 DRC deck runs on 114 of the die's 567 windows, as sign-off draws
  them, and markers of rules that stock blocks also break are counted, not
  judged.
- The equivalence check in CI passes with unknowns of the reference taken as
  any value, because the reference lists two unknown values whose source has
  not been traced (tools/README.rst section 5). Sign-off's own equiv and rtl
  checks pass on the routed netlist.
- Eight mutants from extra draws, and one of the default draw, survive
  because no output can show them (each changes only reads that no output
  uses, or a value in a window where the specification leaves the order
  free). They are listed in runs/bench.rst and are within the bars.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
layout through global placement, the equivalence check of the placed netlist
against the RTL, the early sign-off on the placed DEF, and the floorplan and
scan check. `make signoff` rebuilds the layout from a clean checkout to GDS,
runs the whole sign-off and the project's own checks (`make check-own`).
Results go to `build/`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are listed in [tools/README.rst](tools/README.rst), and the
stock OpenROAD flow scripts are expected in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file, top `pwr_slice` |
| macros/ | Simulation models of the two SRAM macros, written from their Liberty views |
| model/, tb/ | Reference model and self-checking testbench |
| constraints/ | SDC of the func and shift modes |
| flow/ | Floorplan, macro, pin, power grid, M7 band, scan, clock tree and view scripts |
| tools/ | Tool-specific make includes and the synthesis script |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Run table and run records |
| doc/ | Specification, interface, design review, integration notes |
| tests/cases/ | Bad inputs on which each own check is seen to fail |
