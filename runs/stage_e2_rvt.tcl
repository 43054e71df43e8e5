# ----------------------------------------------------------------------
# stage_e2_rvt.tcl
# Stage E1 to E2 at SS, as built and with lane_sum in RVT
# ----------------------------------------------------------------------

# Run through the flow's run target with CORNERS=slow and STAGE_ODB,
# STAGE_SDC and STAGE_SPEF naming the routed results. The swap is not
# written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set endpoints [get_pins -hierarchical {gen_lane_sum*_e2_bits*/D}]
set macros    [get_cells -hierarchical {u_weight_store*u_macro}]
set report    $::env(REPORTS_DIR)/stage_e2_rvt.rpt
set out       [open $report w]

# ----------------------------------------------------------------------
# As built
# ----------------------------------------------------------------------

puts $out "==== As built"
with_output_to_variable text {
  report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 1
}
puts $out $text

puts $out "==== As built, from the weight macros"
with_output_to_variable text {
  report_checks -path_delay max -from $macros -to $endpoints -format full_clock_expanded -digits 1
}
puts $out $text

# ----------------------------------------------------------------------
# lane_sum in RVT
# ----------------------------------------------------------------------

# The RVT cells have the footprints of the LVT and SLVT ones, so the
# wires and their parasitics stay as they are.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty -corner slow $lib_dir/asap7sc7p5t_$group
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

set db       [ord::get_db]
set swapped  0
set missing  {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match gen_lane_sum* [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> cell flavour]} {
    continue
  }
  set rvt [$db findMaster ${cell}_ASAP7_75t_R]
  if {$rvt eq "NULL"} {
    lappend missing $name
    continue
  }
  $inst swapMaster $rvt
  incr swapped
}

puts $out "==== lane_sum in RVT, $swapped cells swapped, [llength $missing] without an RVT twin"
with_output_to_variable text {
  report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 1
}
puts $out $text

puts $out "==== lane_sum in RVT, from the weight macros"
with_output_to_variable text {
  report_checks -path_delay max -from $macros -to $endpoints -format full_clock_expanded -digits 1
}
puts $out $text
close $out
utl::info FLW 980 "Stage E1 to E2 written to $report, $swapped lane_sum cells in RVT."
