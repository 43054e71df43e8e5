Release 1.5.1: the figures that the layouts of release 1.5 lost
===============================================================

Release 1.5 laid the port mend of 07e853c out again from RTL at all eight
levels. Every level passed sign-off, but five figures that release 1.4.1
had stated were worse in the new layouts, and no check of the project
failed on them. Release 1.5.1 keeps the RTL of release 1.5 and finds why
the figures moved. It gives the flow an aim on each figure where no step
had held it, and it adds a check that fails on the layouts of release 1.5.
It is a new run from the same RTL: the 1.25 GHz grade and the compact are
laid out again, and the 1.0 GHz grade is rebuilt byte for byte.

1 Causes
--------

The compact's placement figures were measured with ``make place-report
GRADE=compact`` on clean clones of 60703b4, which holds the RTL and flow of
release 1.4.1, and of e79fa51, which holds those of release 1.5. Both ran
at four threads and reproduced the figures of their releases exactly.

=======================================  ==============  ==============
Figure                                   60703b4         e79fa51
=======================================  ==============  ==============
Worst setup at SS                        +92.0 ps        +58.8 ps
Instance loop                            +106.9 ps       +86.1 ps
Read path into the answer register       +121.4 ps       +173.1 ps
Half-perimeter wire length               211,595 µm      216,597 µm
=======================================  ==============  ==============

The compact's inputs differ only by the RTL change, but the synthesized
netlists differ in every unit. frame_total has 2,911 cells against 3,052,
and the lane sums and tree_merge differ by a few cells each. The worst setup
path is the same in both, the carry chain from carry_e3[2] into
group_sum_e4[22] of tree_merge. In release 1.5 it holds 20 MAJx2 gates
instead of 19, which makes it 33.3 ps longer (887.7 against 854.4 ps). The
instance loop, from the bin macros' read data back into their write data,
arrives 20.1 ps later (833.9 against 813.8 ps). Synthesis aims every path
at the period and keeps no margin of its own, and both netlists meet it by
0.6 to 1 ps in its estimate. So the slack that a path keeps after placement
follows the draw of its cells, and the small change of the RTL drew them
anew. Synthesis was also run with ``synthesize -like`` and the choices file
of release 1.4.1's compact build, which holds the earlier build's
operators. It gave a netlist equal byte for byte to the one without, since
all eight operators had already been built alike (FLOW-063).

``make place-nets`` gives the half-perimeter wire by driving and loading
unit. Against 60703b4, the nets of the lane sums grew by 3.8k µm, and the
top-level nets into the lane sums and tog_ingress by 4.4k µm. The nets of
inst_map grew by only 0.6k µm. In release 1.5, inst_map had 322 cells in
the west strip and 1,495 in the channels, against 1,116 and 944. The cells
moved up the middle of the first channel.

At 1.25 GHz, ``make leak GRADE=fast`` on clean clones starts the recovery
at 59.5 ps into the answer register at 60703b4, 48.9 ps at 07e853c (the
RTL change alone) and 46.1 ps at e79fa51. The worst read path of release
1.5 starts at access_addr[6] and passes a decode OR2x4. A BUFx6f then drives
57 loads and a BUFx3 38 more, at 98 ps of slew. The repairs after the tree
and after the global route stop at zero slack. Nothing in the layout aimed
at the read margin of 105 ps that the recovery keeps on these paths, so
they keep whatever slack the placement leaves them. After the clock tree
the new layout left them 44.5 ps.

2 Trials
--------

Each trial ran in a scratch clone with a build folder of its own, from the
netlists of release 1.5, at four threads unless stated (runs/runs.rst, rows
r55 to r62).

- r55, 1.25 GHz. From the tree's repair to the global route's repair, the
  answer register's clock pins carry a setup uncertainty 105 ps above the
  clock's own 30 ps. The global route's repair left the read path at
  137.5 ps. The recovery starts at setup +11.3 ps, hold +6.6 ps and read
  path 137.8 ps (release 1.5: +13.5, +5.9 and 46.1 ps). It ends at +11.5
  ps, +6.3 ps and 105.6 ps. Sign-off's electrical and slack items on the
  ECO-1 database passed, at setup +8.7 ps and hold +5.2 ps (release 1.5:
  +8.3 and +5.3 ps).
- r56, 1.0 GHz, the same aim. That grade's read path was at 81.1 ps after
  the tree, so the aim changed its layout. The recovery then started at
  setup +109.7 ps instead of +178.3 ps and ended at +25.7 ps and hold
  +10.1 ps, against +27.0 and +11.3 ps. The recovery starts at 217.7 ps
  without the aim, so the 1.0 GHz grade keeps none.
- r57, compact. Synthesis aims 50 ps past the period at the bin macros'
  write data and the group sum registers of tree_merge. The placement gives
  setup +103.2 ps, loop +135.5 ps, read path +103.2 ps and wire 214,469 µm,
  and the routed wire is 236,409 µm after the hold repair.
