# ----------------------------------------------------------------------
# tied_spare_gates.tcl
# Spare clock gates held open for the timer
# ----------------------------------------------------------------------

# The timer passes no clock through a clock gate whose enable is held
# high, as a metal-only change holds the spare gates of the groups that it
# uses. The enables of such gates are taken off their tie in the session
# that sources this file, which never writes the design, so that the
# timer sees the clock that the flops get.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_*_clock_gate [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIEHI* [[[$term getInst] getMaster] getName]]} {
      $net setDoNotTouch 0
      $enable disconnect
      break
    }
  }
}
