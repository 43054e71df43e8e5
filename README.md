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
the same pins. Both are built on ASAP7 and handed over after leakage
recovery.

| Grade | clk_core at SS | Levels | Handed over |
|---|---|---|---|
| 1.0 GHz, the product | 1,000 ps | pwr_slice, pwr_slice_leak | pwr_slice_leak |
| 1.25 GHz | 800 ps | pwr_slice_fast, pwr_slice_fast_leak | pwr_slice_fast_leak |

<img src="doc/layout.png" alt="Placement of the recovered 1.0 GHz grade: macros, cells by unit and M7 bands" width="480">

The picture is the recovered 1.0 GHz grade; the 1.25 GHz grade is in
[doc/layout_fast.png](doc/layout_fast.png). The specification is
[doc/spec.rst](doc/spec.rst), with the 1.25 GHz grade in section 9.5, the
ports and registers are in [doc/interface.rst](doc/interface.rst), chip
integration of both grades is described in
[doc/integration.rst](doc/integration.rst), and the releases are summarised
in [doc/release.rst](doc/release.rst).

## Targets and results

The requirements' targets are compared with the measured results of the
recovered databases of release 1.2 in the following table. Layout figures
are those of run r22 (runs/r12-fast-grade.rst), recorded in runs/signoff.csv
by its sign-off at commit f76f20b, and bench figures come from the bench
run of the same sign-off.

| Item | Target | 1.0 GHz grade (pwr_slice_leak, r22) | 1.25 GHz grade (pwr_slice_fast_leak, r22) | Source |
|---|---|---|---|---|
| Setup and hold | met at SS and FF, 5% OCV, func and shift | setup +26.5 ps (func, SS), hold +9.0 ps (FF) | setup +4.2 ps (func, SS), hold +8.1 ps (FF) | sign-off slack |
| Clock | 1.0 GHz or 1.25 GHz clk_core, clk_cfg at half | met | met | sign-off slack |
| SLVT | at most 28% of cells | 0.21% | 0.25% | scripts/vt_mix.py |
| RVT after recovery | at least 35% of cells, timing met | 92.30% | 78.55% | scripts/vt_mix.py |
| Leakage at TT | reported before and after | standard cells 45.54 to 9.71 uW | standard cells 45.07 to 15.13 uW | doc/vt_mix_report.rst, doc/vt_mix_report_fast.rst |
| Frame-total latency | at most 10 cycles | 6 cycles | 6 cycles | bench workload run |
| Throughput | 128 nets per cycle | 128 | 128 | bench workload run |
| Static IR drop | 2% per rail with the chip's grid; block share 1.15% at 1.0 GHz current, 0.94% at 1.25 GHz | 0.752% VDD, 0.738% VSS | 0.937% VDD, 0.920% VSS | sign-off ir, make check-drop-share |
| Placed cells | about 48,000 (estimate) | 28,196, 679 of them hold buffers | 29,922, 803 of them hold buffers | runs/runs.rst |
| Outline and pins | fixed at RTL freeze, the same for both grades | 263.952 x 203.040 um (53,593 um2) | the same, every pin in the same place | sign-off goals, DEF pins |
| Routing | M1 to M7, a third of M7 kept free | signals on M2 to M7, no metal in the 1,376-track bands | the same | scripts/check_floorplan.py |
| Power at the workload | none | 83.7 mW (macros at 5 and 2 mW each on top of their views) | 104.4 mW (6.25 and 2.5 mW, workload at 0.8 ns) | sign-off power |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% | 100% and 95% | sign-off mutants |

The macros have typical-only timing views, so every path through them, the
drop, the power and the macro leakage are estimates.

## Status

Release 1.2 is commit 8974b16. It adds the 1.25 GHz grade and signs off
both grades again on one RTL. From a clean clone of that commit, `make
signoff` rebuilt all four levels to GDS, byte for byte as run r22, and gave
SIGNOFF PASS on each of them: pwr_slice and pwr_slice_leak, the 1.0 GHz
grade routed and recovered, and pwr_slice_fast and pwr_slice_fast_leak, the
1.25 GHz grade, in every check with both modes at SS, TT and FF.
`signoff run signoff/pwr_slice_leak.toml --release` and the same for
pwr_slice_fast_leak then gave SIGNOFF PASS with 29 checks each
(runs/release-1.2.rst). Every own check passed on the 1.0 GHz grade. On the
1.25 GHz grade the scan flush failed, because its tracer did not know a clock
inverter that repair had put on two chains, so that `make signoff` ended with
status 2; the tracer was mended in commit 833e473, after which the flush
passed on both fast databases. The commits after the release change only
that tracer, records and documents. Release 1.1 stays buildable from commit
7a120f2.

The RTL changed once for the grade, in three units, with a reason from the
placed paths: the ingress, the frame-total queue and the drain engine
compute their next state from registers, and tog_valid, tog_last, ft_ready
and dr_ready only select ahead of the flops (commits 1316eb3 and 65ce24c).
No cycle is added and the port behaviour is unchanged. It now stands at
65ce24c. Release 1.0 stays buildable from commit 7204eca.

