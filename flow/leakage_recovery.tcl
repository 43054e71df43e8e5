# ----------------------------------------------------------------------
# leakage_recovery.tcl
# Threshold swap to RVT by slack on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------
# Start database and timing
# ----------------------------------------------------------------------

read_db $::env(ECO_START)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A swap keeps every wire, so the parasitics of the start database stand.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# This session and sign-off differ by path. On the 100 worst setup
# endpoints of each timer in release 1.4 (run r40) the session read 25.7 ps
# worse to 25.9 ps better than sign-off on the product, and 4.7 to 31.6 ps
# worse on the compact. It is optimistic only where the router's own
# extraction, which it reads, puts less load on a net than sign-off's, most
# on the output of one toggle register, so the margin is about the largest
# optimism seen. Hold is held where it stands: a swap only slows data, but
# an RVT flop asks for a longer hold time.
set setup_margin 25.0
set hold_margin  10.0

# Paths into the answer register of cfg_regs keep room for a metal-only
# change of the register map: 80 ps for the change (the most that ECO-1
# cost these paths) on top of the margin above (specification, section
# 11.1).
set read_margin 105.0

# The extraction that the session reads puts less load than sign-off's on
# a few nets (above), so slews are held under the kit's Liberty limit of
# 320 ps by this share: on a net of 76 um behind a swapped OAI22x1 the
# session read 317.1 ps where sign-off read 332.9 ps, 5% more. A net that
# already stands between the lower limit and 320 ps before any swap is
# not counted against the recovery.
set slew_limit_ps     320.0
set slew_margin_share 0.10

# Headroom steps, in ps of setup slack above the margin. A cell is swapped
# in the first step whose headroom it exceeds, so the cells on the least
# critical paths go first.
set steps {300 200 150 100 70 50 35 25 15}

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

proc twin {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    return $tag
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Clock tree cells and clock gates stay as they are, so that the tree's
# balance and the macro clock lead are not touched, and so do the cells
# that the layout marked dont_touch (the scan output buffers). Taps, fill
# and decap carry no timing and are not counted.
#
# The flops whose clock pins the constraints take as the mean register
# arrival keep their cells too. A swap changes the load on their clock
# net, and with it every port budget that counts from them.
set reference_flops {}
foreach arrival [list $core_clock $cfg_clock] {
  set at [lsearch -exact $arrival -reference_pin]
  if {$at >= 0} {
    set sta_name [get_full_name [[lindex $arrival $at+1] instance]]
    lappend reference_flops [[$block findInst $sta_name] getName]
  }
}

# The read path of the register file is swapped down to the read margin
# only. A change of the register map is the likeliest late change, and it
# reads the access register and ends at the answer register of cfg_regs,
# where a metal-only change can add gates and wire but swap no flavour.
set read_path [dict create]
set answer_pins {}
foreach cell [get_cells -quiet {u_cfg_regs.bridge_rdata*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */D [get_full_name $pin]]} {
      lappend answer_pins $pin
    }
  }
}
if {[llength $answer_pins] == 0} {
  utl::error FLW 975 "The answer register of cfg_regs is not found."
}
foreach cell [get_fanin -to $answer_pins -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    dict set read_path [$inst getName] 1
  }
}

