# ----------------------------------------------------------------------
# clock_tree_post.tcl
# Tree balance, macro clock offset and repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------

# The constraints count the port delays from the mean register arrival
# once the tree stands, so they are read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)

# Rising clock arrival at a pin, midway between early and late, or an
# empty string where the pin sees no rising edge.
proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Takes out a buffer that insert_buffer put in: its loads go back to the
# net at its input.
proc take_out_buffer {name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------
# Macro clocks ahead of the registers
# ----------------------------------------------------------------------

# The macro clock pins get a tree of their own, rooted in a buffer beside
# the clk_core port, so that the register tree keeps its balance. Its
# looser slew aim keeps it shallow, and it is not made to wait for the
# register tree, so it arrives early. Buffers ahead of its root, or ahead
# of the register tree's root where the macro tree is the slower one, then
# bring the mean macro arrival to the offset ahead of the mean register
# arrival at the slow corner. The speed grade sets the offset in
# flow/config.mk.
set macro_offset $::env(MACRO_CLOCK_LEAD_PS)
set root_cell    BUFx4f_ASAP7_75t_L
set delay_cell   BUFx4_ASAP7_75t_L

set core_port [$block findBTerm clk_core]
set core_net  [$core_port getNet]
set core_box  [[lindex [$core_port getBPins] 0] getBBox]
set core_x    [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set core_y    [expr {[$core_box yMax] / double($dbu) + 3.0}]

set macro_pins {}
foreach iterm $::macro_clock_pins {
  $iterm connect $core_net
  lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set macro_root [insert_buffer -buffer_cell $root_cell -load_pins $macro_pins \
                  -location [list $core_x $core_y] -buffer_name macro_clock_root -net_name macro_clock]
set macro_net  [get_nets -of_objects [get_pins [get_full_name $macro_root]/Y]]
set macro_clock_net [get_full_name $macro_net]
source $::env(MACRO_CLOCK_TREE_TCL)

proc macro_lead {macro_pins} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $macro_pins {
    set total [expr {$total + [rising_arrival $pin slow]}]
  }
  expr {[mean_clock_arrival clk_core slow] - $total / [llength $macro_pins]}
}

# Each delay buffer stays only if it brings the lead nearer the offset, so
# that the last one may take the lead under the offset by less than it
# would stand over it without that buffer.
set macro_delays {}
set miss [expr {[macro_lead $macro_pins] - $macro_offset}]
while {$miss > 0 && [llength $macro_delays] < 20} {
  set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell \
                -load_pins [get_pins [get_full_name $macro_root]/A] -location [list $core_x $core_y] \
                -buffer_name macro_clock_delay -net_name macro_clock_delay]]
  set next [expr {[macro_lead $macro_pins] - $macro_offset}]
  if {abs($next) >= abs($miss)} {
    take_out_buffer $buffer
    break
  }
  lappend macro_delays $buffer
  set miss $next
}

# Where the macro tree is slower than the offset asks, buffers ahead of the
# register tree's root delay the registers instead, as long as each brings
# the lead nearer the offset. They drive the register tree only: the head
# of the macro tree on the port's net, its root or its first delay buffer,
# stays on the port's net.
set register_delays {}
if {$miss < 0} {
  set macro_chain [concat [list [get_full_name $macro_root]] $macro_delays]
  set register_pins {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $macro_chain} {
      lappend register_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  while {$miss < 0 && [llength $register_delays] < 10} {
    set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $register_pins \
                  -location [list $core_x $core_y] -buffer_name register_clock_delay -net_name register_clock_delay]]
    set next [expr {[macro_lead $macro_pins] - $macro_offset}]
    if {abs($next) >= abs($miss)} {
      take_out_buffer $buffer
      break
    }
    lappend register_delays $buffer
    set register_pins [get_pins $buffer/A]
    set miss $next
  }
}
set_dont_touch [get_cells [concat [list [get_full_name $macro_root]] $macro_delays $register_delays]]
estimate_parasitics -placement
utl::info FLW 961 "The macro tree takes [llength $macro_delays] delay buffers and the register tree\
  [llength $register_delays], [format %.1f $miss] ps from the offset."

