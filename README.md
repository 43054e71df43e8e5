# pwr_slice: toggle-weighted power summation slice

pwr_slice is one of the 16 power summation slices of the Karshi-PWR emulator
compute chip. In every clk_core cycle it takes a toggle word of 128 nets,
reads the 16-bit capacitance of each net from eight 256x256 weight SRAMs, and
adds the capacitances of the nets that toggled in a pipelined carry-save tree.
Group sums are accumulated into a 32-bit total per frame, sent on a
valid/ready stream, and into a 48-bit sum and an active-frame count for each
of 128 hierarchy instances, held in two swapped 128x64 register files and
drained at each window end. An AXI4-Lite port on clk_cfg, at half the
clk_core rate, loads the weights and the group-to-instance map.

The block comes in two speed grades from one RTL, in the same outline with
the same pins. Both are built on ASAP7, recovered to the product Vt mix, and
handed over as revision 2 of the slice, the long-frame flag, which is made
from spare cells as a metal-only change (ECO-1) of each recovered database.
A compact derivative for the next chip places the slice, with revision 2 in
its netlist from synthesis, in a tile 14.3% smaller at the product's 1.0 GHz.

| Variant | clk_core at SS | Die | Levels | Handed over |
|---|---|---|---|---|
| 1.0 GHz, the product | 1,000 ps | 263.952 x 203.040 um | pwr_slice, pwr_slice_leak, pwr_slice_eco1 | pwr_slice_eco1 |
| 1.25 GHz | 800 ps | 263.952 x 203.040 um | pwr_slice_fast, pwr_slice_fast_leak, pwr_slice_fast_eco1 | pwr_slice_fast_eco1 |
| Compact derivative, 1.0 GHz | 1,000 ps | 244.296 x 187.920 um | pwr_slice_compact, pwr_slice_compact_leak | pwr_slice_compact_leak |

<img src="doc/layout.png" alt="Placement of the 1.0 GHz grade after ECO-1: macros, cells by unit, spare cells and the spares that ECO-1 uses" width="480">

The picture is the 1.0 GHz grade after ECO-1, with the spare cells in black
and the spares that ECO-1 uses in magenta; the 1.25 GHz grade is in
[doc/layout_fast.png](doc/layout_fast.png) and the compact derivative,
after recovery, in [doc/layout_compact.png](doc/layout_compact.png). The
specification is [doc/spec.rst](doc/spec.rst), with the 1.25 GHz grade in
section 9.5, revision 2 in section 12, the spare cells and metal-only
changes in section 13 and the compact derivative in section 14. The ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is described in
[doc/integration.rst](doc/integration.rst), and the releases are summarised
in [doc/release.rst](doc/release.rst).

## Targets and results