# The scan enable tree keeps its flavours too. The session holds scan_en
# constant and reads no slew on the tree, while sign-off judges it in both
# modes: with its buffers in RVT, sign-off found 31 scan enable pins at up
# to 333 ps against the limit of 320 ps, where this session read 68 ps.
set scan_enable_tree [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        && ![dict exists $scan_enable_tree [$inst getName]]} {
      dict set scan_enable_tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

set original [dict create]
set skipped  [dict create spare 0 scan_enable 0 clock 0 physical 0 no_twin 0 dont_touch 0 reference 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set tag [flavour $master]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr skipped physical
  } elseif {$tag eq "R"} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    # Spares keep LVT: a metal-only change cannot swap a flavour later.
    dict incr skipped spare
  } elseif {[dict exists $scan_enable_tree [$inst getName]]} {
    dict incr skipped scan_enable
  } elseif {[drives_clock $inst]} {
    dict incr skipped clock
  } elseif {[$inst getName] in $reference_flops} {
    dict incr skipped reference
  } elseif {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
  } elseif {[twin $master R] eq "NULL"} {
    dict incr skipped no_twin
  } else {
    dict set original [$inst getName] [$master getName]
  }
}
set read_candidates [llength [lmap name [dict keys $original] {
  if {![dict exists $read_path $name]} { continue }
  set name
}]]
utl::info FLW 970 "[dict size $original] LVT and SLVT cells are candidates,\
  $read_candidates of them on the register file's read path;\
  left alone: [dict get $skipped spare] spare cells, [dict get $skipped scan_enable] of the scan enable tree,\
  [dict get $skipped clock] clock tree cells and gates,\
  [dict get $skipped reference] mean-arrival reference flops,\
  [dict get $skipped dont_touch] dont_touch, [dict get $skipped physical] taps, fill and decap,\
  [dict get $skipped no_twin] without an RVT twin."

# ----------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------

# The database escapes the brackets of instance names and the timer does
# not, so names are kept as the database gives them.
proc db_name {sta_name} {
  [[ord::get_db_block] findInst $sta_name] getName
}

proc worst_ps {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

# Worst setup slack, in ps, of every output pin of the candidates
proc candidate_slack {names} {
  set slack [dict create]
  foreach pin [get_pins -of_objects [get_cells $names] -filter "direction == output"] {
    set inst [db_name [get_full_name [$pin instance]]]
    set value [get_property $pin slack_max]
    if {$value eq "" || $value eq "INF"} {
      set value 1e6
    }
    if {![dict exists $slack $inst] || $value < [dict get $slack $inst]} {
      dict set slack $inst $value
    }
  }
  return $slack
}

proc swap_to {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [twin [$inst getMaster] $flavour]
}

# Instances on the paths that end below a slack, in ps
proc instances_on_paths {side limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set found [db_name [get_full_name [$pin instance]]] 1
      }
    }
  }
  return [dict keys $found]
}

# Instances on the paths into the answer register below a slack, in ps
proc read_path_instances {limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -to $::answer_pins -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set found [db_name [get_full_name [$pin instance]]] 1
      }
    }
  }
  return [dict keys $found]
}

# Cells that load the nets of the paths below a slack, in ps, without
# standing on them. A swap changes a cell's input load, which can slow a
# path that the cell is not on.
proc side_loads {side limit to} {
  set found [dict create]
  set paths [expr {$to eq "" ? [find_timing_paths -path_delay $side -slack_max $limit \
                                  -group_path_count 100000 -endpoint_path_count 1] \
                             : [find_timing_paths -path_delay $side -to $to -slack_max $limit \
                                  -group_path_count 100000 -endpoint_path_count 1]}]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set found [db_name [get_full_name [$load instance]]] 1
      }
    }
  }
  return [dict keys $found]
}

# Cells on the clock nets of the answer register. A flop swapped there
# changes the load of the leaf that clocks the register, which moves its
# capture edge and its setup time (0.7 ps on the 1.25 GHz grade of the
# build of 8a02b80, with no cell of the read path swapped).
proc answer_clock_loads {} {
  set found [dict create]
  foreach pin $::answer_pins {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        dict set found [[$load getInst] getName] 1
      }
    }
  }
  return [dict keys $found]
}

proc read_worst_ps {} {
  set worst 1e6
  foreach path_end [find_timing_paths -path_delay max -to $::answer_pins -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# Drivers of the nets that break a slew or capacitance limit
proc electrical_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set found [dict create]
  foreach line [split $text \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] < 4 || ![string match *VIOLATED* $line]} {
      continue
    }
    set pins [get_pins -quiet [lindex $words 0]]
    if {![llength $pins]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      dict set found [db_name [get_full_name [$driver instance]]] 1
    }
  }
  return [dict keys $found]
}