Changes from release 1.1 (r11) to release 1.2 (r22), 1.0 GHz grade, and the
1.25 GHz grade from its first layout (r12) to r22:

| Figure | 1.0 GHz, r11 | 1.0 GHz, r22 | 1.25 GHz, r12 | 1.25 GHz, r22 |
|---|---|---|---|---|
| Placed cells | 28,718 | 28,196 | 28,838 | 29,922 |
| Hold buffers | 749 | 679 | 970 | 803 |
| Standard-cell area | 4,566 um2 | 4,621 um2 | 4,679 um2 | 4,684 um2 |
| Setup, func SS, after recovery | +30.2 ps | +26.5 ps | +4.7 ps | +4.2 ps |
| Hold, FF, after recovery | +10.2 ps | +9.0 ps | +2.3 ps | +8.1 ps |
| RVT after recovery | 91.54% | 92.30% | 70.66% | 78.55% |
| Standard-cell leakage at TT, after recovery | 9.49 uW | 9.71 uW | not run | 15.13 uW |
| Power at the workload | 83.7 mW | 83.7 mW | 104.4 mW | 104.4 mW |
| Macro clock lead, SS / FF | 54.1-58.8 / 21.6-32.7 ps | 57.6-62.0 / 24.3-32.9 ps | 44.6-49.2 ps (tree stage) | 39.1-44.3 / 14.8-23.5 ps |

- GRADE=fast builds the 1.25 GHz grade in its own folders; any make target
  with the suffix -fast does the same (`make leak-fast`). The functional SDC
  takes the clk_core period from the grade and derives clk_cfg from it.
- The ingress, queue and drain state is computed ahead of the port inputs
  (above). Five directed port cases beside the bench (`make
  check-port-edges`, in CI) work each edge and a reset of each domain in
  mid-traffic at 1.0 and 0.8 ns, each with a bad input.
- The west and east pins stand in a fixed order, the same for both grades.
- The 1.25 GHz grade repairs hold once more on its routed database, as an
  ECO stage that places and routes only the new buffers (flow/hold_eco.tcl),
  and keeps its input port nets from repair.
- The recovery keeps the flops that the constraints take as the mean
  register arrival, and may not end more than 0.5 ps under a start below its
  margin.
- The 2% of drop is split once at the 1.25 GHz grade's current (block 0.94%,
  chip's grid 1.06%, or 1.15% and 0.85% at the 1.0 GHz grade's current),
  checked on each database by `make check-drop-share`.

Closed:

- The 1.25 GHz grade at 800 ps, both levels, on the RTL of the 1.0 GHz grade,
  and the 1.0 GHz grade signed off again on the same commit.
- The review findings on the grade's plan (doc/design_review.rst, DR-18 to
  DR-21) and the cases worked on the RTL change (DR-22 to DR-26, DR-28).

Open, each with its figure:

- The read enable of the bin macros from dr_ready is the narrowest window of
  the 1.25 GHz grade: +3.9 ps of setup at SS and +9.4 ps of hold at FF in
  r22, set by the port budgets and the macros' 50 ps setup and hold. The
  1.25 GHz grade keeps +4.2 ps of setup after recovery, and its VDD drop is
  0.937% against a share of 0.94%.
- The macro clock lead at FF lies under the clock report's window of 30 ps
  (14.8 to 23.5 ps in the 1.25 GHz grade, 24.3 to 32.9 ps in the 1.0 GHz
  grade); the report judges SS, and hold at FF passes in sign-off.
- DR-27: no run tells the bridge guard of DR-12 from its absence.
- A mutant that the prover counted as equivalent (seed 5, draw 0) is not
  shown unreachable by proof (runs/bench.rst, section 4); nine older
  unobservable survivors stand as in release 1.1.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them.
  Release 1.0 routed signals on M1 too and may hold V0.M1.AUX.3 markers
  outside its windows.
- Sign-off does not judge the scan chains (the project's scan flush does),
  glitches, or the inside of the macros. Scan capture through the new
  selects was not simulated, and a capture cycle can write one weight row.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the staging assertion on its bad input, the directed register port
reset case and the port cases with their bad inputs, and, for each grade,
the layout through global placement, the equivalence check of the placed
netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan and scan check, with the equivalence check on a bad netlist once.
The function checks of the 1.25 GHz level differ only in the bench's period
and run in its full sign-off. `make signoff` rebuilds both grades from a
clean checkout to GDS, the hold repair and the leakage recovery included,
runs the whole sign-off on all four levels, builds the hand-off views of both
recovered databases, checks the abstracts and the timing models, writes the
Vt mix reports, and runs the project's own checks, the drop share included,
on every database. Results go to `build/`.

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
| flow/ | Floorplan, macro, pin, power grid, M7 band, scan, clock tree, hold repair, leakage recovery and view scripts |
| tools/ | Tool-specific make includes, the synthesis script and the equivalence job |
| scripts/ | The project's own checks, the Vt report and the layout picture |
| signoff/ | Sign-off configurations of all four levels, locked limits and the pending list |
| runs/ | Run table, run records and the sign-off record |
| doc/ | Specification, interface, design review, integration notes, Vt mix reports, release notes |
| tests/cases/ | Directed port cases and the bad inputs on which each own check is seen to fail |
