=====================
pwr_slice Releases
=====================

1 Release 1.5.1
===============

1.1 Release
-----------

Release 1.5.1 keeps the RTL of release 1.5 and restores the figures that
the layouts of release 1.5 had lost against release 1.4.1, since no step
of the flow held them and no check failed on them. The 1.25 GHz grade's
repairs after the clock tree and after the global route now aim at the
read margin on the paths into the answer register. The compact's synthesis
aims 50 ps past the period at its instance loop, its merge tree's carry
chains and its register read. Leakage recovery holds slews 10% under the
limit. The 1.0 GHz layout is the same as in release 1.5 byte for byte up
to recovery. The handed-over databases stay
pwr_slice_eco1, pwr_slice_fast_eco1 and pwr_slice_compact_leak.

The release is built from commit 758d013. From a clean checkout of that
commit, beside the locked limits, ``make signoff THREADS=12 HALF_THREADS=4
SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` rebuilt all eight
levels to GDS, gave SIGNOFF PASS on each and recorded it, built the hand-off
views and ran the own checks on all eight databases in 1 h 5 min. Every
own check passed but ``check-placement``, on the compact's half-perimeter
wire, 0.55% over release 1.4.1's. That wire is a listed miss
(runs/listed_misses.csv): from commit 3a44bd6, which keeps the layout files
of 758d013, ``check-placement`` reports it with its figure and passes, and
``make signoff`` ends with status 0, with sign-off figures equal to the
records of 758d013 (run r63). The release runs of pwr_slice_eco1,
pwr_slice_fast_eco1 and pwr_slice_compact_leak (``signoff run ...
--release``) passed on their databases (30 passed, record 19 of 19). The
causes, the trials and the figures are given in runs/release-1.5.1.rst.

1.2 Changes
-----------

The changes from release 1.5 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
Synthesis reads a grade's aims file         tools/synth.tcl, tools/flow.mk, Makefile (SYNTH_AIM_SDC)
Compact: path margins of 50 ps at the bin   constraints/pwr_slice_compact_synth.sdc, specification
macros' write data, the merge tree's group  section 14.3
sums and the answer register
1.25 GHz: repairs after the tree and the    flow/clock_tree_post.tcl, flow/global_route_post.tcl,
global route aim at the read margin         flow/config.mk, specification section 9.5.7
Recovery holds slews at 288 ps              flow/leakage_recovery.tcl, specification section 11.1
Held figures: the compact's placement and   scripts/check_held_figures.py, Makefile (check-placement,
the read path at the start of recovery      check-read-start), tests/cases
==========================================  ==========================================================

1.3 Open items
--------------

- The compact's placed half-perimeter wire is 212,768 µm against release
  1.4.1's 211,595 µm, a listed miss that ``check-placement-compact``
  reports with its figure.
- The compact's routed wire, 235,695 µm, is 0.32% over release 1.4's
  234,950 µm, and its placed instance loop keeps +112.5 ps against +114.4
  ps.
- Some figures of release 1.5 moved the wrong way, each still met: at
  1.25 GHz, hold +5.2 ps after ECO-1 (+5.3), SLVT 0.58% (0.33%) and
  leakage 17.13 µW (16.80); at 1.0 GHz, RVT 91.83% (91.86%); the compact's
  spares 1.77% (1.75%).
- The other open items of release 1.5 stand.

2 Release 1.5
=============

2.1 Release
-----------

Release 1.5 mends two faults at the ports, both at the edge at which a
reset acts. tog_ready was still high in clk_core cycle s + 3, in which the
core reset is first asserted, so a word offered then was taken and dropped.
BVALID and RVALID stayed high in the clk_cfg cycle that starts at the edge
sampling a register port reset. All three grades carry the logic, so every
level is a new run from RTL. The handed-over databases stay pwr_slice_eco1,
pwr_slice_fast_eco1 and pwr_slice_compact_leak.

The release is built from commit aeb1fe3. From a clean checkout of that
commit, beside the locked limits, ``make signoff THREADS=12 HALF_THREADS=4
SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` rebuilt all eight
levels to GDS, gave SIGNOFF PASS on each and recorded it, built the hand-off
views of both ECO databases and of pwr_slice_compact_leak, ran the own
checks on all eight databases, and ended with status 0 in 1 h 9 min. The
release runs of pwr_slice_eco1, pwr_slice_fast_eco1 and
pwr_slice_compact_leak (``signoff run ... --release``) passed on their
databases (30 passed, record 19 of 19). The
figures and the three earlier clean builds, which did not give the
release, are given in runs/release-1.5.rst.

