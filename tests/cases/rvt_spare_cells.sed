# ----------------------------------------------------------------------
# rvt_spare_cells.sed
# Recovered DEF with the spare islands recovered as well
# ----------------------------------------------------------------------

# Every island cell moves to its RVT twin, as if recovery had not left
# the spares alone. The RVT share only rises, so the spare rule alone
# must fail.
s/^\( *- spare_[a-z]*_[0-9][0-9]_[a-z0-9]* [A-Za-z0-9]*_ASAP7_75t_\)L /\1R /
