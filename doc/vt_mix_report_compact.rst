.. Generated file, do not edit. Made at commit 758d013+dirty by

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
and after it (run leak), at commit 758d013+dirty.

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
(73,883 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        253    0.87 %      77    0.27 %  at most 28 %
LVT      28,559   98.51 %   2,421    8.35 %
RVT         180    0.62 %  26,494   91.38 %  at least 35 % after recovery
All      28,992  100.00 %  28,992  100.00 %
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

The spare cells are 1.77 % of the cells before recovery and 1.77 % after it.
All of them are LVT in both databases. The RVT share after recovery is 91.38 %
of all cells and would be 93.03 % of the cells without the spare cells. The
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
gen_lane_sum[0]     0   1,102    0     0    157     945    85.75 %
gen_lane_sum[1]     1   1,100    0     0    130     971    88.19 %
gen_lane_sum[2]     0   1,097    0     0      0   1,097   100.00 %
gen_lane_sum[3]     0   1,094    0     0     50   1,044    95.43 %
gen_lane_sum[4]     0   1,094    0     0     70   1,024    93.60 %
gen_lane_sum[5]     0   1,095    0     0     24   1,071    97.81 %
gen_lane_sum[6]     0   1,096    0     0     16   1,080    98.54 %
gen_lane_sum[7]     0   1,078    0     0     77   1,001    92.86 %
u_cfg_axi           0     224    0     0      1     223    99.55 %
u_cfg_regs         11   1,342    0     6    102   1,245    92.02 %
u_frame_total      12   2,921    0     8     47   2,878    98.12 %
u_inst_bins       102   1,635    0    28    104   1,605    92.40 %
u_inst_map          4   3,512    0     0    256   3,260    92.72 %
u_reset_pipe        1       2    0     0      0       3   100.00 %
u_tog_ingress      16     748    0     0     51     713    93.32 %
u_tree_merge       36   1,050    0     0     71   1,015    93.46 %
u_weight_store      0   4,237    0     0     66   4,171    98.44 %
top level          18     472    0     0     22     468    95.51 %
clock tree         14     394    0    14    394       0     0.00 %
hold buffers        0     774  172     0      1     945    99.89 %
repair buffers     27   1,542    0    18    245   1,306    83.24 %
port buffers        5     336    8     0      0     349   100.00 %
scan                1      31    0     0      8      24    75.00 %
spare cells         0     514    0     0    514       0     0.00 %
other               5      69    0     3     15      56    75.68 %
All               253  28,559  180    77  2,421  26,494    91.38 %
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
Standard cells         47.88    10.60  -77.9 %   457.03   115.53  -74.7 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1336.88  1299.60   -2.8 %  1746.03  1404.53  -19.6 %
Standard-cell share   3.58 %   0.82 %           26.18 %   8.23 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       3.33   1.45   20.93   9.13
LVT       44.55   5.02  436.03  49.32
RVT        0.01   4.14    0.08  57.08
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
