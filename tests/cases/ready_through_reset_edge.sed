# ----------------------------------------------------------------------
# ready_through_reset_edge.sed
# Toggle ingress ready cleared by the core reset alone
# ----------------------------------------------------------------------

# tog_ready then stays high in the first cycle with rst asserted, and the
# word offered in it is taken at the edge at which the core resets.
s/^    if (rst || rst_next) begin$/    if (rst) begin/
