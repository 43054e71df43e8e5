Release 1.4.1: clean rebuild of eight levels
============================================

The release commit 1546278 was cloned beside the locked limits, with an
empty ``build/`` folder under /var/cache, and ``make signoff THREADS=12
HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` was run
there. It built the three grades side by side at four threads each, ran the
sign-off command with ``--record`` on all eight levels, at most four at a
time at three threads each, and then the views and own checks of the three
grades. It took 2 h 26 min 37 s, with at most 7.8 GB resident in one process, and
ended with status 0: every level gave SIGNOFF PASS and was recorded, and every own check
passed on all eight databases, the clock report of both compact databases
included.

Four earlier clean builds did not give the release:

- 95681da failed the frozen check of pwr_slice_eco1: the product's new grid
  changed which spares ECO-1 takes, and the configuration still listed the
  old ones. It was stopped after the first four sign-off runs.
- 9c1f864, whose rewrite of the two exception lists broke the TOML syntax
  of both ECO configurations, was stopped when the sign-off command refused
  pwr_slice_eco1.toml. Commit 05f075f wrote the lists again, and every
  configuration was read by a TOML parser and by ``signoff validate``
  before the next build; none has changed since.
- 05f075f ran to its end in 2 h 15 min 9 s (at most 7.8 GB resident) and
  ended with status 2: every level gave SIGNOFF PASS and was recorded, and
  the clock report failed on both compact databases (section 2). Its
  ``--release`` run of pwr_slice_compact_leak passed (section 4).
- 06d2920, the first correction of the clock tree step, was stopped about
  45 minutes in, during its layouts and function checks, when run r53
  showed that its register loop delayed the macro tree too (section 2).

Of the files that the build reads, 1546278 differs from 05f075f only in
flow/clock_tree_post.tcl; the other commits between them hold records and
documents, and the records of runs/signoff.csv, which this build wrote
again. Its six
product databases are those of the 05f075f build byte for byte (``make
compare-levels REFERENCE_BUILD=`` the kept build of 05f075f: same DEF and
same GDS for all six), since neither product grade takes a macro delay
buffer. Its two compact databases are those of run r54 byte for byte.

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

The main figures of release 1.4 and of this build are given in the
following table, in ps, mW, percent of the supply and µm (sign-off's slack,
power, ir and routing checks; runs/signoff.csv). The product's layouts
changed only by the M5 offset of the grid (0.3 to 0.156 µm); their
placements before the clock tree are the same cell for cell.

======================  ===============  =============  ==============  ==============  ==============  ===================
Level                   Setup, SS        Hold, FF       Power           VDD drop        VSS drop        Wire length
======================  ===============  =============  ==============  ==============  ==============  ===================
pwr_slice               +114.3 / +140.4  +5.1 / +6.1    84.0 / 84.0     0.752 / 0.752   0.739 / 0.739   228,415 / 229,589
pwr_slice_leak          +11.4 / +18.1    +10.8 / +9.5   83.8 / 83.8     0.752 / 0.752   0.738 / 0.738   228,415 / 229,589
pwr_slice_eco1          +11.4 / +18.1    +10.8 / +9.5   83.9 / 83.9     0.752 / 0.752   0.738 / 0.738   230,170 / 231,375
pwr_slice_fast          +6.9 / +6.5      +1.4 / +5.5    104.5 / 104.6   0.937 / 0.937   0.920 / 0.919   226,780 / 224,790
pwr_slice_fast_leak     +7.9 / +6.5      +1.8 / +5.4    104.3 / 104.4   0.937 / 0.937   0.920 / 0.919   226,780 / 224,790
pwr_slice_fast_eco1     +7.8 / +6.3      +1.3 / +5.5    104.5 / 104.6   0.937 / 0.937   0.920 / 0.919   228,358 / 226,377
pwr_slice_compact       +150.8 / +110.9  +8.3 / +9.8    84.0 / 84.0     0.903 / 0.796   0.663 / 0.664   234,950 / 235,946
pwr_slice_compact_leak  +34.0 / +26.6    +9.2 / +10.4   83.8 / 83.8     0.902 / 0.796   0.663 / 0.664   234,950 / 235,946
======================  ===============  =============  ==============  ==============  ==============  ===================

Each cell gives release 1.4 and then release 1.4.1. Coverage was 100% of
lines and branches and mutants 100% and 95% (control) on every level, with
the control survivor of release 1.4 (u_tog_ingress.accept stuck at 1 in the
logic of u_tog_ingress.e0_word). The records of all eight levels were
written again in runs/signoff.csv.

``make compare-levels`` against the kept build of release 1.4 found all six
product DEFs and GDS files different, as the grid moved, so the table above
stands in place of the byte-for-byte comparison. The 1.0 GHz grade gained
setup after recovery (+11.4 to +18.1 ps) and lost 1.3 ps of hold. The 1.25
GHz grade lost 1.5 ps of setup after ECO-1 and gained 4.2 ps of hold. The
drops of the product are the same to within 0.001 points, with the same
worst nodes (bin bank 0 on VDD, weight macro 7 on VSS).

2 Macro clock lead of the compact
---------------------------------

The build of 05f075f ended with the clock report failing on both compact
databases. On the routed database it read (the recovered one reads within
0.3 ps of it):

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
delayed the macro tree by whole buffers and kept a buffer only while the
lead stayed at the offset of 50 ps or more:

::

   [INFO FLW-0961] The macro tree takes 1 delay buffers and the register tree 0, 22.6 ps from the offset.

Two runs took the compact again from the clock tree step, in a scratch
clone with the build of 05f075f copied in (rows r53 and r54 of
runs/runs.rst):

- r53 (commit 06d2920, eight threads): a macro delay buffer stays when it
  brings the lead nearer the offset, as on the register side. The step
  kept two, and the lead came out 1.5 ps under the offset; the register
  loop then put a delay buffer ahead of every load of the port's net, the
  first macro delay buffer included, and kept it, since its estimate moved
  the lead by less than 0.1 ps towards the offset. That
  buffer added 28.7 ps (its delay, read on the routed database) to both
  trees, and clk_cfg took a ninth delay buffer to follow. The routed lead
  was 39.9 to 48.6 ps and the clock report passed, but the insertion delay
  of clk_core rose to 294.3 ps for nothing.
- r54 (commit 1546278, three threads): the register loop leaves the macro
  root and the macro delay buffers on the port's net. The step keeps two
  macro delay buffers (26.6 and 26.3 ps in r53) and no register buffer:

  ::

     [INFO FLW-0961] The macro tree takes 2 delay buffers and the register tree 0, -1.5 ps from the offset.
     [INFO FLW-0960] clk_cfg takes 8 delay buffers, -6.4 ps short of clk_core.

The clock report of the release build's routed compact database reads
(``make signoff``, own checks):

::

   clk_core   6026 registers  insertion delay mean  270.3  min  251.6  max  281.9 ps
   clk_cfg      93 registers  insertion delay mean  288.7  min  287.0  max  290.0 ps
   pass trees: clk_core mean -18.4 ps from clk_cfg, tolerance 30 ps
   pass u_inst_bins.gen_bank[0].u_bank.u_macro/wclk        ahead by   46.4 ps, window 30 to 70 ps
   pass u_weight_store.gen_macro[5].u_sram.u_macro/clk     ahead by   42.9 ps, window 30 to 70 ps
   pass u_weight_store.gen_macro[7].u_sram.u_macro/clk     ahead by   48.5 ps, window 30 to 70 ps
   CLOCK REPORT PASS

The twelve macro clock pins lead by 42.9 to 48.5 ps on the routed database
and by 42.6 to 48.2 ps on the recovered one. The register tree's mean
insertion delay is 270.3 ps (05f075f: 271.9 ps), and clk_cfg keeps its
eight delay buffers

The 1.0 GHz and 1.25 GHz grades take no macro delay buffer (FLW-0961: 0
buffers, the 1.0 GHz grade one register buffer), so the correction leaves
their trees as they were. The row of the miss is gone from signoff/pending.

3 Own checks
------------

The own checks gave the following lines, shortened. The Vt mix reports of
doc/ were written by this build.

::

   ==== grade base                     ==== grade fast                 ==== grade compact
   pass abstract, pass models          pass abstract, pass models      pass abstract, pass models
   floorplan check passed              floorplan check passed          floorplan check passed
     M5 pairs: 49 pairs, 2629 of         the same                        M5 pairs: 45 pairs, 2573 of
     2629 row segments                                                   2573 row segments; south strip
                                                                         guide: cells take 9.1 %, at
                                                                         most 18 %
   own checks, routed, recovered       5 passed, 0 failed, x3          5 passed, 0 failed, x2
     and ECO: 5 passed, 0 failed, x3                                     CLOCK REPORT PASS x2
   ECO: 98 of 514 spares, 145 nets,    98 of 514 spares, 144 nets,     --
     SS setup +69.7, FF hold +24.4 ps,   SS setup +23.4, FF hold
     ECO REPORT PASS                     +23.5 ps, PASS
   equivalence: EQUIVALENT x3          EQUIVALENT x3                   EQUIVALENT x2
   check-drop-share: PASS x3           PASS x3 (0.937/0.919 of 0.94 %) PASS x2 (0.796/0.664 of 1.01 %)

4 Release run
-------------

After the clean build had ended, ``signoff run
signoff/pwr_slice_compact_leak.toml --release -j 6`` was run in the same
clone on its release databases, with an output folder of its own.

It ran to its end and passed, in 24 min 32 s, and its record item compared
every figure with the row that the clean build had just written:

::

   SIGNOFF PASS pwr_slice_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed

Its notes are those of the recorded run: the macros are black boxes with
estimated power and typical-only timing, the DRC deck ran on a sample of the
die's windows (95 of 475), and one control mutant survives (u_tog_ingress.accept stuck
at 1 in the logic of u_tog_ingress.e0_word).

The release run of the 05f075f build's compact databases had passed too
(30 passed, record 19 of 19, 21 min 51 s).

5 The compact, release 1.4 against release 1.4.1
------------------------------------------------

The following table compares the compact of release 1.4 (run r38), that of
the 05f075f build (run r52) and that of release 1.4.1 (run r54, which this
build made again byte for byte), in µm, ps, percent and µW. Placed figures
come from ``make place-report``, the global route from the flow's log, the
session's read path from the recovery, and the rest from sign-off. r52 and
r54 share their placement.

=====================================  ========================  ========================  ========================
Figure                                 Release 1.4 (r38)         05f075f build (r52)       Release 1.4.1 (r54)
=====================================  ========================  ========================  ========================
Global route, edges over capacity      3, by 1 track each        0                         0
Tightest global route area             95 % at (85.5, 99.2)      94 % at (85.5, 99.2)      94 % at (85.5, 99.2)
Routed wire                            234,950                   234,814                   235,946
Placed setup, worst / read / loop      +54.8 / +54.8 / +114.4    +92.0 / +121.4 / +106.9   the same placement
Routed setup at SS, hold at FF         +150.8, +8.3              +133.1, +10.0             +110.9, +9.8
Recovered setup at SS, hold at FF      +34.0, +9.2               +26.1, +10.2              +26.6, +10.4
Read path after recovery (session)     108.2                     113.5                     105.1 (margin 105)
RVT after recovery                     91.28 %                   90.66 %                   91.14 %
TT leakage, before / after recovery    48.32 / 10.78             46.87 / 10.51             47.37 / 10.27
VDD drop, worst node                   0.902 % at the macro      0.796 % at bin bank 0     0.796 % at bin bank 0
                                       clock buffer              (237.946, 19.104)         (237.946, 19.104)
                                       (83.052, 113.13)
VSS drop, worst node                   0.663 % at weight         0.664 % at weight         0.664 % at weight
                                       macro 4                   macro 4                   macro 4
                                       (135.643, 143.664)        (135.643, 143.664)        (135.643, 143.664)
Placed cells, hold buffers             29,039, 942               29,268, 1,133             29,362, 1,195
Power at the workload, recovered       83.8 mW                   83.8 mW                   83.8 mW
Register tree, mean insertion at SS    235.2                     271.9                     270.3
Macro clock lead at SS, routed         50.6 to 59.4              69.2 to 74.2              42.9 to 48.5
                                                                 (window 30 to 70)
=====================================  ========================  ========================  ========================

The VDD strap at the east end of the first channel is back (0.248 µm from
the halo, as the kept VSS strap was), and the worst VDD node moved from the
macro clock buffer there to the bin macros, where the VSS drop of the
product is worst too. Both rails are within the compact's share of 1.01%.

6 Wire and hold buffers of the compact
--------------------------------------

The routed wire of release 1.4.1 is 235,946 µm, over the target of 234,950
µm (release 1.4) by 996 µm (0.42 %). r52 met it at 234,814 µm with the same
placement. ``python3 scripts/def_wire_compare.py`` on the routed DEFs of r52
and r54 reads:

::

   Group                     nets  before um    nets   after um   change
   named nets               27505     129225   27524     133242    +4017
   repair and hold nets      3169      90782    3243      87633    -3149
   clock nets                 486      13608     487      13605       -3
   scan nets                  117       1199     117       1467     +267
   total                    31277     234814   31371     235946    +1132

Synthesis's named nets grew by 4,017 µm and the nets of repair and hold
buffers shrank by 3,149 µm. With the macros clocked 25 ps later, the
timing repair after the clock tree found no setup violation (r52: two),
removed 170 buffers and inserted 29 (r52: 346 and 193), so fewer buffers
split the long named nets; it then inserted 688 hold buffers (r52: 674),
and the routed hold repair 80 (r52: 56). The largest growths are single
nets of about 100 µm each, spread over the units. No guide or setting was
tried against it: the three layouts with the guide that ran since r52 (r51,
r53, r54) routed 235,552, 236,008 and 235,946 µm, and the fallback of the
specification (density 0.5, r39) routed 247,020 µm. The miss is listed in
the README.

Where the hold buffers of the compact stand was read by
``scripts/hold_buffers_by_unit.tcl`` on the recovered DEFs of release 1.4,
of the 05f075f build and of release 1.4.1 (the kind and unit of the first
pin that each buffer serves, through buffers and inverters; the script
fails on a DEF without hold buffers, seen on the placed DEF):

::

   Kind and unit        1.4    r52    r54
   scan input           398    519    523
     inst_map           148    205    204
     inst_bins           23     47     45
     gen_lane_sum        25     42     39
     tog_ingress         19     41     43
     cfg_regs             9     24     26
     frame_total        117    104    103
     weight_store        26     24     30
     others              31     32     33
   other logic          543    613    667
     tog_ingress        337    380    400
     cfg_axi            120    131    132
     cfg_regs            48     64     63
     inst_bins           28      8     40
     inst_map             0     19     20
     others              10     11     12
   macro input            1      1      5
   all                  942   1133   1195

Of the 191 buffers that release 1.4.1's guide added (r52), 121 serve scan
inputs, 57 of them in inst_map, whose map flops the guide moved into the
west strip and the south-west corner, and 70 serve other logic, 43 of them
in tog_ingress. The chains are stitched by location, so the guide changed
which flops follow each other; that the new neighbours see more clock skew
is likely but was not read from the paths. The clock correction (r54) added 62 more, 32 of them at the
logic of inst_bins and 4 at macro inputs, where the macros are now clocked
later.

7 CI
----

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of
f59f927, the commit that holds the records and documents of this build,
with an empty home folder: 26 passed, 0 failed, in 12 min 40 s. Its steps
are those of the 05f075f build's CI (on 197f5eb: 26 passed, 9 min 12 s):
the bad inputs of the south strip guide and of the M5 pairs included, and
the floorplan check of every grade holding the M5 pair rule.

8 Not run
---------

- The layout of the product with the new grid was not given a run number of
  its own; the build of 05f075f is its first signed-off layout.
- No layout trial was made against the compact's wire miss (section 6).
