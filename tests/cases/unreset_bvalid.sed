# ----------------------------------------------------------------------
# unreset_bvalid.sed
# Register port with the write response valid left unreset
# ----------------------------------------------------------------------

# Without its reset s_axi_bvalid holds its unknown start value, since
# only a response or a handshake moves it.
/^      s_axi_bvalid   <= 1'b0;$/d
