# ----------------------------------------------------------------------
# unreset_bvalid.sed
# Register port with the write response valid left unreset
# ----------------------------------------------------------------------

# Without its reset the write response valid flop holds its unknown start
# value, since only a response or a handshake moves it.
/^      bvalid_q       <= 1'b0;$/d
