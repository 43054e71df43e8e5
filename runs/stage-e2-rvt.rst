Stage E1 to E2 at SS, as built and with lane_sum in RVT
=======================================================

Design review finding R4 asks for the slow-corner report of stage E1 to E2
(macro read data through the 4:2 compressors into the sum_e2 and carry_e2
registers), once as built and once with the lane_sum cells held to RVT.
``stage_e2_rvt.tcl`` makes both on the routed database of r5, with the flow's
extracted parasitics and the SS libraries alone. It swaps every LVT and SLVT
cell of the eight lane_sum units (9,360 cells, flops included) for its RVT
twin of the same footprint, keeps wires and sizes, and reports again. The swap
is not written back. The timing is the flow's, not sign-off's.

1 Results
---------

The following table gives the worst setup slack of the stage at SS.

==========================================  ============  ================
Paths into sum_e2 and carry_e2              As built      lane_sum in RVT
==========================================  ============  ================
All                                         +150.7 ps     -67.8 ps
From the weight macros (rd_out)             +154.0 ps     -48.5 ps
==========================================  ============  ================

As built, the worst path from a macro runs from u_weight_store.gen_macro[0]
through ten compressor cells of gen_lane_sum[0]::

   197.7   u_macro/clk                    (macro tree)
   437.5   u_macro/rd_out[16]             (239.8, the typical view with 10 % derate)
  1002.4   sum_e2_bits[2]$_DFF_P_/D
  1209.6   sum_e2_bits[2]$_DFF_P_/CLK     (next edge)
   154.0   slack, after 30.0 uncertainty and 23.2 setup

In RVT the worst path starts at a toggle register instead: its RVT flop of
drive 1 takes 142 ps to drive the 16 gating cells of its lane.

2 Reading
---------

The stage keeps 150 ps in LVT, more than the 50 ps budgeted in the plan,
partly because the E2 registers of gen_lane_sum[0] are clocked 37 ps ahead of
the mean register arrival, so the macro leads them by only 12 ps. With every
lane_sum cell in RVT and nothing resized the stage misses by 68 ps, where the
plan expected about 130 ps to spare. Leakage recovery therefore cannot take
lane_sum to RVT whole: the toggle registers and the compressor cells on the
macro paths must stay in LVT or be resized in the same ECO, or the stage must
take the register after the first 4:2 level that the plan keeps in reserve.
That was not tried here.
