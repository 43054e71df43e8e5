Release 1.5: the ports at the reset edges, clean rebuild of eight levels
=========================================================================

Release 1.5 mends two faults at the ports. Both appeared only at the edge
at which a reset acts:

- tog_ready was cleared by the core reset alone, so it was still high in
  clk_core cycle s + 3, when rst is first asserted, and a word offered then
  was handshaked and dropped;
- BVALID and RVALID came straight from their flops, so they stayed high in
  the clk_cfg cycle that starts at the edge sampling a register port reset.

The RTL change is commit 07e853c: tog_ready is also cleared from the second
stage of the core reset pipeline, and both response valids are gated with
the sampled rst_cfg_n. It is a new run from RTL at every level, since all
three grades carry the logic. The port cases core_reset_edge and
cfg_reset_edge, with their bad inputs, test the two faults (d3a6a0b,
8a02b80).

1 Port cases
------------

``make check-port-edges check-port-edges-bad check-reset-pulse
check-reset-pulse-bad check-x-bad THREADS=2`` was run on 8a02b80.

- It ended with status 0.
- Every port case passed at both periods, core_reset_edge also at LANES 96
  and 112.
- Every bad input failed as it must, ready_through_reset_edge and
  ungated_response_valid included.

On the RTL of release 1.4.1 the two new cases end in CASE FAIL, with the
harness rule of 8a02b80 (tog_ready low from s + 3, BVALID and RVALID low
from s).

2 Clean builds
--------------

Each build cloned its commit beside the locked limits, with an empty
``build/`` folder under /var/cache. It then ran ``make signoff THREADS=12
HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record``.
The first three builds did not give the release:

- 8a02b80 stopped in the leakage recovery of the 1.25 GHz grade
  (FLW-0975). Its read path into the answer register started at 48.9 ps
  and ended at 48.2 ps, under the floor of the start less 0.5 ps. The worst
  read path before and after the swaps differed only in its capture clock.
  Flops swapped to RVT on the leaf that clocks bridge_rdata[6] took 0.2 fF
  off it. That moved the capture edge 0.36 ps earlier and raised the setup
  time 0.33 ps. Commit 8d6d555 returns the cells on the answer register's
  clock nets in the read path rounds (84 cells). Those rounds run only
  while the read path is under its margin, so the other grades recover as
  before. Commit 6b23503 then lists the spares that ECO-1 takes on the new
  layouts in the frozen exceptions of both ECO levels.
- 6b23503 built all eight levels in 5 minutes.
  - Both compact levels gave SIGNOFF PASS.
  - All six product levels failed one electrical item, port_buffers. The
    inputs tog_group[0], [2], [3] and [5] at 1.0 GHz, and tog_group[4] and
    [5] at 1.25 GHz, met logic with no buffer between.
  - At 1.0 GHz, the timing repair after the clock tree had folded the port
    buffers into rebuilt AO22 cones. At 1.25 GHz, the placement's port
    buffering had passed over the two inputs.
  - The build was stopped before its own checks. Commit 52051d6 keeps the
    input port nets of both product grades from repair. It also gives an
    unbuffered input a buffer beside its pin in the 1.25 GHz grade's hold
    repair on the routed layout.
  - In a trial build, the same change made at placement instead put the
    1.25 GHz read enable path of the bin macros at -2.2 ps of hold. It was
    therefore not taken.
- 52051d6 ran to its end in 1 h 6 min, with status 2.
  - All eight levels gave SIGNOFF PASS and were recorded.
  - The floorplan check failed on both product grades. The global
    placement had left no free clk_cfg flop within 30 µm of scan_in[7] at
    1.0 GHz (36.2 µm) or of scan_in[0] at 1.25 GHz (31.1 µm).
  - The release run of pwr_slice_compact_leak on its databases passed
    (section 5).
  - Commit 1d6f3fd moves such a chain head beside its pin in the scan
    stitching. Commit aeb1fe3 lists the 6 other spares that ECO-1 then
    takes at 1.25 GHz.
  - The compact's databases are the same byte for byte in all three
    builds from 6b23503 on. Its heads stand within 23.3 µm, and it has no
    unbuffered input.

The release build is aeb1fe3. It took 1 h 8 min 54 s, with at most
7.6 GB resident in one process, and ended with status 0.
Its eight databases are byte for byte those of a build of the same
sources, in the working tree, in another folder.

3 Sign-off
----------

Every level gave SIGNOFF PASS.

::

   SIGNOFF PASS pwr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of release 1.4.1 and of this build are given in the
following table. They are in ps, mW, percent of the supply and µm, from
sign-off's slack, power, ir and routing checks (runs/signoff.csv).

======================  ===============  ============  =============  =============  =============  =================
Level                   Setup, SS        Hold, FF      Power          VDD drop       VSS drop       Wire length
======================  ===============  ============  =============  =============  =============  =================
pwr_slice               +140.4 / +181.2  +6.1 / +6.5   84.0 / 84.0    0.752 / 0.752  0.739 / 0.738  229,589 / 228,488
pwr_slice_leak          +18.1 / +34.6    +9.5 / +11.0  83.8 / 83.8    0.752 / 0.752  0.738 / 0.738  229,589 / 228,488
pwr_slice_eco1          +18.1 / +34.6    +9.5 / +9.1   83.9 / 83.9    0.752 / 0.752  0.738 / 0.738  231,375 / 229,928
pwr_slice_fast          +6.5 / +14.6     +5.5 / +5.0   104.6 / 104.5  0.937 / 0.937  0.919 / 0.920  224,790 / 228,197
pwr_slice_fast_leak     +6.5 / +13.8     +5.4 / +5.5   104.4 / 104.3  0.937 / 0.937  0.919 / 0.920  224,790 / 228,197
pwr_slice_fast_eco1     +6.3 / +8.3      +5.5 / +5.3   104.6 / 104.5  0.937 / 0.937  0.919 / 0.920  226,377 / 229,378
pwr_slice_compact       +110.9 / +131.0  +9.8 / +9.8   84.0 / 84.1    0.796 / 0.796  0.664 / 0.664  235,946 / 240,755
pwr_slice_compact_leak  +26.6 / +24.4    +10.4 / +9.8  83.8 / 84.0    0.796 / 0.796  0.664 / 0.664  235,946 / 240,755
======================  ===============  ============  =============  =============  =============  =================

