# ----------------------------------------------------------------------
# pwr_slice_compact_synth.sdc
# Synthesis aims of the compact derivative, read by synthesis alone after
# the functional constraints
# ----------------------------------------------------------------------

# Synthesis builds every path to the clock period and keeps no margin of
# its own, so the slack that a path has after placement is left to the
# draw of its cells, and any change of the RTL draws them anew. The
# compact's placement is judged by three slacks at SS (specification,
# section 14.3): the worst setup path, which is the carry chain of the
# merge tree's group sums; the instance loop from the bin macros back to
# their write data; and the read path into the answer register of
# cfg_regs, which is to keep the read margin of 105 ps for a metal-only
# change of the register map. Each end is given a margin here, so that
# synthesis builds the logic before it faster than the period asks.
# Sign-off and the layout do not read this file.

# Instance loop: the bin macros' write data
set_path_margin 50 -to [get_pins {u_inst_bins/gen_bank*.u_bank/u_macro/wdata_in*}]

# Carry chains of the merge tree's group sums
set_path_margin 50 -to [get_pins {u_tree_merge/group_sum*/D}]

# Read path: the answer register of cfg_regs
set_path_margin 50 -to [get_pins {u_cfg_regs/bridge_rdata*/D}]
