# ----------------------------------------------------------------------
# m7_bands.tcl
# M7 bands kept free for the trace buses
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

# ----------------------------------------------------------------------
# Tracks and columns
# ----------------------------------------------------------------------

set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set track_count [llength $tracks]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[dict size $columns] != 4} {
  utl::error FLW 920 "Expected 4 weight macro columns, found [dict size $columns]."
}

# ----------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------

# One third of the M7 tracks of the die, shared equally among the four
# columns and centred on each. A band ends half a wire width beyond its
# outer tracks, so the next track stays free for the block's own routes.
set band_tracks [expr {int(ceil($track_count / 12.0))}]
set half_wire   [expr {[$m7 getWidth] / 2}]

set band_edges {}
foreach centre [lsort -integer [dict values $columns]] {
  set nearest 0
  foreach track $tracks {
    if {$track > $centre} {
      break
    }
    incr nearest
  }
  set first [expr {$nearest - $band_tracks / 2}]
  set last  [expr {$first + $band_tracks - 1}]
  set left  [expr {[lindex $tracks $first] - $half_wire}]
  set right [expr {[lindex $tracks $last] + $half_wire}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
  lappend band_edges [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]
  utl::info FLW 921 "M7 band [format {%.3f to %.3f} [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]] um,\
    $band_tracks of $track_count tracks."
}

# The routing blockages are removed before the final database is written,
# so the band edges are kept as a property for the abstract.
odb::dbStringProperty_create $block m7_bands $band_edges
