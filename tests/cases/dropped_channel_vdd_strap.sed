# ----------------------------------------------------------------------
# dropped_channel_vdd_strap.sed
# Compact placed DEF with an M5 pair missing its VDD strap
# ----------------------------------------------------------------------

# The VDD strap of the pair at the east end of the first channel is
# deleted from the power net, as the grid generator dropped it in
# release 1.4. Its vias stay, since the floorplan check reads wires only.
/^    - VDD (/,/^    - VSS (/{
  /^ *NEW M5 120 + SHAPE STRIPE ( 83460 [0-9]* ) ( 83460 [0-9]* )$/d
}
