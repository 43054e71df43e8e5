# ----------------------------------------------------------------------
# flipped_macro.sed
# Placed DEF with the first weight macro unmirrored
# ----------------------------------------------------------------------

# The west macro of the first pair turns its pins away from the channel.
/^ *- u_weight_store\.gen_macro\\\[0\\\]\.u_sram\.u_macro fakeram7_256x256 /s/) FN /) N /
