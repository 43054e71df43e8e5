# Listed misses of the held figures (scripts/check_held_figures.py)
#
# A figure that misses its bound in the named grade and is listed here is
# reported as a listed miss, and its check passes, as long as the figure
# stays within the listed value, which is the one measured in the named
# run. A figure past its listed value fails. The bound must be the one
# that the check is given (Makefile, PLACE_BOUNDS and READ_MARGIN_PS).
grade,figure,bound,listed,unit,run,reason
compact,placement hpwl,211595,212768,um,release 1.5.1 build (make signoff of 758d013),"no trial kept the other placed figures with a shorter wire: placement density 0.62 (r60) and blockages in the first channel (r61, r62)"
