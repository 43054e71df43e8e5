# ----------------------------------------------------------------------
# hold_eco.tcl
# Hold repair on the routed database from its extraction
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------
# Start database and timing
# ----------------------------------------------------------------------

read_db $::env(ECO_START)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc worst_ps {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

set start_setup [worst_ps max]
set start_hold  [worst_ps min]
utl::info FLW 990 [format "Start: setup %.1f ps, hold %.1f ps." $start_setup $start_hold]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold buffers go in only where setup keeps its margin, and no cell of
# the routed layout moves.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# Sign-off wants a buffer between every input port and its logic. The
# port buffering of the placement repair passes over some inputs near
# their logic (tog_group[4] and [5] of this grade in the build of
# 6b23503), so an input whose net reaches no buffer gets one beside its
# pin here, on the routed layout, and is placed and routed with the hold
# buffers. The kept port net is opened for the insertion only.
set port_buffers 0
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk_core clk_cfg}} {
    continue
  }
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffered
  $net setDoNotTouch $kept
  incr port_buffers
}
utl::info FLW 997 [format "%d input ports without a buffer got one; setup %.1f ps, hold %.1f ps." \
  $port_buffers [worst_ps max] [worst_ps min]]

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -verbose

# The repair can leave an endpoint under the margin (RSZ-0064). Such an
# endpoint gets one buffer ahead of its own pin where setup keeps its
# margin with the buffer's delay at the slow corner.
#
# The one-gate paths from the east ready inputs into the bin macros' read
# enables have a window of about 12 ps between setup at SS and hold at FF
# (runs r14 to r22), narrower than a buffer costs at SS. Their cells are
# taken one flavour slower instead (SLVT to LVT, LVT to RVT), the driver
# of the pin first and then back along the worst hold path, as long as
# setup keeps its margin. The swap keeps footprint and wires.
proc slack_at {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path eq ""} {
    utl::warn FLW 996 "No $side path ends at [get_full_name $pin]."
    return 1e6
  }
  get_property $path slack
}

proc db_iterm {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

set mended 0
set swapped 0
# The endpoints are taken first: a swap leaves the path objects stale.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $hold_margin] {
  lappend endpoints [get_property $path endpoint]
}
foreach pin $endpoints {
  set iterm [db_iterm $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    # Each pass walks back from the pin and takes every cell one flavour
    # slower, so a second pass reaches RVT where the first stopped at LVT.
    set setup_bound 0
    for {set pass 0} {$pass < 2 && !$setup_bound && [slack_at $pin min] < $hold_margin} {incr pass} {
      set load $pin
      for {set step 0} {$step < 4 && [slack_at $pin min] < $hold_margin} {incr step} {
        set driver ""
        foreach term [[[db_iterm $load] getNet] getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [$driver getMaster]
        set slower "NULL"
        if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
          set slower [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
        } elseif {[regexp {_ASAP7_75t_L$} [$master getName]]} {
          set slower [[ord::get_db] findMaster [regsub {_L$} [$master getName] _R]]
        }
        if {$slower ne "NULL"} {
          $driver swapMaster $slower
          set setup [slack_at $pin max]
          utl::info FLW 995 [format "%s: %s to %s, hold %.1f ps, setup %.1f ps." [get_full_name $pin] \
            [$driver getName] [$slower getName] [slack_at $pin min] $setup]
          # A swapped cell may also drive other endpoints, so the worst setup
          # of the design must keep the margin too.
          if {$setup < $setup_margin || [worst_ps max] < min($setup_margin, $start_setup)} {
            $driver swapMaster $master
            set setup_bound 1
            break
          }
          incr swapped
        }
        set worst 1e30
        set load ""
        foreach term [$driver getITerms] {
          if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
          }
          set input [get_pins -quiet "[$driver getName]/[[$term getMTerm] getName]"]
          set through [lindex [find_timing_paths -through $input -to $pin -path_delay min] 0]
          if {$through ne "" && [get_property $through slack] < $worst} {
            set worst [get_property $through slack]
            set load $input
          }
        }
        if {$load eq ""} {
          break
        }
      }
    }
    continue
  }
  if {[slack_at $pin max] < $setup_margin + 15} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -buffer_name hold_pin_$mended -net_name hold_pin_${mended}_net
  incr mended
}
utl::info FLW 994 "$mended endpoints under the hold margin got a buffer at the pin, and $swapped cells\
  on paths into macro pins were taken one flavour slower."

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
utl::info FLW 991 "[llength $added] hold buffers added."

# Only the new buffers move into place. Every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets on the new buffers lose their wires and are routed again.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "[dict size $touched] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Fill and supply
# ----------------------------------------------------------------------

# A cell taken to RVT needs fill of its own implant beside it.
filler_placement [concat $::env(FILL_CELLS) [lmap cell $::env(FILL_CELLS) {regsub {_L$} $cell _R}]]
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 993 "Detailed routing of the hold repair left $violations violations."
}

write_db $::env(ECO_OUT)
