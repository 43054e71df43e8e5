# ----------------------------------------------------------------------
# cell_count.tcl
# Placed cells and hold buffers by the pins they serve
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------

# Fill, taps and macros are left out of the placed count, which is the
# one held against the planned size.
set counts [dict create logic 0 taps 0 fill 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master isFiller] || [string match *FILL* [$master getName]] || [string match *DECAP* [$master getName]]} {
    dict incr counts fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts logic
  }
}

# ----------------------------------------------------------------------
# Hold buffers by the pins they serve
# ----------------------------------------------------------------------

# A hold buffer serves the pins that its output reaches through other
# buffers and inverters. It is counted at the macros when every such pin
# is a macro input.
proc reached_kinds {net depth} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds macro
    } elseif {$pin eq "SI"} {
      lappend kinds scan
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 16} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend kinds {*}[reached_kinds [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend kinds logic
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  lsort -unique $kinds
}

set holds [dict create macro 0 scan 0 port 0 logic 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set kinds [reached_kinds [[$inst findITerm Y] getNet] 0]
  if {[llength $kinds] == 1} {
    dict incr holds [lindex $kinds 0]
  } else {
    dict incr holds logic
  }
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spare cells stand in the placed count as well.
set spares [dict create flops 0 gates 0 clock_gates 0 ties 0]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict incr spares flops
  } elseif {[string match ICG* $master]} {
    dict incr spares clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr spares ties
  } else {
    dict incr spares gates
  }
}
set spare_count [tcl::mathop::+ {*}[dict values $spares]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/cell_count.rpt w]
puts $report [format "%-34s %8d" "placed cells (no fill, taps)" [dict get $counts logic]]
puts $report [format "%-34s %8d" "taps" [dict get $counts taps]]
puts $report [format "%-34s %8d" "fill and decap" [dict get $counts fill]]
puts $report [format "%-34s %8d" "macros" [dict get $counts macros]]
puts $report [format "%-34s %8d" "hold buffers, all" [tcl::mathop::+ {*}[dict values $holds]]]
puts $report [format "%-34s %8d" "hold buffers at macro inputs" [dict get $holds macro]]
puts $report [format "%-34s %8d" "hold buffers at scan inputs" [dict get $holds scan]]
puts $report [format "%-34s %8d" "hold buffers at ports" [dict get $holds port]]
puts $report [format "%-34s %8d" "hold buffers at other logic" [dict get $holds logic]]
puts $report [format "%-34s %8d" "spare cells, all" $spare_count]
puts $report [format "%-34s %8d" "spare flops" [dict get $spares flops]]
puts $report [format "%-34s %8d" "spare gates" [dict get $spares gates]]
puts $report [format "%-34s %8d" "spare clock gates" [dict get $spares clock_gates]]
puts $report [format "%-34s %8d" "spare tie cells" [dict get $spares ties]]
close $report
utl::info FLW 970 "Placed cells [dict get $counts logic], of which hold buffers\
  [tcl::mathop::+ {*}[dict values $holds]] ([dict get $holds macro] at macro inputs)\
  and spare cells $spare_count."
