# ----------------------------------------------------------------------
# scan_enable.tcl
# scan_en buffer tree and port nets after placement repair
# ----------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and the repair leaves a
# net under case analysis with all its loads. The case is lifted for one
# repair, so that the enables of the scan flops and clock gates get a
# buffer tree. Its slew is judged in both modes, so a margin is kept.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------

# Where the grade sets KEEP_PORT_NETS, the nets between the input ports
# and their buffers are kept from later repair. In run r15 of the
# 1.25 GHz grade the repair after the tree took the buffers of five west
# inputs into the logic behind them, and sign-off wants a buffer at each
# port.
if {$::env(KEEP_PORT_NETS)} {
  set port_nets {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk_core clk_cfg}} {
      continue
    }
    lappend port_nets {*}[get_nets -of_objects $port]
  }
  set_dont_touch $port_nets
  utl::info FLW 950 "[llength $port_nets] input port nets are kept."
}
