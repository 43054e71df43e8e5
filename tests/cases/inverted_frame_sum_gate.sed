# ----------------------------------------------------------------------
# inverted_frame_sum_gate.sed
# Placed netlist with one frame adder gate inverted
# ----------------------------------------------------------------------

# The XOR in front of bit 4 of the frame sum register becomes an XNOR
# with the same pins, so the frame totals on ft_total come out wrong.
s/^\( *\)XOR2x1_ASAP7_75t_L \(\\u_frame_total\._4955_ \)/\1XNOR2x1_ASAP7_75t_L \2/