proc count_swapped {flavour} {
  set count 0
  dict for {name start} $::original {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[flavour $master] eq $flavour} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------
# Swap in steps of headroom
# ----------------------------------------------------------------------

# A step swaps every cell whose worst setup slack lies above the margin
# by more than its headroom. Paths that then fall below the margin, or
# nets that break a limit, get their cells of this step back, and those
# cells stay out of later steps.
set_max_transition [expr {(1.0 - $slew_margin_share) * $slew_limit_ps}] [current_design]
set start_electrical [dict create]
foreach name [electrical_violators] {
  dict set start_electrical $name 1
}
utl::info FLW 979 [format "Slews held to %.0f ps; %d drivers already above it before recovery." \
  [expr {(1.0 - $slew_margin_share) * $slew_limit_ps}] [dict size $start_electrical]]

set start_setup [worst_ps max]
set start_hold  [worst_ps min]
set start_read  [read_worst_ps]
utl::info FLW 971 [format "Start: setup %.1f ps, hold %.1f ps, %.1f ps into the answer register." \
  $start_setup $start_hold $start_read]

set kept [dict create]

proc run_step {flavour headroom from_flavours} {
  set names {}
  dict for {name start} $::original {
    if {[dict exists $::kept $flavour,$name]} {
      continue
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[flavour $master] in $from_flavours} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    return
  }

  set chosen {}
  dict for {name slack} [candidate_slack $names] {
    set margin [expr {[dict exists $::read_path $name] ? $::read_margin : $::setup_margin}]
    if {$slack > $margin + $headroom} {
      lappend chosen $name
    }
  }
  set previous [dict create]
  foreach name $chosen {
    dict set previous $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    swap_to $name $flavour
  }

  set returned 0
  for {set round 0} {$round < 20} {incr round} {
    set back {}
    if {[worst_ps max] < $::setup_margin} {
      set back [instances_on_paths max $::setup_margin]
    }
    lappend back {*}[read_path_instances $::read_margin]
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
      lappend back {*}[electrical_violators]
    }
    set undone 0
    foreach name $back {
      if {[dict exists $previous $name]} {
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [[ord::get_db] findMaster [dict get $previous $name]]
        dict unset previous $name
        dict set ::kept $flavour,$name 1
        incr undone
      }
    }
    incr returned $undone

    # With no cell of this step on the paths below a margin, the cells of
    # this step that load those paths' nets go back instead.
    if {!$undone} {
      set back {}
      if {[worst_ps max] < $::setup_margin} {
        set back [side_loads max $::setup_margin ""]
      }
      if {[read_worst_ps] < $::read_margin} {
        lappend back {*}[side_loads max $::read_margin $::answer_pins]
      }
      foreach name $back {
        if {[dict exists $previous $name]} {
          set inst [[ord::get_db_block] findInst $name]
          $inst swapMaster [[ord::get_db] findMaster [dict get $previous $name]]
          dict unset previous $name
          dict set ::kept $flavour,$name 1
          incr undone
        }
      }
      incr returned $undone
    }
    if {!$undone} {
      break
    }
  }
  utl::info FLW 972 [format "%s step %3d ps: %5d swapped, %4d returned, setup %.1f ps, hold %.1f ps, read %.1f ps, %d RVT." \
    $flavour $headroom [dict size $previous] $returned [worst_ps max] [worst_ps min] [read_worst_ps] [count_swapped R]]
}

foreach headroom $steps {
  run_step R $headroom {L SL}
}

# SLVT cells that could not go to RVT go to LVT where the slack allows.
foreach headroom [lrange $steps end-2 end] {
  run_step L $headroom {SL}
}

