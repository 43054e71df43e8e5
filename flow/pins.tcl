# ----------------------------------------------------------------------
# pins.tcl
# Port edges and the order of the south edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_height  [expr {[$die yMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

# The edge is cut into eight segments, one for each scan chain. Each
# holds its scan_in and scan_out in the middle and an eighth of the
# register port around them, so that every scan input has clk_cfg
# capture flops beside it to start its chain. Clocks, resets and
# scan_en stand at the middle of the edge, under the tree's centre.
set register_port [port_names {s_axi_*}]
set middle_pins   {clk_cfg rst_cfg_n clk_core rst_core_n scan_en}
set share         [expr {double([llength $register_port]) / 8}]

set south {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {round($chain * $share)}]
  set half  [expr {round(($chain + 0.5) * $share)}]
  set last  [expr {round(($chain + 1) * $share)}]
  if {$chain == 4} {
    lappend south {*}$middle_pins
  }
  lappend south {*}[lrange $register_port $first [expr {$half - 1}]]
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend south {*}[lrange $register_port $half [expr {$last - 1}]]
}

set step [expr {($core_right - $core_left) / [llength $south]}]
set x    [expr {$core_left + $step / 2}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# ----------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------

# Both speed grades take the same pins, so the west and east pins get
# fixed places in a fixed order rather than places chosen from each
# grade's placement. Each edge keeps the span that the placer chose in
# the layouts of release 1.1. On the west edge the control pins stand in
# the middle, between the two halves of the word, so that tog_valid, which
# loads every ingress flop, has the shortest reach. On the east edge the
# drain stream stands nearest the bin banks and the frame total stream
# above it, each with its valid, ready and last in its middle.
proc place_column {names x bottom top} {
  set step [expr {($top - $bottom) / [llength $names]}]
  set y    [expr {$bottom + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set words [port_names {tog_word*}]
set west  [concat [lrange $words 0 63] [port_names {tog_group*}] \
             {tog_valid tog_ready tog_last} [lrange $words 64 127]]
place_column $west 0 19.3 118.1

# The bin banks stand flush with the east edge at its south end, and no
# pin faces their obstruction.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_top    [expr {$core_bottom + 2 * [$bank_master getHeight] / double($dbu) + 2.0}]

set drain [port_names {dr_data*}]
set total [concat [port_names {ft_total*}] [port_names {ft_frame*}]]
set east  [concat [lrange $drain 0 31] {dr_valid dr_ready dr_last} [lrange $drain 32 63] \
             [lrange $total 0 23] {ft_valid ft_ready} [lrange $total 24 47]]
set die_right [expr {[$die xMax] / double($dbu)}]
place_column $east $die_right $bank_top [expr {$bank_top + 22.6}]