# ----------------------------------------------------------------------
# clk_cfg on the insertion delay of clk_core
# ----------------------------------------------------------------------

# clk_cfg has a hundred registers and a shallow tree. Buffers at its root
# bring its mean arrival to that of clk_core, so that the bridge between
# the domains sees little skew at either corner.
set cfg_port     [$block findBTerm clk_cfg]
set cfg_box      [[lindex [$cfg_port getBPins] 0] getBBox]
set cfg_x        [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2.0 / $dbu}]
set cfg_y        [expr {[$cfg_box yMax] / double($dbu) + 3.0}]
set delay_cells  {}

proc cfg_shortfall {} {
  estimate_parasitics -placement
  expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}
}

set shortfall [cfg_shortfall]
while {$shortfall > 0 && [llength $delay_cells] < 20} {
  set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -net [[$cfg_port getNet] getName] \
                -location [list $cfg_x $cfg_y] -buffer_name clk_cfg_delay -net_name clk_cfg_delay]]
  set next [cfg_shortfall]
  if {abs($next) >= abs($shortfall)} {
    take_out_buffer $buffer
    break
  }
  lappend delay_cells $buffer
  set shortfall $next
}
if {[llength $delay_cells]} {
  set_dont_touch [get_cells $delay_cells]
}
estimate_parasitics -placement
utl::info FLW 960 "clk_cfg takes [llength $delay_cells] delay buffers, [format %.1f $shortfall] ps short of clk_core."

# ----------------------------------------------------------------------
# Legalise and report the offsets
# ----------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

foreach scene {slow fast} {
  set core_mean [mean_clock_arrival clk_core $scene]
  utl::info FLW 962 [format "%s: clk_core mean %.1f ps, clk_cfg mean %.1f ps" \
    $scene $core_mean [mean_clock_arrival clk_cfg $scene]]
  foreach pin $macro_pins {
    utl::info FLW 963 [format "%s: %s %.1f ps ahead of the mean" $scene [get_full_name $pin] \
      [expr {$core_mean - [rising_arrival $pin $scene]}]]
  }
}

# ----------------------------------------------------------------------
# Read path aim
# ----------------------------------------------------------------------

# Leakage recovery keeps the paths into the answer register of cfg_regs
# at the read margin (leakage_recovery.tcl), but it can keep only the
# slack that the layout left there, and the repairs stop at zero slack.
# In a grade that sets READ_PATH_AIM_PS (flow/config.mk), the answer register's
# clock pins carry a setup uncertainty that much above the clock's own
# until the global route has been repaired, so that the repairs after the
# tree and after the global route work these paths to that slack.
# global_route_post.tcl takes the pin uncertainty off again, so that the
# routed stages and the constraints that they write see the clock's own
# uncertainty. The clock's own value is read from the timer: a pin
# uncertainty of 0 frees exactly that much slack.
if {[info exists ::env(READ_PATH_AIM_PS)] && $::env(READ_PATH_AIM_PS) ne ""} {
  set answer_clock_pins [get_pins -quiet {u_cfg_regs.bridge_rdata*/CLK}]
  set answer_data_pins  [get_pins -quiet {u_cfg_regs.bridge_rdata*/D}]
  if {[llength $answer_clock_pins] == 0 || [llength $answer_clock_pins] != [llength $answer_data_pins]} {
    utl::error FLW 1012 "The answer register of cfg_regs is not found."
  }
  proc answer_worst_slack {pins} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  set read_slack [answer_worst_slack $answer_data_pins]
  set_clock_uncertainty -setup 0 $answer_clock_pins
  set own_uncertainty [expr {[answer_worst_slack $answer_data_pins] - $read_slack}]
  set_clock_uncertainty -setup [expr {$own_uncertainty + $::env(READ_PATH_AIM_PS)}] $answer_clock_pins
  utl::info FLW 1013 [format "Read path aim %.0f ps over the clock's %.1f ps of setup uncertainty: %.1f ps into the answer register before repair." \
    $::env(READ_PATH_AIM_PS) $own_uncertainty $read_slack]
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
