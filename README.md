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
handed-over databases of release 1.4.1 in the following table. Every figure
comes from the clean `make signoff` of the release commit 1546278, which
recorded every level with `--record` (runs/signoff.csv,
runs/release-1.4.1.rst). Its compact layout is that of run r54
(runs/release-1.4.1.rst, section 2), rebuilt byte for byte, and the
product's layouts are those of release 1.4 with the power grid of release
1.4.1. The
bench figures come from the bench runs of the same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_eco1) | 1.25 GHz grade (pwr_slice_fast_eco1) | Compact derivative (pwr_slice_compact_leak, r54) | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on pwr_slice, pwr_slice_leak and pwr_slice_eco1 | SIGNOFF PASS on pwr_slice_fast, pwr_slice_fast_leak and pwr_slice_fast_eco1 | SIGNOFF PASS on pwr_slice_compact and pwr_slice_compact_leak | sign-off, release build of 1.4.1 and release run |
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +18.1 ps (func, SS), hold +9.5 ps (FF) | setup +6.3 ps (func, SS), hold +5.5 ps (FF) | setup +26.6 ps (func, SS), hold +10.4 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | met at 1.0 GHz | sign-off slack |
| SLVT | at most 28% of cells | 0.21% | 0.44% | 0.15% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 90.19% (also after ECO-1) | 75.15% (also after ECO-1) | 91.14% | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 47.54 to 10.70 uW, 10.68 uW after ECO-1 | standard cells 46.45 to 17.07 uW, 17.05 uW after ECO-1 | standard cells 47.37 to 10.27 uW | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst, doc/vt_mix_report_compact.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz, 1.01% in the compact tile | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.919% VSS | 0.796% VDD, 0.664% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 28,736: 780 hold buffers, 514 spare cells | 30,428: 1,058 hold buffers, 514 spare cells | 29,362: 1,195 hold buffers, 514 spare cells | cell_count.rpt |
| Spare cells | about 1% of placed cells, ECO-1 twice over beside tog_ingress and cfg_regs | 514 (1.79%), 26 islands beside them; ECO-1 uses 98 | 514 (1.69%), the same; ECO-1 uses 98 | 514 (1.75%), the same islands, groups and chain tails | scripts/check_floorplan.py, make eco1-report |
| Metal-only change | only metal changes and spare cells, hold by spares or routing | no cell added, moved or resized; 145 nets routed again; new paths +69.7 ps setup at SS, +24.4 ps hold at FF | the same; 144 nets routed again; new paths +23.4 ps setup at SS, +23.5 ps hold at FF | none: revision 2 is in the netlist | sign-off frozen, make eco1-report |
| Revision 2 | ID 0x5057_0280, STATUS[7], CONTROL[1] | netlist equal to the patched RTL (sign-off equiv, and the equivalence job with the spare map) | the same | placed, routed and recovered netlists equal to the patched RTL (equivalence job), sign-off equiv against its own synthesis | sign-off equiv, make equivalence-eco1, make equivalence-routed-compact, bench test=longframe |
| Outline and pins | fixed at RTL freeze, the same for both grades; the compact tile given by the chip | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | 244.296 x 187.920 um (45,908 um2), pins on the product's edges in its order | sign-off goals, sign-off frozen |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | signals on M2 to M7, bands of 1,276 of 3,817 tracks; global route ends with no gcell edge over its adjusted capacity, routed wire 235,946 um (target 234,950 um, missed) | scripts/check_floorplan.py, global route log |
| Power at the workload | none | 83.9 mW (macros at 5 and 2 mW each on top of their views) | 104.6 mW (6.25 and 2.5 mW, workload at 0.8 ns) | 83.8 mW (as the product) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage on the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | 100% and 95% | sign-off mutants on the patched RTL |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.4.1 is commit 1546278. It places the compact's global placement
away from the east part of its south strip, places the core grid's M5 pairs
of every grade clear of the macro halos and the core edges, keeps the
compact's macro clocks in the clock report's window, and measures the
recovery session's timer against sign-off's. From a clean clone of that
commit beside the locked limits, `make signoff THREADS=12 HALF_THREADS=4
SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record` rebuilt all eight
levels to GDS, gave SIGNOFF PASS on every level and recorded it, built the
hand-off views of both ECO databases and of pwr_slice_compact_leak, ran
every own check on all eight databases, and ended with status 0 in 2 h 26
min. `signoff run signoff/pwr_slice_compact_leak.toml --release` then
ran to its end and gave SIGNOFF PASS (30 passed, record 19 of 19, 24 min
32 s) on the release databases (runs/release-1.4.1.rst). An
earlier clean build, of 05f075f, had ended with status 2 on the compact's
clock report; the six product databases of both builds are equal byte for
byte. The product's grid moved, so its six databases are not those of
release 1.4; its figures before and after are compared in
runs/release-1.4.1.rst. The commits after 1546278 hold records, documents,
two probe scripts, and a port mend that is backed out again (see Open). CI (`.ci/run`) passed on a clean clone of f59f927,
the commit with this build's records and documents, with no home folder:
26 passed, 0 failed, in 12 min 40 s.

