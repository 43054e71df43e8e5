# ----------------------------------------------------------------------
# unfixed_spare_island.sed
# Placed DEF with one spare island left free to move
# ----------------------------------------------------------------------

# The cells of the first west island are PLACED instead of FIXED, so the
# legalizer and repair could pull the island apart.
/^ *- spare_west_01_/s/ + FIXED / + PLACED /
