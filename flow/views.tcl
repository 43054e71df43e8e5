# ----------------------------------------------------------------------
# views.tcl
# LEF abstract or one corner's timing model
# ----------------------------------------------------------------------

# The session holds the single corner named in CORNERS. With several
# loaded, every model would get the slow clock-to-output. The constraints
# carry no driving cell, which the model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(VIEW_SDC)

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)

  # The abstract blocks every layer in use over the whole die. The M7
  # bands of the trace buses hold no metal of the block, and are opened
  # in it again so that the top level can route there.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set top   [expr {[$die yMax] / double($dbu)}]
  set edges [[odb::dbStringProperty_find $block m7_bands] getValue]

  set rects {}
  set left  0.0
  foreach {band_left band_right} [concat $edges [list $width $width]] {
    if {$band_left > $left} {
      append rects [format "     RECT  %.3f 0 %.3f %.3f ;\n" $left $band_left $top]
    }
    set left $band_right
  }

  set file [open $::env(VIEW_FILE)]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {![regsub {(LAYER M7 ;\n)\s*RECT[^;]*;\n} $tail "\\1$rects" tail]} {
    utl::error FLW 990 "No M7 obstruction found in the abstract."
  }
  set file [open $::env(VIEW_FILE) w]
  puts -nonewline $file $head$tail
  close $file
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
}
