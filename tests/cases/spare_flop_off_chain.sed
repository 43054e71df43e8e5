# ----------------------------------------------------------------------
# spare_flop_off_chain.sed
# Routed DEF with one spare flop taken off its chain
# ----------------------------------------------------------------------

# The first west spare flop takes its scan input from the island's tie
# net, as a spare inserted after the stitch would, so its chain stops
# one flop short of it.
s/ ( spare_west_01_flop0 SI )//
s/^\( *- spare_west_01_lo ( spare_west_01_tielo L )\)/\1 ( spare_west_01_flop0 SI )/