2.2 Changes
-----------

The changes from release 1.4.1 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
tog_ready cleared from the second stage     rtl/reset_pipe.sv, rtl/tog_ingress.sv, rtl/pwr_slice.sv,
of the core reset pipeline                  interface specification 6.6 and 7.4
BVALID and RVALID gated with the sampled    rtl/cfg_axi.sv, interface specification 5, 7 and 7.2
rst_cfg_n
Port cases of both reset edges, with bad    tests/cases/core_reset_edge.sv, tests/cases/cfg_reset_edge.sv,
inputs                                      tests/cases/port_harness.svh, tools/checks.mk
Recovery returns the answer register's      flow/leakage_recovery.tcl
clock net loads under the read margin
Input port nets kept from repair on both    flow/config.mk, flow/hold_eco.tcl
product grades; an unbuffered input gets
a buffer in the 1.25 GHz hold repair
Chain heads moved beside their scan input   flow/scan_stitch.tcl
beyond 30 µm
ECO-1 frozen exceptions of the new spares   signoff/pwr_slice_eco1.toml, signoff/pwr_slice_fast_eco1.toml
Interface rules of the register port, the   doc/interface.rst, doc/integration.rst, doc/spec.rst
drain stream and the resets
==========================================  ==========================================================

2.3 Open items
--------------

- The compact's routed wire, 240,755 µm, is 2.47% over
  release 1.4's 234,950 µm, and its placed instance loop keeps +86.1 ps
  against +114.4 ps.
- The 1.25 GHz read paths start at 46.1 ps, under the read margin of
  105 ps.
- The open items of release 1.4.1 that concern neither the compact's wire
  nor its instance loop stand.

3 Release 1.4.1
===============

3.1 Release
-----------

Release 1.4.1 cleans up the compact derivative and keeps its tile, its RTL
and the product's RTL. The compact's global placement runs with a partial
blockage over the east part of its south strip, so that inst_map and
cfg_regs stay together in the south-west corner and the west strip, and the
global route of the routed layout ends with no edge over capacity. The core
grid of every grade places its M5 pairs clear of the macro halos and inside
the core, so that no pair loses a strap, which moves the product's grid by
0.144 µm (pwr_slice Specification, sections 8 and 14.6). The recovery
session's timer was measured against sign-off's (run r40). The handed-over
databases stay pwr_slice_eco1, pwr_slice_fast_eco1 and
pwr_slice_compact_leak.

