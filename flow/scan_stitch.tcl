# ----------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set lockup_cell  DLLx1_ASAP7_75t_L
set output_cell  AND2x2_ASAP7_75t_L
set buffer_cell  BUFx2_ASAP7_75t_L
set band_height  5.4

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The hook runs after the global placement, so that the spare islands and
# the chains follow the places that the cells keep. The islands are
# placed before the flops are collected, so that the chains take the
# spare flops like any other. Detailed placement then legalizes the
# cells around the fixed islands.
# A partial placement blockage steers the global placement alone. It goes
# before the islands are fixed, since detailed placement would take it as
# a full blockage over fixed cells.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(SPARE_CELLS_TCL)

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# Traces a clock net back through clock gates, buffers and inverters to
# its port. The result names the port and, behind an odd number of
# inverters, the falling edge.
proc clock_source {net} {
  if {[dict exists $::scan_clock_cache $net]} {
    return [dict get $::scan_clock_cache $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set upstream [clock_source [[$driver findITerm A] getNet]]
        set source [expr {[string match */fall $upstream] ? [lindex [split $upstream /] 0] : "$upstream/fall"}]
      } else {
        utl::error FLW 940 "Clock net [$net getName] is driven by $master, which the stitch cannot follow."
      }
    }
  }
  if {$source eq ""} {
    utl::error FLW 941 "Clock net [$net getName] has no driver."
  }
  dict set ::scan_clock_cache $net $source
  return $source
}

set ::scan_clock_cache {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $inst $x $y [clock_source $clock_net] [$clock_net getName]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 942 "Only [llength $flops] scan flops to stitch."
}

# ----------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------

# Each chain starts on the clk_cfg flop nearest its scan input, because
# scan_in is timed on clk_cfg in functional mode.
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e30
  foreach flop $flops {
    lassign $flop inst x y clock
    if {$clock ne "clk_cfg" || [lsearch -exact $heads $inst] >= 0} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "No clk_cfg flop is left to start chain $chain."
  }
  lappend heads $best

  # The head's own function pulls it away from the edge in the later
  # placement, so its scan input net is weighted to keep it at the pin.
  [$pin getNet] setWeight 10
  utl::info FLW 944 "Chain $chain starts on [$best getName], [format %.1f $best_distance] um from its scan input."

  # A head that the global placement left farther from its pin than the
  # floorplan check allows (30 um; chain 7 of the 1.0 GHz grade and chain
  # 0 of the 1.25 GHz grade in the build of 52051d6, at 36.2 and 31.1 um)
  # is moved beside the pin, and the later placement legalizes it there.
  if {$best_distance > 30.0} {
    $best setLocation [expr {round(($pin_x + 1.0) * $dbu)}] [expr {[$box yMax] + round(1.0 * $dbu)}]
    $best setPlacementStatus PLACED
    utl::info FLW 939 "Chain $chain head [$best getName] moved beside its scan input."
  }
}

# ----------------------------------------------------------------------
# Slices and order
# ----------------------------------------------------------------------

# The other flops are cut into eight slices of equal count from west to
# east. A chain runs north through the west half of its slice and back
# south through the east half, in bands that alternate direction, and
# keeps its clk_cfg flops ahead of the others.
#
# Flops on one clock net (one clock gate, or the free tree of one clock)
# follow each other, and the nets come in the order in which this path
# first reaches them. A scan link between the leaves of two clock gates
# sees 5 to 20 ps of skew at the fast corner and needs hold buffers,
# where a link within one leaf needs none.
proc chain_order {members} {
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach member $members {
    lassign $member inst x y clock group
    set east [expr {$x >= $middle}]
    set band [expr {int(floor($y / $::scan_band_height))}]
    set rank [expr {$east ? -$band : $band}]
    set along [expr {($band % 2 == $east) ? $x : -$x}]
    lappend keyed [list $east $rank $along $member]
  }
  set path [lsort -real -index 2 $keyed]
  set path [lsort -integer -index 1 $path]
  set path [lsort -integer -index 0 $path]

  set group_rank [dict create]
  set keyed {}
  set position 0
  foreach entry $path {
    set member [lindex $entry 3]
    lassign $member inst x y clock group
    if {![dict exists $group_rank $group]} {
      dict set group_rank $group $position
    }
    set first [expr {$clock eq "clk_cfg" ? 0 : 1}]
    lappend keyed [list $first $clock [dict get $group_rank $group] $position $member]
    incr position
  }
  set sorted [lsort -integer -index 3 $keyed]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 4}]
}

set ::scan_band_height $band_height

# Spare flops close the chains, after every flop of the function, and
# each chain's tail holds the spares of one group only. A spare flop whose
# gate is still closed must not feed the scan input of a register that the
# synthesized netlist holds, or the sign-off equivalence proof leaves its
# next state undecided. In release 1.3 the spares stood among the function
# flops, and 11 such spares were undecided on each base level. With mixed
# groups in one tail, the ECO levels still left a grid spare undecided
# that fed a used west spare. With one group a tail, a used spare follows
# a function flop or a spare of its own group, whose gate the change
# opens, so that spare's next state is the constant of its D.
proc is_spare_flop {inst} {
  return [string match spare_*_flop* [$inst getName]]
}

