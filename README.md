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
handed-over databases of release 1.5 in the following table. Every figure
comes from the clean `make signoff` of commit aeb1fe3, which recorded every
level with `--record` (runs/signoff.csv, runs/release-1.5.rst). The bench
figures come from the bench runs of the same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_eco1) | 1.25 GHz grade (pwr_slice_fast_eco1) | Compact derivative (pwr_slice_compact_leak) | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on pwr_slice, pwr_slice_leak and pwr_slice_eco1 | SIGNOFF PASS on pwr_slice_fast, pwr_slice_fast_leak and pwr_slice_fast_eco1 | SIGNOFF PASS on pwr_slice_compact and pwr_slice_compact_leak | sign-off, release build of 1.5 and release runs |
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +34.6 ps (func, SS), hold +9.1 ps (FF) | setup +8.3 ps (func, SS), hold +5.3 ps (FF) | setup +24.4 ps (func, SS), hold +9.8 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | met at 1.0 GHz | sign-off slack |
| SLVT | at most 28% of cells | 0.24% | 0.33% | 0.36% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 91.86% (also after ECO-1) | 75.44% (also after ECO-1) | 88.02% | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 48.48 to 10.32 uW, 10.30 uW after ECO-1 | standard cells 46.16 to 16.80 uW, 16.79 uW after ECO-1 | standard cells 46.99 to 11.84 uW | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst, doc/vt_mix_report_compact.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz, 1.01% in the compact tile | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.920% VSS | 0.796% VDD, 0.664% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 28,646: 879 hold buffers, 514 spare cells | 29,235: 876 hold buffers, 514 spare cells | 29,345: 896 hold buffers, 514 spare cells | cell_count.rpt |
| Spare cells | about 1% of placed cells, ECO-1 twice over beside tog_ingress and cfg_regs | 514 (1.79%), 26 islands beside them; ECO-1 uses 98 | 514 (1.76%), the same; ECO-1 uses 98 | 514 (1.75%), the same islands, groups and chain tails | scripts/check_floorplan.py, make eco1-report |
| Metal-only change | only metal changes and spare cells, hold by spares or routing | no cell added, moved or resized; 147 nets routed again; new paths +93.0 ps setup at SS, +23.9 ps hold at FF | the same; 145 nets routed again; new paths +37.2 ps setup at SS, +19.5 ps hold at FF | none: revision 2 is in the netlist | sign-off frozen, make eco1-report |
| Revision 2 | ID 0x5057_0280, STATUS[7], CONTROL[1] | netlist equal to the patched RTL (sign-off equiv, and the equivalence job with the spare map) | the same | placed, routed and recovered netlists equal to the patched RTL (equivalence job), sign-off equiv against its own synthesis | sign-off equiv, make equivalence-eco1, make equivalence-routed-compact, bench test=longframe |
| Outline and pins | fixed at RTL freeze, the same for both grades; the compact tile given by the chip | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | 244.296 x 187.920 um (45,908 um2), pins on the product's edges in its order | sign-off goals, sign-off frozen |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | signals on M2 to M7, bands of 1,276 of 3,817 tracks; global route ends with no gcell edge over its adjusted capacity, routed wire 240,755 um (target 234,950 um, missed) | scripts/check_floorplan.py, global route log |
| Power at the workload | none | 83.9 mW (macros at 5 and 2 mW each on top of their views) | 104.5 mW (6.25 and 2.5 mW, workload at 0.8 ns) | 84.0 mW (as the product) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage on the patched RTL |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | 100% and 95% | sign-off mutants on the patched RTL |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.5 is built from commit aeb1fe3. It mends two faults at the ports,
both at the edge at which a reset acts:

- tog_ready is low from clk_core edge s + 3, the edge at which the core
  reset is first asserted;
- BVALID and RVALID are low from the clk_cfg edge that samples a register
  port reset.

All three grades carry the logic, so every level was built again from RTL.
From a clean clone of aeb1fe3 beside the locked limits, `make signoff
THREADS=12 HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3
SIGNOFF_FLAGS=--record` did the following, in 1 h 8 min 54 s:

- rebuilt all eight levels to GDS;
- gave SIGNOFF PASS on every level and recorded it;
- built the hand-off views of both ECO databases and of
  pwr_slice_compact_leak;
- ran every own check on all eight databases, and ended with status
  0.

`signoff run signoff/LEVEL.toml --release` then gave SIGNOFF PASS (30
passed, record 19 of 19) on all three handed-over levels, pwr_slice_eco1,
pwr_slice_fast_eco1 and pwr_slice_compact_leak, on the release databases. The runs are in runs/release-1.5.rst. The commits
after aeb1fe3 hold only records and documents. CI (`.ci/run`) passed on a
clean clone of 001674a, the commit with this build's records and documents,
with no home folder: 26 passed, 0 failed, in 5 min 57 s.

