.. Generated file, do not edit. Made at commit 4d93fed+dirty by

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
and after it (run leak), at commit 4d93fed+dirty.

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
(73,045 before recovery) and the 10 macros are left out. The following table
gives the count of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        258    0.89 %      81    0.28 %  at most 28 %
LVT      28,611   98.53 %   2,450    8.44 %
RVT         170    0.59 %  26,508   91.28 %  at least 35 % after recovery
All      29,039  100.00 %  29,039  100.00 %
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
All of them are LVT in both databases. The RVT share after recovery is 91.28 %
of all cells and would be 92.93 % of the cells without the spare cells. The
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
gen_lane_sum[0]     0   1,104    0     0      0   1,104   100.00 %
gen_lane_sum[1]     0   1,093    0     0     75   1,018    93.14 %
gen_lane_sum[2]     0   1,094    0     0     29   1,065    97.35 %
gen_lane_sum[3]     0   1,099    0     0     52   1,047    95.27 %
gen_lane_sum[4]     0   1,101    0     0    162     939    85.29 %
gen_lane_sum[5]     0   1,092    0     0    100     992    90.84 %
gen_lane_sum[6]     0   1,103    0     0     52   1,051    95.29 %
gen_lane_sum[7]     0   1,091    0     0     39   1,052    96.43 %
u_cfg_axi           2     220    0     0      1     221    99.55 %
u_cfg_regs         33   1,344    0    17    184   1,176    85.40 %
u_frame_total       0   3,051    0     0     57   2,994    98.13 %
u_inst_bins       125   1,600    0    35     53   1,637    94.90 %
u_inst_map          1   3,513    0     0    256   3,258    92.71 %
u_reset_pipe        0       3    0     0      0       3   100.00 %
u_tog_ingress       2     767    0     0     28     741    96.36 %
u_tree_merge       21   1,065    0     6     42   1,038    95.58 %
u_weight_store      2   4,236    0     0     65   4,173    98.47 %
top level          20     474    0     1     36     457    92.51 %
clock tree         15     418    0    15    418       0     0.00 %
hold buffers        1     779  162     0      4     938    99.58 %
repair buffers     31   1,468    2     7    275   1,219    81.21 %
port buffers        4     351    6     0      0     361   100.00 %
scan                1      31    0     0      8      24    75.00 %
spare cells         0     514    0     0    514       0     0.00 %
All               258  28,611  170    81  2,450  26,508    91.28 %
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
Standard cells         48.32    10.78  -77.7 %   459.40   116.55  -74.6 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1337.32  1299.78   -2.8 %  1748.40  1405.55  -19.6 %
Standard-cell share   3.61 %   0.83 %           26.28 %   8.29 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       4.00   1.69   25.26  10.80
LVT       44.32   4.97  434.07  48.82
RVT        0.00   4.12    0.07  56.93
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
