# ----------------------------------------------------------------------
# inverted_frame_sum_gate.sed
# Placed netlist with one frame adder gate inverted
# ----------------------------------------------------------------------

# The first XOR of the frame total unit becomes an XNOR with the same pins,
# so the frame totals on ft_total come out wrong. The gate is found by its
# cell and unit, because synthesis numbers the gates afresh on every change.
0,/^\( *\)XOR2x1_ASAP7_75t_L \(\\u_frame_total\.\)/s//\1XNOR2x1_ASAP7_75t_L \2/