# A step can leave the read path under its margin although every cell of
# that step on the path or on its nets' loads went back (step 35 of run
# r52, 0.8 ps). The cells on those paths, their loads and the cells on the
# answer register's clock nets then return to their first flavour,
# whichever step swapped them.
for {set round 0} {$round < 10 && [read_worst_ps] < $read_margin} {incr round} {
  set undone 0
  foreach name [concat [read_path_instances $read_margin] [side_loads max $read_margin $answer_pins] \
                  [answer_clock_loads]] {
    if {![dict exists $original $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [dict get $original $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
      incr undone
    }
  }
  utl::info FLW 978 [format "Read path round %d: %d cells returned, %.1f ps into the answer register." \
    $round $undone [read_worst_ps]]
  if {!$undone} {
    break
  }
}

set read_rvt 0
foreach name [dict keys $read_path] {
  if {[dict exists $original $name] && [flavour [[$block findInst $name] getMaster]] eq "R"} {
    incr read_rvt
  }
}
utl::info FLW 976 [format "Read path: %d of %d candidates in RVT, worst setup into the answer register %.1f ps (margin %.0f ps)." \
  $read_rvt $read_candidates [read_worst_ps] $read_margin]

# ----------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------

# A step returns the drivers of the nets that it pushes over a limit. A
# later step can slow the input edge of a driver that an earlier step
# swapped, and the net then breaks its limit with no cell of that step
# on it (two tree_merge inputs at 321 ps, compact run r37). Such a driver
# and the cells that drive its inputs go back to their first flavour.
for {set round 0} {$round < 10} {incr round} {
  if {![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
    break
  }
  set undone 0
  foreach name [electrical_violators] {
    set inst  [$block findInst $name]
    set names [list $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            lappend names [[$source getInst] getName]
          }
        }
      }
    }
    foreach candidate $names {
      if {[dict exists $original $candidate]} {
        set cell [$block findInst $candidate]
        if {[[$cell getMaster] getName] ne [dict get $original $candidate]} {
          $cell swapMaster [$db findMaster [dict get $original $candidate]]
          incr undone
        }
      }
    }
  }
  utl::info FLW 977 "Slew round $round: $undone cells returned."
  if {!$undone} {
    break
  }
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# A swap only slows data, which helps hold, but an RVT flop asks for a
# longer hold time. An endpoint that ends below the hold margin and below
# its start slack gets its own capturing flop back, and its launching flop
# too.
proc hold_endpoints {limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
      if {![$pin is_top_level_port]} {
        dict set found [db_name [get_full_name [$pin instance]]] 1
      }
    }
  }
  return [dict keys $found]
}

# Where the start lies under the margin, the floor is the start less
# 0.5 ps. Swapped flops change the load on clock leaves that they share
# with the flops of that path, which moved it by 0.3 ps in run r12.
set hold_floor [expr {$start_hold < $hold_margin ? $start_hold - 0.5 : $hold_margin}]
for {set round 0} {$round < 10} {incr round} {
  set undone 0
  if {[worst_ps min] < $hold_floor} {
    foreach name [hold_endpoints $hold_floor] {
      if {[dict exists $original $name]} {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne [dict get $original $name]} {
          $inst swapMaster [$db findMaster [dict get $original $name]]
          incr undone
        }
      }
    }
  }
  utl::info FLW 973 "Hold round $round: $undone flops returned."
  if {!$undone} {
    break
  }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set final_setup [worst_ps max]
set final_hold  [worst_ps min]
set electrical  0
foreach name [electrical_violators] {
  if {![dict exists $start_electrical $name]} {
    incr electrical
  }
}
utl::info FLW 974 [format "End: setup %.1f ps, hold %.1f ps, %d of %d candidates RVT, %d LVT, %d SLVT, %d new slew and capacitance violations." \
  $final_setup $final_hold [count_swapped R] [dict size $original] [count_swapped L] [count_swapped SL] $electrical]
report_check_types -max_slew -max_capacitance -violators

# A database that starts below the setup margin keeps its start slack,
# since cells on paths under the margin are never left swapped. As for
# hold, swaps on shared clock leaves may move it by a fraction of a ps.
set setup_floor [expr {$start_setup < $setup_margin ? $start_setup - 0.5 : $setup_margin}]
set read_floor  [expr {$start_read < $read_margin ? $start_read - 0.5 : $read_margin}]
if {$final_setup < $setup_floor || $final_hold < $hold_floor || [read_worst_ps] < $read_floor || $electrical} {
  report_checks -path_delay min_max -format full_clock_expanded -fields {capacitance slew} -digits 2
  utl::error FLW 975 "The recovered database misses its margins."
}

write_db $::env(ECO_OUT)
