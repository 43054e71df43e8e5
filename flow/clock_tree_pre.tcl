# ----------------------------------------------------------------------
# clock_tree_pre.tcl
# Clock wire values and macro clock pins before the tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, M5 at 19. The trunks run
# on M5 and above, so the trees are sized by M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder balances the macros against the registers on a branch
# of their own, which costs the registers 80 ps of skew. The macro clock
# pins are taken off the clock net here and get a tree of their own after
# the register tree, ahead of the mean register arrival.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 950 "No macro clock pin found."
}
utl::info FLW 951 "Took [llength $::macro_clock_pins] macro clock pins off the clock nets."