Each cell gives release 1.4.1 and then release 1.5. On every level,
coverage was 100% of lines and branches. Mutants were 100%, and 95% in
control (19 of 20). The control survivor is the one of release 1.4.1.

4 Own checks
------------

The own checks gave the following lines, shortened (``make signoff``,
signoff-checks of each grade). The Vt mix reports of doc/ were written by
this build, after the records, so they name the commit as aeb1fe3+dirty.

::

   ==== grade base                     ==== grade fast                 ==== grade compact
   pass abstract, pass models          pass abstract, pass models      pass abstract, pass models
   floorplan check passed              floorplan check passed          floorplan check passed
   own checks, routed, recovered       5 passed, 0 failed, x3          5 passed, 0 failed, x2
     and ECO: 5 passed, 0 failed, x3
   CLOCK REPORT PASS x3, macro lead    CLOCK REPORT PASS x3, routed    CLOCK REPORT PASS x2, routed
     42.9 to 52.4 ps (routed)            43.7 to 48.4 ps                 43.5 to 49.2 ps
   ECO: 98 of 514 spares, 147 nets,    98 of 514 spares, 145 nets,     --
     SS setup +93.0, FF hold +23.9 ps,   SS setup +37.2, FF hold
     ECO REPORT PASS                     +19.5 ps, PASS
   equivalence: EQUIVALENT x3          EQUIVALENT x3                   EQUIVALENT x2
   check-drop-share: PASS x3           PASS x3 (0.937/0.920 of 0.94 %) PASS x2 (0.796/0.664 of 1.01 %)

The Vt mix after recovery is 91.86 % RVT at 1.0 GHz, 75.44 % at 1.25 GHz
and 88.02 % in the compact, against at least 35 %. SLVT is 0.24 %, 0.33 %
and 0.36 % against at most 28 %. The standard-cell leakage at TT falls
from 48.48 to 10.32 µW, from 46.16 to 16.80 µW and from 46.99 to 11.84 µW.

5 Release runs
--------------

After the clean build had ended, ``signoff run signoff/LEVEL.toml
--release -j 4`` was run in the same clone, on the release databases, for
each handed-over level, each with an output folder of its own. The run of
pwr_slice_eco1 started while pwr_slice_fast_eco1 was still in its recorded
sign-off. The other two started when the build had ended. Each ran to its
end and passed, and its record item compared every figure with the row
that the clean build had just written:

::

   SIGNOFF PASS pwr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults            (19 min 55 s)
   SIGNOFF PASS pwr_slice_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults       (20 min 4 s)
   SIGNOFF PASS pwr_slice_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults    (18 min 1 s)

   PASS  record       19 of 19 items passed          (each of the three)

Their notes are those of the recorded runs:

- the macros are black boxes with estimated power and typical-only timing;
- equiv compared with scan_en at 0;
- the DRC deck ran on a sample of the die's windows (114 of 567 at
  1.0 GHz), and ``--seed`` draws others;
- asap7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins;
- one control mutant survives.

The release run of pwr_slice_compact_leak on the databases of the 52051d6
build, which are the same byte for byte, had passed too (30 passed,
record 19 of 19, 19 min 16 s).

6 Layout figures
----------------

The recovery sessions gave the following start and end figures
(flow/leakage_recovery.tcl, session timer at SS and FF):

=======================  =============================  =============================  ==================
Grade                    Setup, start / end             Hold, start / end              Read path, end
=======================  =============================  =============================  ==================
1.0 GHz                  +178.3 / +27.0 ps              +7.1 / +11.3 ps                107.8 ps
1.25 GHz                 +13.5 / +13.7 ps               +5.9 / +5.7 ps                 46.0 ps (start 46.1)
Compact                  +125.6 / +25.1 ps              +10.0 / +10.0 ps               105.3 ps
=======================  =============================  =============================  ==================

The placed cells of the handed-over databases are as follows
(cell_count.rpt):

- 1.0 GHz: 28,646 placed cells, with 879 hold buffers and 514 spare
  cells (1.79%).
- 1.25 GHz: 29,235 placed cells, with 876 hold buffers and 514 spare
  cells (1.76%).
- Compact: 29,345 placed cells, with 896 hold buffers and 514 spare
  cells (1.75%).

The 1.25 GHz hold repair on the routed layout starts and ends its port
step at setup +22.3 ps and hold +2.8 ps, and it adds the two port buffers.

The compact's placement report gives the following figures (``make
place-report GRADE=compact``):

- setup +58.8 ps at the slow corner;
- instance loop +86.1 ps (release 1.4.1: +106.9 ps, target +114.4 ps);
- read path +173.1 ps;
- half-perimeter wire 216,597 µm.