The release is commit 1546278. From a clean checkout of that commit, beside
the locked limits, ``make signoff THREADS=12 HALF_THREADS=4 SIGNOFF_JOBS=4
LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` rebuilt all eight levels to GDS,
gave SIGNOFF PASS on each and recorded it, built the hand-off views, ran
the own checks on all eight databases, and ended with status 0 in 2 h 26
min. The release run of pwr_slice_compact_leak (``signoff run ...
--release``) ran to its end and passed (30
passed, record 19 of 19) on its databases. An earlier clean build, of
05f075f, had ended with status 2, because the compact's macro clock pins
led the register tree by 69.2 to 74.2 ps at SS, over the clock report's
window of 30 to 70 ps; the clock tree step was corrected in 06d2920 and
1546278. The product's databases are those of that earlier build byte for
byte, and differ from those of release 1.4; their figures before and after
are compared in runs/release-1.4.1.rst.

3.2 Changes
-----------

The changes from release 1.4 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
M5 pairs placed by query clear of the       flow/pdn.tcl, specification section 8
macro halos and inside the core
Partial blockage over the compact's south   flow/south_strip.tcl, flow/config.mk, flow/scan_stitch.tcl,
strip during global placement               specification section 14.6
Floorplan check: M5 pairs on every grade,   scripts/check_floorplan.py, tests/cases/crowded_south_strip.sed,
south strip guide on the compact            tests/cases/dropped_channel_vdd_strap.sed
Recovery returns side loads of failing      flow/leakage_recovery.tcl
paths and restores the read margin
Read path in the placement report, wire     flow/placement_report.tcl, scripts/net_classes.tcl
by unit (``make place-nets``)
Timer correlation (``make                   scripts/timer_correlation.tcl, scripts/timer_correlation.py,
timer-correlation``)                        runs/r40-timer-correlation.rst
ECO-1 frozen exceptions of the new spares   signoff/pwr_slice_eco1.toml, signoff/pwr_slice_fast_eco1.toml
Macro delay buffers kept while they bring   flow/clock_tree_post.tcl, specification section 9.2
the lead nearer 50 ps; register delay
buffers leave the macro tree's head
==========================================  ==========================================================

The compact of release 1.4 against that of release 1.4.1 is given in the
following table (runs r38 and r54).

=====================================  ===================  ===================
Figure                                 Release 1.4          Release 1.4.1
=====================================  ===================  ===================
Global route, edges over capacity      3                    0
Routed wire length                     234,950 µm           235,946 µm
Setup at SS, routed / recovered        +150.8 / +34.0 ps    +110.9 / +26.6 ps
Hold at FF, routed / recovered         +8.3 / +9.2 ps       +9.8 / +10.4 ps
RVT after recovery                     91.28 %              91.14 %
TT leakage after recovery              10.78 µW             10.27 µW
VDD / VSS drop, handed over            0.902 / 0.663 %      0.796 / 0.664 %
Macro clock lead at SS                 50.6 to 59.4 ps      42.9 to 48.5 ps
=====================================  ===================  ===================

3.3 Open items
--------------

- The compact's routed wire, 235,946 µm, is 0.42% over release 1.4's
  234,950 µm. The placement of the 05f075f build met it (234,814 µm); with
  the macros clocked about 25 ps later, the timing repair after the clock
  tree buffered fewer long nets (runs/release-1.4.1.rst, section 6).
- The recovery session reads the router's own extraction, a setting that
  differs from sign-off's, and is optimistic by up to 25.9 ps on the paths
  of one toggle register (run r40).
- The compact's placed instance loop keeps +106.9 ps against r36's +114.4
  ps; it lies outside the guide.
- The open items of release 1.4 that concern neither the south strip nor
  the grid stand.

4 Release 1.4
=============

4.1 Release
-----------

Release 1.4 adds the compact derivative of the slice, revision 2 in a tile
of 244.296 × 187.920 µm at 1.0 GHz, for the next chip, and keeps the six
levels of release 1.3.1 as they were. The derivative has two levels,
pwr_slice_compact and pwr_slice_compact_leak, and the recovered one is
handed over (pwr_slice Specification, section 14; Integration Notes,
section 12). The handed-over databases of the product stay pwr_slice_eco1
(1.0 GHz) and pwr_slice_fast_eco1 (1.25 GHz).

The release is commit 4d93fed. From a clean checkout of that commit, beside
the locked limits, ``make signoff THREADS=12 HALF_THREADS=4 SIGNOFF_JOBS=4
LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` rebuilt all eight levels to GDS,
gave SIGNOFF PASS on each and recorded it, built the hand-off views of both
ECO databases and of pwr_slice_compact_leak, and ran the own checks on all
eight databases. It ended with status 0. The release run of
pwr_slice_compact_leak (``signoff run ... --release``) passed on its
databases. The six product databases came out byte for byte as those of
release 1.3.1, and the compact ones gave the sign-off figures, Vt mix
report and layout picture of run r38. The figures are
given in runs/release-1.4.rst.

After the release commit, CI was changed to run the steps of the two grades
and the compact derivative as three groups side by side (commit 6b87796):
run one step after another, it took 22 min 18 s on an idle machine, over
the 20 minutes allowed, and in groups 10 min 43 s.

4.2 Changes
-----------

The changes from release 1.3.1 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
Compact derivative (GRADE=compact) from     Makefile, flow/config.mk, signoff/pwr_slice_compact*.toml,
the patched sources, given tile, array 57   specification section 14
sites west of centre
Floorplan stops without rows beside the     flow/floorplan.tcl, flow/macros.tcl
bin macros, strips reported
Recovery returns drivers of nets that       flow/leakage_recovery.tcl
break a slew limit after a later step
Floorplan, utilization and drop share       scripts/check_floorplan.py, scripts/utilization.py,
checks by grade, with a bad compact input   scripts/drop_share.py, tests/cases/dropped_bin_rows.sed
Placement report before the clock tree      flow/placement_report.tcl (``make place-report``)
Product databases against a release build   scripts/gds_digest.py (``make compare-levels``)
``make signoff`` with three grades, at      Makefile
most four sign-off runs at once
==========================================  ==========================================================

