// ----------------------------------------------------------------------
// bench.f
// Simulator file list of the testbench
// ----------------------------------------------------------------------
rtl/reset_pipe.sv
rtl/cfg_axi.sv
rtl/cfg_regs.sv
rtl/clock_gate.sv
rtl/csa42.sv
rtl/lane_sum.sv
rtl/tree_merge.sv
rtl/sram_sp_256x256.sv
rtl/sram_1r1w_128x64.sv
rtl/weight_store.sv
rtl/inst_map.sv
rtl/tog_ingress.sv
rtl/frame_total.sv
rtl/inst_bins.sv
rtl/pwr_slice.sv
macros/fakeram7_256x256.v
macros/fakeregfile_128x64.v
model/pwr_slice_model.sv
tb/pwr_slice_tb.sv
