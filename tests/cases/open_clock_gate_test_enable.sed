# ----------------------------------------------------------------------
# open_clock_gate_test_enable.sed
# Routed DEF with one clock gate's test enable left open
# ----------------------------------------------------------------------

# The first instance map entry's gate loses SE, so its flops get no
# clock in shift mode and their chain carries unknown bits.
s/ ( u_inst_map\.gen_entry\\\[0\\\]\.u_clock_gate\.u_icg SE )//
