# ----------------------------------------------------------------------
# shift_timing.tcl
# Scan shift timing of the recovered database
# ----------------------------------------------------------------------

# The recovery swaps cells against the functional constraints. This
# session times the result once more in shift mode at both corners, and
# stops the build if a path fails there.
source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_START)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

set failed 0
foreach scene {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst [expr {[get_property [lindex $paths 0] slack]}]
    utl::info FLW 980 [format "Shift mode, %s, %s: worst slack %.1f ps." $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    if {$worst < 0} {
      incr failed
    }
  }
}

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

if {$failed} {
  utl::error FLW 981 "The recovered database fails shift-mode timing."
}
