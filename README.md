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
handed-over databases of release 1.4 in the following table. The product's
layout figures are those of run r34 (runs/r31-spare-tails.rst), rebuilt byte
for byte by the clean `make signoff` of release 1.3.1 and again by that of
release 1.4; the compact derivative's are those of run r38
(runs/r35-compact.rst), which the clean `make signoff` of the release
commit 4d93fed gave again, with the same Vt mix report and layout picture.
Every level was recorded there with `--record` (runs/signoff.csv,
runs/release-1.4.rst), and the bench figures come from the bench runs of the
same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_eco1, r34) | 1.25 GHz grade (pwr_slice_fast_eco1, r34) | Compact derivative (pwr_slice_compact_leak, r38) | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on pwr_slice, pwr_slice_leak and pwr_slice_eco1 | SIGNOFF PASS on pwr_slice_fast, pwr_slice_fast_leak and pwr_slice_fast_eco1 | SIGNOFF PASS on pwr_slice_compact and pwr_slice_compact_leak | sign-off, release run of 1.4 |
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +11.4 ps (func, SS), hold +10.8 ps (FF) | setup +7.8 ps (func, SS), hold +1.3 ps (FF) | setup +34.0 ps (func, SS), hold +9.2 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | met at 1.0 GHz | sign-off slack |
| SLVT | at most 28% of cells | 0.29% | 0.10% | 0.28% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 91.52% (also after ECO-1) | 75.72% (also after ECO-1) | 91.28% | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 48.69 to 10.47 uW, 10.45 uW after ECO-1 | standard cells 45.25 to 16.43 uW, 16.42 uW after ECO-1 | standard cells 48.32 to 10.78 uW | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst, doc/vt_mix_report_compact.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz, 1.01% in the compact tile | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.920% VSS | 0.902% VDD, 0.663% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 29,010: 1,007 hold buffers, 514 spare cells | 30,333: 869 hold buffers, 514 spare cells | 29,039: 942 hold buffers, 514 spare cells | cell_count.rpt |
| Spare cells | about 1% of placed cells, ECO-1 twice over beside tog_ingress and cfg_regs | 514 (1.77%), 26 islands beside them; ECO-1 uses 98 | 514 (1.69%), the same; ECO-1 uses 98 | 514 (1.77%), the same islands, groups and chain tails | scripts/check_floorplan.py, make eco1-report |
| Metal-only change | only metal changes and spare cells, hold by spares or routing | no cell added, moved or resized; 146 nets routed again; new paths +101.9 ps setup at SS, +24.0 ps hold at FF | the same; 144 nets routed again; new paths +24.9 ps setup at SS, +24.0 ps hold at FF | none: revision 2 is in the netlist | sign-off frozen, make eco1-report |
| Revision 2 | ID 0x5057_0280, STATUS[7], CONTROL[1] | netlist equal to the patched RTL (sign-off equiv, and the equivalence job with the spare map) | the same | placed, routed and recovered netlists equal to the patched RTL (equivalence job), sign-off equiv against its own synthesis | sign-off equiv, make equivalence-eco1, make equivalence-routed-compact, bench test=longframe |
| Outline and pins | fixed at RTL freeze, the same for both grades; the compact tile given by the chip | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | 244.296 x 187.920 um (45,908 um2), pins on the product's edges in its order | sign-off goals, sign-off frozen |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | signals on M2 to M7, bands of 1,276 of 3,817 tracks; global route ends with 3 gcell edges 1 track over the adjusted capacity, detailed routing clean | scripts/check_floorplan.py, global route log |
| Power at the workload | none | 83.9 mW (macros at 5 and 2 mW each on top of their views) | 104.5 mW (6.25 and 2.5 mW, workload at 0.8 ns) | 83.8 mW (as the product) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage on the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | 100% and 95% | sign-off mutants on the patched RTL |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.4 is commit 4d93fed. It adds the compact derivative and keeps the
six levels of release 1.3.1 as they were. From a clean clone of that commit
beside the locked limits, `make signoff THREADS=12 HALF_THREADS=4
SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record` rebuilt all eight
levels to GDS, gave SIGNOFF PASS on every level and recorded it, built the
hand-off views of both ECO databases and of pwr_slice_compact_leak, and ran
the own checks on all eight databases; it ended with status 0
(runs/release-1.4.rst). `signoff run signoff/pwr_slice_compact_leak.toml
--release` then ran to its end on the release database and passed. The six
product databases are byte for byte those of release 1.3.1 (DEFs, and GDS up
to the dates of the write, by `make compare-levels`). The commits after
4d93fed hold records and documents, and one change to CI (6b87796): the
serial `make ci` took 22 min 18 s on an idle machine, over the 20 minutes
allowed, and its three groups now run side by side. CI (`.ci/run`) passed
on a clean clone of 6b87796 with no home folder: 24 passed, 0 failed, in
10 min 43 s.

