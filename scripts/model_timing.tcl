# ----------------------------------------------------------------------
# model_timing.tcl
# Port timing of the block, flat or from its model
# ----------------------------------------------------------------------

# The block is read flat from the routed DEF and SPEF in openroad, or,
# when MODEL_LIBERTY names a model, in sta as one instance of that model
# in a wrapper with the block's own ports. Both take the same
# constraints and the same measurements below, so that the model is
# timed as the level above will time it.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner   $::env(MODEL_CORNER)
set model    [expr {[info exists ::env(MODEL_LIBERTY)] ? $::env(MODEL_LIBERTY) : ""}]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The first library sets the units, so the macros, whose views are in
# ns and pF, come last. They have a typical view only. The constraints
# derate them by name, so they are read for the model too.
set macros {fakeram7_256x256 fakeregfile_128x64}
if {$model eq ""} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(MODEL_DEF)
  source [file join [file dirname [file normalize [info script]]] tied_spare_gates.tcl]
  set source "flat, def $::env(MODEL_DEF), spef $::env(MODEL_SPEF)"
} else {
  read_liberty $model
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Wrapper with the port declarations of the block's netlist
  set file [open $::env(MODEL_NETLIST)]
  set text [read $file]
  close $file
  set declarations {}
  set names {}
  foreach {declaration name} [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    lappend declarations "  [string trim $declaration]"
    lappend names $name
  }
  if {[llength $names] == 0} {
    error "no ports found in $::env(MODEL_NETLIST)"
  }
  set wrapper $::env(MODEL_OUT).v
  set file [open $wrapper w]
  puts $file "module $::env(MODEL_TOP)_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $::env(MODEL_TOP) block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design $::env(MODEL_TOP)_wrapper
  set source "model $model"
}

# The constraints are in ps and fF, as the figures below.
set_cmd_units -time ps -capacitance fF

# The port delays of the constraints count from registers of the flat
# block, which the model lacks. The measurements below replace them in
# any case, so they are left out on both sides.
set file [open $::env(MODEL_SDC)]
set constraints [regsub -all -line {^set_(input|output)_delay .*$} [read $file] ""]
close $file
set file [open $::env(MODEL_OUT).sdc w]
puts $file $constraints
close $file
read_sdc $::env(MODEL_OUT).sdc

if {$model eq ""} {
  read_spef $::env(MODEL_SPEF)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The models leave the clock uncertainty to the level that instantiates
# the block, so it is taken out of both sides.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set out [open $::env(MODEL_OUT).new w]
puts $out "# corner $corner, $source, sdc $::env(MODEL_SDC)"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Marks a path of the flat block that starts or ends at a macro, whose
# timing rests on a typical view only
proc at_macro {end side} {
  if {$::model ne ""} {
    return ""
  }
  set pin [get_property $end $side]
  expr {[get_property [$pin instance] ref_name] in $::macros ? " macro" : ""}
}

# Worst path end of a search, or nothing
proc worst {args} {
  set best ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  return $best
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

# Rising-edge arrival at every register of the flat block. The model
# holds no registers and gives none.
foreach clock [expr {$model eq "" ? [all_clocks] : {}}] {
  set early {}
  set late  {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
  }
  if {[llength $early] > 0} {
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $out [format "latency %s %d %.3f %.3f %.3f" [get_name $clock] [llength $early] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}

# Worst slack between the two clocks, without uncertainty. It is what a
# skew between the clock pins may take at the level above.
foreach launch [expr {$model eq "" ? [all_clocks] : {}}] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    set slacks {}
    foreach delay {max min} {
      foreach end [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1] {
        lappend slacks [format %.3f [get_property $end slack]]
      }
    }
    if {[llength $slacks] == 2} {
      puts $out "crossing [get_name $launch] [get_name $capture] [join $slacks]"
    }
  }
}

# ----------------------------------------------------------------------
# Input capacitance
# ----------------------------------------------------------------------

# Pins and wire on the net behind each input, least and most. The nets
# of the ports carry the ports' names.
foreach port [concat [get_ports $clock_ports] $inputs] {
  with_output_to_variable report [list report_net -digits 4 [get_full_name [get_nets [get_full_name $port]]]]
  if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $report -> low high]} {
    error "no capacitance in the report of [get_full_name $port]"
  }
  if {$high eq ""} {
    set high $low
  }
  puts $out "capacitance [get_full_name $port] - - $low $high"
}

# ----------------------------------------------------------------------
# Port arcs for each clock
# ----------------------------------------------------------------------

# Inputs get a zero delay on the clock and outputs a zero delay against
# it, so that setup is the capture edge less the slack, hold is minus the
# hold slack, and the clock-to-output times are the arrivals at the port.
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]

  unset_output_delay $outputs
  unset_input_delay $inputs
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup [worst -${edge}_from $port -to $clock -path_delay max]
      if {$setup ne ""} {
        puts $out "setup [get_full_name $port] $name $edge [format %.3f [expr {$period - [ps [$setup slack]]}]][at_macro $setup endpoint]"
      }
      set hold [worst -${edge}_from $port -to $clock -path_delay min]
      if {$hold ne ""} {
        puts $out "hold [get_full_name $port] $name $edge [format %.3f [expr {-[ps [$hold slack]]}]][at_macro $hold endpoint]"
      }
    }
  }

  unset_input_delay $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach edge {rise fall} {
      set late [worst -from $clock -${edge}_to $port -path_delay max]
      if {$late ne ""} {
        puts $out "output_late [get_full_name $port] $name $edge [ps [$late data_arrival_time]][at_macro $late startpoint]"
      }
      set early [worst -from $clock -${edge}_to $port -path_delay min]
      if {$early ne ""} {
        puts $out "output_early [get_full_name $port] $name $edge [ps [$early data_arrival_time]][at_macro $early startpoint]"
      }
    }
  }
}

close $out
file rename -force $::env(MODEL_OUT).new $::env(MODEL_OUT)