Changes from release 1.4 to release 1.4.1 (runs r40 to r54,
runs/r40-timer-correlation.rst, runs/r41-south-strip.rst,
runs/release-1.4.1.rst):

- The compact's global placement runs with a partial blockage at 30% over
  its south strip from the halo of the second weight column to the east
  strip (flow/south_strip.tcl), removed before the spare islands are fixed.
  inst_map and cfg_regs stay together in the south-west corner, the west
  strip and the foot of the first channel, since every map bit loads both
  the lookup and the register file's read mux (run r41). The global route
  of the routed layout ends with no edge over capacity (release 1.4: three
  edges).
- The core grid takes its M5 offset by query, so that every M5 pair stands
  clear of the macro halos and inside the core: 0.108 um in the compact,
  0.156 um in the product, whose last pair had lost its VDD strap past the
  east core edge. The floorplan check holds every grade to the rule that an
  M5 pair over a row segment keeps both straps, and the compact to its south
  strip guide, each with a bad input. The compact's VDD drop fell from
  0.902% to 0.796% of its 1.01% share.
- The clock tree step keeps each macro delay buffer that brings the macro
  lead nearer 50 ps, and its register delay buffers leave the macro tree's
  head on the port's net (flow/clock_tree_post.tcl). The compact takes two
  macro delay buffers, and its macro clock pins lead the registers by 42.9
  to 48.5 ps at SS (window 30 to 70 ps). The product grades take none, and
  their trees are unchanged.
- Leakage recovery returns the cells that load a failing path's nets, and a
  last round restores the read margin of 105 ps; it failed at 104.7 ps in
  run r52 without it.
- `make timer-correlation` compares the recovery session's setup at SS with
  sign-off's by path and splits each difference into extraction, libraries
  and timer (run r40). `make place-report` gives the read path, and `make
  place-nets` the wire length by unit.

Closed:

- SIGNOFF PASS on all eight levels from one clean `make signoff` that ends
  with status 0, every own check passing and every record written, and the
  compact's `--release` run (SIGNOFF PASS, 30 passed, record 19 of 19).
- The compact's global route ends with no gcell edge over its adjusted
  capacity (tightest area 94% at (85.5, 99.2) um).
- Every M5 pair of the core grid keeps both straps on all three grades.
- The compact's clock report: macro lead 42.9 to 48.5 ps at SS on the
  routed database, 42.6 to 48.2 ps on the recovered one (the 05f075f build:
  69.2 to 74.2 ps). The row is gone from signoff/pending, which is empty.
- The recovery session's timer measured against sign-off on both recovered
  databases of release 1.4 (run r40).
- Where the compact's hold buffers stand: 1,195 against 942 in release
  1.4, of which 125 more at scan inputs (56 of them in inst_map) and 124
  more at other logic (63 of them in tog_ingress), read by
  `scripts/hold_buffers_by_unit.tcl` (runs/release-1.4.1.rst, section 6).
- Review rows DR-59 to DR-62 (doc/design_review.rst).

Open, each with its figure:

- The compact's routed wire is 235,946 um against the target of 234,950 um
  (release 1.4), 0.42% over. The placement of the 05f075f build routed
  234,814 um, but with the macro clock lead out of its window. With the
  macros clocked about 25 ps later, the timing repair after the clock tree
  found no setup violation, removed and inserted fewer buffers (170 and 29
  against 346 and 193), and added 14 more hold buffers, and the routed hold
  repair 24 more: synthesis's named nets grew by 4,017 um and the buffer
  nets shrank by 3,149 um (`scripts/def_wire_compare.py`). The layouts with
  the guide since r52 (r51, r53, r54) routed 235,552, 236,008 and 235,946
  um; no further trial was made against the miss, and the fallback of a
  placement density of 0.5 (r39) routed 247,020 um.
- The recovery session reads the router's own extraction of the routed
  layout, while sign-off extracts again with its own rules. That setting
  differs from sign-off's and is the only source of the session's optimism:
  up to 25.9 ps on the paths of one toggle register in the product's
  database of release 1.4, against the margin of 25 ps (run r40). The
  recovered 1.0 GHz levels keep +18.1 ps of setup at SS in sign-off.
- The compact's placed instance loop keeps +106.9 ps of slack against r36's
  +114.4 ps, a target that every guide taken to layout missed (best +111.5
  ps, r51). The loop lies in the east strip, outside the guide; its placed
  slack follows the flavours that the placer's timing-driven repair picks
  (runs/r41-south-strip.rst). The placed read path gained, +121.4 against
  +54.8 ps.
- The compact's read path after recovery is 105.1 ps by the session's
  timer, just over the margin of 105 ps (05f075f build: 113.5 ps).
- The 1.25 GHz levels keep +6.3 ps of setup at SS after ECO-1, and their
  read paths start at 59.5 ps, under the read margin of 105 ps (DR-44; 78.5
  ps in release 1.4). Their VDD drop is 0.937% against the 0.94% share.
- The spares take 1.79% (1.0 GHz), 1.69% (1.25 GHz) and 1.75% (compact) of
  the placed cells, against about 1% in the plan.
- A change that copies an existing register in the complement fails the
  equiv check (DR-52), and the drop of a change that opens the grid, east
  or merge gate is not measured (DR-55).
- The product's macro clock lead at FF lies under the clock report's window
  of 30 ps; the report judges SS, and hold at FF passes in sign-off. The
  compact's lead at FF was not read.
- DR-27: no run tells the bridge guard of DR-12 from its absence. A mutant
  that the prover counted as equivalent (seed 5, draw 0) is not shown
  unreachable by proof; nine older unobservable survivors stand as before.
- The DRC deck runs on the windows that sign-off draws. Scan capture through
  the new logic of ECO-1 was not run.
- Two reset-edge faults at the ports stand in the RTL of release 1.4.1.
  tog_ready is cleared by the core reset alone, so it is still high in the
  cycle in which the reset is first asserted in the core (clk_core edge
  s + 3) and a word offered then is taken and dropped. BVALID and RVALID
  stay high in the clk_cfg cycle that starts at the edge sampling a register
  port reset. The mend (commit 3cfb514: tog_ready also cleared from the
  reset pipeline's second stage, both response valids gated with the
  sampled port reset) passed the locked bench, but the port cases that
  predict the new timing and the rebuild and sign-off of all eight levels
  were not run, so it is backed out (ac7af01) and every figure above is
  still that of 1546278.
- The pwr_slice Interface Specification still lacks the rules of a write
  pending before a read (section 5), the READY timing after each reset
  (sections 7, 7.1, 7.2 and 7.4), the late SLVERR of an access that a core
  reset meets, DRAIN_ACTIVE and the back-to-back drain timing, and the
  BVALID edge of a COMMIT (table 5.2).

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
Releases 1.4, 1.3.1, 1.3, 1.2 and 1.1 stay buildable from their commits,
4d93fed, 77e4e14, 94bcdd0, 8974b16 and 7a120f2. The build of release 1.4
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
| runs/ | Run table, run records and the sign-off record |
| doc/ | Specification, interface, design review, integration notes, Vt mix reports, release notes |
| tests/cases/ | Directed port cases and the bad inputs on which each own check is seen to fail |
