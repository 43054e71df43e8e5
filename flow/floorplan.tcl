# ----------------------------------------------------------------------
# floorplan.tcl
# Macro halos, row cutting and taps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------

set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Rows are cut 2 um from every macro. A piece under 14 um is dropped
# rather than left as a row that gets no tap.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   2 \
  -halo_width_y   2 \
  -row_min_width  14

# The bins logic and the instance loop use the rows west of the bin
# macros. The cutter drops a piece that comes to about 14.1 um with its
# end caps, so the rows are looked for rather than assumed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box    [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set found  0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $middle && $middle < [$row_box yMax]
        && abs([$row_box xMax] - ([$box xMin] - $halo)) <= [$row getSpacing]} {
      set found 1
      utl::info FLW 906 "Rows beside [$inst getName]: [format %.3f [expr {([$row_box xMax] - [$row_box xMin]) / double($dbu)}]] um."
    }
  }
  if {!$found} {
    utl::error FLW 907 "No row beside [$inst getName]: the gap west of it is under the row cutter's minimum."
  }
}
