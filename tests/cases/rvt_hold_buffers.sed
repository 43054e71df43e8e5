# ----------------------------------------------------------------------
# rvt_hold_buffers.sed
# Routed DEF recovered in its hold buffers alone
# ----------------------------------------------------------------------

# The hold buffers are a small share of the cells, so the mix stays short
# of the RVT share that recovery must reach while SLVT stays in limits.
s/^\( *- hold[0-9]* [A-Za-z0-9]*_ASAP7_75t_\)L /\1R /
