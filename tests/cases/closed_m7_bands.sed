# ----------------------------------------------------------------------
# closed_m7_bands.sed
# Abstract with its M7 bands closed again
# ----------------------------------------------------------------------

# The M7 obstruction goes back to one rectangle over the whole die, as
# the abstract writer leaves it before the bands are opened.
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/{
  /RECT/d
}
/^    LAYER M7 ;$/a\
     RECT  0 0 263.952 203.04 ;
