.. Generated file, do not edit. Made at commit 1546278+dirty by

     make vt-report

   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:

   before recovery (run base): build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.def
                               build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.spef
   after recovery (run leak): build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.def
                              build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.spef
   after ECO-1 (run eco1): build/pwr_slice_eco1/pwr_slice.def
                           build/pwr_slice/flow/results/asap7/pwr_slice/eco1/6_final.spef

Threshold voltage mix and leakage of pwr_slice
==============================================

The slice is laid out in LVT cells, with SLVT cells where timing repair needed
them. Leakage recovery then moves cells to their RVT twins of the same
footprint and keeps placement and wires. The first metal-only change, ECO-1,
is made on the recovered database by wiring spare cells into the function.
This report counts the cells of each flavour and gives the leakage of the
routed database before recovery (run base), after it (run leak) and after
ECO-1 (run eco1), at commit 1546278+dirty.

1 Databases
-----------

The report was made from the following routed databases.

===============  ====  =============================================================  ==============================================================
Role             Run   DEF                                                            SPEF
===============  ====  =============================================================  ==============================================================
Before recovery  base  build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.def  build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.spef
After recovery   leak  build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.def  build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.spef
After ECO-1      eco1  build/pwr_slice_eco1/pwr_slice.def                             build/pwr_slice/flow/results/asap7/pwr_slice/eco1/6_final.spef
===============  ====  =============================================================  ==============================================================

