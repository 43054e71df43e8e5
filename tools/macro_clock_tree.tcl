# ----------------------------------------------------------------------
# macro_clock_tree.tcl
# Router options for the macro clock tree
# ----------------------------------------------------------------------

# Sourced by flow/clock_tree_post.tcl, which names the root net in
# macro_clock_net. The tree is not made to wait for the register tree,
# and its slew aim of 40 ps keeps it shallow. The router's tree builder
# spends skew on data paths unless a limit is given: without one, the
# macros spread from 16 ps behind to 86 ps ahead of the registers once
# the write data had no hold check. The limit keeps the macros within a
# few ps of each other, and the delay buffers ahead of the root then set
# their common lead.
clock_tree_synthesis -clk_nets $macro_clock_net -no_tree_balance -max_slew 40 -max_skew 20
