# ----------------------------------------------------------------------
# hold_buffers_by_unit.tcl
# Hold buffers of a routed DEF by the kind and unit of the pins they serve
# ----------------------------------------------------------------------

# DEF_FILE names the layout. A hold buffer (an instance whose name starts
# with hold) serves the pins that its output reaches through other buffers
# and inverters, as in the flow's cell count. Each buffer is counted once,
# under the kind (scan input, macro input, port, other logic) and the unit
# of the first pin that it serves; a buffer whose pins are of several kinds
# counts as other logic. The run fails when the DEF holds no hold buffer.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set units {u_tog_ingress u_inst_map u_tree_merge u_frame_total u_inst_bins u_cfg_axi u_reset_pipe
           u_cfg_regs gen_lane_sum u_weight_store spare_}

proc unit_of {name} {
  foreach unit $::units {
    if {[string first $unit $name] >= 0} {
      return [string trimleft [string trimleft $unit u] _]
    }
  }
  return top
}

# Pins served by a net, as {kind unit} pairs
proc served {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend pins [list macro [unit_of [$inst getName]]]
    } elseif {$pin eq "SI"} {
      lappend pins [list scan [unit_of [$inst getName]]]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 16} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[served [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend pins [list logic [unit_of [$inst getName]]]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend pins [list port port]
  }
  return $pins
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set pins  [served [[$inst findITerm Y] getNet] 0]
  set kinds [lsort -unique [lmap pair $pins {lindex $pair 0}]]
  set kind  [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "logic"}]
  set unit  [expr {[llength $pins] ? [lindex $pins 0 1] : "none"}]
  dict incr counts "$kind $unit"
}
if {$total == 0} {
  puts "FAIL no hold buffer in $::env(DEF_FILE)"
  exit 1
}
foreach key [lsort [dict keys $counts]] {
  puts [format "HOLD %-6s %-14s %5d" {*}$key [dict get $counts $key]]
}
puts [format "HOLD %-6s %-14s %5d" all all $total]
