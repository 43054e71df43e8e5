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

| Grade | clk_core at SS | Levels | Handed over |
|---|---|---|---|
| 1.0 GHz, the product | 1,000 ps | pwr_slice, pwr_slice_leak, pwr_slice_eco1 | pwr_slice_eco1 |
| 1.25 GHz | 800 ps | pwr_slice_fast, pwr_slice_fast_leak, pwr_slice_fast_eco1 | pwr_slice_fast_eco1 |

<img src="doc/layout.png" alt="Placement of the 1.0 GHz grade after ECO-1: macros, cells by unit, spare cells and the spares that ECO-1 uses" width="480">

The picture is the 1.0 GHz grade after ECO-1, with the spare cells in black
and the spares that ECO-1 uses in magenta; the 1.25 GHz grade is in
[doc/layout_fast.png](doc/layout_fast.png). The specification is
[doc/spec.rst](doc/spec.rst), with the 1.25 GHz grade in section 9.5,
revision 2 in section 12 and the spare cells and metal-only changes in
section 13. The ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is described in
[doc/integration.rst](doc/integration.rst), and the releases are summarised
in [doc/release.rst](doc/release.rst).

## Targets and results

The requirements' targets are compared with the measured results of the
handed-over databases of release 1.3.1 in the following table. Layout
figures are those of run r34 (runs/r31-spare-tails.rst), rebuilt byte for
byte by the clean `make signoff` of the release commit 77e4e14 and recorded
there with `--record` (runs/signoff.csv, runs/release-1.3.1.rst); bench
figures come from the bench run of the same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_eco1, r34) | 1.25 GHz grade (pwr_slice_fast_eco1, r34) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on pwr_slice, pwr_slice_leak and pwr_slice_eco1 | SIGNOFF PASS on pwr_slice_fast, pwr_slice_fast_leak and pwr_slice_fast_eco1 | sign-off, release run of 1.3.1 |
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +11.4 ps (func, SS), hold +10.8 ps (FF) | setup +7.8 ps (func, SS), hold +1.3 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | sign-off slack |
| SLVT | at most 28% of cells | 0.29% | 0.10% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 91.52% (also after ECO-1) | 75.72% (also after ECO-1) | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 48.69 to 10.47 uW, 10.45 uW after ECO-1 | standard cells 45.25 to 16.43 uW, 16.42 uW after ECO-1 | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.920% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 29,010: 1,007 hold buffers, 514 spare cells | 30,333: 869 hold buffers, 514 spare cells | cell_count.rpt |
| Spare cells | about 1% of placed cells, ECO-1 twice over beside tog_ingress and cfg_regs | 514 (1.77%), 26 islands beside them; ECO-1 uses 98 | 514 (1.69%), the same; ECO-1 uses 98 | scripts/check_floorplan.py, make eco1-report |
| Metal-only change | only metal changes and spare cells, hold by spares or routing | no cell added, moved or resized; 146 nets routed again; new paths +101.9 ps setup at SS, +24.0 ps hold at FF | the same; 144 nets routed again; new paths +24.9 ps setup at SS, +24.0 ps hold at FF | sign-off frozen, make eco1-report |
| Revision 2 | ID 0x5057_0280, STATUS[7], CONTROL[1] | netlist equal to the patched RTL (sign-off equiv, and the equivalence job with the spare map) | the same | sign-off equiv, make equivalence-eco1, bench test=longframe |
| Outline and pins | fixed at RTL freeze, the same for both grades | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | sign-off goals, sign-off frozen |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | scripts/check_floorplan.py |
| Power at the workload | none | 83.9 mW (macros at 5 and 2 mW each on top of their views) | 104.5 mW (6.25 and 2.5 mW, workload at 0.8 ns) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage on the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | sign-off mutants on the patched RTL |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.3.1 is commit 77e4e14, and the block is signed off. From a clean
clone of that commit beside the locked limits, `make signoff THREADS=14
HALF_THREADS=4 LEVEL_THREADS=2 SIGNOFF_FLAGS=--record` rebuilt all six
levels to GDS, byte for byte as run r34, gave SIGNOFF PASS on every level
and recorded it, built the hand-off views of both ECO databases and ran the
own checks on all six databases; it ended with status 0 in 91 minutes
(runs/release-1.3.1.rst). `signoff run signoff/pwr_slice_eco1.toml
--release` and the same for pwr_slice_fast_eco1 then ran to their end on the
release databases and gave SIGNOFF PASS. CI (`.ci/run`) passed on a clean clone of 8ed64f5 with no
home folder: 17 passed, 0 failed, in 9 min 24 s. The commits after 77e4e14
hold records and documents only.

