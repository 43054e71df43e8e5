# pwr_slice: toggle-weighted power summation slice

pwr_slice is one of the 16 power summation slices of the Karshi-PWR emulator
compute chip. In every 1.0 GHz clk_core cycle it takes a toggle word of 128
nets, reads the 16-bit capacitance of each net from eight 256x256 weight SRAMs,
and adds the capacitances of the nets that toggled in a pipelined carry-save
tree. Group sums are accumulated into a 32-bit total per frame, sent on a
valid/ready stream, and into a 48-bit sum and an active-frame count for each
of 128 hierarchy instances, held in two swapped 128x64 register files and
drained at each window end. An AXI4-Lite port on the 500 MHz clk_cfg loads
the weights and the group-to-instance map. The block is built on ASAP7 and
handed over after leakage recovery, as the level pwr_slice_leak.

<img src="doc/layout.png" alt="Placement of the recovered pwr_slice: macros, cells by unit and M7 bands" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), chip integration is described in
[doc/integration.rst](doc/integration.rst), and the release is summarised in
[doc/release.rst](doc/release.rst).

## Targets and results

The requirements' targets are compared with the measured results of the
recovered database in the following table. Layout figures are those of run
r6 (runs/r6-leakage-recovery.rst), recorded in runs/signoff.csv, and the
clean rebuild and release run of release 1.0 (commit 7204eca) gave the same
figures (runs/release-1.0.rst); bench figures are from the sign-off bench run
of the same sign-off.

| Item | Target | Measured (pwr_slice_leak, r6) | Source |
|---|---|---|---|
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +29.2 ps (func, SS), hold +13.0 ps (FF) | sign-off slack |
| Clock | 1.0 GHz clk_core, 500 MHz clk_cfg | met | sign-off slack |
| SLVT | at most 28% of cells | 0.15% (54 of 36,124) | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 93.33% (33,716 of 36,124) | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 51.42 to 10.31 uW; macros 1,289 uW (estimate) | doc/vt_mix_report.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | bench workload run |
| Static IR drop | 2% per rail, shared with the levels above | 0.75% VDD, 0.74% VSS for the block, leaving 1.25% and 1.26% to the levels above | sign-off ir |
| Placed cells | about 48,000 (estimate) | 36,124 after hold repair | runs/runs.rst |
| Outline | fixed at RTL freeze | 263.952 x 203.040 um die (53,593 um2) | sign-off goals |
| Routing | M1 to M7, a third of M7 kept free | bands over 1,376 of the die's 4,124 M7 tracks (33.4%), no metal in them | scripts/check_floorplan.py |
| Power at the workload | none | 83.6 mW (macros at 5 and 2 mW each) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off mutants |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.0 is commit 7204eca. The RTL is frozen at commit 90ed930, and the
outline is fixed from it. Both levels give SIGNOFF PASS: pwr_slice, the
routed layout of run r5, and pwr_slice_leak, the same layout after leakage
recovery (run r6), in every check with both modes at SS, TT and FF. From a
clean checkout of commit 7204eca, `make signoff` rebuilt both levels to GDS,
gave SIGNOFF PASS on each, built the views, and passed every own check but
the model check, which is listed below; `signoff run
signoff/pwr_slice_leak.toml --release` then gave SIGNOFF PASS with 30 checks
passed (runs/release-1.0.rst). The commits after it change only records,
documents and one bad input of the utilization check, which the release run
showed not to shrink the core.

Closed:

- Leakage recovery to the product Vt mix: a scripted ECO on the routed
  database (`flow/leakage_recovery.tcl`, `make leak`) swaps cells to RVT by
  slack with a 25 ps margin and keeps placement, wires and the clock tree
  (doc/spec.rst section 11, runs/r6-leakage-recovery.rst).
- Hold at FF, which had 7.0 ps on the south inputs before recovery, has
  13.0 ps after it.
- The equivalence check in CI takes every unknown of the reference as free;
  both kinds of unknown were traced to RTL constructs that no output can see
  (tools/README.rst section 6), and the check is seen to fail on a bad netlist
  (`make equivalence-bad`, in CI).
- Hand-off views from the recovered database, the Vt mix report
  (doc/vt_mix_report.rst) and the integration notes.

Open, each with its figure:

- The Liberty models are up to 14.9 ps (SS) and 7.6 ps (FF) pessimistic
  against timing of the flat block on west input hold, over the 5 ps
  tolerance of `make check-models`; the row check-models in signoff/pending
  gives the cause. No arc is optimistic by more than 0.3 ps.
- The macros are clocked 41.4 to 46.3 ps ahead of the mean register arrival
  at SS and about 16 to 25 ps at FF, against the 50 ps of the plan.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them,
  and markers of rules that stock blocks also break are counted, not judged.
- Nine mutants survive because no output can show them (runs/bench.rst);
  they are within the bars.
- Sign-off does not judge the scan chains (the project's scan flush does),
  glitches, or the inside of the macros.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the layout through global placement, the equivalence check of the
placed netlist against the RTL and on a bad netlist, the early sign-off on the
placed DEF, and the floorplan and scan check. `make signoff` rebuilds both
levels from a clean checkout to GDS, the leakage recovery included, runs the
whole sign-off on pwr_slice and on pwr_slice_leak, builds the hand-off views
from the recovered database (`make views`), checks the abstract and the
timing models, writes the Vt mix report, and runs the project's own checks
on both databases. Results go to `build/`.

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
| flow/ | Floorplan, macro, pin, power grid, M7 band, scan, clock tree, leakage recovery and view scripts |
| tools/ | Tool-specific make includes, the synthesis script and the equivalence job |
| scripts/ | The project's own checks, the Vt report and the layout picture |
| signoff/ | Sign-off configurations of both levels, locked limits and the pending list |
| runs/ | Run table, run records and the sign-off record |
| doc/ | Specification, interface, design review, integration notes, Vt mix report, release note |
| tests/cases/ | Bad inputs on which each own check is seen to fail |