The requirements' targets are compared with the measured results of the
handed-over databases of release 1.5.1 in the following table. Every figure
comes from the clean `make signoff` of commit 758d013, which recorded every
level with `--record` (runs/signoff.csv, runs/release-1.5.1.rst). The bench
figures come from the bench runs of the same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_eco1) | 1.25 GHz grade (pwr_slice_fast_eco1) | Compact derivative (pwr_slice_compact_leak) | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on pwr_slice, pwr_slice_leak and pwr_slice_eco1 | SIGNOFF PASS on pwr_slice_fast, pwr_slice_fast_leak and pwr_slice_fast_eco1 | SIGNOFF PASS on pwr_slice_compact and pwr_slice_compact_leak | sign-off, release build of 1.5.1 and release runs |
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +34.6 ps (func, SS), hold +9.1 ps (FF) | setup +8.7 ps (func, SS), hold +5.2 ps (FF) | setup +35.2 ps (func, SS), hold +10.0 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | met at 1.0 GHz | sign-off slack |
| SLVT | at most 28% of cells | 0.25% | 0.58% | 0.27% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 91.83% (also after ECO-1) | 76.85% (also after ECO-1) | 91.38% | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 48.48 to 10.36 uW, 10.35 uW after ECO-1 | standard cells 48.48 to 17.13 uW, 17.11 uW after ECO-1 | standard cells 47.88 to 10.60 uW | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst, doc/vt_mix_report_compact.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz, 1.01% in the compact tile | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.920% VSS | 0.796% VDD, 0.664% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 28,646: 879 hold buffers, 514 spare cells | 29,231: 867 hold buffers, 514 spare cells | 28,992: 946 hold buffers, 514 spare cells | cell_count.rpt |
| Spare cells | about 1% of placed cells, ECO-1 twice over beside tog_ingress and cfg_regs | 514 (1.79%), 26 islands beside them; ECO-1 uses 98 | 514 (1.76%), the same; ECO-1 uses 98 | 514 (1.77%), the same islands, groups and chain tails | scripts/check_floorplan.py, make eco1-report |
| Metal-only change | only metal changes and spare cells, hold by spares or routing | no cell added, moved or resized; 147 nets routed again; new paths +93.0 ps setup at SS, +23.9 ps hold at FF | the same; 145 nets routed again; new paths +37.3 ps setup at SS, +19.9 ps hold at FF | none: revision 2 is in the netlist | sign-off frozen, make eco1-report |
| Revision 2 | ID 0x5057_0280, STATUS[7], CONTROL[1] | netlist equal to the patched RTL (sign-off equiv, and the equivalence job with the spare map) | the same | placed, routed and recovered netlists equal to the patched RTL (equivalence job), sign-off equiv against its own synthesis | sign-off equiv, make equivalence-eco1, make equivalence-routed-compact, bench test=longframe |
| Outline and pins | fixed at RTL freeze, the same for both grades; the compact tile given by the chip | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | 244.296 x 187.920 um (45,908 um2), pins on the product's edges in its order | sign-off goals, sign-off frozen |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | signals on M2 to M7, bands of 1,276 of 3,817 tracks; global route ends with no gcell edge over its adjusted capacity, routed wire 235,695 um (target 234,950 um, missed by 0.32%) | scripts/check_floorplan.py, global route log |
| Power at the workload | none | 83.9 mW (macros at 5 and 2 mW each on top of their views) | 104.5 mW (6.25 and 2.5 mW, workload at 0.8 ns) | 83.8 mW (as the product) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage on the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | 100% and 95% | sign-off mutants on the patched RTL |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.5.1 is built from commit 758d013. It keeps the RTL of release
1.5, and against release 1.5 (runs/release-1.5.1.rst):

- The 1.25 GHz grade's repairs after the clock tree and after the global
  route aim at the read margin of 105 ps on the paths into the answer
  register (flow/clock_tree_post.tcl, flow/global_route_post.tcl).
- The compact's synthesis aims 50 ps past the period at its instance loop,
  its merge tree's carry chains and its register read
  (constraints/pwr_slice_compact_synth.sdc).
- Leakage recovery holds slews 10% under the 320 ps limit
  (flow/leakage_recovery.tcl).
- `make check-placement-compact` and `make check-read-start` hold the
  compact's placed figures and the read path at the start of recovery to
  their bounds (scripts/check_held_figures.py), each with a bad input.

