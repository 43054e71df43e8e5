.. Generated file, do not edit. Made at commit 1546278+dirty by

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
and after it (run leak), at commit 1546278+dirty.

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
(73,545 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        195    0.66 %      45    0.15 %  at most 28 %
LVT      28,960   98.63 %   2,556    8.71 %
RVT         207    0.70 %  26,761   91.14 %  at least 35 % after recovery
All      29,362  100.00 %  29,362  100.00 %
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
All of them are LVT in both databases. The RVT share after recovery is 91.14 %
of all cells and would be 92.77 % of the cells without the spare cells. The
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
gen_lane_sum[0]     0   1,105    0     0    116     989    89.50 %
gen_lane_sum[1]     0   1,091    0     0     27   1,064    97.53 %
gen_lane_sum[2]     0   1,094    0     0     42   1,052    96.16 %
gen_lane_sum[3]     0   1,091    0     0     75   1,016    93.13 %
gen_lane_sum[4]     0   1,094    0     0     39   1,055    96.44 %
gen_lane_sum[5]     0   1,088    0     0      4   1,084    99.63 %
gen_lane_sum[6]     0   1,099    0     0     44   1,055    96.00 %
gen_lane_sum[7]     0   1,090    0     0      0   1,090   100.00 %
u_cfg_axi           7     214    0     0      1     220    99.55 %
u_cfg_regs          0   1,372    0     0    162   1,210    88.19 %
u_frame_total       6   3,046    0     0    135   2,917    95.58 %
u_inst_bins        91   1,632    0    20    193   1,510    87.64 %
u_inst_map          1   3,511    0     0    277   3,235    92.11 %
u_reset_pipe        0       3    0     0      0       3   100.00 %
u_tog_ingress       1     768    0     0     36     733    95.32 %
u_tree_merge       36   1,052    0     4     62   1,022    93.93 %
u_weight_store      2   4,236    0     0     64   4,174    98.49 %
top level          13     487    0     1     31     468    93.60 %
clock tree         14     456    0    14    456       0     0.00 %
hold buffers        1   1,006  188     0      8   1,187    99.33 %
repair buffers     20   1,539    0     6    261   1,292    82.87 %
port buffers        1     342   19     0      1     361    99.72 %
scan                2      30    0     0      8      24    75.00 %
spare cells         0     514    0     0    514       0     0.00 %
All               195  28,960  207    45  2,556  26,761    91.14 %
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
Standard cells         47.37    10.27  -78.3 %   454.71   113.80  -75.0 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1336.37  1299.27   -2.8 %  1743.71  1402.80  -19.6 %
Standard-cell share   3.54 %   0.79 %           26.08 %   8.11 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       2.59   1.04   15.82   6.38
LVT       44.78   5.08  438.81  50.09
RVT        0.01   4.15    0.08  57.34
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
