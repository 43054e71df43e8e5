.. Generated file, do not edit. Made at commit 758d013+dirty by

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
(run eco1), at commit 758d013+dirty.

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
(98,006 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        276    0.94 %     170    0.58 %     170    0.58 %  at most 28 %
LVT      28,814   98.57 %   6,598   22.57 %   6,598   22.57 %
RVT         141    0.48 %  22,463   76.85 %  22,463   76.85 %  at least 35 % after recovery
All      29,231  100.00 %  29,231  100.00 %  29,231  100.00 %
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

The spare cells are 1.76 % of the cells before recovery, 1.76 % after it and
1.76 % after ECO-1, the used ones included. All of them are LVT in the three
databases. The RVT share after recovery is 76.85 % of all cells and would be
78.22 % of the cells without the spare cells. After ECO-1 it is 76.85 % and
would be 77.96 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      0   1,141    0     0    374     767     0    374     767    67.22 %
gen_lane_sum[1]      0   1,145    0     0    458     687     0    458     687    60.00 %
gen_lane_sum[2]      0   1,137    0     0    386     751     0    386     751    66.05 %
gen_lane_sum[3]      1   1,137    0     1    416     721     1    416     721    63.36 %
gen_lane_sum[4]      0   1,162    0     0    390     772     0    390     772    66.44 %
gen_lane_sum[5]      0   1,159    0     0    522     637     0    522     637    54.96 %
gen_lane_sum[6]      0   1,161    0     0    429     732     0    429     732    63.05 %
gen_lane_sum[7]      0   1,147    0     0    459     688     0    459     688    59.98 %
u_cfg_axi            1     222    0     0      2     221     0      2     221    99.10 %
u_cfg_regs         108   1,266    0    55    178   1,141    55    178   1,141    83.04 %
u_frame_total        7   2,912    0     6    259   2,654     6    259   2,654    90.92 %
u_inst_bins         25   1,753    0    21    370   1,387    21    370   1,387    78.01 %
u_inst_map           0   3,615    0     0    260   3,355     0    260   3,355    92.81 %
u_reset_pipe         1       2    0     0      1       2     0      1       2    66.67 %
u_tog_ingress       19     711    0     5    185     540     5    185     540    73.97 %
u_tree_merge        20   1,109    0    14    393     722    14    393     722    63.95 %
u_weight_store       0   4,238    0     0     65   4,173     0     65   4,173    98.47 %
top level           26     445    0    14     37     420    14     37     420    89.17 %
clock tree          12     343    0    12    343       0    12    343       0     0.00 %
hold buffers         0     745  122     0    191     676     0    191     676    77.97 %
repair buffers      54   1,379    1    40    355   1,039    40    355   1,039    72.45 %
port buffers         2     337   18     2      3     352     2      3     352    98.60 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                0       2    0     0      0       2     0      0       2   100.00 %
All                276  28,814  141   170  6,598  22,463   170  6,598  22,463    76.85 %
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
Standard cells         48.48    17.13    17.11   -64.7 %    -0.1 %   458.14   171.67   171.63   -62.5 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1337.48  1306.13  1306.11    -2.3 %    -0.0 %  1747.14  1460.67  1460.63   -16.4 %    -0.0 %
Standard-cell share   3.62 %   1.31 %   1.31 %                      26.22 %  11.75 %  11.75 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  ======  ======
         TT                    SS
-------  --------------------  ----------------------
Flavour  Before  After  ECO-1  Before   After   ECO-1
=======  ======  =====  =====  ======  ======  ======
SLVT       4.40   2.58   2.58   28.57   16.38   16.38
LVT       44.07  11.10  11.08  429.51  107.78  107.74
RVT        0.00   3.46   3.46    0.06   47.51   47.51
=======  ======  =====  =====  ======  ======  ======

ECO-1 changes the standard-cell leakage at TT by -0.1 %, from 17.13 to 17.11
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
