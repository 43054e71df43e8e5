# ----------------------------------------------------------------------
# placement_report.tcl
# Timing and routing estimate of a global placement
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(REPORT_DATABASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(REPORT_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(REPORT_FILE) w]

proc line {text} {
  puts $::out $text
  puts $text
}

# ----------------------------------------------------------------------
# Cells by unit and region
# ----------------------------------------------------------------------

# The core is read in three parts: the strip south of the weight
# columns, the strips west and east of the array, and the channels.
set south_top 0
set array_left 1e12
set array_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    if {$south_top == 0 || [$box yMin] < $south_top} {
      set south_top [$box yMin]
    }
    set array_left  [expr {min($array_left, [$box xMin])}]
    set array_right [expr {max($array_right, [$box xMax])}]
  }
}

set units {u_tog_ingress u_inst_map u_tree_merge u_frame_total u_inst_bins u_cfg_axi u_reset_pipe u_cfg_regs \
           gen_lane_sum u_weight_store spare_}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit other
  foreach candidate $units {
    if {[string first $candidate $name] >= 0} {
      set unit $candidate
      break
    }
  }
  lassign [$inst getLocation] x y
  if {$y < $south_top} {
    set region south
  } elseif {$x < $array_left} {
    set region west
  } elseif {$x >= $array_right} {
    set region east
  } else {
    set region array
  }
  dict incr counts "$unit $region"
}

line "Cells by unit and region (south of the columns, west, east, between the columns):"
foreach unit [concat $units other] {
  set row [format "  %-16s" $unit]
  foreach region {south west east array} {
    set count [expr {[dict exists $counts "$unit $region"] ? [dict get $counts "$unit $region"] : 0}]
    append row [format " %6d" $count]
  }
  line $row
}

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement

line ""
line [format "Setup at the slow corner: worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

set bins [get_cells -filter "ref_name == fakeregfile_128x64" *]
set loop [find_timing_paths -from $bins -path_delay max -group_path_count 1 -sort_by_slack -corner slow]
foreach path $loop {
  line [format "Instance loop from the bin macros: slack %.1f ps to %s" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set answer [get_pins -quiet u_cfg_regs.bridge_rdata*/D]
if {[llength $answer] == 0} {
  utl::error FLW 958 "The answer register of cfg_regs is not found."
}
set read [find_timing_paths -to $answer -path_delay max -group_path_count 1 -sort_by_slack -corner slow]
foreach path $read {
  line [format "Read path into the answer register: slack %.1f ps from %s" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORT_FILE).paths
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} >> $::env(REPORT_FILE).paths
report_checks -from $bins -path_delay max -corner slow -fields {fanout cap slew} >> $::env(REPORT_FILE).paths

# ----------------------------------------------------------------------
# Wire length and global route
# ----------------------------------------------------------------------

set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {$length + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
}
line ""
line [format "Half-perimeter wire length: %.0f um" [expr {$length / double($dbu)}]]

# The same layers and adjustments as the flow's global route. The route
# is a scratch estimate and is not written back.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORT_FILE).congestion.rpt

close $out
