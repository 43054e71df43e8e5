# ----------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of pwr_slice at the slow corner
# ----------------------------------------------------------------------

# tools/flow.mk gives the RTL of design.json and the other settings in
# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT and SYNTH_THREADS.
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

file mkdir $out

# ----------------------------------------------------------------------
# Libraries: LVT at SS, macros last
# ----------------------------------------------------------------------

foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# The port driver of the constraints is an RVT buffer. Its library is
# read for that cell alone.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------

# Full and half adders are barred so that the compressor trees keep the
# XOR and majority gates of the RTL. DFFHQx4 has no scan twin, and scan
# flops are placed by the layout scripts alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* HAxp5_ASAP7* DFFHQx4_ASAP7*
              SDF*_ASAP7*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------

# Registers pair by name with the RTL for the equivalence checks, so none
# is dropped or joined and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Every unit keeps its name, so the floorplan finds its cells by query,
# while logic is optimised across the borders. That timed as a flat build
# does, and 18 ps better than lane_sum kept whole.
set_keep_hierarchy -all -across -min_size 200

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A grade may give synthesis aims of its own beyond the constraints of
# sign-off (Makefile, SYNTH_AIM_SDC).
if {$::env(SYNTH_AIM_SDC) ne ""} {
    read_sdc $::env(SYNTH_AIM_SDC)
}

# ----------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------

synthesize -effort high -stages $out/stages

report_results                           > $out/results.txt
report_estimate -path_count 10           > $out/estimate.txt
report_cell_usage -flat                  > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5              > $out/paths.txt
report_checks -to [get_pins -hierarchical {gen_lane_sum*_e2_bits*/D}] > $out/stage_e2.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators  > $out/design_rules.txt

write_netlist -flat -paths $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
