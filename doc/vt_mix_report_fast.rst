.. Generated file, do not edit. Made at commit 94bcdd0+dirty by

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
(run eco1), at commit 94bcdd0+dirty.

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
(99,071 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        144    0.47 %      60    0.20 %      60    0.20 %  at most 28 %
LVT      30,191   99.53 %   9,550   31.48 %   9,550   31.48 %
RVT           0    0.00 %  20,725   68.32 %  20,725   68.32 %  at least 35 % after recovery
All      30,335  100.00 %  30,335  100.00 %  30,335  100.00 %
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
databases. The RVT share after recovery is 68.32 % of all cells and would be
69.50 % of the cells without the spare cells. After ECO-1 it is 68.32 % and
would be 69.27 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      2   1,176    0     1    407     770     1    407     770    65.37 %
gen_lane_sum[1]      1   1,191    0     1    398     793     1    398     793    66.53 %
gen_lane_sum[2]      1   1,183    0     0    374     810     0    374     810    68.41 %
gen_lane_sum[3]      1   1,186    0     1    309     877     1    309     877    73.88 %
gen_lane_sum[4]      1   1,184    0     1    401     783     1    401     783    66.08 %
gen_lane_sum[5]      0   1,175    0     0    379     796     0    379     796    67.74 %
gen_lane_sum[6]      0   1,176    0     0    352     824     0    352     824    70.07 %
gen_lane_sum[7]      0   1,178    0     0    375     803     0    375     803    68.17 %
u_cfg_axi            4     224    0     0      1     227     0      1     227    99.56 %
u_cfg_regs           1   1,630    0     1  1,482     148     1  1,482     148     9.07 %
u_frame_total        0   3,232    0     0    258   2,974     0    258   2,974    92.02 %
u_inst_bins         41   1,752    0    25    401   1,367    25    401   1,367    76.24 %
u_inst_map           1   3,597    0     0  2,074   1,524     0  2,074   1,524    42.36 %
u_reset_pipe         1       2    0     0      0       3     0      0       3   100.00 %
u_tog_ingress        2     752    0     2    273     479     2    273     479    63.53 %
u_tree_merge         5   1,127    0     0    485     647     0    485     647    57.16 %
u_weight_store       0   4,237    0     0     64   4,173     0     64   4,173    98.49 %
top level           11     457    0     4     92     372     4     92     372    79.49 %
clock tree          12     313    0    12    313       0    12    313       0     0.00 %
hold buffers         0   1,032    0     0    289     743     0    289     743    72.00 %
repair buffers      57   1,427    0     9    258   1,217     9    258   1,217    82.01 %
port buffers         0     360    0     0      5     355     0      5     355    98.61 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                3      54    0     3     38      16     3     38      16    28.07 %
All                144  30,191    0    60  9,550  20,725    60  9,550  20,725    68.32 %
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
Standard cells         45.66    21.40    21.38   -53.1 %    -0.1 %   439.36   215.18   215.13   -51.0 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1334.66  1310.40  1310.38    -1.8 %    -0.0 %  1728.36  1504.18  1504.13   -13.0 %    -0.0 %
Standard-cell share   3.42 %   1.63 %   1.63 %                      25.42 %  14.31 %  14.30 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  ======  ======
         TT                    SS
-------  --------------------  ----------------------
Flavour  Before  After  ECO-1  Before   After   ECO-1
=======  ======  =====  =====  ======  ======  ======
SLVT       1.57   1.07   1.07    9.39    6.46    6.46
LVT       44.09  17.56  17.54  429.98  170.61  170.56
RVT        0.00   2.77   2.77    0.00   38.12   38.12
=======  ======  =====  =====  ======  ======  ======

ECO-1 changes the standard-cell leakage at TT by -0.1 %, from 21.40 to 21.38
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
