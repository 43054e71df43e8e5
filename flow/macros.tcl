# ----------------------------------------------------------------------
# macros.tcl
# Weight and bin macro placement from the core box
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Macros by master and hierarchy
# ----------------------------------------------------------------------

# Returns {index instance} pairs of one master under one unit, sorted by
# the generate index that follows the given loop name.
proc macros_of {master_name unit loop} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![string match "*${unit}*" $name]} {
      continue
    }
    if {![regexp "${loop}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> index]} {
      utl::error FLW 901 "No $loop index in macro $name."
    }
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

set weight_macros [macros_of fakeram7_256x256 u_weight_store gen_macro]
set bin_macros    [macros_of fakeregfile_128x64 u_inst_bins gen_bank]

if {[llength $weight_macros] != 8 || [llength $bin_macros] != 2} {
  utl::error FLW 902 "Expected 8 weight and 2 bin macros, found\
    [llength $weight_macros] and [llength $bin_macros]."
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Macro pins lie on M4 at a 0.048 um step from the macro origin, so every
# macro bottom sits on the M4 track pitch. Left edges follow the site.
set track_step 0.048
set site_step  0.054
set halo       2.0

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Weight columns
# ----------------------------------------------------------------------

# Four columns of two macros stand at the north edge. Columns 1 and 2,
# and 3 and 4, face each other across a channel that holds the staging
# slices and lane sums. The left macro of each pair is mirrored, so that
# its pins, on the left edge of the LEF, face the channel. Columns 2 and 3
# stand back to back with nothing between them.
set first_master [[lindex $weight_macros 0 1] getMaster]
set macro_width  [expr {[$first_master getWidth] / double($dbu)}]
set macro_height [expr {[$first_master getHeight] / double($dbu)}]
set channel      30.0

set array_width [expr {4 * $macro_width + 2 * $channel}]
set array_left  [snap_down [expr {$core_left + ($core_right - $core_left - $array_width) / 2}] $site_step]

# A tile whose centred array leaves the rows beside the bin macros under
# 14 um moves the array west by whole sites.
set shift_sites [expr {[info exists ::env(MACRO_ARRAY_SHIFT_SITES)] ? $::env(MACRO_ARRAY_SHIFT_SITES) : 0}]
if {$shift_sites != 0} {
  set array_left [expr {$array_left + $shift_sites * $site_step}]
}
set upper_y     [snap_down [expr {$core_top - $macro_height}] $track_step]

# The lowest pin of a macro is 0.048 um above its edge. Butted against
# the macro below, its access wire breaks M4 spacing to that macro's
# obstruction, so the two stand six M4 tracks apart.
set stack_gap   [expr {6 * $track_step}]
set lower_y     [expr {$upper_y - $macro_height - $stack_gap}]

set column_x [list \
  $array_left \
  [expr {$array_left + $macro_width + $channel}] \
  [expr {$array_left + 2 * $macro_width + $channel}] \
  [expr {$array_left + 3 * $macro_width + 2 * $channel}]]
set column_orientation {MY R0 MY R0}

# Macro m (lanes 16m to 16m+15) goes to column m/2, the even one on top.
foreach entry $weight_macros {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set y [expr {$index % 2 == 0 ? $upper_y : $lower_y}]
  place_one $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
}

# ----------------------------------------------------------------------
# Bin banks
# ----------------------------------------------------------------------

# The two banks stand one above the other in the south-east corner, flush
# with the core edges. Their pins face west, towards the bins logic in
# the east strip.
set bin_master [[lindex $bin_macros 0 1] getMaster]
set bin_width  [expr {[$bin_master getWidth] / double($dbu)}]
set bin_height [expr {[$bin_master getHeight] / double($dbu)}]

set bin_x [snap_down [expr {$core_right - $bin_width}] $site_step]
set bin_y [expr {ceil($core_bottom / $track_step - 1e-6) * $track_step}]

# The bank's LEF leaves a strip 0.1 um wide along its pin edge open on
# M4 and M5, where the router stacks pin accesses into shorts. Blocking
# the strip on both layers makes it reach the pins from the west on M4,
# as it does at the weight macros.
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
foreach entry $bin_macros {
  lassign $entry index inst
  set y [expr {$bin_y + $index * $bin_height}]
  place_one $inst $bin_x $y R0
  set left   [expr {round($bin_x * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  set top    [expr {round(($y + $bin_height) * $dbu)}]
  odb::dbObstruction_create $block $m4 [expr {$left + round(0.024 * $dbu)}] $bottom [expr {$left + round(0.1 * $dbu)}] $top
  odb::dbObstruction_create $block $m5 $left $bottom [expr {$left + round(0.1 * $dbu)}] $top
}

# ----------------------------------------------------------------------
# Strip widths
# ----------------------------------------------------------------------

# Rows narrower than 14 um beside a macro get no tap. The outline keeps
# the west strip and the rows west of the banks, cut on whole sites,
# above that. The rows of
# the south strip run below the columns across the whole core, so its
# height is reported and not held to the row rule.
set west_strip [expr {$array_left - $core_left - $halo}]
set east_gap   [expr {[snap_down [expr {$bin_x - $halo}] $site_step] \
                      - ceil(([lindex $column_x 3] + $macro_width + $halo) / $site_step - 1e-6) * $site_step}]
set south_strip [expr {$lower_y - $core_bottom - $halo}]
foreach {label width} [list west $west_strip east $east_gap] {
  if {$width < 14.0} {
    utl::error FLW 903 "The $label strip beside the macros is [format %.2f $width] um wide, under 14 um."
  }
}
utl::info FLW 905 "Rows beside the macros: west [format %.3f $west_strip] um, east of the array\
  [format %.3f [expr {$core_right - [lindex $column_x 3] - $macro_width - $halo}]] um, beside the bin\
  macros [format %.3f $east_gap] um. South strip [format %.3f $south_strip] um high."

foreach entry [concat $weight_macros $bin_macros] {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  utl::info FLW 904 "[$inst getName] [$inst getOrient] at\
    [format {%.3f %.3f} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]"
}
