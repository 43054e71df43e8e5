# ----------------------------------------------------------------------
# shifted_clock_to_output.sed
# Model with the rise of dr_valid 100 ps late
# ----------------------------------------------------------------------

# The hundreds digit of each three-digit delay in the cell_rise tables
# of dr_valid goes up by one. The highest digit goes first, so that no
# digit is raised twice.
/pin("dr_valid")/,/^    pin(/{
  /cell_rise/,/}/{
    s/\([",]\)8\([0-9][0-9]\.\)/\19\2/g
    s/\([",]\)7\([0-9][0-9]\.\)/\18\2/g
    s/\([",]\)6\([0-9][0-9]\.\)/\17\2/g
    s/\([",]\)5\([0-9][0-9]\.\)/\16\2/g
    s/\([",]\)4\([0-9][0-9]\.\)/\15\2/g
    s/\([",]\)3\([0-9][0-9]\.\)/\14\2/g
    s/\([",]\)2\([0-9][0-9]\.\)/\13\2/g
    s/\([",]\)1\([0-9][0-9]\.\)/\12\2/g
  }
}
