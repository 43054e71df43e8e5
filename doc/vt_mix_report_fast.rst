.. Generated file, do not edit. Made at commit 1546278+dirty by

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
(run eco1), at commit 1546278+dirty.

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
(98,705 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        243    0.80 %     133    0.44 %     133    0.44 %  at most 28 %
LVT      30,127   99.01 %   7,429   24.42 %   7,429   24.42 %
RVT          58    0.19 %  22,866   75.15 %  22,866   75.15 %  at least 35 % after recovery
All      30,428  100.00 %  30,428  100.00 %  30,428  100.00 %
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
databases. The RVT share after recovery is 75.15 % of all cells and would be
76.44 % of the cells without the spare cells. After ECO-1 it is 75.15 % and
would be 76.19 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      5   1,175    0     3    355     822     3    355     822    69.66 %
gen_lane_sum[1]      2   1,190    0     0    427     765     0    427     765    64.18 %
gen_lane_sum[2]      0   1,184    0     0    406     778     0    406     778    65.71 %
gen_lane_sum[3]      1   1,186    0     1    372     814     1    372     814    68.58 %
gen_lane_sum[4]      2   1,183    0     1    363     821     1    363     821    69.28 %
gen_lane_sum[5]      0   1,175    0     0    363     812     0    363     812    69.11 %
gen_lane_sum[6]      0   1,175    0     0    323     852     0    323     852    72.51 %
gen_lane_sum[7]      2   1,176    0     1    444     733     1    444     733    62.22 %
u_cfg_axi            6     222    0     0      1     227     0      1     227    99.56 %
u_cfg_regs           4   1,629    0     4    772     857     4    772     857    52.48 %
u_frame_total        4   3,228    0     4    353   2,875     4    353   2,875    88.95 %
u_inst_bins         61   1,740    0    53    387   1,361    53    387   1,361    75.57 %
u_inst_map           1   3,597    0     0    294   3,304     0    294   3,304    91.83 %
u_reset_pipe         1       2    0     0      0       3     0      0       3   100.00 %
u_tog_ingress        8     744    0     2    278     472     2    278     472    62.77 %
u_tree_merge         9   1,131    0     5    550     585     5    550     585    51.32 %
u_weight_store       0   4,238    0     0     69   4,169     0     69   4,169    98.37 %
top level           14     452    0     5     53     408     5     53     408    87.55 %
clock tree          12     353    0    12    353       0    12    353       0     0.00 %
hold buffers         0   1,001   57     0    303     755     0    303     755    71.36 %
repair buffers     106   1,413    1    39    419   1,062    39    419   1,062    69.87 %
port buffers         3     357    0     2      4     354     2      4     354    98.33 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                2      30    0     1     18      13     1     18      13    40.62 %
All                243  30,127   58   133  7,429  22,866   133  7,429  22,866    75.15 %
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
Standard cells         46.45    17.07    17.05   -63.3 %    -0.1 %   444.82   174.04   173.99   -60.9 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1335.45  1306.07  1306.05    -2.2 %    -0.0 %  1733.82  1463.04  1462.99   -15.6 %    -0.0 %
Standard-cell share   3.48 %   1.31 %   1.31 %                      25.66 %  11.90 %  11.89 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  ======  ======
         TT                    SS
-------  --------------------  ----------------------
Flavour  Before  After  ECO-1  Before   After   ECO-1
=======  ======  =====  =====  ======  ======  ======
SLVT       2.39   1.64   1.64   14.71   10.17   10.17
LVT       44.06  12.08  12.06  430.10  117.98  117.93
RVT        0.00   3.34   3.34    0.02   45.89   45.89
=======  ======  =====  =====  ======  ======  ======

ECO-1 changes the standard-cell leakage at TT by -0.1 %, from 17.07 to 17.05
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