The compact derivative against the product is given in the following table
(runs r34 and r38).

===============================  ===================  ===================
Figure                           Product, 1.0 GHz     Compact, 1.0 GHz
===============================  ===================  ===================
Die                              263.952 × 203.040    244.296 × 187.920
Starting utilization             51.9 %               60.8 %
Routed wire length               228,415 µm           234,950 µm
Setup at SS, routed / recovered  +114.3 / +11.4 ps    +150.8 / +34.0 ps
Hold at FF, routed / recovered   +5.1 / +10.8 ps      +8.3 / +9.2 ps
RVT after recovery               91.52 %              91.28 %
TT leakage after recovery        10.47 µW             10.78 µW
VDD / VSS drop, handed over      0.752 / 0.738 %      0.902 / 0.663 %
Drop share                       1.15 %               1.01 %
===============================  ===================  ===================

4.3 Open items
--------------

- The compact's drop on VDD is 0.902% against its share of 1.01%, and on
  VSS 0.663%. The worst VDD node is a macro clock buffer at the east end of
  the first channel's rows, where the core grid lacks the VDD strap of its
  last M5 pair (runs/release-1.4.rst, section 5).
- The compact's global route ends with three gcell edges one track over
  their adjusted capacity, with free tracks, in the south strip; detailed
  routing is clean (runs/release-1.4.rst, section 6). A trial at a
  placement density of 0.5 (run r39) removed them, at 5.1% more wire.
- The compact's wire is 2.9% longer than the product's, because inst_map and
  cfg_regs lie in the 13.3 µm south strip across the core.
- The open items of release 1.3.1 stand.

5 Release 1.3.1
===============

5.1 Release
-----------

Release 1.3.1 hands over the same function as release 1.3, revision 2 of the
slice made from spare cells as the metal-only change ECO-1 on the recovered
database of each grade, and is signed off: the sign-off command gives
SIGNOFF PASS on all six levels. The spare flops now close the scan chains,
one spare group in each chain's tail, so that the sign-off equivalence check
decides every spare flop, and the leakage recovery swaps the register file's
read path down to a read margin instead of leaving it whole. The handed-over
databases are pwr_slice_eco1 (1.0 GHz) and pwr_slice_fast_eco1 (1.25 GHz).

The release is commit 77e4e14. From a clean checkout of that commit, beside
the locked limits, ``make signoff THREADS=14 HALF_THREADS=4 LEVEL_THREADS=2
SIGNOFF_FLAGS=--record`` rebuilt all six levels to GDS, byte for byte as the
databases of run r34 (runs/r31-spare-tails.rst), gave SIGNOFF PASS on each
and recorded it, built the hand-off views of both ECO databases and ran the
own checks on all six databases. It ended with status 0 after 91 minutes.
The release runs of the two ECO levels (``signoff run ... --release``),
run after the clean build on its databases, passed to their end. The figures are given in runs/release-1.3.1.rst.

5.2 Changes
-----------

The changes from release 1.3 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
Spare flops close the scan chains, one      flow/scan_stitch.tcl, specification section 13.2
spare group in each chain's tail, chains
of equal length
Recovery swaps the read path of cfg_regs    flow/leakage_recovery.tcl, specification section 11.1
down to a read margin of 105 ps, and
keeps the scan enable tree
Hold repair of the 1.25 GHz routed          flow/hold_eco.tcl, flow/config.mk, specification
database takes cells on paths into macro    section 9.5.3
pins one flavour slower in two passes,
to RVT
ECO-1 made again on the new recovered       flow/eco1.tcl (unchanged), signoff/pwr_slice_fast_eco1.toml
databases, frozen exceptions from its
used list
The pending list is empty                   signoff/
==========================================  ==========================================================

The main figures against release 1.3 are given in the following table.

