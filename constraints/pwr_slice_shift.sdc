# ----------------------------------------------------------------------
# pwr_slice_shift.sdc
# Scan shift constraints at 100 MHz, ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

# The tester drives both clocks in phase, and chains cross between them
# through lockup latches, so the clocks are timed together.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds scan_en high: every flop loads from its chain, the clock
# gates pass the clock and the SRAM chip enables are forced low.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets from the mean register clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

# West and east edges on clk_core
set core_inputs  [get_ports {tog_valid tog_word* tog_group* tog_last ft_ready dr_ready}]
set core_outputs [get_ports {tog_ready ft_valid ft_total* ft_frame* dr_valid dr_data* dr_last}]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# South edge on clk_cfg, scan chain heads included
set south_inputs [get_ports {
    rst_core_n rst_cfg_n
    s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
    scan_en scan_in*
}]
set south_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
    s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
    scan_out*
}]

set_input_delay  {*}$cfg_clock -max 4000 $south_inputs
set_input_delay  {*}$cfg_clock -min 0    $south_inputs
set_output_delay {*}$cfg_clock -max 4000 $south_outputs
set_output_delay {*}$cfg_clock -min 0    $south_outputs

# ----------------------------------------------------------------------
# Weight macro write data
# ----------------------------------------------------------------------

# The weight macros check hold on wd_in at every clock edge. scan_en holds
# their chip enables low in shift, so they never write, and the chain data
# that passes through the staging words is not stored. The hold of the
# write data is not timed. Setup stays timed.
set weight_macros [get_cells -filter "ref_name == fakeram7_256x256" *]
set_false_path -hold -to [get_pins -of_objects $weight_macros -filter "name =~ wd_in*"]
