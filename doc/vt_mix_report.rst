.. Generated file, do not edit. Made at commit 4d93fed+dirty by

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
ECO-1 (run eco1), at commit 4d93fed+dirty.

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
(98,369 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        343    1.18 %      84    0.29 %      84    0.29 %  at most 28 %
LVT      28,667   98.82 %   2,377    8.19 %   2,377    8.19 %
RVT           0    0.00 %  26,549   91.52 %  26,549   91.52 %  at least 35 % after recovery
All      29,010  100.00 %  29,010  100.00 %  29,010  100.00 %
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

The spare cells are 1.77 % of the cells before recovery, 1.77 % after it and
1.77 % after ECO-1, the used ones included. All of them are LVT in the three
databases. The RVT share after recovery is 91.52 % of all cells and would be
93.17 % of the cells without the spare cells. After ECO-1 it is 91.52 % and
would be 92.85 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      0   1,100    0     0     21   1,079     0     21   1,079    98.09 %
gen_lane_sum[1]      0   1,098    0     0     18   1,080     0     18   1,080    98.36 %
gen_lane_sum[2]      0   1,094    0     0     70   1,024     0     70   1,024    93.60 %
gen_lane_sum[3]      0   1,088    0     0     29   1,059     0     29   1,059    97.33 %
gen_lane_sum[4]      0   1,100    0     0    204     896     0    204     896    81.45 %
gen_lane_sum[5]      5   1,083    0     2      1   1,085     2      1   1,085    99.72 %
gen_lane_sum[6]      0   1,093    0     0      0   1,093     0      0   1,093   100.00 %
gen_lane_sum[7]      1   1,087    0     0     42   1,046     0     42   1,046    96.14 %
u_cfg_axi            5     220    0     0      1     224     0      1     224    99.56 %
u_cfg_regs           2   1,340    0     2    102   1,238     2    102   1,238    92.25 %
u_frame_total       20   2,883    0    13     29   2,861    13     29   2,861    98.55 %
u_inst_bins        165   1,539    0    36     80   1,588    36     80   1,588    93.19 %
u_inst_map           0   3,516    0     0    256   3,260     0    256   3,260    92.72 %
u_reset_pipe         0       3    0     0      0       3     0      0       3   100.00 %
u_tog_ingress        8     726    0     0     36     698     0     36     698    95.10 %
u_tree_merge        23   1,082    0     0     45   1,060     0     45   1,060    95.93 %
u_weight_store       0   4,238    0     0     65   4,173     0     65   4,173    98.47 %
top level           15     470    0     0     22     463     0     22     463    95.46 %
clock tree          13     601    0    13    601       0    13    601       0     0.00 %
hold buffers         0   1,007    0     0     22     985     0     22     985    97.82 %
repair buffers      75   1,347    0    15    201   1,206    15    201   1,206    84.81 %
port buffers         2     357    0     0      1     358     0      1     358    99.72 %
scan                 0      32    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other                9      49    0     3      9      46     3      9      46    79.31 %
All                343  28,667    0    84  2,377  26,549    84  2,377  26,549    91.52 %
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
Standard cells         48.69    10.47    10.45   -78.5 %    -0.2 %   463.37   115.06   115.02   -75.2 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1337.69  1299.47  1299.45    -2.9 %    -0.0 %  1752.37  1404.06  1404.02   -19.9 %    -0.0 %
Standard-cell share   3.64 %   0.81 %   0.80 %                      26.44 %   8.19 %   8.19 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  =====  =====
         TT                    SS
-------  --------------------  --------------------
Flavour  Before  After  ECO-1  Before  After  ECO-1
=======  ======  =====  =====  ======  =====  =====
SLVT       4.04   1.37   1.37   25.13   8.41   8.41
LVT       44.65   4.94   4.92  438.24  49.16  49.13
RVT        0.00   4.16   4.16    0.00  57.48  57.48
=======  ======  =====  =====  ======  =====  =====

ECO-1 changes the standard-cell leakage at TT by -0.2 %, from 10.47 to 10.45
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
