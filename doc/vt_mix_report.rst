.. Generated file, do not edit. Made at commit 7a120f2 by

     make vt-report

   with scripts/vt_report.py and scripts/vt_power.tcl from these databases:

   before recovery (run base): build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.def
                               build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.spef
   after recovery (run leak): build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.def
                              build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.spef

Threshold voltage mix and leakage of pwr_slice
==============================================

The slice is laid out in LVT cells, with SLVT cells where timing repair needed
them. Leakage recovery then moves cells to their RVT twins of the same
footprint and keeps placement and wires. This report counts the cells of each
flavour and gives the leakage of the routed database before recovery (run
base) and after it (run leak), at commit 7a120f2.

1 Databases
-----------

The report was made from the following routed databases.

===============  ====  =============================================================  ==============================================================
Role             Run   DEF                                                            SPEF
===============  ====  =============================================================  ==============================================================
Before recovery  base  build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.def  build/pwr_slice/flow/results/asap7/pwr_slice/base/6_final.spef
After recovery   leak  build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.def  build/pwr_slice/flow/results/asap7/pwr_slice/leak/6_final.spef
===============  ====  =============================================================  ==============================================================

2 Cells by flavour
------------------

Cells are counted by the rule of scripts/vt_mix.py. Every standard cell of the
netlist counts, tie cells included, while taps, fill and decap (98,677 before
recovery) and the 10 macros are left out. The following table gives the count
of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        277    0.96 %      29    0.10 %  at most 28 %
LVT      28,441   99.04 %   2,401    8.36 %
RVT           0    0.00 %  26,288   91.54 %  at least 35 % after recovery
All      28,718  100.00 %  28,718  100.00 %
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
gen_lane_sum[0]     0   1,146    0     0    167     979    85.43 %
gen_lane_sum[1]     0   1,157    0     0    183     974    84.18 %
gen_lane_sum[2]     0   1,177    0     0    148   1,029    87.43 %
gen_lane_sum[3]     0   1,151    0     0    168     983    85.40 %
gen_lane_sum[4]     2   1,147    0     0    188     961    83.64 %
gen_lane_sum[5]     0   1,146    0     0    180     966    84.29 %
gen_lane_sum[6]     0   1,129    0     0     76   1,053    93.27 %
gen_lane_sum[7]     0   1,148    0     0    166     982    85.54 %
u_cfg_axi           4     222    0     0      0     226   100.00 %
u_cfg_regs          4   1,611    0     0     87   1,528    94.61 %
u_frame_total     169   2,925    0     1     27   3,066    99.10 %
u_inst_bins        26   1,544    0    14    156   1,400    89.17 %
u_inst_map          0   3,611    0     0    256   3,355    92.91 %
u_reset_pipe        1       2    0     0      0       3   100.00 %
u_tog_ingress       4     657    0     0     23     638    96.52 %
u_tree_merge       20   1,100    0     0     70   1,050    93.75 %
u_weight_store      0   4,238    0     0     64   4,174    98.49 %
top level           5     479    0     0     11     473    97.73 %
clock tree         12     300    0    12    300       0     0.00 %
hold buffers        0     749    0     0      3     746    99.60 %
repair buffers     23   1,372    0     1    113   1,281    91.83 %
port buffers        2     366    0     1      0     367    99.73 %
scan                0      24    0     0      8      16    66.67 %
other               5      40    0     0      7      38    84.44 %
All               277  28,441    0    29  2,401  26,288    91.54 %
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
Standard cells         45.95     9.49  -79.3 %   432.30   106.17  -75.4 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1334.95  1298.49   -2.7 %  1721.30  1395.17  -18.9 %
Standard-cell share   3.44 %   0.73 %           25.11 %   7.61 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       3.92   0.80   23.52   4.91
LVT       42.03   4.79  408.78  48.05
RVT        0.00   3.91    0.00  53.21
=======  ======  =====  ======  =====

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
