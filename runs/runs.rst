Layout runs of pwr_slice
========================

The slice was taken from its placed design to a routed, signed-off layout in
the runs below, and that layout was then recovered to the product Vt mix. Each run used the synthesized netlist of the same RTL, eight
threads for the layout and eight for sign-off. Runs r1 to r2c were made in a
scratch copy of the flow, r0 and r3 to r5 by ``make layout`` in ``build/``.

1 Runs
------

The following table gives the figures of each run. WNS, TNS and hold are the
flow's own figures at the last stage reached, in ps, with sign-off's in
brackets where it ran. Overflow is that of global routing at its end, DRC the
router's markers after detailed routing. Cells are the placed cells without
taps and fill, area is the standard-cell area with taps, and hold buffers are
counted after hold repair, those at macro inputs separately.

====  =========================================  ========  ============  =====  =============  ========  ===  ========  ======  =============
Run   Change                                     Stage     WNS           TNS    Hold           Overflow  DRC  Area um2  Cells   Hold buffers
====  =========================================  ========  ============  =====  =============  ========  ===  ========  ======  =============
r0    settings as committed (stock tree)         GDS       +50 (-197)    0      +6.6 (+6.3)    0         0    5402      36152   7922 (n/c)
r1    clock tree hooks, macro tree, scan_en      GDS       +89 (+94)     0      +8.8 (+7.1)    0         0    5488      37140   8839 (7062)
r2a   r1 with HB delay cells free                GR        +94           0      +10.0          0         1    5141      34403   6102 (n/c)
r2b   r1 with 65 ps macro lead                   GR        +81           0      +10.0          0         --   5191      33873   5704 (n/c)
r2c   macro tree slew 40 ps, HB cells free       DR        +74           0      +10.0          0         0    5047      33602   5399 (n/c)
r2    macro tree slew 40 ps                      GDS       +90 (+94)     0      +2.4 (+1.7)    0         0    5264      34655   6492 (4756)
r3    outline from 3817 um2, hold margin 15 ps   GDS       +87           0      +2.6           0         0    5521      37536   9233 (5969)
r4    hold margin 10 ps                          GDS       +71 (+69)     0      +6.0 (+7.3)    0         0    5398      36202   7899 (6031)
r5    bin bank grid with M6 and M7 straps        GDS       +56 (+68)     0      +6.0 (+7.0)    0         0    5395      36124   7832 (5786)
r6a   recovery, paths not returned               ECO       +14           0      +9.5           --        --   5395      36124   7832 (5786)
r6    recovery to RVT by slack, 25 ps margin     ECO       +25 (+29)     0      +13.4 (+13.0)  --        0    5395      36124   7832 (5786)
r7a   no hold check on weight wd_in              GDS       --            --     --             --        --   --        30103   1919 (8)
r7b   r7a, macro tree skew limit 5 ps            GDS       --            --     --             --        --   --        30426   2131 (82)
r7    r7a, macro tree skew limit 20 ps           GDS       +81           0      +4.0           --        0    --        30302   2010 (13)
r7d   r7, macro tree slew 55 ps                  GDS       --            --     --             --        --   --        30280   1987 (7)
r8    scan chains ordered by clock net           GDS       +99           0      +4.6           4         0    4796      29127   752 (0)
r9    AXI readies held in port reset             GDS       +102 (+103)   0      +2.2 (+1.2)    1         0    4870      28669   735 (0)
r10   signals from M2                            GDS       +111          0      +4.5           5         0    4792      29000   923 (69)
r11   register tree delayed to the macro lead    GDS       +119 (+115)   0      +6.8 (+6.9)    1         0    4768      28718   749 (2)
r11   recovery of r11                            ECO       +25 (+30)     0      +10.4 (+10.2)  --        0    4768      28718   749 (2)
r12   fast: first layout at 800 ps               GDS       +7 (+7)       0      +1.9 (+2.8)    --        0    4679      28838   970 (15)
r12   fast: recovery of r12                      ECO       +5 (+5)       0      +2.9 (+2.3)    --        0    4679      28838   970 (15)
r13   ingress and queue state ahead              ECO       +123          0      +3.8           --        0    --        --      --
r13   fast: the same                             GDS       +6 (+6)       0      +3.1 (+2.4)    --        0    --        28460   721 (5)
r14   drain state ahead                          GDS       +158 (+165)   0      +1.7 (+2.2)    --        0    4601      28017   638 (0)
r14   fast: the same                             GDS       +20 (+25)     0      +1.4 (+0.3)    --        0    4677      29538   742 (4)
r15   west and east pins fixed                   ECO       +120          0      +4.1           --        0    --        28190   609 (18)
r15   fast: the same                             GDS       +15 (+19)     0      -0.0 (+0.1)    --        0    --        29523   690 (2)
r16   fast: hold margin 20 ps                    ECO       +22           0      -5.9           --        --   --        33834   4995 (13)
r17   fast: a buffer ahead of each read enable   GDS       (+24)         0      (-4.8)         --        --   --        --      727 (2)
r18   fast: two kept buffers there               GDS       +30 (+35)     0      -11.1 (-10.8)  --        --   --        --      --
r19   fast: hold ECO, margins 8 and 10 ps        ECO       +15           0      +0.3           --        0    --        29752   919 (2)
r20   fast: hold ECO, margins 5 and 3 ps         ECO       +15 (+19)     0      +0.3 (+0.6)    --        0    --        29580   747 (2)
r21   fast: input port nets kept from repair     ECO       +19 (+19)     0      +2.1 (+1.5)    --        0    --        29611   768 (2)
r22   scan stitch placement restored             GDS       +143          0      +5.2           --        0    --        28196   679 (7)
r22   fast: the same, with the hold ECO          ECO       +5 (+4)       0      +7.7 (+8.5)    --        0    --        29922   803 (6)
r23   spares at the first placement, ECO-1       ECO       -209          --     --             --        --   --        --      --
r23   fast: the same                             ECO       -78           --     --             --        --   --        --      --
r24   ECO taps through spare buffers             ECO       -46           --     --             --        --   --        --      --
r25   spares and stitch after global placement   ECO       -65           --     --             --        --   --        --      --
r26   inverter taps; fast: the same              ECO       -15; -92      --     --             --        --   --        --      --
r26b  selects by bits, islands at cfg access     ECO       -0.4; -6.0    --     --             --        --   --        --      --
r27   recovery keeps the read path of cfg_regs   ECO       +25.2         0      +9.2           --        0    --        28778   801 (21)
r28   spare gates from a hold flop               GDS       (+30.7)       0      (+9.6)         --        0    --        28778   801 (21)
r29   fast: hold ECO by SLVT to LVT at macros    ECO       (+0.4)        0      (+5.2)         --        0    --        30335   1032 (0)
r30   fast: ECO-1 taps the accepted word         ECO       (+0.6)        0      (+5.2)         --        0    --        30335   1032 (0)
r31   spare flops at the chain tails             ECO       --            --     --             --        0    --        --      --
r32   one spare group a tail, read margin        ECO       (+33.8)       0      (+7.8)         --        0    --        28909   967 (47)
r32   fast: the same                             ECO       (+1.1)        0      (+8.2)         --        0    --        30254   904 (4)
r33   chains of equal length                     ECO       (+11.4)       0      (+10.8)        --        0    --        29010   1007 (36)
r33   fast: the same                             ECO       (+7.9)        0      (-3.2)         --        0    --        30334   870 (5)
r34   scan enable tree kept in recovery          ECO       (+11.4)       0      (+10.8)        --        0    --        29010   1007 (36)
r34   fast: hold repair to RVT at macro pins     ECO       (+7.8)        0      (+1.3)         --        0    --        30333   869 (5)
r35   compact: first placement, 54 sites west    GP        +54.7         0      --             --        --   --        --      --
r36   compact: array 57 sites west               GP        +54.8         0      --             --        --   --        --      --
r37   compact: first layout                      ECO       +25.9         0      +9.4           3         0    --        29039   942 (1)
r38   compact: slew round in recovery            ECO       (+34.0)       0      (+9.2)         3         0    4731      29039   942 (1)
r39   compact: placement density 0.5 (trial)     ECO       (+29.6)       0      (+10.3)        0         0    4724      29085   839 (4)
r41   product: region of inst_map and cfg_regs   GP        -15.2         -15.2  --             2         --   --        --      --
r42   compact: region of inst_map, west strip    GP        -19.3         -27.7  --             4         --   --        --      --
r43   compact: blockage 30 %, x 90 to core       GP        +86.5         0      --             0         --   --        --      --
r44   compact: inclusive region, south-west L    GP        +52.2         0      --             0         --   --        --      --
r45   compact: blockage 30 %, x 120 to core      GP        +91.4         0      --             0         --   --        --      --
r46   compact: blockage 40 %, x 60 to core       GP        +97.6         0      --             0         --   --        --      --
r47   compact: blockage 30 %, x 120 to east      GP        +94.3         0      --             0         --   --        --      --
r48   compact: blockage 30 %, x 90 to east       GP        +90.5         0      --             0         --   --        --      --
r49   compact: blockage 50 %, whole strip        GP        +21.4         0      --             0         --   --        --      --
r50   compact: guide from column 2               ECO       (+33.0)       0      (+10.1)        0         0    --        29244   1093 (0)
r51   compact: guide from column 3               ECO       +27.2         0      +11.2          0         0    --        29083   957 (3)
r52   compact: guide and new grid                ECO       +25.4         0      +10.4          0         0    --        29268   1133 (1)
r53   compact: macro delay nearer the offset     ECO       +25 (+30.7)   0      +11.2 (+11.2)  0         0    --        29398   1231 (11)
r54   compact: register delay off macro chain    ECO       +25.1         0      +10.4          0         0    --        29362   1195 (5)
r55   fast: read path aim after tree and GR      ECO       +11.5 (+8.7)  0      +6.3 (+5.2)    0         0    --        29231   867 (9)
r56   product: the same read path aim (trial)    ECO       +25.7         0      +10.1          0         0    --        28704   874 (11)
r57   compact: synthesis aims, loop and merge    ECO       +25.4         0      +11.0          0         0    --        29029   885 (3)
r58   compact: r57 and the read path, 3 threads  ECO       +25.0         0      +10.3          0         0    --        28914   945 (8)
r59   compact: r58 at four threads               ECO       +26.5         0      +10.4          0         0    --        28992   946 (5)
r60   compact: r59, placement density 0.62       ECO       +25.6         0      +10.1          --        --   --        --      --
r61   compact: r59, blockage in channel 1 above  GP        +96.8         0      --             --        --   --        --      --
r62   compact: r59, wider channel 1 blockage     GP        +80.8         0      --             --        --   --        --      --
====  =========================================  ========  ============  =====  =============  ========  ===  ========  ======  =============

