# ----------------------------------------------------------------------
# macro_on_clock_root.sed
# Routed DEF with one weight macro clocked from the tree root
# ----------------------------------------------------------------------

# The first weight macro leaves its leaf net for the clk_core root, so
# its clock arrives well ahead of the offset that the plan allows.
s/ ( u_weight_store\.gen_macro\\\[0\\\]\.u_sram\.u_macro clk )//
s/^\( *- clk_core ( PIN clk_core )\)/\1 ( u_weight_store.gen_macro\\[0\\].u_sram.u_macro clk )/
