# Flips the polarity of the first used spare flop in a spare map
1s/[[:space:]]true$/ INVERT/
1s/[[:space:]]inverted$/ true/
1s/ INVERT$/ inverted/