Stages: GR global route, DR detailed route, GDS the whole flow, ECO the
leakage recovery on the routed database of the run before it, which keeps
every wire (its figures are those of the recovery session, with sign-off's in
brackets). "n/c" marks hold counts that were not split by pin, and "--" a run
that stopped before detailed routing or a figure that was not kept. Rows
marked fast are the 1.25 GHz grade, the others the 1.0 GHz grade. Where such
a row is of stage ECO without a recovery in its name (r13, r15, r16, r19),
its figures are the start figures of the recovery session or of the hold
repair on the routed database. Runs r16 to r19 were judged by the slack check
of sign-off and replaced by the next run (runs/r12-fast-grade.rst). Run r20
of the fast grade adds 57 hold buffers to the routed database of its r15
layout, and r21 builds the fast grade again with its input port nets kept
from repair, with 52. The 1.0 GHz grade of r20 equals its r15. Run r22
restores the placement ahead of the scan stitch in both grades and is the
layout of release 1.2 (runs/r12-fast-grade.rst, section 6). From r8
on, overflow is the last global routing report's count of tracks over
capacity, and area is the standard-cell area with taps from the final DEF.
Runs r7a to r11 were judged at the clock tree stage and by their hold buffers
(runs/r7-write-data-hold.rst), and their databases were replaced by the next
run, so the figures that no one read before that are missing. The hold of r9
in sign-off is at FF, and r9 failed the DRC deck on two V0.M1.AUX.3 markers.

