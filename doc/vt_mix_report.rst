.. Generated file, do not edit. Made at commit c2e0947 by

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
base) and after it (run leak), at commit c2e0947.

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
netlist counts, tie cells included, while taps, fill and decap (99,300 before
recovery) and the 10 macros are left out. The following table gives the count
of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        215    0.75 %      36    0.13 %  at most 28 %
LVT      28,454   99.25 %   2,450    8.55 %
RVT           0    0.00 %  26,183   91.33 %  at least 35 % after recovery
All      28,669  100.00 %  28,669  100.00 %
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
gen_lane_sum[0]     0   1,145    0     0    124   1,021    89.17 %
gen_lane_sum[1]     0   1,157    0     0    193     964    83.32 %
gen_lane_sum[2]     0   1,174    0     0    221     953    81.18 %
gen_lane_sum[3]     0   1,151    0     0    112   1,039    90.27 %
gen_lane_sum[4]     0   1,157    0     0    156   1,001    86.52 %
gen_lane_sum[5]     0   1,145    0     0    178     967    84.45 %
gen_lane_sum[6]     0   1,131    0     0    109   1,022    90.36 %
gen_lane_sum[7]     0   1,148    0     0    274     874    76.13 %
u_cfg_axi           0     225    0     0      0     225   100.00 %
u_cfg_regs          0   1,600    0     0     29   1,571    98.19 %
u_frame_total     134   2,956    0     4    185   2,901    93.88 %
u_inst_bins        20   1,550    0    16     73   1,481    94.33 %
u_inst_map          0   3,611    0     0    268   3,343    92.58 %
u_reset_pipe        1       2    0     0      0       3   100.00 %
u_tog_ingress       0     661    0     0     17     644    97.43 %
u_tree_merge       16   1,099    0     0     52   1,063    95.34 %
u_weight_store      0   4,238    0     0     64   4,174    98.49 %
top level           3     477    0     0     12     468    97.50 %
clock tree         12     262    0    12    262       0     0.00 %
hold buffers        0     735    0     0      3     732    99.59 %
repair buffers     24   1,396    0     1    104   1,315    92.61 %
port buffers        1     367    0     1      1     366    99.46 %
scan                0      24    0     0      8      16    66.67 %
other               4      43    0     2      5      40    85.11 %
All               215  28,454    0    36  2,450  26,183    91.33 %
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
Standard cells         45.33     9.67  -78.7 %   428.75   107.38  -75.0 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1334.33  1298.67   -2.7 %  1717.75  1396.38  -18.7 %
Standard-cell share   3.40 %   0.74 %           24.96 %   7.69 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       3.30   0.90   19.80   5.48
LVT       42.03   4.88  408.95  48.88
RVT        0.00   3.89    0.00  53.02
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
