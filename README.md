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
recovered database of release 1.1 in the following table. Layout figures are
those of run r11 (runs/r7-write-data-hold.rst), recorded in runs/signoff.csv
by its sign-off, and bench figures are from the bench run of the same
sign-off.

| Item | Target | Measured (pwr_slice_leak, r11) | Source |
|---|---|---|---|
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +30.2 ps (func, SS), hold +10.2 ps (FF) | sign-off slack |
| Clock | 1.0 GHz clk_core, 500 MHz clk_cfg | met | sign-off slack |
| SLVT | at most 28% of cells | 0.10% (29 of 28,718) | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 91.54% (26,288 of 28,718) | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 45.95 to 9.49 uW; macros 1,289 uW (estimate) | doc/vt_mix_report.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | bench workload run |
| Static IR drop | 2% per rail, shared with the levels above | 0.75% VDD, 0.74% VSS for the block, leaving 1.25% and 1.26% to the levels above | sign-off ir |
| Placed cells | about 48,000 (estimate) | 28,718 after hold repair, 749 of them hold buffers | runs/runs.rst |
| Outline | fixed at RTL freeze | 263.952 x 203.040 um die (53,593 um2) | sign-off goals |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7; bands over 1,376 of the die's 4,124 M7 tracks (33.4%), no metal in them | scripts/check_floorplan.py |
| Power at the workload | none | 83.7 mW (macros from their typical views, plus 5 and 2 mW each) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | sign-off mutants |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.1 is commit 7a120f2, the layout of run r11. From a clean checkout
of that commit, `make signoff` rebuilt both levels to GDS, the recovery
included, and gave SIGNOFF PASS on each: pwr_slice, the routed layout, and
pwr_slice_leak, the same layout after leakage recovery, in every check with
both modes at SS, TT and FF. It built the views, and every own check passed,
the model check included. `signoff run signoff/pwr_slice_leak.toml --release`
then gave SIGNOFF PASS with 30 checks passed (runs/release-1.1.rst). The
commits after it change only records, documents and two bad inputs: that of
the Vt mix check, which the release clone showed to be under the limit, and
that of the equivalence check, which CI showed to miss its renumbered gate.

The RTL was frozen at commit 90ed930 for release 1.0 and has changed twice
since, so it now stands at commit e05fd37. runs/r2-macro-hold.rst gives the
reason for the first change, the design review of it (doc/design_review.rst,
DR-15 to DR-17) the second. The outline is unchanged. Release 1.0 stays
buildable from commit 7204eca.

Changes from release 1.0 (run r6) to release 1.1 (run r11):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Placed cells | 36,124 | 28,718 |
| Hold buffers, all | 7,832 | 749 |
| Hold buffers at macro inputs | 5,786 | 2 |
| Hold buffers at scan inputs | 1,569 | 309 |
| Standard-cell area | 5,193 um2 | 4,566 um2 |
| Setup, func SS, after recovery | +29.2 ps | +30.2 ps |
| Hold, FF, after recovery | +13.0 ps | +10.2 ps |
| RVT after recovery | 93.33% | 91.54% |
| Standard-cell leakage at TT, after recovery | 10.31 uW | 9.49 uW |
| Power at the workload | 83.6 mW | 83.7 mW |
| Macro clock lead at SS | 41.4 to 46.3 ps | 54.1 to 58.8 ps |

- The weight macros check hold on their write data at every edge, but the
  staging register never loads at an edge where they write. That hold is
  taken off the timing of the 2,048 wd_in pins in both modes, with its reason
  in the constraints and doc/spec.rst section 5.2.1, behind the RTL assertion
  staging_apart_from_commit, which every bench run checks and which fails on
  its bad input (`make check-staging-bad`). It is the only exception added.
- The scan chains are ordered by clock net within each chain's slice, which
  cut the scan hold buffers from 1,533 to 320 in the run that brought it in.
- The macro clock tree has a skew limit, and the register tree is delayed
  where the macro tree is the slower one, which brings the lead back to the
  plan's 50 ps at SS.
- Signals route from M2, as the platform sets it: router wires on M1 broke
  the kit's rule V0.M1.AUX.3 inside two cells in run r9.
- The design review of the change found that a write in the first cycle after
  a one-cycle register port reset could be replayed as an unrequested
  COMMIT. The AXI readies are now held low while the port reset is sampled
  (`make check-reset-pulse` and its bad input, in CI).
- The recovery also times the shift mode, and the Liberty models now time
  each gate arc as sign-off does, so `make check-models` passes.

Closed:

- Hold buffers at the weight macros' write data (at most 600 asked; 2 at
  macro inputs in run r11).
- The model check, which failed in release 1.0 by up to 14.9 ps: the models
  now lie within 0.63 ps of the flat block on every arc at SS and FF.
- The macro clock lead, 54.1 to 58.8 ps at SS against the plan's 50 ps.
- Leakage recovery, hand-off views, the Vt mix report (doc/vt_mix_report.rst)
  and the integration notes, all from the release 1.1 database.

Open, each with its figure:

- The macro clock lead shrinks to 21.6 to 32.7 ps at FF, where setup has
  more than 200 ps to spare. The clock report checks the SS figure only.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them,
  and markers of rules that stock blocks also break are counted, not judged.
  Release 1.0 routed signals on M1 too and may hold V0.M1.AUX.3 markers
  outside its windows.
- Nine mutants survive because no output can show them (runs/bench.rst);
  they are within the bars.
- Sign-off does not judge the scan chains (the project's scan flush does),
  glitches, or the inside of the macros. A scan capture cycle can write one
  weight row, so the rows are undefined after a scan test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the staging assertion on its bad input, the directed register port
reset case and its bad input, the layout through global placement, the
equivalence check of the placed netlist against the RTL and on a bad netlist,
the early sign-off on the placed DEF, and the floorplan and scan check. `make signoff` rebuilds both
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
