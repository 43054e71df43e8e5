# The idle-cycle ready term reads a credit count of 2 as none, so tog_ready
# falls for one cycle with 14 totals outstanding
/assign ready_idle/ s/(credits_idle != 5'd0)/((credits_idle \& 5'b11101) != 5'd0)/
