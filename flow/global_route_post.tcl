# ----------------------------------------------------------------------
# global_route_post.tcl
# Read path aim taken off after the global route's repair
# ----------------------------------------------------------------------

# clock_tree_post.tcl gives the answer register's clock pins a setup
# uncertainty above the clock's own, which the repairs after the tree and
# after the global route work to. It comes off here, before the global
# route's constraints are written, so that detailed routing, the routed
# reports and every later stage time with the clock's own uncertainty.
set answer_clock_pins [get_pins -quiet {u_cfg_regs.bridge_rdata*/CLK}]
set answer_data_pins  [get_pins -quiet {u_cfg_regs.bridge_rdata*/D}]
if {[llength $answer_clock_pins] == 0} {
  utl::error FLW 1014 "The answer register of cfg_regs is not found."
}
set aimed [lindex [lsort -real [lmap pin $answer_data_pins {get_property $pin slack_max}]] 0]
unset_clock_uncertainty -setup $answer_clock_pins
set plain [lindex [lsort -real [lmap pin $answer_data_pins {get_property $pin slack_max}]] 0]
utl::info FLW 1015 [format "Read path aim taken off: %.1f ps into the answer register after the global route's repair, %.1f ps under the aim." \
  $plain $aimed]