Rows r31 to r34 rebuild both grades from synthesis to ECO-1 and give, in
brackets, sign-off's setup and hold of the ECO level (runs/r31-spare-tails.rst).
The 1.0 GHz row of r33 failed the electrical check on the scan enable tree of
its recovered and ECO levels, and the 1.25 GHz row missed hold at FF, so r34
replaced them. The hold buffers of r34 are those of the routed database,
before the ECO.

Rows r35 to r38 are the compact derivative (runs/r35-compact.rst). Its
placements r35 and r36 were judged by the placement report at SS before any
clock tree (stage GP, global placement), and r37 stopped in the recovery on
two slew violations, so its figures are those of the recovery session.
Row r38 gives sign-off's setup and hold of the recovered level in brackets,
as rows r31 to r34 do for the ECO levels. Overflow of r37 and r38 counts the
three tracks by which three gcell edges of the flow's global route exceed
their adjusted capacity, each with free tracks beside it. Row r39 is a trial
after release 1.4 in a scratch clone, at a placement density of 0.5 given on
make's command line; it is not in the release (runs/r35-compact.rst,
section 5).

Run r40 is the timer correlation of the recovery session against sign-off on
the recovered databases of release 1.4 and has no row. Rows r41 to r52 are
the south strip of the compact (runs/r41-south-strip.rst): r41 places the
product again with a region for inst_map and cfg_regs in its west strip,
r42 to r49 are placement trials of the compact, judged by the placement
report at SS (WNS is the placement's worst, overflow the gcell edges over
in its scratch global route), and r50 to r52 take a guide through the whole
layout. r52 adds the grid of release 1.4.1. Its clean build (commit
05f075f) made it again byte for byte, and its clock report failed (macro
lead 69.2 to 74.2 ps at SS against 30 to 70 ps).