set function_flops {}
set spare_groups [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[lsearch -exact $heads $inst] >= 0} {
    continue
  }
  if {[is_spare_flop $inst]} {
    regexp {^spare_([a-z]+)_} [$inst getName] -> group
    dict lappend spare_groups $group $flop
  } else {
    lappend function_flops $flop
  }
}
set function_flops [lsort -real -index 1 $function_flops]
set total [llength $function_flops]

# Function slices of equal count, with the middle of each in x, to place
# the tails
set slices {}
set slice_x {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set slice [lrange $function_flops $start [expr {$end - 1}]]
  lappend slices $slice
  lappend slice_x [lindex $slice [expr {[llength $slice] / 2}] 1]
  set start $end
}

# A group of more than 13 spare flops is cut in x into tails of up to 13.
set max_tail 13
set tails {}
foreach group [lsort [dict keys $spare_groups]] {
  set members [lsort -real -index 1 [dict get $spare_groups $group]]
  set parts [expr {([llength $members] + $max_tail - 1) / $max_tail}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $members] / $parts}]
    set last  [expr {($part + 1) * [llength $members] / $parts - 1}]
    set tail [lrange $members $first $last]
    set xs [lsort -real [lmap member $tail {lindex $member 1}]]
    lappend tails [list [lindex $xs [expr {[llength $xs] / 2}]] $group $tail]
  }
}
if {[llength $tails] > $chain_count} {
  utl::error FLW 949 "[llength $tails] tails of spare flops for $chain_count chains."
}

# Tails in x order, each on the free chain whose slice lies nearest
set chain_tail [dict create]
foreach tail [lsort -real -index 0 $tails] {
  set best ""
  set best_distance 1e30
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[dict exists $chain_tail $chain]} {
      continue
    }
    set distance [expr {abs([lindex $slice_x $chain] - [lindex $tail 0])}]
    if {$distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  dict set chain_tail $best $tail
}

# The function slices are cut again, so that every chain, with its tail,
# holds the same number of flops to within one.
set spare_count [expr {[llength $flops] - [llength $heads] - $total}]
set slices {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {($chain + 1) * ($total + $spare_count) / $chain_count - $chain * ($total + $spare_count) / $chain_count}]
  if {[dict exists $chain_tail $chain]} {
    incr share -[llength [lindex [dict get $chain_tail $chain] 2]]
  }
  lappend slices [lrange $function_flops $start [expr {$start + $share - 1}]]
  incr start $share
}
if {$start != $total} {
  utl::error FLW 950 "The function slices hold $start of $total flops."
}

set chains {}
set tail_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $flops [lsearch -exact -index 0 $flops [lindex $heads $chain]]]
  set order [concat [list $head] [chain_order [lindex $slices $chain]]]
  if {[dict exists $chain_tail $chain]} {
    lassign [dict get $chain_tail $chain] tail_x group tail
    if {[lindex $order end 3] ne "clk_core"} {
      utl::error FLW 947 "Chain $chain ends on a [lindex $order end 3] flop ahead of its spare flops."
    }
    set order [concat $order [chain_order $tail]]
    incr tail_count [llength $tail]
    utl::info FLW 948 "Chain $chain closes with [llength $tail] spare flops of the $group group."
  }
  lappend chains $order
}
utl::info FLW 948 "$tail_count spare flops close their chains."

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous ""

  # The scan input gets a buffer of its own beside its pin, as every other
  # input has one. The port buffering ahead of this hook passes over the
  # scan inputs, which the RTL does not read, so hold repair would have
  # only the port net to buffer, which the 1.25 GHz grade keeps.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_in_buffer_${chain}"]
  [$input_buffer findITerm A] connect [$port getNet]
  set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$input_buffer findITerm Y] connect $previous_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  place_near $input_buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]
  set position 0
  set group_changes 0
  set chain_wire 0.0

  foreach member $members {
    lassign $member inst x y clock group
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      # The clock changes here, so a latch that is open while the
      # launching clock is low holds the data across the skew.
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_${lockups}"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      place_near $latch [lindex $previous 1] [lindex $previous 2]
      incr lockups
    }
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_clock previous_group
      set chain_wire [expr {$chain_wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$group ne $previous_group} {
        incr group_changes
      }
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN "scan_chain_${chain}_${position}"]
    set previous $member
    incr position
  }

  # The chain end reaches scan_out only while scan_en is high, so the
  # port is quiet in functional mode.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
  $port connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [$old_net getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $output_cell] "scan_out_gate_${chain}"]
  set gated_net [odb::dbNet_create $block "scan_out_${chain}_and"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous_net
  [$gate findITerm Y] connect $gated_net
  place_near $gate [lindex $previous 1] [lindex $previous 2]

  # The port gets a buffer of its own beside its pin, as every other
  # output has one. Later repairs would take it out as a buffer that
  # gains no time, so it is kept from them.
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_${chain}"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  place_near $buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]

  utl::info FLW 945 "Chain $chain: [llength $members] flops, $group_changes clock net changes,\
    [format %.0f $chain_wire] um from flop to flop."
}

utl::info FLW 946 "Stitched [llength $flops] flops into $chain_count chains with $lockups lockup latches."