========================  ===================  ===================  ===================  ===================
Figure                    1.0 GHz, 1.3         1.0 GHz, 1.3.1       1.25 GHz, 1.3        1.25 GHz, 1.3.1
========================  ===================  ===================  ===================  ===================
Verdict, every level      SIGNOFF OPEN         SIGNOFF PASS         SIGNOFF OPEN         SIGNOFF PASS
ECO setup at SS, ps       +30.7                +11.4                +0.6                 +7.8
ECO hold at FF, ps        +9.6                 +10.8                +5.2                 +1.3
RVT after recovery        80.30 %              91.52 %              68.32 %              75.72 %
TT leakage after          16.46 uW             10.47 uW             21.40 uW             16.43 uW
recovery, cells
VDD drop of the ECO       0.752 %              0.752 %              0.937 %              0.937 %
level
Placed cells, spares      28,778, 514          29,010, 514          30,335, 514          30,333, 514
========================  ===================  ===================  ===================  ===================

5.3 Open items
--------------

- The 1.0 GHz recovered and ECO levels keep +11.4 ps of setup at SS, against
  +30.7 ps in release 1.3. The recovery session read +25.9 ps there, 14.5 ps
  better than sign-off, more than the 12 ps seen before.
- The 1.25 GHz levels keep +1.3 to +1.8 ps of hold at FF on the bin read
  enables, and their read paths into the answer register start at about
  79 ps, under the read margin of 105 ps, so a read change there has about
  55 ps.
- The spares take 1.77% and 1.69% of the placed cells, against about 1% in
  the plan.
- Scan capture through the new logic of ECO-1 was not run. The metal-only
  changes of the review of the spare structure were not routed.
- The open items of release 1.2 on the macro clock lead at FF, DR-27, the
  mutant counted equivalent without a proof and the DRC windows stand.

6 Release 1.3
=============

6.1 Release
-----------

Release 1.3 puts spare cell islands into the base of both speed grades and
hands over revision 2 of the slice, the long-frame flag (pwr_slice
Specification, section 12), made from those spares as the metal-only change
ECO-1 on the recovered database of each grade (section 13). The handed-over
databases are pwr_slice_eco1 (1.0 GHz) and pwr_slice_fast_eco1 (1.25 GHz).
The RTL, model and testbench of the repository stay those of release 1.2,
and revision 2 is that RTL, model and bench with the patches of eco/.

The release is commit 94bcdd0. From a clean checkout of that commit, beside
the locked limits, ``make signoff THREADS=14 HALF_THREADS=4 LEVEL_THREADS=2
SIGNOFF_FLAGS=--record`` rebuilt all six levels to GDS, byte for byte as the
databases of run r30 (runs/r23-spares-eco1.rst), ran the sign-off command on
each with its record, built the hand-off views of both ECO databases, and ran
the own checks on all six databases (runs/release-1.3.rst). It ended with status 0.
The sign-off command gave SIGNOFF OPEN on every level, with every check
passing but equiv, which leaves 6 to 11 unused spare flops undecided
(signoff/pending, tool). No level therefore reached SIGNOFF PASS, and the
release runs (``--release``) of the two ECO levels, started on byte-identical
databases, were stopped after 24 checks. The main figures of the six levels
are given in runs/release-1.3.rst, section 1.

6.2 Changes
-----------

The changes from release 1.2 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
38 spare islands and 5 spare clock gates    flow/spare_cells.tcl, specification section 13
in both grades, placed after the global
placement, before the scan stitch
Scan stitch after the global placement,     flow/scan_stitch.tcl
with a buffer at each scan input
Spare gates enabled from a hold flop        flow/spare_cells.tcl, specification section 13.2
Recovery leaves spares and the register     flow/leakage_recovery.tcl, specification section 11.1
file's read path in their flavours
Hold repair of the 1.25 GHz routed          flow/hold_eco.tcl
database takes SLVT cells into macro pins
to LVT
Revision 2 (ID 0x5057_0280, STATUS[7],      eco/, specification section 12, interface specification
CONTROL[1])                                 sections 4, 6.14 and 7
ECO-1 from spares on each recovered         flow/eco1.tcl, signoff/pwr_slice*_eco1.toml
database, with its map and figures          (make eco1, make equivalence-eco1, make eco1-report)
Own checks include the spares               scripts/scan_flush.py, scripts/check_floorplan.py,
                                            scripts/vt_mix.py, scripts/vt_report.py, flow/cell_count.tcl
Hand-off views and picture from the ECO     Makefile (views, picture)
databases
==========================================  ==========================================================

6.3 Open items
--------------

The open items of release 1.3 are given in the following list.