One held figure misses its bound, and is listed with its figure in
runs/listed_misses.csv: the compact's placed half-perimeter wire, 212,768
um against at most 211,595 um. `check-placement` prints it as a listed
miss and passes while the wire stays at or under 212,768 um; a longer wire
fails (`check-placement-miss-bad`, with release 1.5's 216,597 um).

From a clean clone of 758d013 beside the locked limits, `make signoff
THREADS=12 HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3
SIGNOFF_FLAGS=--record` rebuilt all eight levels to GDS, gave SIGNOFF PASS
on every level and recorded it, built the hand-off views and ran the own
checks on all eight databases, in 1 h 5 min. The 1.0 GHz grade's routed
layout is that of release 1.5 byte for byte. `signoff run
signoff/LEVEL.toml --release` then gave SIGNOFF PASS (30 passed, record 19
of 19) on the three handed-over levels, pwr_slice_eco1,
pwr_slice_fast_eco1 and pwr_slice_compact_leak.

From a clean clone of 3a44bd6 beside the locked limits, `make signoff`
with its default thread counts gave SIGNOFF PASS on all eight levels, every
sign-off figure equal to the records of 758d013 (runs/signoff.csv), to
their six digits, passed every own
check, listed the one listed miss with its figure and ended with status 0,
in 3 h 3 min, most of it beside a second run (run r63). Its eight databases
equal those of a build at four threads a grade, the release build's
setting, byte for byte. CI (`.ci/run`) passed on a clean clone of
3a44bd6 with no home folder and THREADS=2: 29 passed, 0 failed, in 8 min
24 s; and on a clean clone of f8de54f, the commit with this run's
documents, with the default thread count: 29 passed, 0 failed, in 7 min
2 s.

The figures of the five regressions (runs/release-1.5.1.rst, section 6):

| Figure | Target | Release 1.4.1 | Release 1.5 | Release 1.5.1 |
|---|---|---|---|---|
| Compact, placed instance loop at SS | +114.4 ps (r36) | +106.9 ps | +86.1 ps | +112.5 ps |
| Compact, placed worst setup at SS | none | +92.0 ps | +58.8 ps | +105.3 ps |
| Compact, placed half-perimeter wire | none | 211,595 um | 216,597 um | 212,768 um |
| Compact, routed wire | 234,950 um (r38) | 235,946 um | 240,755 um | 235,695 um |
| 1.25 GHz, read path at recovery start | 105 ps (DR-44) | 59.5 ps | 46.1 ps | 137.8 ps |

Closed:

- The 1.25 GHz read paths start recovery at 137.8 ps, over the read
  margin of 105 ps, and end it at 105.6 ps (DR-44 passed).
- The compact's placed instance loop and worst setup, and its routed wire,
  are at least as good as in release 1.4.1.
- A check of the project fails on each of the five figures of release 1.5.
- `make signoff` ends with status 0 on a clean checkout: every level gives
  SIGNOFF PASS, every own check passes, and the one listed miss is listed
  with its figure (run r63).

Open, each with its figure:

- The compact's placed half-perimeter wire is 212,768 um, 1,173 um (0.55%)
  over release 1.4.1's 211,595 um (release 1.5: 216,597 um). It is the one
  listed miss of the held figures (runs/listed_misses.csv), which
  `check-placement-compact` and `make signoff` report with its figure. A
  denser placement (r60) and a second blockage in the first channel (r61,
  r62) did not hold the other figures or made the wire longer.
- The compact's routed wire is 235,695 um against the target of 234,950
  um (release 1.4), 0.32% over.
- The compact's placed instance loop keeps +112.5 ps against the target of
  +114.4 ps from r36.
- Figures of release 1.5 that moved the wrong way in the new layouts:
  - 1.25 GHz, hold at FF: +5.2 ps on pwr_slice_fast_eco1 (+5.3), +4.4 ps
    on pwr_slice_fast_leak (+5.5);
  - 1.25 GHz, setup at SS: +13.1 ps on pwr_slice_fast (+14.6), +13.2 ps on
    pwr_slice_fast_leak (+13.8);
  - 1.25 GHz, SLVT 0.58% (0.33%), and standard-cell leakage at TT 17.13 uW
    after recovery (16.80 uW);
  - 1.0 GHz, RVT 91.83% (91.86%) and 10.36 uW (10.32 uW), from the two
    cells that the slew margin keeps in LVT;
  - the compact's routed level, hold at FF +8.9 ps (+9.8);
  - the compact's spares are 1.77% of its placed cells (1.75%), as it
    places 353 fewer cells.
  Each stays met against its limit.
- The recovery session reads the router's own extraction of the routed
  layout, while sign-off extracts again with its own rules.
  - That setting is the only source of the session's optimism: up to
    25.9 ps on the paths of one toggle register in the product's database
    of release 1.4, against the margin of 25 ps (run r40), and 5% of slew
    on the net of the failed build.
  - The recovered 1.0 GHz levels keep +34.6 ps of setup at SS in
    sign-off.
- The recovered read paths end at 105.6 to 107.8 ps by the session's
  timer, just over the margin of 105 ps.
- The 1.25 GHz levels keep +8.7 ps of setup at SS after ECO-1, and their
  VDD drop is 0.937% against the 0.94% share.
- The spares take 1.79% (1.0 GHz), 1.76% (1.25 GHz) and 1.77% (compact)
  of the placed cells, against about 1% in the plan.
- The equiv check and the drop:
  - a change that copies an existing register in the complement fails the
    equiv check (DR-52);
  - the drop of a change that opens the grid, east or merge gate is not
    measured (DR-55).
- The product's macro clock lead at FF lies under the clock report's
  window of 30 ps. The report judges SS, and hold at FF passes in
  sign-off. The compact's lead at FF was not read.
- DR-27:
  - no run tells the bridge guard of DR-12 from its absence;
  - a mutant that the prover counted as equivalent (seed 5, draw 0) is not
    shown unreachable by proof;
  - nine older unobservable survivors stand as before.
- The DRC deck runs on the windows that sign-off draws. Scan capture
  through the new logic of ECO-1 was not run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the same lock, design and bench checks of revision 2 on the copy of
the RTL, model and bench that make patches from eco/ (for the ECO levels and
for the compact derivative), the staging assertion on its bad input, the
directed register port reset case and the port cases with their bad inputs,
and, for each grade and the compact derivative, the layout through global
placement with the spare cells, the equivalence check of the placed netlist
against its RTL, the early sign-off on the placed DEF (both compact levels),
and the floorplan, spare and scan check, with the equivalence check on a bad
netlist, the compact floorplan check on a bad placement, and the compact's
held-figure check on its placement report, with its listed miss, and on two
bad reports, with the instance loop of release 1.5 and with a wire past its
listed miss, once each. The function
checks of the 1.25 GHz levels differ only in the bench's period, and the
coverage and mutants of revision 2 run in the full sign-off. The steps of
the 1.0 GHz grade, the 1.25 GHz grade and the compact derivative run as
three groups side by side, each in build folders of its own, and every step
runs also after a failure. `make signoff`
rebuilds both grades and the compact derivative from a clean checkout to
GDS, the hold repair, the leakage recovery and ECO-1 included, runs the
whole sign-off on all eight levels, builds the hand-off views of both ECO
databases and of pwr_slice_compact_leak, checks the abstracts and the timing
models, writes the Vt mix reports, and runs the project's own checks, the
equivalence of the routed, recovered and ECO netlists, the ECO figures and
the drop share included, on every database. It ends with status 0 only
when every level gives SIGNOFF PASS and every own check passes. A held
figure that misses its bound passes only as a listed miss of
runs/listed_misses.csv, within the figure listed there, and the last lines
of the output list each listed miss with its figure and give the verdict.
The layouts do not depend on the thread counts. `make signoff
SIGNOFF_FLAGS=--record` also records every level. Results go to `build/`.
Releases 1.5, 1.4.1, 1.4, 1.3.1, 1.3, 1.2 and 1.1 stay buildable from
their commits, aeb1fe3, 1546278, 4d93fed, 77e4e14, 94bcdd0, 8974b16 and
7a120f2; release 1.5's compact placement was rebuilt from e79fa51 and
1.4.1's from 60703b4 for release 1.5.1, each through `make place-report`. The build of release 1.4
was kept from its release run and compared with that of 1.4.1 by `make
compare-levels REFERENCE_BUILD=...` (all six product databases differ, as
the grid moved), and the build of 05f075f with that of 1546278 (all six
equal); 1.3.1 was built again beside the release run of 1.4, 1.3
during the work on 1.3.1, and 1.2 and 1.1 were not rebuilt then.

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
| constraints/ | SDC of the func and shift modes, the period from the grade |
| flow/ | Floorplan, macro, pin, power grid, M7 band, spare cell, scan, placement report, clock tree, hold repair, leakage recovery, ECO-1 and view scripts |
| eco/ | Patches of revision 2 (ECO-1) to the RTL, and to the reference model and testbench |
| tools/ | Tool-specific make includes, the synthesis script and the equivalence job |
| scripts/ | The project's own checks, the Vt report, the layout picture and probe scripts |
| signoff/ | Sign-off configurations of all eight levels and the locked limits |
| runs/ | Run table, run records, the sign-off record and the listed misses of the held figures |
| doc/ | Specification, interface, design review, integration notes, Vt mix reports, release notes |
| tests/cases/ | Directed port cases and the bad inputs on which each own check is seen to fail |