- r58, compact. The aims of r57 and the answer register, with the
  placement at three threads. The placement gives setup +105.3 ps, loop
  +112.5 ps, read path +107.0 ps and wire 212,768 µm. The routed wire is
  234,483 µm, from a clock tree and routing at four threads.
- r59, compact, r58 at four threads throughout. The placement is that of
  r58, and the routed wire is 235,695 µm. The recovery starts at setup
  +183.6 ps, hold +9.2 ps and read path 218.7 ps. It ends at +26.5 ps,
  +10.4 ps and 105.8 ps (release 1.5: +25.1 ps, +10.0 ps and 105.3 ps).
- r60, compact, r59 with the placement density at 0.62 in place of 0.60.
  The wire fell to 210,229 µm. Setup fell to +70.8 ps and the loop to
  +84.8 ps, and the routed wire before the hold repair rose from 234,440 to
  235,098 µm. It was not taken.
- r61 and r62, compact, r59 with a second partial blockage of 30%. It lies
  over the middle of the first channel, where inst_map had climbed: x 64 to
  78 µm from y 40 µm in r61, and x 60 to 82 µm from y 30 µm in r62, both up
  to the upper weight row. inst_map then moved further into the channels,
  with 2,662 and 2,712 cells between the columns. The wire rose to 234,668
  and 269,812 µm. Neither was taken.

The aims of r55 and r59 are the layouts of release 1.5.1. Their builds in
the clean ``make signoff`` below gave the same DEFs byte for byte.

3 Clean build
-------------

Each build cloned its commit beside the locked limits, with an empty
``build/`` folder under /var/cache. It then ran ``make signoff THREADS=12
HALF_THREADS=4 SIGNOFF_JOBS=4 LEVEL_THREADS=3 SIGNOFF_FLAGS=--record``.

- 7f17c87 built all eight levels, and seven gave SIGNOFF PASS.
  pwr_slice_compact_leak failed one electrical item, slew at SS in both
  modes: rebuffer2489/A at 332.9 ps and u_tree_merge._1602_/Y at 328.9 ps,
  against 320 ps. The recovery had swapped _1602_, an OAI22x1 that drives
  a 76 µm net of 19.0 fF, to RVT. The session, which reads the router's
  own extraction, put the load pin at 317.1 ps. The build was stopped
  before its own checks. Commit 758d013 holds slews at 288 ps in the
  recovery (specification, section 11.1). On the databases of that build,
  in a scratch clone, the compact's and the 1.0 GHz grade's slew rounds
  each returned two cells. Sign-off's electrical and slack items then
  passed on pwr_slice_compact_leak (setup +35.2 ps, hold +10.0 ps) and on
  pwr_slice_leak. The 1.25 GHz recovery returned no cell, and its DEF stayed
  the same byte for byte.
- 758d013 ran for 1 h 5 min and ended with status 2. Its recovered DEFs
  equal those of the scratch clone byte for byte. The routed DEFs of the
  1.0 GHz grade equal those of release 1.5, and those of the other two
  grades equal r55 and r59. Every level gave SIGNOFF PASS and was recorded:

::

   SIGNOFF PASS pwr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of release 1.5 and of this build are given in the
following table. They are in ps, mW and µm, from sign-off's slack, power
and routing checks (runs/signoff.csv). The drops are those of release 1.5
to the last digit: 0.752% and 0.738% at 1.0 GHz, 0.937% and 0.920% at 1.25
GHz, 0.796% and 0.664% in the compact.

======================  ===============  =============  =============  =================
Level                   Setup, SS        Hold, FF       Power          Wire length
======================  ===============  =============  =============  =================
pwr_slice               +181.2 / +181.2  +6.5 / +6.5    84.0 / 84.0    228,488 / 228,488
pwr_slice_leak          +34.6 / +34.6    +11.0 / +11.0  83.8 / 83.8    228,488 / 228,488
pwr_slice_eco1          +34.6 / +34.6    +9.1 / +9.1    83.9 / 83.9    229,928 / 229,928
pwr_slice_fast          +14.6 / +13.1    +5.0 / +5.5    104.5 / 104.5  228,197 / 227,146
pwr_slice_fast_leak     +13.8 / +13.2    +5.5 / +4.4    104.3 / 104.3  228,197 / 227,146
pwr_slice_fast_eco1     +8.3 / +8.7      +5.3 / +5.2    104.5 / 104.5  229,378 / 228,333
pwr_slice_compact       +131.0 / +185.5  +9.8 / +8.9    84.1 / 84.0    240,755 / 235,695
pwr_slice_compact_leak  +24.4 / +35.2    +9.8 / +10.0   84.0 / 83.8    240,755 / 235,695
======================  ===============  =============  =============  =================

