# The instance loop of the compact's placement in release 1.5: +86.1 ps
# against the +106.9 ps of release 1.4.1 (check-placement-bad)
s/^\(Instance loop from the bin macros: slack \)-\{0,1\}[0-9.]* ps/\186.1 ps/
