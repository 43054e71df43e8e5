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

# The bin banks stand flush with the east edge at its south end, and no
# pin faces their obstruction.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_top    [expr {$core_bottom + 2 * [$bank_master getHeight] / double($dbu) + 2.0}]

set_io_pin_constraint -pin_names [port_names {tog_*}]    -region left:*
set_io_pin_constraint -pin_names [port_names {ft_* dr_*}] -region [format "right:%.3f-%.3f" $bank_top $die_height]