Each cell gives release 1.5 and then release 1.5.1. On every level,
coverage was 100% of lines and branches, and mutants were 100%, and 95% in
control (19 of 20), as in release 1.5.

4 Own checks
------------

The own checks gave the following lines, shortened (``make signoff``,
signoff-checks of each grade). The Vt mix reports of doc/ were written by
this build, after the records, so they name the commit as 758d013+dirty.

::

   ==== grade base                     ==== grade fast                 ==== grade compact
   pass abstract, pass models          pass abstract, pass models      pass abstract, pass models
   floorplan check passed              floorplan check passed          floorplan check passed
   --                                  --                              check-placement: FAIL placement hpwl
                                                                         212768 against at most 211595;
                                                                         setup 105.3, loop 112.5, read 107 pass
   check-placement-bad: --             --                              failed on its bad input, as it must
   check-read-start: pass 217.7        pass 137.8                      pass 218.7
   check-read-start-bad: failed on     the same                        the same
     its bad input, as it must
   own checks, routed, recovered       5 passed, 0 failed, x3          5 passed, 0 failed, x2
     and ECO: 5 passed, 0 failed, x3
   CLOCK REPORT PASS x3, macro lead    CLOCK REPORT PASS x3,           CLOCK REPORT PASS x2,
     42.6 to 52.4 ps                     40.6 to 47.5 ps                 50.4 to 55.8 ps
   ECO: 98 of 514 spares, 147 nets,    98 of 514 spares, 145 nets,     --
     SS setup +93.0, FF hold +23.9 ps,   SS setup +37.3, FF hold
     ECO REPORT PASS                     +19.9 ps, PASS
   equivalence: EQUIVALENT x3          EQUIVALENT x3                   EQUIVALENT x2
   check-drop-share: PASS x3           PASS x3                         PASS x2

The Vt mix after recovery is 91.83% RVT at 1.0 GHz, 76.85% at 1.25 GHz and
91.38% in the compact, against at least 35%. SLVT is 0.25%, 0.58% and
0.27%, against at most 28%. The standard-cell leakage at TT falls from
48.48 to 10.36 µW, from 48.48 to 17.13 µW and from 47.88 to 10.60 µW.
The placed cells of the handed-over databases are 28,646 at 1.0 GHz (879
hold buffers), 29,231 at 1.25 GHz (867) and 28,992 in the compact (946),
each with 514 spare cells (1.79%, 1.76% and 1.77%).

5 Release runs
--------------

After the clean build had ended, ``signoff run signoff/LEVEL.toml
--release -j 3`` was run in the same clone, on the release databases, for
each handed-over level, each with an output folder of its own. The three
ran side by side. Each ran to its end and passed, and its record item
compared every figure with the row that the clean build had just written:

::

   SIGNOFF PASS pwr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults            (30 min 17 s)
   SIGNOFF PASS pwr_slice_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults       (30 min 25 s)
   SIGNOFF PASS pwr_slice_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults    (27 min 6 s)

   PASS  record       19 of 19 items passed          (each of the three)

Their notes are those of release 1.5: the macros are black boxes with
estimated power and typical-only timing, equiv compared with scan_en at 0,
the DRC deck ran on 114 of the die's 567 windows, asap7 has no LVS deck so
the GDS's metal and vias were traced to the cells' pins, and one control
mutant survives.

CI (``.ci/run`` with no home folder) passed on a clean clone of 758d013:
27 passed, 0 failed, in 5 min 48 s.

6 Held figures
--------------

The figures of the issue's table stand as follows. The placement figures
come from ``make place-report GRADE=compact``, the routed wire from the
sign-off rows, and the read path from the recovery session's start line.

========================================  ===============  =============  =============  =============
Figure                                    Target           Release 1.4.1  Release 1.5    Release 1.5.1
========================================  ===============  =============  =============  =============
Compact, placed instance loop at SS       +114.4 ps (r36)  +106.9 ps      +86.1 ps       +112.5 ps
Compact, placed worst setup at SS         none             +92.0 ps       +58.8 ps       +105.3 ps
Compact, placed half-perimeter wire       none             211,595 µm     216,597 µm     212,768 µm
Compact, routed wire                      234,950 µm       235,946 µm     240,755 µm     235,695 µm
1.25 GHz, read path at recovery start     105 ps (DR-44)   59.5 ps        46.1 ps        137.8 ps
========================================  ===============  =============  =============  =============

Four figures are at least as good as in release 1.4.1, and the read path
also meets its target. The instance loop stays 1.9 ps under its target, and
the routed wire 745 µm (0.32%) over its target. The half-perimeter wire,
which has no target, stays 1,173 µm (0.55%) over release 1.4.1, so ``make
check-placement-compact`` fails on it. That failure stays in the build as a
listed miss.
