# ----------------------------------------------------------------------
# eco1.tcl
# ECO-1, the long-frame flag, from spare cells
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_START)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The router keeps every wire and reroutes only the nets whose wires
# are taken out below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

# The database escapes brackets in instance names. Instances are looked
# up by their plain names.
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::plain_names $name]} {
    utl::error FLW 1000 "ECO-1 finds no instance $name."
  }
  return [dict get $::plain_names $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1001 "[$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------
# Signals of the released netlist
# ----------------------------------------------------------------------

# Synthesis keeps each register in its own polarity, so the QN of a
# register's flop is its complement. An accepted word is read where the
# D of the first valid stage of the ingress is formed, ahead of its hold
# buffers: that net holds exactly tog_valid and tog_ready without a core
# reset, and its path has slack. A tap of tog_valid itself loads the net
# that enables the ingress register, which has no setup slack to spare at
# 1.25 GHz: it cost those paths 16 ps behind the input buffer and 7 ps on
# the port net in the sign-off of the first two ECO databases. tog_last
# is read on its port net.
proc ahead_of_buffers {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
  return $net
}

set base [dict create]
dict set base accept    [ahead_of_buffers [pin_net [find_inst {u_tog_ingress.valid_stage[0]$_SDFF_PP0_}] D]]
dict set base last      [[$block findBTerm tog_last] getNet]
dict set base reset_n   [pin_net [find_inst {u_reset_pipe.stage[2]$_DFF_P_}] QN]
dict set base execute_n [pin_net [find_inst {u_cfg_regs.execute$_DFF_P_}] QN]
dict set base write_n   [pin_net [find_inst {u_cfg_regs.access_write$_DFFE_PP_}] QN]
dict set base wdata1_n  [pin_net [find_inst {u_cfg_regs.access_wdata[1]$_DFF_P_}] QN]
dict set base init_n    [pin_net [find_inst {u_inst_bins.init_done$_DFFE_PP_}] QN]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  dict set base addr_n$bit [pin_net [find_inst "u_cfg_regs.access_addr\[$bit\]\$_DFFE_PP_"] QN]
}

# Read data flops whose D gains a term
set read_flops [dict create]
foreach bit {7 8 9} {
  set flop [find_inst "u_cfg_regs.bridge_rdata\[$bit\]\$_DFFE_PP_"]
  dict set read_flops $bit $flop
  dict set base rdata${bit}_d [pin_net $flop D]
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set spare_kinds {
  flop SDFHx1  nand NAND2x1  nor NOR2x1  inv INVx1
  xor XOR2x1   aoi AOI22x1   buf BUFx2
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(west|south|east|merge|grid)_\d+_(\w+?)\d$} [$inst getName] -> group role]} {
    continue
  }
  if {[dict exists $spare_kinds $role]} {
    dict lappend free "$group,$role" $inst
  }
}

# Nearest free spare of a kind in one of the groups
proc take_spare {groups role x y} {
  set best ""
  set best_key ""
  set best_distance 1e30
  foreach group $groups {
    set key "$group,$role"
    if {![dict exists $::free $key]} {
      continue
    }
    foreach inst [dict get $::free $key] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_key $key
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1002 "No free $role spare is left in groups $groups."
  }
  dict set ::free $best_key [lsearch -all -inline -not -exact [dict get $::free $best_key] $best]
  lappend ::used $best
  $best setDoNotTouch 0
  return $best
}

# Every net whose pins change loses its wires and is routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# A spare's tie net is kept from repair by dont_touch, which the
# database also holds against any change of its pins.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

set used {}
set signals [dict create]

