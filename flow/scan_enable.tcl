# ----------------------------------------------------------------------
# scan_enable.tcl
# Buffer tree for scan_en after placement repair
# ----------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and the repair leaves a
# net under case analysis with all its loads. The case is lifted for one
# repair, so that the enables of the scan flops and clock gates get a
# buffer tree. Its slew is judged in both modes, so a margin is kept.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