Changes from release 1.3.1 to release 1.4 (runs r35 to r38,
runs/r35-compact.rst):

- `GRADE=compact` builds the compact derivative: revision 2 synthesized from
  the patched sources, in the given tile of 244.296 x 187.920 um, with the
  product's topology, pins, bands, spares, scan and grid (specification,
  section 14). The macro array stands 57 sites west of centre. The plan's 54
  sites left rows of 13.986 um beside the bin macros, which the row cutter
  dropped, and the bins logic then went into the south strip (run r35); the
  floorplan step now stops when those rows are missing.
- Leakage recovery returns the driver of a net that breaks a slew limit
  after a later step, with the cells that drive it (run r37). The product's
  recovered databases are unchanged by it.
- The floorplan and utilization checks take the grade, with the compact's
  targets, and the floorplan check fails on a compact placement without rows
  beside the bin macros. `make place-report` judges a global placement
  before the clock tree. The drop share check knows the compact's 1.01%.
- `make signoff` builds three grades and signs off eight levels, at most four
  at a time, and CI adds the compact's placement, equivalence, early
  sign-off of both levels, floorplan check and bench.

Closed:

- SIGNOFF PASS on all eight levels from one clean `make signoff` that ended
  with status 0, the compact --release run passing, and the product's six
  databases byte for byte as in release 1.3.1. The pending list is empty.
- The review rows DR-56 to DR-58 (doc/design_review.rst): the rows beside
  the bin macros in the compact tile, its drop share of 1.01%, and its
  routing layers.

Open, each with its figure:

- The compact's VDD drop is 0.902% against its share of 1.01%, and its VSS
  drop 0.663%. The worst VDD node is a macro clock buffer at the east end
  of the first channel's rows, where the core grid has the VSS strap of its
  last M5 pair but not the VDD one, 0.056 um short of the macro halo
  (runs/release-1.4.rst, section 5). The grid was not changed.
- The compact's global route ends with three gcell edges one track over
  their adjusted capacity, with free tracks, in the 13.3 um south strip
  (cfg_regs and inst_map wires); detailed routing is clean. The layout went
  to detailed routing with the placement estimate's one such edge
  (runs/release-1.4.rst, section 6). A trial after the release at a
  placement density of 0.5 (run r39) ended with none, at 5.1% more wire,
  and passed every sign-off item but the record of the release's wire; it
  is not in release 1.4.
- The compact's routed wire is 234,950 um, 2.9% more than the product's in
  the larger tile, because inst_map and cfg_regs lie in a strip of 13.3 um
  across the core; 298 inst_map cells stand at the foot of the first
  channel.
- The 1.0 GHz recovered and ECO levels keep +11.4 ps of setup at SS
  (release 1.3: +30.7 ps); the recovery session read +25.9 ps. The compact's
  recovered level keeps +34.0 ps.
- The 1.25 GHz levels keep +1.3 to +1.8 ps of hold at FF on the bin read
  enables. Their read paths start at about 79 ps, under the read margin of
  105 ps (DR-44).
- The spares take 1.77% (1.0 GHz and compact) and 1.69% (1.25 GHz) of the
  placed cells, against about 1% in the plan.
- A change that copies an existing register in the complement fails the
  equiv check (DR-52), and the drop of a change that opens the grid, east
  or merge gate is not measured (DR-55).
- The macro clock lead at FF lies under the clock report's window of 30 ps;
  the report judges SS, and hold at FF passes in sign-off.
- DR-27: no run tells the bridge guard of DR-12 from its absence. A mutant
  that the prover counted as equivalent (seed 5, draw 0) is not shown
  unreachable by proof; nine older unobservable survivors stand as before.
- The DRC deck runs on the windows that sign-off draws. Scan capture through
  the new logic of ECO-1 was not run.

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
netlist and the compact floorplan check on a bad placement once. The function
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
the drop share included, on every database. `make signoff
SIGNOFF_FLAGS=--record` also records every level. Results go to `build/`.
Releases 1.3.1, 1.3, 1.2 and 1.1 stay buildable from their commits,
77e4e14, 94bcdd0, 8974b16 and 7a120f2. Release 1.3.1 was built again from
77e4e14 beside the release run of 1.4, and `make compare-levels
REFERENCE_BUILD=...` found its six databases equal to those of 1.4; release
1.3 was rebuilt from 94bcdd0 during the work on 1.3.1, and 1.2 and 1.1 were
not rebuilt then.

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
| scripts/ | The project's own checks, the Vt report and the layout picture |
| signoff/ | Sign-off configurations of all eight levels and the locked limits |
| runs/ | Run table, run records and the sign-off record |
| doc/ | Specification, interface, design review, integration notes, Vt mix reports, release notes |
| tests/cases/ | Directed port cases and the bad inputs on which each own check is seen to fail |
