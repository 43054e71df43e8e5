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
