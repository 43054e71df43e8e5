.. Generated file, do not edit. Made at commit 8974b16+dirty by

     make vt-report

   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:

   before recovery (run eco): build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.def
                              build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.spef
   after recovery (run leak): build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.def
                              build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.spef

Threshold voltage mix and leakage of pwr_slice
==============================================

The slice is laid out in LVT cells, with SLVT cells where timing repair needed
them. Leakage recovery then moves cells to their RVT twins of the same
footprint and keeps placement and wires. This report counts the cells of each
flavour and gives the leakage of the routed database before recovery (run eco)
and after it (run leak), at commit 8974b16+dirty.

1 Databases
-----------

The report was made from the following routed databases.

===============  ====  ==================================================================  ===================================================================
Role             Run   DEF                                                                 SPEF
===============  ====  ==================================================================  ===================================================================
Before recovery  eco   build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.def   build/pwr_slice_fast/flow/results/asap7/pwr_slice/eco/6_final.spef
After recovery   leak  build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.def  build/pwr_slice_fast/flow/results/asap7/pwr_slice/leak/6_final.spef
===============  ====  ==================================================================  ===================================================================

2 Cells by flavour
------------------

Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the
netlist counts, tie cells included, while taps, fill and decap (99,068 before
recovery) and the 10 macros are left out. The following table gives the count
of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        112    0.37 %      74    0.25 %  at most 28 %
LVT      29,810   99.63 %   6,344   21.20 %
RVT           0    0.00 %  23,504   78.55 %  at least 35 % after recovery
All      29,922  100.00 %  29,922  100.00 %
=======  ======  ========  ======  ========  ============================

The SLVT target is met before recovery and met after it. The RVT target is met
after recovery.

3 Cells by unit
---------------

The following table splits the counts by top-level unit. Cells that the flow
added form rows by kind. The row top level holds the tie cells and the cells
that synthesis left without a unit in their name.

===============  ====  ======  ===  ====  =====  ======  =========
                 Before recovery    After recovery
---------------  -----------------  ------------------------------
Unit             SLVT     LVT  RVT  SLVT    LVT     RVT  RVT share
===============  ====  ======  ===  ====  =====  ======  =========
gen_lane_sum[0]     0   1,185    0     0    442     743    62.70 %
gen_lane_sum[1]     0   1,193    0     0    447     746    62.53 %
gen_lane_sum[2]     0   1,182    0     0    385     797    67.43 %
gen_lane_sum[3]     0   1,187    0     0    492     695    58.55 %
gen_lane_sum[4]     0   1,190    0     0    513     677    56.89 %
gen_lane_sum[5]     2   1,181    0     0    442     741    62.64 %
gen_lane_sum[6]     0   1,179    0     0    453     726    61.58 %
gen_lane_sum[7]     1   1,173    0     1    527     646    55.03 %
u_cfg_axi           2     226    0     0      1     227    99.56 %
u_cfg_regs          0   1,620    0     0    196   1,424    87.90 %
u_frame_total       0   3,234    0     0    293   2,941    90.94 %
u_inst_bins        25   1,773    0    21    337   1,440    80.09 %
u_inst_map          0   3,597    0     0    257   3,340    92.86 %
u_reset_pipe        1       2    0     0      0       3   100.00 %
u_tog_ingress       8     742    0     2    177     571    76.13 %
u_tree_merge       19   1,104    0    18    373     732    65.18 %
u_weight_store      0   4,238    0     0     64   4,174    98.49 %
top level          11     462    0     4     46     423    89.43 %
clock tree         12     479    0    12    479       0     0.00 %
hold buffers        0     803    0     0    100     703    87.55 %
repair buffers     24   1,603    0    11    268   1,348    82.85 %
port buffers        3     365    0     2      5     361    98.10 %
scan                0      24    0     0      8      16    66.67 %
other               4      68    0     3     39      30    41.67 %
All               112  29,810    0    74  6,344  23,504    78.55 %
===============  ====  ======  ===  ====  =====  ======  =========

4 Leakage
---------

The following table gives the leakage of the same databases in uW, at TT and,
for reference, at SS. The macro figures rest on the typical-only model of the
SRAMs and are estimates at both corners.

===================  =======  =======  =======  =======  =======  =======
                     TT                         SS
-------------------  -------------------------  -------------------------
Part                  Before    After   Change   Before    After   Change
===================  =======  =======  =======  =======  =======  =======
Standard cells         45.07    15.13  -66.4 %   434.23   156.60  -63.9 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1334.07  1304.13   -2.2 %  1723.23  1445.60  -16.1 %
Standard-cell share   3.38 %   1.16 %           25.20 %  10.83 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  ======
         TT             SS
-------  -------------  --------------
Flavour  Before  After  Before   After
=======  ======  =====  ======  ======
SLVT       1.62   1.35    9.89    8.22
LVT       43.45  10.32  424.35  100.92
RVT        0.00   3.45    0.00   47.46
=======  ======  =====  ======  ======

5 Method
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
