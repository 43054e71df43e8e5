# ----------------------------------------------------------------------
# eco_timing.tcl
# Slack of the paths through the used spare cells
# ----------------------------------------------------------------------

# One corner a session, from the routed DEF and its extraction, with the
# functional constraints of the grade. A path counts as new when it
# starts at a used spare flop, ends at one, or passes a used spare gate.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner   $::env(ECO_CORNER)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set macros {fakeram7_256x256 fakeregfile_128x64}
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
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

source [file join [file dirname [info script]] tied_spare_gates.tcl]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

set file [open $::env(ECO_USED)]
set used [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]
close $file
if {[llength $used] == 0} {
  error "no used spare cells in $::env(ECO_USED)"
}

set through {}
set flop_data {}
set flop_clocks {}
foreach name $used {
  set cell [get_cells $name]
  if {$cell eq ""} {
    error "used spare $name is not in the design"
  }
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    lappend flop_data [get_pins $name/D]
    lappend flop_clocks [get_pins $name/CLK]
  } elseif {[regexp {^(NAND|NOR|INV|XOR|AOI|BUF)} $master]} {
    lappend through [get_pins $name/Y]
  }
}

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------

set out [open $::env(ECO_OUT) w]
foreach side {max min} {
  set worst 1e30
  set worst_path ""
  foreach selection [list [list -through $through] [list -to $flop_data] [list -from $flop_clocks]] {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst_path eq ""} {
    error "no timed path through the used spare cells ($side)"
  }
  puts $out [format "%s %s %.1f %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $worst_path]
}
close $out
