# ----------------------------------------------------------------------
# ungated_response_valid.sed
# Response valids not gated by the sampled port reset
# ----------------------------------------------------------------------

# BVALID and RVALID then stay high in the first cycle that samples the
# register port reset low, where a master on the same reset takes them.
s/^\(  assign s_axi_[br]valid  = [br]valid_q\) & rst_cfg_sampled_n;$/\1;/