# The old next value of a read data flop is read beside the flop
foreach bit {7 8 9} {
  dict set signals rdata${bit}_d [dict get $base rdata${bit}_d]
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The word count and the flag take a flop and the AOI22 of one west
# island each, in a path from the island nearest the ingress ready flop.
# Each stores the complement of its register, so that its QN is the
# register itself and the AOI22 holds it. The clear pulse takes a south
# flop nearest the access register and stores its register as it is.
lassign [centre [find_inst {u_tog_ingress.tog_ready$_DFF_P_}]] x y
set registers {}
foreach name {count0 count1 count2 count3 count4 count5 count6 count7 count8 flag} {
  set aoi [take_spare west aoi $x $y]
  set island [regsub {_aoi\d$} [$aoi getName] {}]
  set flop [find_inst ${island}_flop0]
  dict set ::free west,flop [lsearch -all -inline -not -exact [dict get $::free west,flop] $flop]
  lappend used $flop
  dict set registers $name [list $flop $aoi]
  dict set signals $name [pin_net $flop QN]
  lassign [centre $flop] x y
}

# Middle of the count's islands, and of its low and high bits
proc middle {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set count_aois [lmap name {count0 count1 count2 count3 count4 count5 count6 count7 count8 flag} {lindex [dict get $registers $name] 1}]
set count_middle [middle $count_aois]
set thirds       [list [middle [lrange $count_aois 0 2]] [middle [lrange $count_aois 3 5]] [middle [lrange $count_aois 6 8]]]

lassign [centre [find_inst {u_cfg_regs.access_addr[3]$_DFFE_PP_}]] x y
set clear_flop [take_spare south flop $x $y]
dict set signals clear_n [pin_net $clear_flop QN]

set rtl_names {
  count0 u_tog_ingress.word_count[0]  count1 u_tog_ingress.word_count[1]
  count2 u_tog_ingress.word_count[2]  count3 u_tog_ingress.word_count[3]
  count4 u_tog_ingress.word_count[4]  count5 u_tog_ingress.word_count[5]
  count6 u_tog_ingress.word_count[6]  count7 u_tog_ingress.word_count[7]
  count8 u_tog_ingress.word_count[8]  flag   u_tog_ingress.long_frame
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A released net is read through a spare inverter or buffer beside its
# driver, so that the net gains one short stub and its paths keep their
# timing. The recovered database has little setup slack left on them, and
# direct taps put up to 40 um of wire on flops of the register access
# path in a first trial. Each line gives the new signal, the released
# signal and the spare kind. The pairs of tap and spare are taken nearest
# first over all taps, so that no tap takes the spare beside another.
set taps {
  accept     accept     buf
  accept_n   accept     inv
  last_n     last       inv
  reset      reset_n    inv
  execute    execute_n  inv
  init       init_n     inv
  write      write_n    inv
  wdata1     wdata1_n   inv
  addr0      addr_n0    inv
  addr1      addr_n1    inv
  addr2      addr_n2    inv
  addr3      addr_n3    inv
  addr4      addr_n4    inv
  addr5      addr_n5    inv
  addr6      addr_n6    inv
  addr7      addr_n7    inv
  addr8      addr_n8    inv
  addr9      addr_n9    inv
  addr10     addr_n10   inv
  addr11     addr_n11   inv
}

# The port nets run from their input buffers across the ingress, so
# their taps stand in the middle of the count's islands, which they feed.
set pending {}
foreach {name source role} $taps {
  if {$name in {accept accept_n last_n}} {
    lassign $count_middle x y
  } else {
    lassign [driver_place [dict get $base $source]] x y
  }
  lappend pending [list $name $source $role $x $y]
}
while {[llength $pending]} {
  set best ""
  set best_distance 1e30
  foreach entry $pending {
    lassign $entry name source role x y
    foreach group {west south east merge grid} {
      if {![dict exists $free "$group,$role"]} {
        continue
      }
      foreach inst [dict get $free "$group,$role"] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best [list $entry $group $inst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1007 "No spare is left for the taps [lmap entry $pending {lindex $entry 0}]."
  }
  lassign $best entry group inst
  lassign $entry name source role
  dict set free "$group,$role" [lsearch -all -inline -not -exact [dict get $free "$group,$role"] $inst]
  lappend used $inst
  $inst setDoNotTouch 0
  reconnect [$inst findITerm A] [dict get $base $source]
  set net [odb::dbNet_create $block "eco1_$name"]
  reconnect [$inst findITerm Y] $net
  dict set signals $name $net
  set pending [lsearch -all -inline -not -exact $pending $entry]
  utl::info FLW 1008 [format "Tap %s on %s, %.1f um from its driver." $name [$inst getName] $best_distance]
}

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

# Each line gives the output signal, the spare kind, the group and the
# inputs in pin order. A gate stands at the spare nearest its inputs.
set gates {
  count_87_n      nand west  {count8 count7}
  count_43_n      nand west  {count4 count3}
  count_21_n      nand west  {count2 count1}
  count_65_zero   nor  west  {count6 count5}
  count_0_n       nand west  {count_65_zero count0}
  count_high      nor  west  {count_87_n count_43_n}
  count_low       nor  west  {count_21_n count_0_n}
  full_n          nand west  {count_high count_low}
  full            inv  west  {full_n}
  shift_stop      nand west  {full_n last_n}
  shift_a         nor  west  {accept_n shift_stop}
  shift_b         nor  west  {accept_n shift_stop}
  shift_c         nor  west  {accept_n shift_stop}
  end_n           nand west  {last_n full}
  hold_a          aoi  west  {accept end_n reset reset}
  hold_b          aoi  west  {accept end_n reset reset}
  hold_c          aoi  west  {accept end_n reset reset}
  clear           inv  west  {clear_n}
  flag_keep       nor  west  {clear reset}
  feedback_x      xor  west  {count8 count4}
  feedback        inv  west  {feedback_x}

  addr_11_10_zero nor  south {addr11 addr10}
  addr_9_8_zero   nor  south {addr9 addr8}
  addr_7_6_zero   nor  south {addr7 addr6}
  addr_5_4_zero   nor  south {addr5 addr4}
  addr_1_0_zero   nor  south {addr1 addr0}
  addr_high_n     nand south {addr_11_10_zero addr_9_8_zero}
  addr_middle_n   nand south {addr_7_6_zero addr_5_4_zero}
  addr_upper      nor  south {addr_high_n addr_middle_n}
  page_n          nand south {addr_upper addr_1_0_zero}
  enabled_n       nand south {execute init}
  access          nor  south {page_n enabled_n}
  access_n        inv  south {access}
  read            nor  south {access_n write}
  write_n_local   inv  south {write}
  write_ok        nor  south {access_n write_n_local}
  addr3_n         inv  south {addr3}
  addr2_n         inv  south {addr2}
  id_select       nor  south {addr3 addr2}
  status_select   nor  south {addr3_n addr2}
  control_select  nor  south {addr3 addr2_n}
  id_read_n       nand south {read id_select}
  status_read_n   nand south {read status_select}
  flag_n          inv  south {flag}
  status7         nor  south {status_read_n flag_n}
  reset_n_local   inv  south {reset}
  clear_arm_n     nand south {wdata1 reset_n_local}
  control_n       nand south {write_ok control_select}
  clear_next      nor  south {control_n clear_arm_n}
  id_read         inv  south {id_read_n}
  rdata7          xor  south {rdata7_d status7}
  rdata8          xor  south {rdata8_d id_read}
  rdata9          xor  south {rdata9_d id_read}
}

set input_pins {
  nand {A B}  nor {A B}  xor {A B}  inv {A}  buf {A}
  aoi {A1 A2 B1 B2}  flop {D}
}


proc connect_inputs {inst role inputs} {
  foreach pin [dict get $::input_pins $role] input $inputs {
    if {![dict exists $::signals $input]} {
      utl::error FLW 1003 "ECO-1 signal $input is not defined before [$inst getName] reads it."
    }
    reconnect [$inst findITerm $pin] [dict get $::signals $input]
  }
}

set output_pins {nand Y nor Y xor Y inv Y buf Y aoi Y}

# The read data take the new term by an XOR beside their flop. The term
# is high only in a read of ID or STATUS that executes without error,
# where the released next value of these bits is the constant of revision
# 1 (ID[9] = 0, ID[8] = 1, STATUS[7] = 0), so the XOR sets, clears and
# sets them as revision 2 asks, with one gate on the late path. The
# selects of the count stand among the islands that they drive, each copy
# among its share of the bits, so that the late accept input sees short
# wires.
set anchors [dict create]
foreach {name bit} {rdata7 7 rdata8 8 rdata9 9} {
  dict set anchors $name [centre [dict get $read_flops $bit]]
}
foreach name {shift_stop end_n} {
  dict set anchors $name $count_middle
}
foreach shift {shift_a shift_b shift_c} hold {hold_a hold_b hold_c} third $thirds {
  dict set anchors $shift $third
  dict set anchors $hold $third
}

foreach {name role group inputs} $gates {
  set xs {}
  set ys {}
  foreach input $inputs {
    if {![dict exists $signals $input]} {
      utl::error FLW 1003 "ECO-1 signal $input is not defined before $name reads it."
    }
    lassign [driver_place [dict get $signals $input]] px py
    lappend xs $px
    lappend ys $py
  }
  if {[dict exists $anchors $name]} {
    lassign [dict get $anchors $name] x y
  } else {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set inst [take_spare $group $role $x $y]
  connect_inputs $inst $role $inputs
  set net [odb::dbNet_create $block "eco1_$name"]
  reconnect [$inst findITerm [dict get $output_pins $role]] $net
  dict set signals $name $net
}

# Register inputs: the count shifts left with the XNOR feedback into bit
# 0, and the flag sets on an accepted word at the full count.
dict for {name cells} $registers {
  lassign $cells flop aoi
  # Each third of the bits takes copies of the hold and shift selects of
  # its own, which the late accept input reaches through one gate.
  if {$name ne "flag"} {
    set bit [string index $name end]
    set third [lindex {a b c} [expr {$bit / 3}]]
  }
  if {$name eq "flag"} {
    set inputs {accept full flag flag_keep}
  } elseif {$name eq "count0"} {
    set inputs [list count0 hold_$third feedback shift_$third]
  } else {
    set inputs [list $name hold_$third count[expr {$bit - 1}] shift_$third]
  }
  connect_inputs $aoi aoi $inputs
  set net [odb::dbNet_create $block "eco1_${name}_next"]
  reconnect [$aoi findITerm Y] $net
  reconnect [$flop findITerm D] $net
}
reconnect [$clear_flop findITerm D] [dict get $signals clear_next]

# The read data flops take their new next value
foreach bit {7 8 9} {
  reconnect [[dict get $read_flops $bit] findITerm D] [dict get $signals rdata$bit]
}

# ----------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------

# The gates of the groups that hold used flops take their enable from
# the tie-high net of the group instead of the hold flop. Their clock
# nets and the chains stay as they are.
foreach group {west south} {
  set gate [find_inst spare_${group}_clock_gate]
  set tie [find_inst spare_${group}_clock_tiehi]
  reconnect [$gate findITerm ENA] [pin_net $tie H]
  lappend used $gate $tie
}

# ----------------------------------------------------------------------
# Map of the used spare flops
# ----------------------------------------------------------------------

set map [open $::env(ECO_MAP).new w]
dict for {name cells} $registers {
  puts $map [format "%-28s %-32s %s" [string map {\\ {}} [[lindex $cells 0] getName]] [dict get $rtl_names $name] inverted]
}
puts $map [format "%-28s %-32s %s" [$clear_flop getName] u_cfg_regs.long_frame_clear true]
close $map

set kinds [dict create]
foreach inst $used {
  set master [[$inst getMaster] getName]
  dict incr kinds [regsub {_ASAP7_75t_L$} $master {}]
}
utl::info FLW 1004 "ECO-1 uses [llength $used] spare cells: [join [lmap {kind count} $kinds {list $kind $count}] {, }]."
set used_file [open $::env(ECO_MAP).used w]
foreach inst [lsort -dictionary [lmap inst $used {$inst getName}]] {
  puts $used_file $inst
}
close $used_file

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1005 "[dict size $touched] nets routed again."
set nets_file [open $::env(ECO_MAP).nets w]
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $nets_file [string map {\\ {}} $name]
}
close $nets_file

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1
global_connect

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 1006 "Detailed routing of ECO-1 left $violations violations."
}

file rename -force $::env(ECO_MAP).new $::env(ECO_MAP)
write_db $::env(ECO_OUT)
