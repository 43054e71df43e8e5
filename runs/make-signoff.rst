Clean rebuild: make signoff
===========================

``make signoff THREADS=8`` was run once in a fresh clone of commit dcab0ee,
with an empty build folder. It synthesized the RTL, ran the layout to GDS,
ran the whole sign-off, wrote the hand-off views (GDS, LEF, SS and FF
Liberty, netlist, SPEF, SDC) and ran the floorplan check and the own checks.
It took 27 minutes 42 seconds of wall time. The layout equals run r5: the
sign-off figures lie on the recorded ones, and the record check passes.

1 Sign-off report
-----------------

The check lines and the verdict of the sign-off report are these:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 48 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 167 s
  PASS  parasitics   3 of 3 items passed, 208 s
  PASS  electrical   13 of 13 items passed, 210 s
  PASS  slack        36 of 36 items passed, 216 s
  PASS  corners      11 of 11 items passed, 217 s
  PASS  crossings    2 of 2 items passed, 217 s
  PASS  lvs          7 of 7 items passed, 330 s
  PASS  macros       11 of 11 items passed, 410 s
  PASS  exceptions   3 of 3 items passed, 445 s
  PASS  constrained  19 of 19 items passed, 445 s
  PASS  clocks       16 of 16 items passed, 445 s
  PASS  sdc          21 of 21 items passed, 446 s
  PASS  coverage     3 of 3 items passed, 475 s
  PASS  rtl          6 of 6 items passed, 477 s
  PASS  bench        14 of 14 items passed, 478 s
  PASS  routing      5 of 5 items passed, 630 s
  PASS  gatesim      20 of 20 items passed, 732 s
  PASS  power        4 of 4 items passed, 732 s
  PASS  ir           2 of 2 items passed, 961 s
  PASS  mutants      2 of 2 items passed, 1216 s
  PASS  drc          3 of 3 items passed, 1374 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Own checks
------------

Every own check passed. The main figures of each are given in the following
table.

======================  =====================================================
Check                   Result
======================  =====================================================
Floorplan and scan      die 263.952 x 203.040 um (1.3:1), 51.8% at the
                        floorplan, chains of 753 and 754 flops from clk_cfg
                        heads, 8 lockup latches, M7 bands 33.4% of the
                        die's M7 tracks
Scan flush              all 8 chains shift at their lengths, parity from the
                        netlist
Reset X check           no control output unknown over 947 cycles, RTL and
                        routed netlist
Vt mix                  SLVT 241 of 36,124 cells (0.67%), LVT 99.33%
Clock trees, SS         clk_core 227.2 ps mean insertion, clk_cfg 243.8 ps
Macro clock lead, SS    41.7 to 46.6 ps ahead of the mean register arrival
Utilization             51.8% at the floorplan, final within its ceiling
======================  =====================================================
