# ----------------------------------------------------------------------
# timer_correlation.tcl
# Setup endpoints and paths of one timer at SS
# ----------------------------------------------------------------------

set timer  $::env(CORRELATION_TIMER)
set output $::env(CORRELATION_OUT)
file mkdir $output

# ----------------------------------------------------------------------
# Timer set-up
# ----------------------------------------------------------------------

if {$timer eq "session"} {
  # As the leakage recovery reads it. The flow's run target gives the
  # libraries of both corners.
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(CORRELATION_DB)
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  source $::env(SCRIPTS_DIR)/read_liberty.tcl

  foreach scene {slow fast} {
    read_spef -corner $scene $::env(CORRELATION_SPEF)
  }

  set ::clock_tree_built 1
  source $::env(CORRELATION_SDC)
  set_propagated_clock [all_clocks]
  set scene_option {-scenes slow}
} elseif {$timer eq "signoff"} {
  # As sign-off's timing of the mode reads it, with the libraries that
  # its run lists, SS alone
  foreach library $::env(CORRELATION_LIBS) {
    read_liberty $library
  }
  read_db $::env(CORRELATION_DB)
  read_spef $::env(CORRELATION_SPEF)

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE)   func
  set ::env(SIGNOFF_CORNER) SS
  set ::env(SIGNOFF_ROLE)   slow
  source $::env(CORRELATION_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The constraints ask for clock arrivals, after which the timer keeps
  # each net's reduced model. The extraction is read again so that the
  # port loads reach it, as sign-off does.
  read_spef $::env(CORRELATION_SPEF)
  set scene_option {}
} else {
  error "CORRELATION_TIMER is '$timer': session or signoff"
}

# ----------------------------------------------------------------------
# Every setup endpoint
# ----------------------------------------------------------------------

# One line an endpoint: check, port flag, slack in ns, endpoint, start.
set endpoint_pins [dict create]
set worst 1e6
set table [open $output/endpoints.tsv w]
puts $table [join {check port slack_ns endpoint startpoint} \t]
foreach path_end [find_timing_paths -path_delay max {*}$scene_option \
                    -group_path_count 10000000 -endpoint_path_count 1] {
  set pin  [$path_end pin]
  set name [get_full_name $pin]
  set start [get_full_name [get_property $path_end startpoint]]
  dict set endpoint_pins $name $pin
  set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  puts $table [join [list [$path_end check_role] [$pin is_top_level_port] \
                       [format %.6f [expr {[$path_end slack] * 1e9}]] $name $start] \t]
}
close $table
utl::info FLW 1010 [format "%d setup endpoints written, worst %.1f ps." [dict size $endpoint_pins] $worst]

# ----------------------------------------------------------------------
# Paths of the listed endpoints
# ----------------------------------------------------------------------

# The list holds one endpoint a line, as endpoints.tsv names them.
set names {}
if {[info exists ::env(CORRELATION_ENDPOINTS)] && $::env(CORRELATION_ENDPOINTS) ne ""} {
  set list [open $::env(CORRELATION_ENDPOINTS)]
  set names [split [string trim [read $list]] \n]
  close $list
}

if {[llength $names]} {
  set report $output/paths.rpt
  close [open $report w]
  foreach name $names {
    if {![dict exists $endpoint_pins $name]} {
      utl::error FLW 1011 "Endpoint $name is not known to this timer."
    }
    set file [open $report a]
    puts $file "Correlation endpoint: $name"
    close $file
    report_checks -path_delay max {*}$scene_option -to [dict get $endpoint_pins $name] \
      -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 4 >> $report
  }
}
