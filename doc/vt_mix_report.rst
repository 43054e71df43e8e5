.. Generated file, do not edit. Made at commit 7204eca by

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
base) and after it (run leak), at commit 7204eca.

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
netlist counts, tie cells included, while taps, fill and decap (95,254 before
recovery) and the 10 macros are left out. The following table gives the count
of each flavour and its share of the cells.

=======  ======  ========  ======  ========  ============================
         Before recovery   After recovery
-------  ----------------  ----------------  ----------------------------
Flavour   Cells     Share   Cells     Share  Target
=======  ======  ========  ======  ========  ============================
SLVT        241    0.67 %      54    0.15 %  at most 28 %
LVT      35,883   99.33 %   2,354    6.52 %
RVT           0    0.00 %  33,716   93.33 %  at least 35 % after recovery
All      36,124  100.00 %  36,124  100.00 %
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
gen_lane_sum[0]     0   1,176    0     0    196     980    83.33 %
gen_lane_sum[1]     0   1,173    0     0    111   1,062    90.54 %
gen_lane_sum[2]     0   1,172    0     0     95   1,077    91.89 %
gen_lane_sum[3]     0   1,172    0     0    145   1,027    87.63 %
gen_lane_sum[4]     5   1,164    0     0    190     979    83.75 %
gen_lane_sum[5]     0   1,167    0     0     60   1,107    94.86 %
gen_lane_sum[6]    12   1,151    0     0    136   1,027    88.31 %
gen_lane_sum[7]     1   1,167    0     0    206     962    82.36 %
u_cfg_axi           0     226    0     0      0     226   100.00 %
u_cfg_regs          0   1,629    0     0     57   1,572    96.50 %
u_frame_total      51   3,059    0    13    170   2,927    94.12 %
u_inst_bins        45   1,532    0    22     84   1,471    93.28 %
u_inst_map          1   3,615    0     0    256   3,360    92.92 %
u_reset_pipe        1       2    0     0      0       3   100.00 %
u_tog_ingress       1     662    0     0     64     599    90.35 %
u_tree_merge        2   1,118    0     1     62   1,057    94.38 %
u_weight_store      1   4,237    0     0     64   4,174    98.49 %
top level           4     481    0     0     10     475    97.94 %
clock tree         12     286    0    12    286       0     0.00 %
hold buffers        0   7,832    0     0     18   7,814    99.77 %
repair buffers    104   1,469    0     5    134   1,434    91.16 %
port buffers        1     369    0     1      2     367    99.19 %
scan                0      24    0     0      8      16    66.67 %
All               241  35,883    0    54  2,354  33,716    93.33 %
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
Standard cells         51.42    10.31  -79.9 %   488.72   115.47  -76.4 %
Macros (estimate)    1289.00  1289.00   +0.0 %  1289.00  1289.00   +0.0 %
Total                1340.42  1299.31   -3.1 %  1777.72  1404.47  -21.0 %
Standard-cell share   3.84 %   0.79 %           27.49 %   8.22 %
===================  =======  =======  =======  =======  =======  =======

The standard-cell leakage splits by flavour as the following table shows, in
uW.

=======  ======  =====  ======  =====
         TT             SS
-------  -------------  -------------
Flavour  Before  After  Before  After
=======  ======  =====  ======  =====
SLVT       2.75   1.12   16.98   6.75
LVT       48.67   4.61  471.73  46.27
RVT        0.00   4.58    0.00  62.46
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
