# ----------------------------------------------------------------------
# dropped_bin_rows.sed
# Compact placed DEF without rows beside the bin macros
# ----------------------------------------------------------------------

# The rows west of the bin macros, 262 sites wide, are deleted, as the
# row cutter dropped them with the array 54 sites west of centre.
/^ROW [^ ]* [^ ]* 217566 [0-9]* [NFS]* DO 262 /d
