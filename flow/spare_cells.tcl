# ----------------------------------------------------------------------
# spare_cells.tcl
# Fixed spare cell islands for metal-only changes
# ----------------------------------------------------------------------

# The stitch hook sources this file inside a procedure, so the values
# that the procedures below read are global.
global rows bin obstacles lane_bins lane_margin site_width row_height island_width clearance \
       grid_spacing island_points

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock  [[$block findBTerm clk_core] getNet]

# ----------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------

# Lower row: the two scan flops and the tie cells. Upper row: the gates.
# Every input is tied low and every gate output is left open.
set lower_row {
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set upper_row {
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  xor0  XOR2x1_ASAP7_75t_L
  aoi0  AOI22x1_ASAP7_75t_L
  buf0  BUFx2_ASAP7_75t_L
}
set gate_cell ICGx2_ASAP7_75t_L

# Islands per group, and the units that each group stands beside. The
# west and south groups hold ECO-1 twice over (doc/spec.rst, section 13).
# The middle of a unit is taken over its registers, without the ingress
# data register of tog_ingress, which a change of control leaves alone.
# In cfg_regs the islands take turns between the access register, which
# every change of the register map reads, and the answer register, which
# a change of a read writes.
set groups {
  west  {count 13 units {u_tog_ingress} skip {e0_*}}
  south {count 13 units {u_cfg_regs} only {{access_addr* access_write* execute*} {bridge_rdata*}}}
  east  {count 4  units {u_frame_total u_inst_bins}}
  merge {count 2  units {u_tree_merge} halves 1}
  grid  {count 6  units {}}
}

# Clearance around an island, and the distance kept from the cells of
# the lane_sum columns
set clearance   0.54
set lane_margin 6.0

# ----------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------

set site_width  0
set row_height  0
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site   [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set box [$row getBBox]
  lappend rows [list [expr {[lindex $origin 1] / double($dbu)}] \
                     [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                     [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]

proc cell_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "Spare cell $master_name is not loaded."
  }
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc row_width {cells} {
  set width 0.0
  foreach {role master} $cells {
    set width [expr {$width + [cell_width $master]}]
  }
  return $width
}

set island_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set island_width [expr {ceil($island_width / $site_width) * $site_width}]

# Fixed cells (taps, port buffers) and macros with their halos are kept
# clear, in bins of 10 um for a quick look-up.
set bin 10.0
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  for {set bx [expr {int(floor($x0 / $::bin))}]} {$bx <= int(floor($x1 / $::bin))} {incr bx} {
    for {set by [expr {int(floor($y0 / $::bin))}]} {$by <= int(floor($y1 / $::bin))} {incr by} {
      dict lappend ::obstacles "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}

set lane_bins [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] isBlock]} {
    add_obstacle [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]
    continue
  }
  if {[$inst isFixed]} {
    add_obstacle $x0 $y0 $x1 $y1
  }
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend unit_cells $unit [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
                                        [string range $name [string length $unit.] end]]
  }
  if {[string match gen_lane_sum* $name]} {
    dict incr lane_bins "[expr {int(floor($x0 / $lane_margin))}],[expr {int(floor($y0 / $lane_margin))}]"
  }
}

proc near_lane_sum {x y} {
  set bx [expr {int(floor($x / $::lane_margin))}]
  set by [expr {int(floor($y / $::lane_margin))}]
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {[dict exists $::lane_bins "[expr {$bx + $dx}],[expr {$by + $dy}]"]} {
        return 1
      }
    }
  }
  return 0
}

# Grid islands keep this far from every other island
set grid_spacing 30.0
set island_points {}

proc near_island {x y} {
  foreach point $::island_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $::grid_spacing} {
      return 1
    }
  }
  return 0
}

