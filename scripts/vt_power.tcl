# ----------------------------------------------------------------------
# vt_power.tcl
# Leakage of a routed database at TT and SS
# ----------------------------------------------------------------------

package require json

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# The result is written under a temporary name and renamed at the end, so
# that a run that stops leaves no result behind.
set out_name $::env(POWER_FILE)
set out      [open $out_name.partial w]

puts $out "tool OpenROAD [ord::openroad_version]"
puts $out "def $::env(DEF_FILE)"
puts $out "spef $::env(SPEF_FILE)"

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The macros have one typical view, which both corners read.
define_corners tt ss
foreach {corner process} {tt TT ss SS} {
  set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_2*.lib*]]
  lappend libraries $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach library $libraries {
    read_liberty -corner $corner $library
    puts $out "liberty $corner $library"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------
# Design totals
# ----------------------------------------------------------------------

# No constraints are read, so the power engine takes its default input
# activity. Leakage depends on it only through the state weights of the
# cells' state-dependent leakage tables.
set json_name $out_name.json
foreach corner {tt ss} {
  report_power -corner $corner -format json -digits 9 > $json_name
  set channel [open $json_name]
  set groups  [json::json2dict [read $channel]]
  close $channel
  dict for {group power} $groups {
    puts $out [format "design %s %s %s %s %s %s" $corner $group \
      [dict get $power internal] [dict get $power switching] \
      [dict get $power leakage] [dict get $power total]]
  }
}
file delete $json_name

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Cells without a timing view (taps, fill, decap) are counted by master.
set no_view [dict create]
foreach corner {tt ss} {
  set scene [sta::find_scene $corner]
  foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[[$instance cell] liberty_cell] eq "NULL"} {
      if {$corner eq "tt"} {
        dict incr no_view $master
      }
      continue
    }
    set leakage [lindex [sta::instance_power $instance $scene] 2]
    puts $out "cell $corner [get_full_name $instance] $master $leakage"
  }
}
dict for {master count} $no_view {
  puts $out "noview $master $count"
}

puts $out "end"
close $out
file rename -force $out_name.partial $out_name
