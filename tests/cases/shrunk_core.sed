# ----------------------------------------------------------------------
# shrunk_core.sed
# DEF whose rows stop at 150 um, a core a quarter smaller
# ----------------------------------------------------------------------

# Rows give the core, so the same cells and macros fill more of it. Every
# row from 150 um up goes, the top rows above 200 um too, or their extent
# keeps the core at full height.
/^ROW [^ ]* [^ ]* [0-9]* \(1[5-9][0-9][0-9][0-9][0-9]\|[2-9][0-9][0-9][0-9][0-9][0-9]\) /d
