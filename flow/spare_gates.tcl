# ----------------------------------------------------------------------
# spare_gates.tcl
# Spare clock gates opened for timing repair
# ----------------------------------------------------------------------

# The tie on a spare clock gate's enable, and scan_en held low on its
# test enable, stop the gate's clock in the timer under the functional
# constraints, which then leave out the scan links of the spare flops. A
# repair step takes each enable off its tie, so that the timer takes it
# as free and times the spare flops like any other, and the enables go
# back on their ties before the layout is routed or written. An enable
# held high would stop the clock in the timer as well.

proc open_spare_gates {} {
  set block [ord::get_db_block]
  set ::spare_gate_ties {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_clock_gate [$inst getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set tie [$enable getNet]
    lappend ::spare_gate_ties [list $enable $tie]
    $tie setDoNotTouch 0
    $enable disconnect
    $tie setDoNotTouch 1
  }
  utl::info FLW 958 "[llength $::spare_gate_ties] spare clock gates open for timing."
}

proc close_spare_gates {} {
  foreach entry $::spare_gate_ties {
    lassign $entry enable tie
    $tie setDoNotTouch 0
    $enable connect $tie
    $tie setDoNotTouch 1
  }
  set ::spare_gate_ties {}
}
