Runs r35 to r38: the compact derivative
=======================================

The compact derivative places revision 2 of the slice in a tile of 244.296 ×
187.920 µm at 1.0 GHz (specification, section 14). Runs r35 and r36 are its
first global placements, judged by ``make place-report-compact`` before any
clock tree or routing, and r37 and r38 its first full layouts by ``make
levels-compact`` at eight threads. The product's figures for comparison are
those of its placement in the same working copy (the placed DEF of release
1.3.1, byte for byte) and of run r34. The sign-off figures of r38 come from
``signoff run`` on both compact levels at four threads each, before the
levels had a row in runs/signoff.csv.

1 First placement (r35)
-----------------------

The plan stood the macro array 54 sites west of centre, for rows of 14.044
µm beside the bin macros. The layout put the array on whole sites, 25.596 µm
from the die edge when centred and 22.680 µm at 54 sites, which gave a gap of
14.086 µm and rows of 13.986 µm on whole sites. The row cutter dropped them
without an error: the placed DEF has no row west of the bin macros between
15.4 and 71.4 µm. A trial at 55 sites (rows of 14.040 µm) gave the same. The
placement report showed where the bins logic went, in the following lines
(cells by unit: south strip, west strip, east strip, between the columns).

::

   u_tog_ingress       488    231      2     48
   u_inst_map         1863    705      0    946
   u_inst_bins         885      0    657     57
   u_cfg_regs          869    203      0    304

   Setup at the slow corner: worst 54.7 ps, total 0.0 ps
   Instance loop from the bin macros: slack 93.5 ps to u_inst_bins.gen_bank[0].u_bank.u_macro/wdata_in[21]
   Half-perimeter wire length: 217571 um

inst_bins had moved into the south strip west of the bin macros, and
inst_map, pushed from there, filled the foot of the first channel and the
west strip. The last net of the instance loop, from the write data gate to
the macro pin, carried 10.45 fF and 55 ps. The cause was the row cutter's
minimum, which keeps a row from about 14.1 µm with its end caps: at 56 sites
(14.094 µm) the rows were still dropped, and at 57 sites (14.148 µm) they
stood.

Fix: the array stands 57 sites (3.078 µm) west of the centred place
(flow/config.mk), the floorplan step stops with FLW-0907 when no row stands
west of a bin macro (flow/floorplan.tcl), and the floorplan check reads the
rows beside the bin macros from the DEF and fails on the r35 placement.

2 Placement with rows beside the bin macros (r36)
-------------------------------------------------

The following table compares the placement of r36 with the product's, by the
same report. Cells are counted by the name of their unit and by the region of
their origin.

=============================  =====================  =====================
Figure                         Product                Compact, r36
=============================  =====================  =====================
inst_map: south, west, array   3,515, 3, 0            3,087, 131, 298
cfg_regs: south, west, array   1,323, 0, 32           1,247, 16, 115
inst_bins: south, east         270, 1,324             7, 1,582
tree_merge: south, array       41, 1,065              0, 1,084
Setup at SS (placed)           +117.5 ps              +54.8 ps
Instance loop at SS (placed)   +129.3 ps              +114.4 ps
Half-perimeter wire length     203,799 µm             211,843 µm (+3.9%)
Global route estimate          no edge over           1 edge over by 1 track
=============================  =====================  =====================

The south strip of 13.3 µm holds inst_map and cfg_regs across the whole core
width in place of the product's south-west block, and 298 inst_map cells
reach into the foot of the first channel, below the lane_sum cells of macros
1 and 3. tree_merge stays in the channels, as in the product. inst_bins keeps
to the 14.148 µm rows beside the bin macros and the east strip above them.
The worst placed path is the register file's read path, from
access_addr[6] through the address decode to the answer register
bridge_rdata[0], at +54.8 ps. Its decode nets carry 10 to 17 fF with slews
of 108 to 160 ps, because cfg_regs is spread along the strip. The next
paths are three more read data bits (+77.7 to +100.6 ps) and the 24-bit
ripple carry of tree_merge (+90.2 ps, the worst path of r35, logic alone).
The placement report's end list at SS was:

::

   u_cfg_regs.bridge_rdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.70  890.94   54.75 (MET)
   u_cfg_regs.bridge_rdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  937.45  859.75   77.69 (MET)
   u_cfg_regs.bridge_rdata[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  938.94  854.42   84.52 (MET)
   u_tree_merge.group_sum_e4[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.59  856.37   90.22 (MET)
   u_cfg_regs.bridge_rdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  939.07  838.51  100.57 (MET)

The routed database of r38 gives the recovery 189.5 ps into the answer
register (the product's r34, 194.6 ps). The placement is shown in r36-compact-placement.png, drawn by
scripts/layout_picture.py from the placed DEF. The scratch global route left one gcell edge at the stack gap between the two
macros of a column one track over its adjusted capacity, with free tracks
beside it.

No route can pass through the M7 bands, which are routing obstructions over
the macro columns, and no cell or row lies within a macro halo (floorplan
check, macro keep-outs). Every placed path met timing at SS with margin,
and the placement was taken to routing as it stood, with the estimate's one
gcell edge over its adjusted capacity: the placement was not changed to
remove it.

3 First layout (r37)
--------------------

The routed layout came to the hold repair with +140.4 ps of setup and −2.4
ps of hold, and the repair added 74 hold buffers and routed 146 nets again.
Leakage recovery then stopped with FLW-0975.

::

   [INFO FLW-0974] End: setup 25.9 ps, hold 9.4 ps, 26343 of 27425 candidates RVT, 1022 LVT, 60 SLVT, 2 slew and capacitance violations.
   u_tree_merge._1735_/B                 320.00  321.32   -1.32 (VIOLATED)
   u_tree_merge._1715_/B                 320.00  321.29   -1.29 (VIOLATED)
   [ERROR FLW-0975] The recovered database misses its margins.

Each step of the recovery returns the drivers of the nets that its own swaps
push over a limit. Here the drivers had been swapped in an earlier step, and
a later step slowed the edge at their inputs, so the net broke the limit with
no cell of that step on it. Fix: after the steps, a driver of a net over a
limit and the cells that drive its inputs go back to their first flavour,
until no net is over (flow/leakage_recovery.tcl, FLW-0977). The product's
recovered databases end with no such net, and rebuild byte for byte.

4 Full layout (r38)
-------------------

The recovery returned 5 cells in its first slew round and ended with setup
+25.9 ps and hold +9.4 ps in its own session, and the read path kept 108.2
ps into the answer register with 3,033 of its 3,323 cells in RVT. The
sign-off command gave the following verdicts. The record item failed on both,
because runs/signoff.csv had no row for the new levels yet.

::

   SIGNOFF FAIL pwr_slice_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pwr_slice_compact_leak (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   ir drop/VDD 0.90157 % (at most 2), 6.31 mV at clkbuf_2_0__f_macro_clock2610 (83.052, 113.13)
   ir drop/VSS 0.66343 % (at most 2), 4.64 mV at u_weight_store.gen_macro[4].u_sram.u_macro (135.643, 143.664)

The following table compares the compact with the product's run r34, in ps,
mW and percent of the supply.

==================================  =====================  =====================
Figure                              Product, r34           Compact, r38
==================================  =====================  =====================
Routed wire length                  228,415 µm             234,950 µm (+2.9%)
Global route, edges over capacity   0                      3, by 1 track each
Setup at SS, routed / recovered     +114.3 / +11.4         +150.8 / +34.0
Hold at FF, routed / recovered      +5.1 / +10.8           +8.3 / +9.2
Placed cells (hold buffers)         29,010 (1,007)         29,039 (942)
Spare cells                         1.77%                  1.77%
RVT after recovery                  91.52%                 91.28%
TT leakage, before / after          48.69 / 10.47 µW       48.32 / 10.78 µW
VDD / VSS drop, recovered           0.752 / 0.738%         0.902 / 0.663%
Drop share                          1.15%                  1.01%
Power at the workload, recovered    83.8 mW                83.8 mW
==================================  =====================  =====================

The wire is longer in the smaller tile because inst_map and cfg_regs lie in a
strip of 13.3 µm across the core instead of a block in the south-west corner.
Timing is better at both levels. The drop on VDD rises from 0.752% to 0.902%
and is worst at a macro clock buffer in the first channel, 0.108 percentage
points inside the compact share of 1.01%. The drop on VSS falls, and the two
rails now differ by a quarter (cause in runs/release-1.4.rst, section 4).

The global route of the routed layout ended with three gcell edges one
track over their adjusted capacity, each with free tracks below its raw
capacity (GRT-9010), and detailed routing then ended with no violation.
All three lie in the south strip, at y = 7.4 to 10.3 µm under x = 83.2,
115.1 and 120.8 µm, and carry horizontal wires of cfg_regs and inst_map.
The product's global route ends with none. An earlier version of this
table said that the compact had no overflow: that was wrong, and the run
table gives 3 for r37 and r38.

Not run in these runs: the own checks were run by ``make
signoff-checks-compact`` afterwards, and the record of both levels was left
to the release build.

5 Trial at a placement density of 0.5 (r39)
-------------------------------------------

The three gcell edges over capacity lie in the south strip, where the
global placement packs inst_map and cfg_regs to its target density of 0.6
(the flow's default; the routability mode did not inflate them, its estimate
reading 0.892 of the target at the top 1%). After release 1.4, a scratch
clone of commit 7830b05 ran ``make GRADE=compact THREADS=8
PLACE_DENSITY=0.5 levels``, so that the placer spreads those cells further,
and the sign-off command on both levels at seven threads each, without
``--record``. Nothing of it is committed but this record and the row in
runs/runs.rst.

===================================  =====================  =====================
Figure                               r38 (release 1.4)      r39, density 0.5
===================================  =====================  =====================
Global route, edges over capacity    3, by 1 track each     0
Tightest global route area           95 % at (85.5, 99.2)   93 % at (85.5, 99.2)
Routed wire length                   234,950 µm             247,020 µm (+5.1 %)
Setup at SS, routed / recovered      +150.8 / +34.0 ps      +170.4 / +29.6 ps
Hold at FF, routed / recovered       +8.3 / +9.2 ps         +9.7 / +10.3 ps
Placed cells (hold buffers)          29,039 (942)           29,085 (839)
Read path after recovery             108.2 ps               105.4 ps (margin 105)
VDD / VSS drop, recovered            0.902 / 0.663 %        0.797 / 0.663 %
Power at the workload, recovered     83.8 mW                83.8 mW
===================================  =====================  =====================

Every check of both levels passed but record, whose wire length (247,020
µm) lies outside the tolerance of the release's row (234,950 ± 4,700 µm),
so both gave SIGNOFF FAIL on that item alone. The worst VDD node moved to a
bin macro. The own checks, the Vt mix report and the views were not run on
r39. The read path keeps only 0.4 ps over the recovery's margin. A release
with this change would set the density in flow/config.mk for the compact
grade and record its levels again.