- The sign-off command's equiv check leaves 6 to 11 unused spare flops
  undecided on every level with spares (signoff/pending, tool). Every level
  is therefore SIGNOFF OPEN, not SIGNOFF PASS, and ``signoff run
  --release`` cannot pass. The project's equivalence job stands in (make
  equivalence-routed, make equivalence-eco1).
- The 1.25 GHz ECO database keeps +0.6 ps of setup at SS and +5.2 ps of hold
  at FF (sign-off slack of run r30), and the grade's VDD drop stays at
  0.937% against its share of 0.94%.
- The spares take 1.69% and 1.79% of the placed cells, against about 1% in
  the plan, because ECO-1 built twice over from two-input gates needs 26
  islands beside tog_ingress and cfg_regs.
- Recovery keeps the register file's read path in its flavours, which lowers
  RVT to 80.30% and 68.32% and raises the leakage at TT after recovery.
- Gate-level simulation of test=longframe ran in the gatesim check of the
  sign-off command, on the resynthesized and the final netlist of both ECO
  levels from four start states, and passed. A scan capture through the
  new logic was not run.
- The open items of release 1.2 on the macro clock lead at FF, DR-27, the
  mutant counted equivalent without a proof and the DRC windows stand.

7 Release 1.2
=============

7.1 Release
-----------

Release 1.2 hands over two speed grades of pwr_slice from one RTL, in the
same outline with the same pins: the 1.0 GHz grade, which stays the product,
as the recovered database pwr_slice_leak, and a 1.25 GHz grade as
pwr_slice_fast_leak, both of run r22 (runs/r12-fast-grade.rst). The 1.0 GHz
grade has 28,196 placed cells, 92.30% RVT and 0.21% SLVT; the 1.25 GHz grade
29,922 placed cells, 78.55% RVT and 0.25% SLVT.

The release is commit 8974b16. All four levels of r22 gave SIGNOFF PASS with
``--record`` before it. From a clean checkout of that commit, ``make
signoff`` rebuilt both grades to GDS, byte for byte as r22, and the release
runs followed (runs/release-1.2.rst). The verdicts are given in the following
table.

===================  ====================  ============  ===========================================
Run                  Level                 Verdict       Checks
===================  ====================  ============  ===========================================
make signoff         pwr_slice             SIGNOFF PASS  28 passed; lock, frozen, antenna, rebuilt,
                                                         levels and faults not applicable
make signoff         pwr_slice_leak        SIGNOFF PASS  29 passed; lock, antenna, rebuilt, levels
                                                         and faults not applicable
make signoff         pwr_slice_fast        SIGNOFF PASS  28 passed; lock, frozen, antenna, rebuilt,
                                                         levels and faults not applicable
make signoff         pwr_slice_fast_leak   SIGNOFF PASS  29 passed; lock, antenna, rebuilt, levels
                                                         and faults not applicable
signoff --release    pwr_slice_leak        SIGNOFF PASS  29 passed; as above
signoff --release    pwr_slice_fast_leak   SIGNOFF PASS  29 passed; as above
===================  ====================  ============  ===========================================

The clean clone has no lock folder beside it, so the lock had nothing to be
compared with there; the record runs of r22 compared it. Every own check
passed on the 1.0 GHz grade. On the 1.25 GHz grade the scan flush failed on a
clock inverter that its tracer did not know, and ``make signoff`` ended with
status 2. The tracer was mended after the release (commit 833e473), and the
flush then passed on both databases of the grade.

7.2 Changes
-----------

The changes from release 1.1 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
The 1.25 GHz grade (GRADE=fast), its own    Makefile, signoff/pwr_slice_fast*.toml, specification
build folders and sign-off levels           section 9.5
clk_core period from the grade, clk_cfg     constraints/pwr_slice_func.sdc
derived from it
Ingress, queue and drain state computed     rtl/tog_ingress.sv, rtl/frame_total.sv, rtl/inst_bins.sv,
ahead of the port inputs                    design review DR-18 and DR-21
West and east pins in a fixed order         flow/pins.tcl
Hold repair on the routed database of the   flow/hold_eco.tcl, Makefile (HOLD_ECO)
1.25 GHz grade
Input port nets of the 1.25 GHz grade kept  flow/scan_enable.tcl, flow/config.mk
from repair
Placement ahead of the scan stitch where    flow/scan_stitch.tcl
every pin is placed
Recovery keeps the mean-arrival reference   flow/leakage_recovery.tcl
flops, floors under a low start
Drop split at the fast grade's current      integration notes section 6, make check-drop-share
Directed port cases and their bad inputs    tests/cases, make check-port-edges (in CI)
==========================================  ==========================================================

