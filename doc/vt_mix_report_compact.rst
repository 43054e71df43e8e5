.. Generated file, do not edit. Made at commit 05f075f+dirty by

     make vt-report GRADE=compact

   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:

   before recovery (run eco): build/pwr_slice_compact/flow/results/asap7/pwr_slice/eco/6_final.def
                              build/pwr_slice_compact/flow/results/asap7/pwr_slice/eco/6_final.spef
   after recovery (run leak): build/pwr_slice_compact/flow/results/asap7/pwr_slice/leak/6_final.def
                              build/pwr_slice_compact/flow/results/asap7/pwr_slice/leak/6_final.spef

Threshold voltage mix and leakage of pwr_slice
==============================================

The slice is laid out in LVT cells, with SLVT cells where timing repair needed
them. Leakage recovery then moves cells to their RVT twins of the same
footprint and keeps placement and wires. This report counts the cells of each
flavour and gives the leakage of the routed database before recovery (run eco)
and after it (run leak), at commit 05f075f+dirty.

1 Databases
-----------

The report was made from the following routed databases.

===============  ====  =====================================================================  ======================================================================
Role             Run   DEF                                                                    SPEF
===============  ====  =====================================================================  ======================================================================
Before recovery  eco   build/pwr_slice_compact/flow/results/asap7/pwr_slice/eco/6_final.def   build/pwr_slice_compact/flow/results/asap7/pwr_slice/eco/6_final.spef
After recovery   leak  build/pwr_slice_compact/flow/results/asap7/pwr_slice/leak/6_final.def  build/pwr_slice_compact/flow/results/asap7/pwr_slice/leak/6_final.spef
===============  ====  =====================================================================  ======================================================================

2 Cells by flavour
------------------

Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the
netlist counts, tie cells and spare cells included, while taps, fill and decap
(73,482 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        123    0.42 %      36    0.12 %  at most 28 %
LVT      28,965   98.96 %   2,697    9.21 %
RVT         180    0.62 %  26,535   90.66 %  at least 35 % after recovery
All      29,268  100.00 %  29,268  100.00 %
=======  ======  ========  ======  ========  ============================

The SLVT target is met before recovery and met after it. The RVT target is met
after recovery.

3 Spare cells
-------------

The spare cells are placed in LVT, and leakage recovery leaves them, because a
metal-only change cannot swap a flavour afterwards. They count as placed cells
in the tables above. The following table lists them by kind and flavour.

==========  =======  ====  ===  ====  ====  ===  ===
                     Before recovery  After recovery
----------  -------  ---------------  --------------
Kind        Cell     SLVT  LVT   RVT  SLVT  LVT  RVT
==========  =======  ====  ===  ====  ====  ===  ===
flop        SDFHx1      0   81     0     0   81    0
clock gate  ICGx2       0    5     0     0    5    0
tie         TIEHIx1     0   43     0     0   43    0
tie         TIELOx1     0   43     0     0   43    0
gate        AOI22x1     0   38     0     0   38    0
gate        BUFx2       0   38     0     0   38    0
gate        INVx1       0   76     0     0   76    0
gate        NAND2x1     0   76     0     0   76    0
gate        NOR2x1      0   76     0     0   76    0
gate        XOR2x1      0   38     0     0   38    0
All                     0  514     0     0  514    0
==========  =======  ====  ===  ====  ====  ===  ===

The spare cells are 1.76 % of the cells before recovery and 1.76 % after it.
All of them are LVT in both databases. The RVT share after recovery is 90.66 %
of all cells and would be 92.28 % of the cells without the spare cells. The
RVT target counts them, as it counts every placed cell.

4 Cells by unit
---------------

The following table splits the counts by top-level unit. Cells that the flow
added form rows by kind, the spare cells among them. The row top level holds
the tie cells and the cells that synthesis left without a unit in their name.

===============  ====  ======  ===  ====  =====  ======  =========
                 Before recovery    After recovery
---------------  -----------------  ------------------------------
Unit             SLVT     LVT  RVT  SLVT    LVT     RVT  RVT share
===============  ====  ======  ===  ====  =====  ======  =========
gen_lane_sum[0]     0   1,103    0     0    207     896    81.23 %
gen_lane_sum[1]     0   1,094    0     0     66   1,028    93.97 %
gen_lane_sum[2]     0   1,094    0     0     38   1,056    96.53 %
gen_lane_sum[3]     0   1,094    0     0     39   1,055    96.44 %
gen_lane_sum[4]     0   1,094    0     0    155     939    85.83 %
gen_lane_sum[5]     0   1,091    0     0     10   1,081    99.08 %
gen_lane_sum[6]     0   1,099    0     0    127     972    88.44 %
gen_lane_sum[7]     0   1,091    0     0     14   1,077    98.72 %
u_cfg_axi           1     220    0     0      1     220    99.55 %
u_cfg_regs          1   1,368    0     0    194   1,175    85.83 %
u_frame_total       2   3,044    0     0     13   3,033    99.57 %
u_inst_bins        66   1,623    0     8     95   1,586    93.90 %
u_inst_map          0   3,511    0     0    280   3,231    92.03 %
u_reset_pipe        0       3    0     0      0       3   100.00 %
u_tog_ingress       0     765    0     0     55     710    92.81 %
u_tree_merge        3   1,082    0     0     51   1,034    95.30 %
u_weight_store      0   4,233    0     0     66   4,167    98.44 %
top level           9     486    0     0     34     461    93.13 %
clock tree         14     455    0    14    455       0     0.00 %
hold buffers        1     974  158     0      0   1,133   100.00 %
repair buffers     12   1,506    0     8    264   1,246    82.08 %
port buffers        1     339   22     0      0     362   100.00 %
scan                2      30    0     0      8      24    75.00 %
spare cells         0     514    0     0    514       0     0.00 %
other              11      52    0     6     11      46    73.02 %
All               123  28,965  180    36  2,697  26,535    90.66 %
===============  ====  ======  ===  ====  =====  ======  =========

5 Leakage
---------

The following table gives the leakage of the same databases in uW, at TT and,
for reference, at SS. The macro figures rest on the typical-only model of the
SRAMs and are estimates at both corners.

===================  =======  =======  =======  =======  =======  =======
                     TT                         SS
-------------------  -------------------------  -------------------------
Part                  Before    After   Change   Before    After   Change
===================  =======  =======  =======  =======  =======  =======
Standard cells         46.87    10.51  -77.6 %   452.26   116.14  -74.3 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1335.87  1299.51   -2.7 %  1741.26  1405.14  -19.3 %
Standard-cell share   3.51 %   0.81 %           25.97 %   8.27 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       1.97   0.99   12.22   6.05
LVT       44.89   5.39  439.97  53.11
RVT        0.00   4.12    0.07  56.98
=======  ======  =====  ======  =====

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
follow from that activity. Both databases are weighted alike.

Taps, fill and decap have no Liberty view and add no leakage. The macro
Liberty has one typical view, which was also read for the SS corner, so the
macro leakage is the same at both corners.