proc blocked {x0 y0 x1 y1} {
  for {set bx [expr {int(floor($x0 / $::bin))}]} {$bx <= int(floor($x1 / $::bin))} {incr bx} {
    for {set by [expr {int(floor($y0 / $::bin))}]} {$by <= int(floor($y1 / $::bin))} {incr by} {
      if {![dict exists $::obstacles "$bx,$by"]} {
        continue
      }
      foreach box [dict get $::obstacles "$bx,$by"] {
        lassign $box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Lower-left corner of the free two-row spot nearest a target point, as
# {x y lower_orient upper_orient}
proc free_spot {target_x target_y {spread 0} {lane_check 1}} {
  set best {}
  set best_distance 1e30
  set rows $::rows
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] y row_x0 row_x1 orient
    if {abs($y - $target_y) > $best_distance} {
      continue
    }
    # The row above must start at the next row height and span the spot.
    set upper {}
    foreach candidate [lrange $rows [expr {$index + 1}] [expr {$index + 4}]] {
      if {abs([lindex $candidate 0] - $y - $::row_height) < 0.001} {
        lappend upper $candidate
      }
    }
    foreach row_above $upper {
      lassign $row_above - upper_x0 upper_x1 upper_orient
      set x0 [expr {max($row_x0, $upper_x0)}]
      set x1 [expr {min($row_x1, $upper_x1)}]
      set step [expr {4 * $::site_width}]
      set first [expr {$x0 + ceil(max(0.0, $target_x - $::island_width / 2 - $x0) / $step) * $step}]
      foreach direction {1 -1} {
        set x [expr {$direction > 0 ? $first : $first - $step}]
        while {$x >= $x0 && $x + $::island_width <= $x1} {
          set distance [expr {abs($x + $::island_width / 2 - $target_x) + abs($y + $::row_height - $target_y)}]
          if {$distance >= $best_distance} {
            break
          }
          set margin $::clearance
          if {![blocked [expr {$x - $margin}] [expr {$y - $margin}] \
                        [expr {$x + $::island_width + $margin}] [expr {$y + 2 * $::row_height + $margin}]] &&
              !($lane_check && [near_lane_sum [expr {$x + $::island_width / 2}] [expr {$y + $::row_height}]]) &&
              !($spread && [near_island [expr {$x + $::island_width / 2}] [expr {$y + $::row_height}]])} {
            set best [list $x $y $orient $upper_orient]
            set best_distance $distance
            break
          }
          set x [expr {$x + $direction * $step}]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Islands of a unit group stand on a ring around the middle of the
# group's registers, one island every 1/count of a turn at 8 um and every
# other one further out at 16 um. A change adds registers and reads the
# unit's own, so the islands stand where those are. Grid islands stand on
# a regular grid over the core.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set targets {}
dict for {group settings} $groups {
  set count [dict get $settings count]
  if {$group eq "grid"} {
    set columns 3
    set lines [expr {($count + $columns - 1) / $columns}]
    for {set index 0} {$index < $count} {incr index} {
      set column [expr {$index % $columns}]
      set line [expr {$index / $columns}]
      lappend targets [list $group \
        [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
        [expr {$core_y0 + ($line + 0.5) * ($core_y1 - $core_y0) / $lines}]]
    }
    continue
  }
  set units [dict get $settings units]
  for {set index 0} {$index < $count} {incr index} {
    set unit [lindex $units [expr {$index % [llength $units]}]]
    if {![dict exists $unit_cells $unit]} {
      utl::error FLW 951 "Unit $unit has no registers to place spares beside."
    }
    set points {}
    foreach point [dict get $unit_cells $unit] {
      set register [lindex $point 2]
      set wanted 1
      if {[dict exists $settings only]} {
        set wanted 0
        set patterns [dict get $settings only]
        foreach pattern [lindex $patterns [expr {$index % [llength $patterns]}]] {
          set wanted [expr {$wanted || [string match $pattern $register]}]
        }
      }
      if {[dict exists $settings skip]} {
        foreach pattern [dict get $settings skip] {
          set wanted [expr {$wanted && ![string match $pattern $register]}]
        }
      }
      if {$wanted} {
        lappend points $point
      }
    }
    if {[llength $points] == 0} {
      utl::error FLW 951 "Unit $unit has no registers to place spares beside."
    }

    # tree_merge stands in two blocks, west and east, each between the
    # lane_sum columns, and gets an island at the centre of each.
    set radius [expr {$index % 2 ? 16.0 : 8.0}]
    if {[dict exists $settings halves]} {
      set points [lsort -real -index 0 $points]
      set half [expr {[llength $points] / 2}]
      set points [expr {$index % 2 ? [lrange $points $half end] : [lrange $points 0 [expr {$half - 1}]]}]
      set radius 0.0
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set centre_x [lindex $xs [expr {[llength $xs] / 2}]]
    set centre_y [lindex $ys [expr {[llength $ys] / 2}]]
    set angle [expr {2 * 3.14159265 * $index / $count}]
    lappend targets [list $group [expr {$centre_x + $radius * cos($angle)}] [expr {$centre_y + $radius * sin($angle)}]]
  }
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

proc spare_inst {name master_name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "Could not create spare cell $name."
  }
  return $inst
}

proc place_row {prefix cells x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach {role master} $cells {
    set inst [spare_inst "${prefix}_$role" $master]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    # FIRM is the database's FIXED
    $inst setPlacementStatus FIRM
    dict set placed $role $inst
    set x [expr {$x + [cell_width $master]}]
  }
  return $placed
}

set island_index [dict create]
set group_flops [dict create]
set group_points [dict create]
set spare_count 0
foreach target $targets {
  lassign $target group target_x target_y
  set spot [free_spot $target_x $target_y [expr {$group eq "grid"}] [expr {$group ne "merge"}]]
  if {$spot eq ""} {
    utl::error FLW 953 "No free spot for a $group spare island near ([format %.1f $target_x], [format %.1f $target_y])."
  }
  lassign $spot x y lower_orient upper_orient
  dict incr island_index $group
  set number [format %02d [dict get $island_index $group]]
  set prefix "spare_${group}_$number"

  set lower [place_row $prefix $lower_row $x $y $lower_orient]
  set upper [place_row $prefix $upper_row $x [expr {$y + $row_height}] $upper_orient]
  add_obstacle $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]

  # Tie every input low
  set tie_net [odb::dbNet_create $block "${prefix}_lo"]
  [[dict get $lower tielo] findITerm L] connect $tie_net
  foreach role {flop0 flop1} {
    set flop [dict get $lower $role]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    dict lappend group_flops $group $flop
  }
  foreach {role master} $upper_row {
    set inst [dict get $upper $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  [dict get $lower tielo] setDoNotTouch 1
  [dict get $lower tiehi] setDoNotTouch 1
  $tie_net setDoNotTouch 1

  dict lappend group_points $group [list [expr {$x + $island_width / 2}] [expr {$y + $row_height}]]
  lappend island_points [list [expr {$x + $island_width / 2}] [expr {$y + $row_height}]]
  incr spare_count [expr {[llength $lower_row] / 2 + [llength $upper_row] / 2}]
  utl::info FLW 954 "$prefix at ([format %.2f $x], [format %.2f $y]),\
    [format %.1f [expr {abs($x + $island_width / 2 - $target_x) + abs($y + $row_height - $target_y)}]] um from its target."
}

# ----------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------

# One gate of the design's own kind for each group, with its test enable
# on scan_en, so that the spare flops shift in shift mode. Its enable
# comes from a hold flop on the ungated clock whose D is tied high, so
# the enable is low from the first clock edge on and the spare flops draw
# no clock power in functional mode. A tie cell on the enable would hold
# the gate's clock still in the timer, and the scan inputs that follow
# spare flops would then go untimed in both modes, which sign-off fails
# as unconstrained endpoints. An ECO ties the enable high. The flops stay
# free of dont_touch for the tree builder.
dict for {group flops} $group_flops {
  set xs [lmap point [dict get $group_points $group] {lindex $point 0}]
  set ys [lmap point [dict get $group_points $group] {lindex $point 1}]
  set spot [free_spot [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {$spot eq ""} {
    utl::error FLW 955 "No free spot for the spare clock gate of group $group."
  }
  lassign $spot x y lower_orient
  set prefix "spare_${group}_clock"
  set cells [list gate $gate_cell hold SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L]
  set placed [place_row $prefix $cells $x $y $lower_orient]
  add_obstacle $x $y [expr {$x + [row_width $cells]}] [expr {$y + $row_height}]

  set gate [dict get $placed gate]
  set hold [dict get $placed hold]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  set enable_net [odb::dbNet_create $block "${prefix}_enable"]
  set gated_net [odb::dbNet_create $block "${prefix}_gated"]
  [[dict get $placed tiehi] findITerm H] connect $high_net
  [$hold findITerm D] connect $high_net
  [$hold findITerm SE] connect $scan_enable
  [$hold findITerm CLK] connect $core_clock
  [$hold findITerm QN] connect $enable_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm CLK] connect $core_clock
  [$gate findITerm GCLK] connect $gated_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated_net
  }
  [dict get $placed tielo] setDoNotTouch 1
  [dict get $placed tiehi] setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr spare_count 4
  utl::info FLW 956 "$prefix clocks [llength $flops] spare flops."
}

global_connect

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr placed_cells
  }
}
utl::info FLW 957 "Placed [dict size $island_index] groups, $spare_count spare cells,\
  [format %.2f [expr {100.0 * $spare_count / $placed_cells}]]% of $placed_cells cells."
