.. Generated file, do not edit. Made at commit aeb1fe3+dirty by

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
and after it (run leak), at commit aeb1fe3+dirty.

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
(74,016 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        245    0.83 %     106    0.36 %  at most 28 %
LVT      28,937   98.61 %   3,410   11.62 %
RVT         163    0.56 %  25,829   88.02 %  at least 35 % after recovery
All      29,345  100.00 %  29,345  100.00 %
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

The spare cells are 1.75 % of the cells before recovery and 1.75 % after it.
All of them are LVT in both databases. The RVT share after recovery is 88.02 %
of all cells and would be 89.59 % of the cells without the spare cells. The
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
gen_lane_sum[0]     0   1,104    0     0     47   1,057    95.74 %
gen_lane_sum[1]     0   1,101    0     0    115     986    89.55 %
gen_lane_sum[2]     0   1,100    0     0     95   1,005    91.36 %
gen_lane_sum[3]     3   1,099    0     0    104     998    90.56 %
gen_lane_sum[4]    20   1,084    0     0    209     895    81.07 %
gen_lane_sum[5]     4   1,098    0     0    143     959    87.02 %
gen_lane_sum[6]     0   1,098    0     0    174     924    84.15 %
gen_lane_sum[7]     4   1,099    0     0    282     821    74.43 %
u_cfg_axi           0     232    0     0      1     231    99.57 %
u_cfg_regs          2   1,360    0     2    158   1,202    88.25 %
u_frame_total      15   2,894    0    15      8   2,886    99.21 %
u_inst_bins       108   1,614    0    64     83   1,575    91.46 %
u_inst_map          1   3,514    0     0    280   3,235    92.03 %
u_reset_pipe        0       3    0     0      0       3   100.00 %
u_tog_ingress       0     775    0     0     50     725    93.55 %
u_tree_merge        5   1,093    0     0     90   1,008    91.80 %
u_weight_store      0   4,238    0     0     64   4,174    98.49 %
top level          19     462    0     0     31     450    93.56 %
clock tree         15     492    0    15    492       0     0.00 %
hold buffers        0     734  162     0      3     893    99.67 %
repair buffers     49   1,837    0    10    459   1,417    75.13 %
port buffers        0     360    1     0      0     361   100.00 %
scan                0      32    0     0      8      24    75.00 %
spare cells         0     514    0     0    514       0     0.00 %
All               245  28,937  163   106  3,410  25,829    88.02 %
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
Standard cells         46.99    11.84  -74.8 %   449.56   125.64  -72.1 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1335.99  1300.84   -2.6 %  1738.56  1414.64  -18.6 %
Standard-cell share   3.52 %   0.91 %           25.86 %   8.88 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       3.18   1.88   19.88  11.83
LVT       43.81   6.01  429.62  59.18
RVT        0.00   3.95    0.07  54.63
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