Rows r53 and r54 are the compact again from the clock tree step, in a
scratch clone with the build of 05f075f copied in, at eight and three
threads (runs/release-1.4.1.rst, section 2). In r53 the macro tree keeps
the delay buffer that brings the lead nearer the offset; the register loop
then took the macro delay chain among its loads. Sign-off of
pwr_slice_compact_leak was stopped before its mutant and DRC items; the 26
items that had run passed (bracketed figures). r54 leaves the macro
chain out of the register loop, and is the compact layout of release 1.4.1.

Run r63 is ``make signoff`` with its default thread counts, from clean
clones of d37557f and 3a44bd6, and has no row: its databases are those of
release 1.5.1 (runs/r63-make-signoff-defaults.rst).

Rows r55 to r62 start from the netlists of release 1.5, each in a scratch
clone with a build folder of its own, at four threads but for the placement
of r58 (three) (runs/release-1.5.1.rst). r55 aims the repairs after the tree
and after the global route at the read margin on the paths into the answer
register; its bracketed figures are sign-off's slack item on the ECO-1
database, and it is the 1.25 GHz layout of release 1.5.1. r56 tried the
same aim on the 1.0 GHz grade, which kept no aim. r57 to r59 add the
synthesis aims of the compact, r59 being its layout of release 1.5.1. r60
to r62 were judged at the placement report (WNS is the placement's worst
setup) and not taken.

2 Records
---------

The runs that decided something have a record of their own:

- ``r0-stock-flow.rst``: port budgets against an ideal clock, scan enable and
  scan output ports (r0).
- ``r1-clock-tree.rst``: register, macro and clk_cfg trees (r1).
- ``r2-macro-hold.rst``: macro clock lead and hold buffers at the macro
  inputs, with the count that design review finding R9 asks for (r1 to r2).
- ``r4-signoff.rst``: the first whole sign-off and its four misses (r3, r4).
- ``r5-signoff.rst``: the second and third whole sign-off (r5), the last with
  ``--record``, which wrote ``signoff.csv``.
- ``r6-leakage-recovery.rst``: leakage recovery of r5 to 93% RVT, its first
  attempt (r6a) and the sign-off of pwr_slice_leak, with the figures before
  and after (r6).