Changes from release 1.3 (r30) to release 1.3.1 (r34):

- The spare flops close the scan chains, after every function flop, with the
  spares of one group in each chain's tail and every chain at 763 or 764
  flops (flow/scan_stitch.tcl, specification section 13.2). In release 1.3
  the sign-off equiv check left 6 to 11 spare flops undecided on each level:
  each was an unused spare, its gate closed, whose scan output reached the
  scan input of a register of the synthesized netlist. The cause, the
  attempt with mixed tails and the fix are in runs/r31-spare-tails.rst.
- Leakage recovery swaps the read path of cfg_regs down to a read margin of
  105 ps at its answer register (ECO-1's 80 ps plus the session's 25 ps)
  instead of leaving its 3,300 cells alone, and keeps the scan enable tree,
  whose slews its session cannot see (specification section 11.1). RVT rose
  from 80.30% to 91.52% (1.0 GHz) and from 68.32% to 75.72% (1.25 GHz), and
  the leakage at TT after recovery fell from 16.46 to 10.47 uW and from
  21.40 to 16.43 uW.
- The hold repair of the 1.25 GHz routed database takes cells on paths into
  macro pins one flavour slower in two passes, to RVT where setup allows
  (specification section 9.5.3).
- ECO-1 was made again by flow/eco1.tcl on the new recovered databases.
- Gate-level simulation of test=longframe ran in release 1.3 too, in the
  gatesim check of both ECO levels; the records of 1.3 that said otherwise
  were corrected.

Closed:

- SIGNOFF PASS on all six levels from one clean `make signoff` that ended
  with status 0, with the lock compared on every level; the pending list is
  empty.
- The review rows DR-43 to DR-55 (doc/design_review.rst): the undecided
  spares, the read margin, and a metal-only change through a spare flop of
  each group, worked by a reviewer who had no part in the spares.

Open, each with its figure:

- The 1.0 GHz recovered and ECO levels keep +11.4 ps of setup at SS
  (release 1.3: +30.7 ps); the recovery session read +25.9 ps.
- The 1.25 GHz levels keep +1.3 to +1.8 ps of hold at FF on the bin read
  enables. Their read paths start at about 79 ps, under the read margin of
  105 ps (DR-44).
- The spares take 1.77% and 1.69% of the placed cells, against about 1% in
  the plan.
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
the RTL, model and bench that make patches from eco/, the staging assertion
on its bad input, the directed register port reset case and the port cases
with their bad inputs, and, for each grade, the layout through global
placement with the spare cells, the equivalence check of the placed netlist
against the RTL, the early sign-off on the placed DEF, and the floorplan,
spare and scan check, with the equivalence check on a bad netlist once. The
function checks of the 1.25 GHz levels differ only in the bench's period and
run in their full sign-off. `make signoff` rebuilds both grades from a clean
checkout to GDS, the hold repair, the leakage recovery and ECO-1 included,
runs the whole sign-off on all six levels, builds the hand-off views of both
ECO databases, checks the abstracts and the timing models, writes the Vt mix
reports, and runs the project's own checks, the equivalence of the routed,
recovered and ECO netlists, the ECO figures and the drop share included, on
every database. `make signoff SIGNOFF_FLAGS=--record` also records every
level. Results go to `build/`. Releases 1.3, 1.2 and 1.1 stay buildable from
their commits, 94bcdd0, 8974b16 and 7a120f2. Release 1.3 was rebuilt from
94bcdd0 with `make levels` of both grades during the work on 1.3.1, and all
six DEFs came out byte for byte as its release databases; 1.2 and 1.1 were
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
| flow/ | Floorplan, macro, pin, power grid, M7 band, spare cell, scan, clock tree, hold repair, leakage recovery, ECO-1 and view scripts |
| eco/ | Patches of revision 2 (ECO-1) to the RTL, and to the reference model and testbench |
| tools/ | Tool-specific make includes, the synthesis script and the equivalence job |
| scripts/ | The project's own checks, the Vt report and the layout picture |
| signoff/ | Sign-off configurations of all six levels and the locked limits |
| runs/ | Run table, run records and the sign-off record |
| doc/ | Specification, interface, design review, integration notes, Vt mix reports, release notes |
| tests/cases/ | Directed port cases and the bad inputs on which each own check is seen to fail |
