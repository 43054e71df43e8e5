# ----------------------------------------------------------------------
# pwr_slice_func.sdc
# Functional mode constraints, times in ps, loads in fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The speed grade gives the clk_core period in ps in CORE_PERIOD_PS: 1000
# for the 1.0 GHz grade and 800 for the 1.25 GHz grade. The sign-off
# configuration of each grade sets it for this mode, and the Makefile for
# synthesis, layout and the own checks. clk_cfg is divided by two from
# the same source, so its period and waveform follow from clk_core's.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the speed grade gives the clk_core period"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD_PS is '$core_period', not a period in ps"
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period [expr {2 * $core_period}] \
    -waveform [list 0 $core_period] [get_ports clk_cfg]

# Both clocks come from one source and are timed together, so a path
# between the domains gets one clk_core period.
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

# Scan is off in functional mode. This holds the test enables of the
# clock gates low and releases the SRAM chip enables.
set_case_analysis 0 [get_ports scan_en]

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

# West edge, toggle ingress
set west_inputs  [get_ports {tog_valid tog_word* tog_group* tog_last}]
set west_outputs [get_ports tog_ready]

set_input_delay  {*}$core_clock -max 400 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 400 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# East edge, frame total and drain streams
set east_inputs  [get_ports {ft_ready dr_ready}]
set east_outputs [get_ports {ft_valid ft_total* ft_frame* dr_valid dr_data* dr_last}]

set_input_delay  {*}$core_clock -max 500 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# South edge, register port, resets and scan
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

set_input_delay  {*}$cfg_clock -max 900 $south_inputs
set_input_delay  {*}$cfg_clock -min 0   $south_inputs
set_output_delay {*}$cfg_clock -max 900 $south_outputs
set_output_delay {*}$cfg_clock -min 0   $south_outputs

# ----------------------------------------------------------------------
# Weight macro write data
# ----------------------------------------------------------------------

# The weight macros check hold on wd_in at every clock edge, also where
# they do not write. A staging word never loads at an edge where the
# macros write, which the assertion staging_apart_from_commit in the
# weight store checks in every bench run. New write data therefore meets
# the macros only at read edges, where it is not used, and its hold is
# not timed. Setup stays timed.
set weight_macros [get_cells -filter "ref_name == fakeram7_256x256" *]
set_false_path -hold -to [get_pins -of_objects $weight_macros -filter "name =~ wd_in*"]
