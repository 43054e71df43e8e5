# ----------------------------------------------------------------------
# shrunk_core.sed
# DEF whose rows stop at 150 um, a core a quarter smaller
# ----------------------------------------------------------------------

# Rows give the core, so the same cells and macros fill more of it.
/^ROW [^ ]* [^ ]* [0-9]* 1[5-9][0-9][0-9][0-9][0-9] /d
