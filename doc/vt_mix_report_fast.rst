.. Generated file, do not edit. Made at commit 4d93fed+dirty by

     make vt-report

   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:

   before recovery (run eco): build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.def
                              build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.spef
   after recovery (run leak): build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.def
                              build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.spef
   after ECO-1 (run eco1): build/pwr_slice_fast_eco1/pwr_slice.def
                           build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco1/6_final.spef

Threshold voltage mix and leakage of pwr_slice
==============================================

The slice is laid out in LVT cells, with SLVT cells where timing repair needed
them. Leakage recovery then moves cells to their RVT twins of the same
footprint and keeps placement and wires. The first metal-only change, ECO-1,
is made on the recovered database by wiring spare cells into the function.
This report counts the cells of each flavour and gives the leakage of the
routed database before recovery (run eco), after it (run leak) and after ECO-1
(run eco1), at commit 4d93fed+dirty.

1 Databases
-----------

The report was made from the following routed databases.

===============  ====  ==================================================================  ===================================================================
Role             Run   DEF                                                                 SPEF
===============  ====  ==================================================================  ===================================================================
Before recovery  eco   build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.def   build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.spef
After recovery   leak  build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.def  build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.spef
After ECO-1      eco1  build/pwr_slice_fast_eco1/pwr_slice.def                             build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco1/6_final.spef
===============  ====  ==================================================================  ===================================================================

2 Cells by flavour
------------------

Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the
netlist counts, tie cells and spare cells included, while taps, fill and decap
(98,868 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT         59    0.19 %      30    0.10 %      30    0.10 %  at most 28 %
LVT      30,099   99.23 %   7,335   24.18 %   7,335   24.18 %
RVT         175    0.58 %  22,968   75.72 %  22,968   75.72 %  at least 35 % after recovery
All      30,333  100.00 %  30,333  100.00 %  30,333  100.00 %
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

The spare cells are 1.69 % of the cells before recovery, 1.69 % after it and
1.69 % after ECO-1, the used ones included. All of them are LVT in the three
databases. The RVT share after recovery is 75.72 % of all cells and would be
77.02 % of the cells without the spare cells. After ECO-1 it is 75.72 % and
would be 76.77 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      0   1,174    0     0    502     672     0    502     672    57.24 %
gen_lane_sum[1]      0   1,191    0     0    439     752     0    439     752    63.14 %
gen_lane_sum[2]      0   1,184    0     0    472     712     0    472     712    60.14 %
gen_lane_sum[3]      0   1,186    0     0    371     815     0    371     815    68.72 %
gen_lane_sum[4]      0   1,185    0     0    454     731     0    454     731    61.69 %
gen_lane_sum[5]      0   1,175    0     0    426     749     0    426     749    63.74 %
gen_lane_sum[6]      0   1,175    0     0    390     785     0    390     785    66.81 %
gen_lane_sum[7]      0   1,176    0     0    537     639     0    537     639    54.34 %
u_cfg_axi            0     228    0     0      1     227     0      1     227    99.56 %
u_cfg_regs           0   1,620    0     0    574   1,046     0    574   1,046    64.57 %
u_frame_total        1   3,230    0     1    346   2,884     1    346   2,884    89.26 %
u_inst_bins          8   1,769    1     5    269   1,504     5    269   1,504    84.59 %
u_inst_map           1   3,597    0     0    281   3,317     0    281   3,317    92.19 %
u_reset_pipe         1       2    0     0      1       2     0      1       2    66.67 %
u_tog_ingress        0     741    0     0    173     568     0    173     568    76.65 %
u_tree_merge         3   1,104    0     2    459     646     2    459     646    58.36 %
u_weight_store       0   4,237    0     0     64   4,173     0     64   4,173    98.49 %
top level            9     456    0     1     56     408     1     56     408    87.74 %
clock tree          12     394    0    12    394       0    12    394       0     0.00 %
hold buffers         0     699  170     0    113     756     0    113     756    87.00 %
repair buffers      21   1,545    1     6    415   1,146     6    415   1,146    73.13 %
port buffers         2     355    3     2      3     355     2      3     355    98.61 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                1     130    0     1     73      57     1     73      57    43.51 %
All                 59  30,099  175    30  7,335  22,968    30  7,335  22,968    75.72 %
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
Standard cells         45.25    16.43    16.42   -63.7 %    -0.1 %   437.86   170.57   170.52   -61.0 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1334.25  1305.43  1305.42    -2.2 %    -0.0 %  1726.86  1459.57  1459.52   -15.5 %    -0.0 %
Standard-cell share   3.39 %   1.26 %   1.26 %                      25.36 %  11.69 %  11.68 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  ======  ======
         TT                    SS
-------  --------------------  ----------------------
Flavour  Before  After  ECO-1  Before   After   ECO-1
=======  ======  =====  =====  ======  ======  ======
SLVT       1.02   0.84   0.84    6.20    5.12    5.12
LVT       44.23  12.25  12.23  431.60  119.61  119.56
RVT        0.01   3.34   3.34    0.08   45.84   45.84
=======  ======  =====  =====  ======  ======  ======

ECO-1 changes the standard-cell leakage at TT by -0.1 %, from 16.43 to 16.42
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