Changes from release 1.4.1 to release 1.5 (runs/release-1.5.rst):

- The ports at the reset edges (rtl/reset_pipe.sv, rtl/tog_ingress.sv,
  rtl/cfg_axi.sv). The reset pipeline gives rst_next, its second stage,
  and tog_ready is cleared by it as well as by rst. BVALID and RVALID are
  their flops gated with the sampled rst_cfg_n, as the READYs are. Two new
  port cases, core_reset_edge (at LANES 96, 112 and 128) and
  cfg_reset_edge, have bad inputs ready_through_reset_edge and
  ungated_response_valid. On the RTL of release 1.4.1 both end in CASE
  FAIL.
- Leakage recovery: while the read path is under its margin, its rounds
  also return the cells on the answer register's clock nets. At 1.25 GHz,
  swapped flops on that leaf had moved the capture edge 0.7 ps and stopped
  the build.
- Every input port keeps a buffer:
  - Both product grades keep their input port nets from the repair after
    the clock tree. At 1.0 GHz it had folded four tog_group buffers into
    logic.
  - The 1.25 GHz hold repair on the routed layout gives the two inputs
    that the placement's port buffering passed over a buffer beside their
    pin.
- Scan stitching moves a chain head that the global placement left more
  than 30 um from its scan input beside the pin.
- ECO-1's frozen exceptions list the spares that it takes on the new
  layouts.
- The interface specification now gives:
  - the write-before-read rule of the register port;
  - the READY timing after each reset;
  - the late SLVERR of an access that a core reset meets;
  - DRAIN_ACTIVE and the back-to-back drain timing;
  - the BVALID edge of a COMMIT, and that the entries of a drain follow
    one per cycle while dr_ready is high.

  The integration notes and the specification follow the new reset
  timing.

Closed:

- The two reset-edge faults.
  - tog_ready is low in every cycle in which rst is asserted, at LANES 96,
    112 and 128. No word is accepted at the edge at which the core resets.
  - BVALID and RVALID are low from the edge that samples rst_cfg_n, so no
    response handshake follows a reset.
  - The rule of section 7 of the interface specification holds at the
    ingress with no exception.
  - Each fault has a port case that fails on the RTL of release 1.4.1,
    and every port case passes at both periods.
- SIGNOFF PASS on all eight levels of the new layouts, from one clean
  `make signoff` that records every level. The `--release` runs of all
  three handed-over levels passed (record 19 of 19).
- The interface rules that were missing or false:
  - the long-frame clear after a read of 1 (6.14);
  - the weight rows after shift mode (7.3);
  - dr_last and dr_data after a core reset (3.3);
  - the trace DMA reset (Integration Notes, section 4);
  - the write-before-read rule and the gated response valids (5);
  - the BVALID edge of a COMMIT (table 5.2);
  - DRAIN_ACTIVE and the drain that waits (STATUS table, 6.5);
  - entries one per cycle (3.3);
  - READY and SLVERR after each reset (7, 7.1, 7.2, table 7.4).
- Every input port of every database has a buffer or pad (sign-off
  electrical, port_buffers).
- Every scan chain head stands within 30 um of its scan input on all
  three grades (floorplan check).

Open, each with its figure:

- The compact's routed wire is 240,755 um against the target of 234,950
  um (release 1.4), 2.47% over (release 1.4.1: 235,946 um). The compact's
  layout is new with the mended RTL, and no trial was made against the
  miss.
- The compact's placed instance loop keeps +86.1 ps of slack, against
  the target of +114.4 ps from r36 (release 1.4.1: +106.9 ps). The loop
  lies in the east strip, outside the guide (runs/r41-south-strip.rst).
  The placed read path is +173.1 ps.
- The recovery session reads the router's own extraction of the routed
  layout, while sign-off extracts again with its own rules.
  - That setting is the only source of the session's optimism: up to
    25.9 ps on the paths of one toggle register in the product's database
    of release 1.4, against the margin of 25 ps (run r40).
  - The recovered 1.0 GHz levels keep +34.6 ps of setup at SS in
    sign-off.
- The compact's read path after recovery is 105.3 ps by the session's
  timer, just over the margin of 105 ps.
- The 1.25 GHz levels:
  - they keep +8.3 ps of setup at SS after ECO-1;
  - their read paths start at 46.1 ps, under the read margin of 105 ps
    (DR-44; 59.5 ps in release 1.4.1);
  - their VDD drop is 0.937% against the 0.94% share.
- The spares take 1.79% (1.0 GHz), 1.76% (1.25 GHz) and 1.75% (compact)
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
Releases 1.4.1, 1.4, 1.3.1, 1.3, 1.2 and 1.1 stay buildable from their
commits, 1546278, 4d93fed, 77e4e14, 94bcdd0, 8974b16 and 7a120f2; 1.4.1 was
not rebuilt for release 1.5. The build of release 1.4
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
