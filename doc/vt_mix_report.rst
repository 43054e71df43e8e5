.. Generated file, do not edit. Made at commit 758d013+dirty by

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
ECO-1 (run eco1), at commit 758d013+dirty.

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
(98,380 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ======  ========  ============================
         Before recovery   After recovery    After ECO-1
-------  ----------------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ======  ========  ============================
SLVT        308    1.08 %      72    0.25 %      72    0.25 %  at most 28 %
LVT      28,338   98.92 %   2,267    7.91 %   2,267    7.91 %
RVT           0    0.00 %  26,307   91.83 %  26,307   91.83 %  at least 35 % after recovery
All      28,646  100.00 %  28,646  100.00 %  28,646  100.00 %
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
databases. The RVT share after recovery is 91.83 % of all cells and would be
93.51 % of the cells without the spare cells. After ECO-1 it is 91.83 % and
would be 93.19 % without the 416 spare cells left unused. The RVT target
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
gen_lane_sum[0]      0   1,098    0     0    141     957     0    141     957    87.16 %
gen_lane_sum[1]      0   1,096    0     0     65   1,031     0     65   1,031    94.07 %
gen_lane_sum[2]      0   1,097    0     0     27   1,070     0     27   1,070    97.54 %
gen_lane_sum[3]      0   1,097    0     0      0   1,097     0      0   1,097   100.00 %
gen_lane_sum[4]      0   1,099    0     0    143     956     0    143     956    86.99 %
gen_lane_sum[5]      0   1,094    0     0     71   1,023     0     71   1,023    93.51 %
gen_lane_sum[6]      0   1,101    0     0    125     976     0    125     976    88.65 %
gen_lane_sum[7]      0   1,093    0     0     27   1,066     0     27   1,066    97.53 %
u_cfg_axi            0     220    0     0      1     219     0      1     219    99.55 %
u_cfg_regs          16   1,366    0     7     71   1,304     7     71   1,304    94.36 %
u_frame_total       14   2,946    0    14     32   2,914    14     32   2,914    98.45 %
u_inst_bins        167   1,543    0    25     30   1,655    25     30   1,655    96.78 %
u_inst_map           0   3,522    0     0    256   3,266     0    256   3,266    92.73 %
u_reset_pipe         1       2    0     0      0       3     0      0       3   100.00 %
u_tog_ingress        3     723    0     0     33     693     0     33     693    95.45 %
u_tree_merge        20   1,085    0     0     31   1,074     0     31   1,074    97.19 %
u_weight_store       1   4,233    0     1     65   4,168     1     65   4,168    98.44 %
top level           11     481    0     1     25     466     1     25     466    94.72 %
clock tree          14     374    0    14    374       0    14    374       0     0.00 %
hold buffers         0     879    0     0      5     874     0      5     874    99.43 %
repair buffers      39   1,254    0     2    217   1,074     2    217   1,074    83.06 %
port buffers         2     353    0     0      0     355     0      0     355   100.00 %
scan                 3      29    0     0      8      24     0      8      24    75.00 %
spare cells          0     514    0     0    514       0     0    416       0     0.00 %
used spare cells     0       0    0     0      0       0     0     98       0     0.00 %
other               17      39    0     8      6      42     8      6      42    75.00 %
All                308  28,338    0    72  2,267  26,307    72  2,267  26,307    91.83 %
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
Standard cells         48.48    10.36    10.35   -78.6 %    -0.2 %   459.30   113.09   113.05   -75.4 %    -0.0 %
Macros (estimate)    1289.00  1289.00  1289.00    +0.0 %    +0.0 %  1289.00  1289.00  1289.00    +0.0 %    +0.0 %
Total                1337.48  1299.36  1299.35    -2.9 %    -0.0 %  1748.30  1402.09  1402.05   -19.8 %    -0.0 %
Standard-cell share   3.63 %   0.80 %   0.80 %                      26.27 %   8.07 %   8.06 %
===================  =======  =======  =======  ========  ========  =======  =======  =======  ========  ========

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  =====  ======  =====  =====
         TT                    SS
-------  --------------------  --------------------
Flavour  Before  After  ECO-1  Before  After  ECO-1
=======  ======  =====  =====  ======  =====  =====
SLVT       4.44   1.42   1.42   28.09   8.94   8.94
LVT       44.04   4.84   4.82  431.22  47.39  47.35
RVT        0.00   4.11   4.11    0.00  56.76  56.76
=======  ======  =====  =====  ======  =====  =====

ECO-1 changes the standard-cell leakage at TT by -0.2 %, from 10.36 to 10.35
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
