# The read path at the start of recovery in the 1.25 GHz layout of
# release 1.5: 46.1 ps into the answer register, under the read margin
# of 105 ps (check-read-start-bad)
s/\(\[INFO FLW-0971\] Start: .*, \)-\{0,1\}[0-9.]* ps into the answer register\./\146.1 ps into the answer register./
