Release 1.4.1: clean rebuild of eight levels
============================================

The release commit 05f075f was cloned beside the locked limits, with an
empty ``build/`` folder under /var/cache, and ``make signoff THREADS=12
HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` was run
there. It built the three grades side by side at four threads each, ran the
sign-off command with ``--record`` on all eight levels, at most four at a
time at three threads each, and then the views and own checks of the three
grades. It took 2 h 15 min 9 s, with at most 7.8 GB resident in one
process, and ended with status 2: every level gave SIGNOFF PASS, and one own
check, the clock report, failed on both compact databases (section 2).

Two earlier clean builds did not end. The first, of 95681da, failed the
frozen check of pwr_slice_eco1: the product's new grid changed which spares
ECO-1 takes, and the configuration still listed the old ones. It was
stopped after the first four sign-off runs. The second, of 9c1f864, whose
rewrite of the two exception lists broke the TOML syntax of both ECO
configurations, was stopped when the sign-off command refused
pwr_slice_eco1.toml. Commit 05f075f wrote the lists again, and every
configuration was read by a TOML parser before the third build started and
by ``signoff validate`` while it ran. While it ran, the frozen check of both
ECO levels also passed on the databases of the first build, which the third
build made again byte for byte.

1 Sign-off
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

The main figures of release 1.4 and of this run are given in the following
table, in ps, mW, percent of the supply and µm (sign-off's slack, power, ir
and routing checks; runs/signoff.csv). The product's layouts changed only
by the M5 offset of the grid (0.3 to 0.156 µm); their placements before the
clock tree are the same cell for cell.

======================  ===============  =============  ==============  ==============  ==============  ===================
Level                   Setup, SS        Hold, FF       Power           VDD drop        VSS drop        Wire length
======================  ===============  =============  ==============  ==============  ==============  ===================
pwr_slice               +114.3 / +140.4  +5.1 / +6.1    84.0 / 84.0     0.752 / 0.752   0.739 / 0.739   228,415 / 229,589
pwr_slice_leak          +11.4 / +18.1    +10.8 / +9.5   83.8 / 83.8     0.752 / 0.752   0.738 / 0.738   228,415 / 229,589
pwr_slice_eco1          +11.4 / +18.1    +10.8 / +9.5   83.9 / 83.9     0.752 / 0.752   0.738 / 0.738   230,170 / 231,375
pwr_slice_fast          +6.9 / +6.5      +1.4 / +5.5    104.5 / 104.6   0.937 / 0.937   0.920 / 0.919   226,780 / 224,790
pwr_slice_fast_leak     +7.9 / +6.5      +1.8 / +5.4    104.3 / 104.4   0.937 / 0.937   0.920 / 0.919   226,780 / 224,790
pwr_slice_fast_eco1     +7.8 / +6.3      +1.3 / +5.5    104.5 / 104.6   0.937 / 0.937   0.920 / 0.919   228,358 / 226,377
pwr_slice_compact       +150.8 / +133.1  +8.3 / +10.0   84.0 / 84.0     0.903 / 0.796   0.663 / 0.664   234,950 / 234,814
pwr_slice_compact_leak  +34.0 / +26.1    +9.2 / +10.2   83.8 / 83.8     0.902 / 0.796   0.663 / 0.664   234,950 / 234,814
======================  ===============  =============  ==============  ==============  ==============  ===================

Each cell gives release 1.4 and then release 1.4.1. Coverage was 100% of
lines and branches and mutants 100% and 95% (control) on every level, with
the control survivor of release 1.4 (u_tog_ingress.accept stuck at 1 in the
logic of u_tog_ingress.e0_word). The records of all eight levels were
written again in runs/signoff.csv.

``make compare-levels REFERENCE_BUILD=...`` against the kept build of
release 1.4 found all six product DEFs and GDS files different, as the grid
moved, so the table above stands in place of the byte-for-byte comparison.
The 1.0 GHz grade gained setup after recovery (+11.4 to +18.1 ps) and lost
1.3 ps of hold. The 1.25 GHz grade lost 1.5 ps of setup after ECO-1 and
gained 4.2 ps of hold. The drops of the product are the same to within
0.001 points, with the same worst nodes (bin bank 0 on VDD, weight macro 7
on VSS).

2 Own checks
------------

The own checks gave the following lines, shortened. The Vt mix reports of
doc/ were written by this run.

::

   ==== grade base                     ==== grade fast                 ==== grade compact
   pass abstract, pass models          pass abstract, pass models      pass abstract, pass models
   floorplan check passed              floorplan check passed          floorplan check passed
     M5 pairs: 49 pairs, 2629 of         the same                        M5 pairs: 45 pairs, 2573 of
     2629 row segments                                                   2573 row segments; south strip
                                                                         guide: cells take 9.1 %, at
                                                                         most 18 %; chains 764 and 765
   own checks, routed and recovered:   5 passed, 0 failed, x2          4 passed, 1 failed, x2:
     5 passed, 0 failed, x2                                              CLOCK REPORT FAIL
   ECO: 98 of 514 spares, 145 nets,    98 of 514 spares, 144 nets,     --
     SS setup +69.7, FF hold +24.4 ps,   SS setup +23.4, FF hold
     ECO REPORT PASS                     +23.5 ps, PASS
   equivalence: EQUIVALENT x3          EQUIVALENT x3                   EQUIVALENT x2
   check-drop-share: PASS              PASS (0.937/0.919 of 0.94 %)    PASS (0.796/0.664 of 1.01 %)

The clock report of both compact databases read the following, on the
routed database (the recovered one reads within 0.3 ps of it):

::

   clk_core   6026 registers  insertion delay mean  271.9  min  252.5  max  282.5 ps
   FAIL u_inst_bins.gen_bank[0].u_bank.u_macro/wclk        ahead by   71.9 ps, window 30 to 70 ps
   pass u_weight_store.gen_macro[0].u_sram.u_macro/clk     ahead by   69.4 ps, window 30 to 70 ps
   FAIL u_weight_store.gen_macro[7].u_sram.u_macro/clk     ahead by   74.2 ps, window 30 to 70 ps
   CLOCK REPORT FAIL

In release 1.4 the mean register insertion delay was 235.2 ps and the macro
lead 50.6 to 59.4 ps. The south strip guide moved the 1,792 map flops of
inst_map into the west strip and the south-west corner, and the register
tree grew by 36.7 ps on average. The clock tree step (flow/clock_tree_post.tcl)
delays the macro tree by whole buffers, and keeps a buffer only while the
lead stays at the offset of 50 ps or more. Its log reads:

::

   [INFO FLW-0961] The macro tree takes 1 delay buffers and the register tree 0, 22.6 ps from the offset.

One buffer left the lead at 72.6 ps by the step's own estimate, and a
second would have taken it under 50 ps. Keeping the buffer that brings the
lead nearer the offset, as the step does on the register side, is the
likely fix; it was not built. Sign-off's slack, hold at FF on the macro
inputs included, passes on both levels. The miss stands in signoff/pending
as a row of the project's own.

3 Release run
-------------

After the clean build had ended, ``signoff run
signoff/pwr_slice_compact_leak.toml --release -j 6`` was run in the same
clone on its release databases, with an output folder of its own.

It ran to its end and passed, in 21 min 51 s, and its record item compared
every figure with the row that the clean build had just written:

::

   SIGNOFF PASS pwr_slice_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed

Its notes are those of the recorded run: the macros are black boxes with
estimated power and typical-only timing, the DRC deck ran on a sample of the
die's windows, and one control mutant survives. The command does not run
the project's own checks, so the clock report's miss does not show in it.

4 The compact, release 1.4 against release 1.4.1
------------------------------------------------

The following table compares the compact of release 1.4 (run r38) with that
of release 1.4.1 (run r52, which this build made again byte for byte), in
µm, ps, percent and µW. Placed figures come from ``make place-report``,
the global route from the flow's log, the session's read path from the
recovery, and the rest from sign-off.

=====================================  ==================================  ==================================
Figure                                 Release 1.4                         Release 1.4.1
=====================================  ==================================  ==================================
Global route, edges over capacity      3, by 1 track each                  0
Tightest global route area             95 % at (85.5, 99.2)                94 % at (85.5, 99.2)
Routed wire                            234,950                             234,814
Placed setup, worst / read / loop      +54.8 / +54.8 / +114.4              +92.0 / +121.4 / +106.9
Routed setup at SS, hold at FF         +150.8, +8.3                        +133.1, +10.0
Recovered setup at SS, hold at FF      +34.0, +9.2                         +26.1, +10.2
Read path after recovery (session)     108.2                               113.5 (margin 105)
RVT after recovery                     91.28 %                             90.66 %
TT leakage, before / after recovery    48.32 / 10.78                       46.87 / 10.51
VDD drop, worst node                   0.902 % at clkbuf_2_0__f_macro_     0.796 % at bin bank 0
                                       clock2610 (83.052, 113.13)          (237.946, 19.104)
VSS drop, worst node                   0.663 % at weight macro 4           0.664 % at weight macro 4
                                       (135.643, 143.664)                  (135.643, 143.664)
Placed cells, hold buffers             29,039, 942                         29,268, 1,133
Power at the workload, recovered       83.8 mW                             83.8 mW
Macro clock lead at SS                 50.6 to 59.4                        69.2 to 74.2 (window 30 to 70)
=====================================  ==================================  ==================================

The VDD strap at the east end of the first channel is back (0.248 µm from
the halo, as the kept VSS strap was), and the worst VDD node moved from the
macro clock buffer there to the bin macros, where the VSS drop of the
product is worst too. Both rails are within the compact's share of 1.01%.

5 CI
----

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of
197f5eb, the commit that holds the records of this build, with an empty
home folder: 26 passed, 0 failed, in 9 min 12 s. It adds to release 1.4's
steps the bad inputs of the south strip guide and of the M5 pairs, and the
floorplan check of every grade now holds the M5 pair rule.

6 Not run
---------

- The layout of the product with the new grid was not given a run number of
  its own; this build is its first signed-off layout.
- The clock report's miss was found by this build and not corrected, since
  a further clean build did not fit before the release.
