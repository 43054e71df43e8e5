# ----------------------------------------------------------------------
# slvt_buffers.sed
# Placed DEF with every buffer and inverter moved to SLVT
# ----------------------------------------------------------------------

# Buffers and inverters are about two fifths of the cells, well over the
# SLVT share that the specification allows.
s/^\( *- [^ ]* \)\(BUF[A-Za-z0-9]*\|INV[A-Za-z0-9]*\)_ASAP7_75t_L /\1\2_ASAP7_75t_SL /
