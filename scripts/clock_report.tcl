# ----------------------------------------------------------------------
# clock_report.tcl
# Skew between the clock trees and macro clock offset
# ----------------------------------------------------------------------

# Crossings between the domains are timed at one clk_core period, so the
# mean arrivals of the two trees are held within the setup uncertainty
# (30 ps) of each other. The macros are planned 50 ps ahead of the mean
# register arrival. At 30 ps ahead, the 50 ps hold time at their inputs,
# less about 30 ps from the staging flops beside the pins, still leaves
# the 8 ps hold uncertainty covered. The window is symmetric about 50 ps.
set ::script_dir [file dirname [file normalize [info script]]]

set tree_tolerance 30.0
set offset_low     30.0
set offset_high    70.0

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
# Slow corner unless CORNER names another
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising-edge clock arrival, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc report {} {
  global platform corner tree_tolerance offset_low offset_high

  # ----------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------

  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  # The macros have a typical view only.
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $::env(DEF_FILE)
  source [file join $::script_dir tied_spare_gates.tcl]
  read_sdc $::env(SDC_FILE)

  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted, $::env(SPEF_FILE)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set_propagated_clock [all_clocks]
  puts "corner $corner, parasitics $parasitics"

  # ----------------------------------------------------------------------
  # Register trees
  # ----------------------------------------------------------------------

  set macros [get_cells -filter "ref_name =~ fake*" *]
  set macro_names [lmap cell $macros {get_full_name $cell}]
  foreach clock {clk_core clk_cfg} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_full_name [$pin instance]] in $macro_names} {
        continue
      }
      lappend times [arrival $pin]
    }
    if {![llength $times]} {
      error "no register on $clock"
    }
    set mean($clock) [mean $times]
    puts [format "%-9s %5d registers  insertion delay mean %6.1f  min %6.1f  max %6.1f ps" \
            $clock [llength $times] $mean($clock) \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  set failed 0
  set between [expr {$mean(clk_core) - $mean(clk_cfg)}]
  set met [expr {abs($between) <= $tree_tolerance}]
  set failed [expr {$failed || !$met}]
  puts [format "%s trees: clk_core mean %+.1f ps from clk_cfg, tolerance %.0f ps" \
          [expr {$met ? "pass" : "FAIL"}] $between $tree_tolerance]

  # ----------------------------------------------------------------------
  # Macro clock pins
  # ----------------------------------------------------------------------

  # Offset is the lead of a macro's clock pin on the mean clk_core register.
  if {[llength $macros] != 10} {
    error "[llength $macros] macros found, not 10"
  }
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "name =~ *clk"] {
      set lead [expr {$mean(clk_core) - [arrival $pin]}]
      set met [expr {$lead >= $offset_low && $lead <= $offset_high}]
      set failed [expr {$failed || !$met}]
      puts [format "%s %-50s ahead by %6.1f ps, window %.0f to %.0f ps" \
              [expr {$met ? "pass" : "FAIL"}] [get_full_name $pin] $lead $offset_low $offset_high]
    }
  }
  return $failed
}

if {[catch {report} failed]} {
  puts "CLOCK REPORT CANNOT RUN: $failed"
  exit 2
}
puts [expr {$failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
exit [expr {$failed ? 1 : 0}]