The interface is unchanged in both grades. The hand-off SDC of the
functional mode sets its grade's clk_core period ahead of the constraints.

7.3 Views
---------

``make views`` and ``make views-fast`` write the files of section 6.2 for
each recovered database, in build/pwr_slice/views/leak and
build/pwr_slice_fast/views/leak. ``make check-models`` and ``make
check-abstract`` pass on both grades (pwr_slice Integration Notes, sections 8
and 9).

7.4 Open items
--------------

The following items are open at release 1.2.

- The read enable of the bin macros from dr_ready is the narrowest window of
  the 1.25 GHz grade, with +3.9 ps of setup at SS and +9.4 ps of hold at FF
  in r22. That grade keeps +4.2 ps of setup after recovery, and its VDD drop
  is 0.937% against its share of 0.94%.
- The macros lead the registers by 14.8 to 23.5 ps (1.25 GHz) and 24.3 to
  32.9 ps (1.0 GHz) at FF, under the clock report's window, which judges SS.
- No run tells the bridge guard of DR-12 from its absence (DR-27).
- The macros have typical-only views, so the paths through them, the drop,
  the power and the macro leakage are estimates.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them.
  ASAP7 has no LVS deck, so the LVS check traces metal and vias to the
  cells' pins and extracts no device.

8 Release 1.1
=============

8.1 Release
-----------

Release 1.1 hands the pwr_slice block over as the recovered database
pwr_slice_leak of run r11: 28,718 placed cells, of which 91.54% are RVT and
0.10% SLVT. It keeps the function, the outline, the ports and every target of
release 1.0, and removes 7,083 of its 7,832 hold buffers
(runs/r7-write-data-hold.rst).

The release is commit 7a120f2. From a clean checkout of that commit,
``make signoff`` rebuilt both levels to GDS, the recovery included, and ran
the sign-off command, the hand-off views and the project's own checks, all of
which passed, and the release run followed (runs/release-1.1.rst). The
verdicts are given in the following table.

===================  ==============  ============  ===========================================
Run                  Level           Verdict       Checks
===================  ==============  ============  ===========================================
make signoff         pwr_slice       SIGNOFF PASS  29 passed; frozen, antenna, rebuilt,
                                                   levels and faults not applicable
make signoff         pwr_slice_leak  SIGNOFF PASS  30 passed; antenna, rebuilt, levels
                                                   and faults not applicable
signoff --release    pwr_slice_leak  SIGNOFF PASS  30 passed; antenna, rebuilt, levels
                                                   and faults not applicable
===================  ==============  ============  ===========================================

8.2 Changes
-----------

The changes from release 1.0 are given in the following table.

==========================================  ==========================================================
Change                                      Where
==========================================  ==========================================================
No hold check on the weight macros' wd_in   constraints of both modes, the RTL assertion
                                            staging_apart_from_commit, specification section 5.2.1
AXI readies low in a sampled port reset     rtl/cfg_axi.sv, design review DR-16
Scan chains ordered by clock net            flow/scan_stitch.tcl, specification section 10
Skew limit on the macro clock tree          tools/macro_clock_tree.tcl, specification section 9.2
Register tree delayed to the macro lead     flow/clock_tree_post.tcl, specification section 9.2
Signals from M2                             flow/config.mk, specification section 7.3
Shift mode timed after the recovery         flow/shift_timing.tcl
Liberty models timed arc by arc             tools/model_timer.tcl, ``make check-models`` passes
==========================================  ==========================================================

The interface is unchanged, apart from the rules that the register port now
follows as section 7.2 of the interface specification states, and the weight
rows, which are undefined after a scan test with capture cycles (interface
specification, section 7.3). The level above must keep the write data
exception when it times the block flat (pwr_slice Integration Notes, section
3).

8.3 Views
---------

``make views`` writes the same files as for release 1.0 (section 6.2) from the
recovered database of run r11. ``make check-models`` passes at SS and FF, with
no arc more than 0.63 ps from the flat block, and ``make check-abstract``
passes.

8.4 Open items
--------------

The following items are open at release 1.1.

- The macros lead the registers by 54.1 to 58.8 ps at SS, and by 21.6 to
  32.7 ps at FF. The clock report checks the SS figure.
