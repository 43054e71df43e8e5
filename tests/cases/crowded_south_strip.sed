# ----------------------------------------------------------------------
# crowded_south_strip.sed
# Compact placed DEF with inst_map in the guided strip
# ----------------------------------------------------------------------

# Every inst_map cell is moved to one point of the south strip below the
# middle columns, as an unguided placement spreads the unit along it.
s/^\( *- u_inst_map\.[^ ]* [^ ]* + PLACED ( \)[0-9]* [0-9]* )/\1150000 5000 )/
