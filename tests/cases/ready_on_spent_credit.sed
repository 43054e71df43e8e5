# Takes tog_ready after a last word from the credit count before that word,
# so tog_ready stays high at the acceptance edge of the word that spends
# the 16th credit.
s/assign ready_last = ready_base & (credits_last != 5'd0)/assign ready_last = ready_base \& (credits_idle != 5'd0)/
