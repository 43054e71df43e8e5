# ----------------------------------------------------------------------
# layer_rc.tcl
# Resistance of M8 and M9 for the drop analysis
# ----------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, and the drop analysis
# of the final report stops on the grid's mesh there. These are the values
# of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
