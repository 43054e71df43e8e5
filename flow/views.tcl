# ----------------------------------------------------------------------
# views.tcl
# LEF abstract, supply netlist or one corner's model
# ----------------------------------------------------------------------

# The database and the constraints are read by their full paths, so that
# the views of the base and the recovered layout come from one script.
# The session holds the single corner named in CORNERS. With several
# loaded, every model would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(VIEW_KIND) eq "lib"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(VIEW_DATABASE)

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The constraints carry no driving cell, which the model would count
# into every arc.
if {$::env(VIEW_KIND) eq "lib"} {
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # The router's timer is set to time each gate as the sign-off timer
  # does.
  source $::env(MODEL_TIMER_TCL)
  write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
}

# ----------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------

# Taps, decaps and fill stay in, so that the netlist matches the GDS.
if {$::env(VIEW_KIND) eq "netlist"} {
  write_verilog -include_pwr_gnd $::env(VIEW_FILE)

  set file [open $::env(VIEW_FILE)]
  set text [read $file]
  close $file
  set file [open $::env(VIEW_FILE) w]
  puts $file "// Netlist with supply pins, written by write_verilog -include_pwr_gnd from $::env(VIEW_DATABASE)"
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)

  set file [open $::env(VIEW_FILE)]
  set text [read $file]
  close $file
  set obs  [string first "\n  OBS" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]

  # The writer blocks every layer in use over the whole die. The M7 bands
  # of the trace buses hold no metal of the block, and are opened again
  # so that the top level can route there.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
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
  if {![regsub {(LAYER M7 ;\n)\s*RECT[^;]*;\n} $tail "\\1$rects" tail]} {
    utl::error FLW 990 "No M7 obstruction found in the abstract."
  }

  # The top grid layer holds nothing but the supply pins. Its obstruction
  # over the whole die would cover those pins and keep the top level's
  # straps from joining them, so it is left out.
  set grid_layers {}
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        lappend grid_layers [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  set grid_layer [[[ord::get_db_tech] findRoutingLayer [tcl::mathfunc::max {*}$grid_layers]] getName]
  if {![regsub "    LAYER $grid_layer ;\n\\s*RECT\[^;\]*;\n" $tail "" tail]} {
    utl::error FLW 991 "No $grid_layer obstruction found in the abstract."
  }

  set file [open $::env(VIEW_FILE) w]
  puts -nonewline $file $head$tail
  close $file
}