- The macros have typical-only views, so the paths through them, the drop,
  the power and the macro leakage are estimates.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them,
  and 74,597 markers of 14 rules that stock blocks also break are counted,
  not judged. ASAP7 has no LVS deck, so the LVS check traces metal and vias
  to the cells' pins and extracts no device.
- The scan outputs are not compared by the equivalence checks, which run with
  scan_en at 0. The scan flush of the project covers every chain.
- Nine mutants survive because no output can show them (runs/bench.rst).

9 Release 1.0
=============

9.1 Release
-----------

Release 1.0 hands the pwr_slice block over to chip integration as the
recovered database pwr_slice_leak: the routed layout of run r5 with its cells
moved to RVT by slack in run r6, 93.33% of cells RVT and 0.15% SLVT. The
release is commit 7204eca. From a clean checkout of that commit,
``make signoff`` rebuilt both levels to GDS, the recovery included, and ran
the sign-off command, the hand-off views and the project's own checks, and
the release run followed (runs/release-1.0.rst).

9.2 Views
---------

``make views`` writes the views of the recovered database to
build/pwr_slice/views/leak. None of them is committed. The views and the checks
that cover them are given in the following table.

=========================  ==========================================  ==========================================
View                       File                                        Checked by
=========================  ==========================================  ==========================================
GDS, merged                pwr_slice.gds                               sign-off drc, lvs and routing
Netlist                    pwr_slice.v                                 sign-off equiv, rtl and gatesim
Netlist with supplies      pwr_slice_pg.v                              same database as the netlist
LEF abstract               pwr_slice.lef                               ``make check-abstract``
Liberty, SS and FF         pwr_slice_ss.lib, pwr_slice_ff.lib          ``make check-models`` (listed miss)
SPEF, SS and FF            pwr_slice_ss.spef, pwr_slice_ff.spef        one extraction, as in sign-off
SDC of each mode           pwr_slice_func.sdc, pwr_slice_shift.sdc     sign-off sdc, constrained and slack
SDC of the flow            pwr_slice_func_6_final.sdc                  source of the timing models
=========================  ==========================================  ==========================================

The pwr_slice Integration Notes, section 8, say what made each view.

9.3 Sign-off
------------

The verdicts of the clean ``make signoff`` of commit 7204eca and of the
release run are given in the following table.

===================  ==============  ============  ===========================================
Run                  Level           Verdict       Checks
===================  ==============  ============  ===========================================
make signoff         pwr_slice       SIGNOFF PASS  29 passed; frozen, antenna, rebuilt,
                                                   levels and faults not applicable
make signoff         pwr_slice_leak  SIGNOFF PASS  30 passed; antenna, rebuilt, levels
                                                   and faults not applicable
signoff --release    pwr_slice_leak  SIGNOFF PASS  30 passed; antenna, rebuilt, levels
                                                   and faults not applicable
===================  ==============  ============  ===========================================

The own checks of both databases passed in the same ``make signoff``, except
the model check, which fails on the arcs of section 2.4 and made the call end
with exit status 2. The abstract check, the floorplan and scan check, the
scan flush, the four-state reset check, the Vt mix, the clock report and the
utilization check passed.

9.4 Open items
--------------

The following items are open at release 1.0.

- The Liberty models are up to 14.9 ps at SS and 7.6 ps at FF pessimistic
  against timing of the flat block on west input hold, over the 5 ps
  tolerance of the model check. The row check-models in signoff/pending gave
  the figures and the cause. No arc is optimistic by more than 0.3 ps.
- The weight and bin macros are clocked 41.4 to 46.3 ps ahead of the mean
  register arrival at SS, and about 16 to 25 ps at FF, against the 50 ps of
  the plan. The clock report checks the SS figure.
- The macros have typical-only views, so the paths through them, the drop,
  the power and the macro leakage are estimates.
- The DRC deck runs on 114 of the die's 567 windows, as sign-off draws them,
  and 74,193 markers of 17 rules that stock blocks also break are counted,
  not judged. ASAP7 has no LVS deck, so the LVS check traces metal and vias
  to the cells' pins and extracts no device.
- The scan outputs are not compared by the equivalence checks, which run with
  scan_en at 0. The scan flush of the project covers every chain.
- Nine mutants survive because no output can show them (runs/bench.rst).
