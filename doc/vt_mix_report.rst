.. Generated file, do not edit. Made at commit 8974b16 by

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
base) and after it (run leak), at commit 8974b16.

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
netlist counts, tie cells included, while taps, fill and decap (98,674 before
recovery) and the 10 macros are left out. The following table gives the count
of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        167    0.59 %      60    0.21 %  at most 28 %
LVT      28,029   99.41 %   2,111    7.49 %
RVT           0    0.00 %  26,025   92.30 %  at least 35 % after recovery
All      28,196  100.00 %  28,196  100.00 %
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
gen_lane_sum[0]     0   1,092    0     0    185     907    83.06 %
gen_lane_sum[1]     0   1,098    0     0     54   1,044    95.08 %
gen_lane_sum[2]     0   1,087    0     0    149     938    86.29 %
gen_lane_sum[3]     0   1,086    0     0    149     937    86.28 %
gen_lane_sum[4]     0   1,101    0     0    118     983    89.28 %
gen_lane_sum[5]     0   1,099    0     0    147     952    86.62 %
gen_lane_sum[6]     0   1,098    0     0    167     931    84.79 %
gen_lane_sum[7]     3   1,076    0     2     99     978    90.64 %
u_cfg_axi           0     224    0     0      1     223    99.55 %
u_cfg_regs          3   1,349    0     2     37   1,313    97.12 %
u_frame_total       9   2,899    0     8     42   2,858    98.28 %
u_inst_bins        71   1,634    0    32     89   1,584    92.90 %
u_inst_map          1   3,510    0     0    256   3,255    92.71 %
u_reset_pipe        0       3    0     0      0       3   100.00 %
u_tog_ingress       0     735    0     0     36     699    95.10 %
u_tree_merge        6   1,101    0     0     42   1,065    96.21 %
u_weight_store      3   4,234    0     0     65   4,172    98.47 %
top level           8     472    0     0      7     473    98.54 %
clock tree         13     358    0    13    358       0     0.00 %
hold buffers        0     679    0     0      6     673    99.12 %
repair buffers     47   1,650    0     1     86   1,610    94.87 %
port buffers        1     367    0     0      0     368   100.00 %
scan                0      24    0     0      8      16    66.67 %
other               2      53    0     2     10      43    78.18 %
All               167  28,029    0    60  2,111  26,025    92.30 %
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
Standard cells         45.54     9.71  -78.7 %   438.90   107.47  -75.5 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1334.54  1298.71   -2.7 %  1727.90  1396.47  -19.2 %
Standard-cell share   3.41 %   0.75 %           25.40 %   7.70 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       2.11   1.27   13.02   7.82
LVT       43.43   4.37  425.88  43.41
RVT        0.00   4.07    0.00  56.24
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
