# ----------------------------------------------------------------------
# south_strip.tcl
# Partial placement blockage over the south strip
# ----------------------------------------------------------------------

# The compact's south strip is 13.3 um high. Global placement spread
# inst_map and cfg_regs along all of it, and their horizontal wires then
# overflowed the strip below the middle columns. A partial blockage from
# the halo of one weight column to the east strip keeps most of both units
# in the south-west corner and the west strip. The units stay together,
# because every map bit loads the lookup and the register file's read
# mux alike. The blockage steers the global placement only: scan_stitch.tcl
# removes it before the spare islands are fixed and the cells legalized.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------
# Weight columns by query
# ----------------------------------------------------------------------

set columns {}
set columns_right {}
set south_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[lsearch -exact $columns [$box xMin]] < 0} {
    lappend columns [$box xMin]
  }
  lappend columns_right [$box xMax]
  if {$south_top eq "" || [$box yMin] < $south_top} {
    set south_top [$box yMin]
  }
}
set columns [lsort -integer $columns]
if {[llength $columns] != 4} {
  utl::error FLW 964 "Expected four weight columns, found [llength $columns]."
}

# ----------------------------------------------------------------------
# Blockage
# ----------------------------------------------------------------------

set first   $::env(SOUTH_STRIP_FROM_COLUMN)
set density $::env(SOUTH_STRIP_DENSITY)
set core    [$block getCoreArea]
set left    [expr {[lindex $columns [expr {$first - 1}]] - $halo}]
set right   [expr {[tcl::mathfunc::max {*}$columns_right] + $halo}]
set top     [expr {$south_top - $halo}]

set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $top]
$blockage setMaxDensity $density
utl::info FLW 965 [format "South strip blockage at %.0f %% from %.3f to %.3f um, up to %.3f um." \
  $density [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