- ``r7-write-data-hold.rst``: the hold exception on the weight macros' write
  data, the macro clock tree and its lead, the scan order by clock net, the
  review of the change, signals from M2 and the sign-off of release 1.1 (r7a
  to r11).
- ``r23-spares-eco1.rst``: spare cell islands in the base of both grades,
  their clock gates, the read path kept by the recovery, the hold repair at
  the bin read enables, and ECO-1 from spares on each recovered database
  (r23 to r30).
- ``r31-spare-tails.rst``: the cause of the undecided spare flops, the
  spare flops at the chain tails with one group a tail, chains of equal
  length, the read margin of the recovery, the scan enable tree and the hold
  repair at the bin read enables (r31 to r34).
- ``release-1.3.1.rst``: ``make signoff`` of all six levels from a clean
  checkout of release 1.3.1, SIGNOFF PASS on each, and the release runs of
  both ECO levels.
- ``r35-compact.rst``: the first placements of the compact derivative, the
  rows beside the bin macros, the slew round of the recovery and its first
  full layout with sign-off (r35 to r38).
- ``release-1.4.rst``: ``make signoff`` of all eight levels from a clean
  checkout of release 1.4, the release run of pwr_slice_compact_leak, and
  the product's databases against those of release 1.3.1.
- ``r63-make-signoff-defaults.rst``: ``make signoff`` with its default
  thread counts from clean clones of d37557f and 3a44bd6, the listed miss
  of the held figures, and the databases at one and at four threads a grade
  (r63).
- ``release-1.5.1.rst``: the figures that the layouts of release 1.5 lost,
  their causes, the read path aim of the 1.25 GHz grade and the synthesis
  aims of the compact (r55 to r62), ``make signoff`` of all eight levels
  from a clean checkout, and the release runs.
- ``release-1.5.rst``: the port cases of the two reset-edge faults, the
  three clean builds that did not give the release and what each changed,
  ``make signoff`` of all eight levels from a clean checkout of the
  release, its own checks and release runs.
- ``release-1.4.1.rst``: ``make signoff`` of all eight levels from a clean
  checkout of release 1.4.1 and the earlier builds, the compact's macro
  clock lead and its correction (r53, r54), the release run of
  pwr_slice_compact_leak, and the compact's wire and hold buffers against
  release 1.4.
- ``r41-south-strip.rst``: the cause of the product's west-strip region,
  placement trials of guides for the compact's south strip, and the layouts
  with the chosen partial blockage (r41 to r52).
- ``r40-timer-correlation.rst``: setup at SS of the recovery session
  against sign-off on both recovered databases of release 1.4, by path
  class, with the parts of extraction and timer in each difference (r40).
- ``release-1.3.rst``: ``make signoff`` of all six levels from a clean
  checkout of release 1.3, with the records of every level.
- ``r12-fast-grade.rst``: the 1.25 GHz grade, its first layout from the RTL
  of release 1.1, the ingress, queue and drain state computed ahead of the
  port inputs, the pins of both grades, and the hold repair on the routed
  database (r12 to r20).
- ``release-1.2.rst``: ``make signoff`` of both grades from a clean checkout
  of release 1.2, and the release runs of pwr_slice_leak and
  pwr_slice_fast_leak.
- ``release-1.1.rst``: ``make signoff`` from a clean checkout of release 1.1
  (commit 7a120f2), the bad inputs of the own checks, and the release run of
  pwr_slice_leak.
- ``release-1.0.rst``: ``make signoff`` from a clean checkout of release 1.0
  (commit 7204eca), the bad inputs of the own checks, and the release run of
  pwr_slice_leak.
- ``make-signoff.rst``: ``make signoff`` from a clean checkout of commit
  dcab0ee, with the sign-off report's lines and the own checks.
- ``bench.rst``: bench runs, coverage and mutants, with the survivors that no
  test can catch.
- ``stage-e2-rvt.rst``: stage E1 to E2 at SS as built and with the lane_sum
  cells in RVT, for design review finding R4 (``stage_e2_rvt.tcl``).
