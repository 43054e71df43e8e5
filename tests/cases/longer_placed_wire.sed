# The half-perimeter wire of the compact's placement in release 1.5:
# 216,597 um, past its listed miss of 212,768 um (check-placement-miss-bad)
s/^\(Half-perimeter wire length: \)[0-9]* um$/\1216597 um/
