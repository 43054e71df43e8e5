# ----------------------------------------------------------------------
# net_classes.tcl
# Wire length of a placement by driving and loading unit
# ----------------------------------------------------------------------

read_db $::env(NET_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Names as the placement report reads them. A cell of no listed unit is
# counted as other, and a port as port.
set units {u_tog_ingress u_inst_map u_tree_merge u_frame_total u_inst_bins u_cfg_axi u_reset_pipe u_cfg_regs \
           gen_lane_sum u_weight_store spare_}

proc unit_of {name} {
  foreach candidate $::units {
    if {[string first $candidate $name] >= 0} {
      return [string trimleft [string trimleft $candidate u] _]
    }
  }
  return other
}

# ----------------------------------------------------------------------
# Half-perimeter length of each signal net
# ----------------------------------------------------------------------

set lengths [dict create]
set counts  [dict create]
set total   0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set driver port
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
    set unit [unit_of [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $unit
    } else {
      lappend loads $unit
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads port
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set total [expr {$total + $length}]

  # A net is counted once under its driver and the units that it loads
  set key "$driver > [join [lsort -unique $loads] +]"
  dict incr counts $key
  dict set lengths $key [expr {[dict exists $lengths $key] ? [dict get $lengths $key] + $length : $length}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $::env(NET_REPORT) w]
puts $out [format "total %.0f" $total]
foreach key [dict keys $lengths] {
  puts $out [format "%-60s %7d %10.0f" $key [dict get $counts $key] [dict get $lengths $key]]
}
close $out