2 Cells by flavour
------------------

Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the
netlist counts, tie cells and spare cells included, while taps, fill and decap
(98,575 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        280    0.97 %      60    0.21 %      60    0.21 %  at most 28 %
LVT      28,456   99.03 %   2,759    9.60 %   2,759    9.60 %
RVT           0    0.00 %  25,917   90.19 %  25,917   90.19 %  at least 35 % after recovery
All      28,736  100.00 %  28,736  100.00 %  28,736  100.00 %
=======  ======  ========  ======  ========  ======  ========  ============================

The SLVT target is met before recovery, met after it and met after ECO-1. The
RVT target is met after recovery and met after ECO-1.

Compared with the recovered database, ECO-1 adds and removes no cell, and
gives no cell another master, so it swaps no flavour. The count of each
flavour is the same as after recovery. It uses 98 spare cells, which change
from spare to used but count as placed cells before and after the change alike
(sections 3 and 4).

3 Spare cells
-------------

The spare cells are placed in LVT, and leakage recovery leaves them, because a
metal-only change cannot swap a flavour afterwards. They count as placed cells
in the tables above. The following table lists them by kind and flavour. The
column Used gives those that ECO-1 wired into the function.

==========  =======  ====  ===  ====  ====  ===  ===  ====  ===  ===  ====
                     Before recovery  After recovery  After ECO-1
----------  -------  ---------------  --------------  --------------------
Kind        Cell     SLVT  LVT   RVT  SLVT  LVT  RVT  SLVT  LVT  RVT  Used
==========  =======  ====  ===  ====  ====  ===  ===  ====  ===  ===  ====
flop        SDFHx1      0   81     0     0   81    0     0   81    0    11
clock gate  ICGx2       0    5     0     0    5    0     0    5    0     2
tie         TIEHIx1     0   43     0     0   43    0     0   43    0     2
tie         TIELOx1     0   43     0     0   43    0     0   43    0     0
gate        AOI22x1     0   38     0     0   38    0     0   38    0    13
gate        BUFx2       0   38     0     0   38    0     0   38    0     1
gate        INVx1       0   76     0     0   76    0     0   76    0    29
gate        NAND2x1     0   76     0     0   76    0     0   76    0    15
gate        NOR2x1      0   76     0     0   76    0     0   76    0    21
gate        XOR2x1      0   38     0     0   38    0     0   38    0     4
All                     0  514     0     0  514    0     0  514    0    98
==========  =======  ====  ===  ====  ====  ===  ===  ====  ===  ===  ====

ECO-1 uses 98 of the 514 spare cells (83 gates, 11 flops, 2 clock gates and 2
tie cells) and leaves 416 spare. A spare cell counts as used where the change
moved one of its pins to another net, or gave the net of a tie cell a new pin.
The used cells keep their spare_* names and their flavour.

The spare cells are 1.79 % of the cells before recovery, 1.79 % after it and
1.79 % after ECO-1, the used ones included. All of them are LVT in the three
databases. The RVT share after recovery is 90.19 % of all cells and would be
91.83 % of the cells without the spare cells. After ECO-1 it is 90.19 % and
would be 91.51 % without the 416 spare cells left unused. The RVT target
counts them, as it counts every placed cell.

4 Cells by unit
---------------

The following table splits the counts by top-level unit. Cells that the flow
added form rows by kind, the spare cells among them. The row top level holds
the tie cells and the cells that synthesis left without a unit in their name.
After ECO-1 the spare cells that the change uses move to the row used spare
cells, and the RVT share is that of the database after ECO-1.

================  ====  ======  ===  ====  =====  ======  ====  =====  ======  =========
                  Before recovery    After recovery       After ECO-1
----------------  -----------------  -------------------  ------------------------------
Unit              SLVT     LVT  RVT  SLVT    LVT     RVT  SLVT    LVT     RVT  RVT share
================  ====  ======  ===  ====  =====  ======  ====  =====  ======  =========
gen_lane_sum[0]      0   1,100    0     0    213     887     0    213     887    80.64 %
gen_lane_sum[1]      1   1,097    0     0     35   1,063     0     35   1,063    96.81 %
gen_lane_sum[2]      0   1,094    0     0    145     949     0    145     949    86.75 %
gen_lane_sum[3]      0   1,090    0     0     52   1,038     0     52   1,038    95.23 %
gen_lane_sum[4]      2   1,098    0     0    113     987     0    113     987    89.73 %
gen_lane_sum[5]      1   1,096    0     0     92   1,005     0     92   1,005    91.61 %
gen_lane_sum[6]      0   1,097    0     0     91   1,006     0     91   1,006    91.70 %
gen_lane_sum[7]      0   1,096    0     0    139     957     0    139     957    87.32 %
u_cfg_axi            0     226    0     0      1     225     0      1     225    99.56 %
u_cfg_regs           0   1,355    0     0    127   1,228     0    127   1,228    90.63 %
u_frame_total        6   2,905    0     6     50   2,855     6     50   2,855    98.08 %
u_inst_bins        137   1,588    0    23    115   1,587    23    115   1,587    92.00 %
u_inst_map           1   3,517    0     0    256   3,262     0    256   3,262    92.72 %
u_reset_pipe         0       3    0     0      0       3     0      0       3   100.00 %
u_tog_ingress        2     732    0     0     32     702     0     32     702    95.64 %
u_tree_merge        24   1,087    0     0     71   1,040     0     71   1,040    93.61 %
u_weight_store       0   4,238    0     0     65   4,173     0     65   4,173    98.47 %
top level           11     476    0     0     28     459     0     28     459    94.25 %
clock tree          13     351    0    13    351       0    13    351       0     0.00 %
hold buffers         0     780    0     0      0     780     0      0     780   100.00 %
repair buffers      80   1,524    0    18    260   1,326    18    260   1,326    82.67 %
port buffers         2     359    0     0      0     361     0      0     361   100.00 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                0       1    0     0      1       0     0      1       0     0.00 %
All                280  28,456    0    60  2,759  25,917    60  2,759  25,917    90.19 %
================  ====  ======  ===  ====  =====  ======  ====  =====  ======  =========

5 Leakage
---------

The following table gives the leakage of the same databases in uW, at TT and,
for reference, at SS. The column Recovery gives the change from before to
after recovery, and the column By ECO-1 the change from after recovery to
after ECO-1. The macro figures rest on the typical-only model of the SRAMs and
are estimates at both corners.

===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========
                     TT                                             SS
-------------------  ---------------------------------------------  ---------------------------------------------
Part                  Before    After    ECO-1  Recovery  By ECO-1   Before    After    ECO-1  Recovery  By ECO-1
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========
Standard cells         47.54    10.70    10.68   -77.5 %    -0.2 %   454.32   117.21   117.18   -74.2 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1336.54  1299.70  1299.68    -2.8 %    -0.0 %  1743.31  1406.21  1406.18   -19.3 %    -0.0 %
Standard-cell share   3.56 %   0.82 %   0.82 %                      26.06 %   8.34 %   8.33 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  =====  =====
         TT                    SS
-------  --------------------  --------------------
Flavour  Before  After  ECO-1  Before  After  ECO-1
=======  ======  =====  =====  ======  =====  =====
SLVT       3.28   1.07   1.07   20.69   6.59   6.59
LVT       44.26   5.58   5.56  433.63  54.68  54.64
RVT        0.00   4.05   4.05    0.00  55.94  55.94
=======  ======  =====  =====  ======  =====  =====

ECO-1 changes the standard-cell leakage at TT by -0.2 %, from 10.70 to 10.68
uW. It adds, removes and swaps no cell, so the difference comes only from the
state weights, which change at the inputs that it rewired and in the logic
that these drive.

6 Method
--------

Each database was read into OpenROAD 26Q2 from its DEF and the SPEF that the
flow extracted, with the kit's NLDM Liberty of all three flavours at each
corner and the macros' own Liberty. The following table gives the nominal
conditions of these libraries.

======  ==============  ===========
Corner  Standard cells  Macros
======  ==============  ===========
TT      0.7 V, 25 C     0.7 V, 25 C
SS      0.63 V, 100 C   0.7 V, 25 C
======  ==============  ===========

The figures are the leakage column of report_power at each corner. The
standard cells are its sequential, combinational and clock groups, and the
macros its macro group. The split by flavour adds up the leakage of each cell
in the same run. The cell sums and the groups and total of report_power were
checked to agree within 0.01 %.

No constraints were read, so the power engine took its default input activity.
Leakage does not depend on activity, but the kit's leakage tables depend on
the input state, and the tool weights them with the state probabilities that
follow from that activity. All three databases are weighted alike.

Taps, fill and decap have no Liberty view and add no leakage. The macro
Liberty has one typical view, which was also read for the SS corner, so the
macro leakage is the same at both corners.

The changes of ECO-1 were found by comparing the components and nets of its
DEF with those of the recovered DEF, by instance name.
