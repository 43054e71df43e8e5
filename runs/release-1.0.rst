Release 1.0: clean rebuild and release run
===========================================

Release 1.0 is commit 7204eca. A clean clone of that commit, with an empty
home folder, ran ``make signoff THREADS=10``, then the bad inputs of the own
checks, and then ``signoff run signoff/pwr_slice_leak.toml --release -j 8``.

1 make signoff
--------------

The call synthesised the RTL, laid out the base level to GDS, ran the leakage
recovery and wrote the recovered level's GDS in its first minutes. The base
and recovered DEF were the same, byte for byte, as those of runs r5 and r6,
and the recovery log gave the same figures:

  End: setup 25.4 ps, hold 13.4 ps, 33716 of 35498 candidates RVT, 1740 LVT,
       42 SLVT, 0 slew and capacitance violations.

The sign-off command then ran on both levels side by side, with five threads
each, and gave

  SIGNOFF PASS pwr_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS pwr_slice_leak: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

with every check of the recovered level passing, record included (19 of 19
items), and the same figures as the record: setup +29.2 ps at SS and hold
+13.0 ps at FF for pwr_slice_leak, +67.9 and +7.0 ps for pwr_slice.

The steps after it gave the following results.

=========================================  ===================================================
Step                                       Result
=========================================  ===================================================
views (recovered database)                 all eleven files written
check-abstract                             pass abstract
check-models                               FAIL models, the listed miss of signoff/pending
vt-report                                  doc/vt_mix_report.rst, at commit 7204eca
check-floorplan                            floorplan check passed
check-own, base database                   5 passed, 0 failed
check-own, recovered database              5 passed, 0 failed
check-vt-recovered                         VT MIX PASS (RVT 93.33%, SLVT 0.15%)
=========================================  ===================================================

``make signoff`` therefore ended with exit status 2, on check-models alone,
after 65 minutes 15 s of wall time. The model check failed on the arcs that
the pending row gives, at the same figures (up to +14.91 ps at SS and +7.58
ps at FF).

2 Bad inputs
------------

``make check-own-bad``, ``check-abstract-bad``, ``check-models-bad`` and
``equivalence-bad`` ran next in the same clone. Every check failed on its bad
input as it must, except one:

  ==== check-utilization-bad
  pwr_slice.def: core 259.63 x 198.72 um = 51594 um2, cells 5193, macros 22906, taps 202 um2
  pass final utilization 54.5 %, ceiling 65 %
  expected exit status 1 on the bad input, got 0

The case removed the rows from 150 to 200 um but left the top rows above
200 um, whose extent kept the core at full height. The case was mended in the
next commit, which changes no other file that the build reads; the check then
fails at 73.1% utilization as it must. The release itself was not run again.

3 Release run
-------------

``signoff run signoff/pwr_slice_leak.toml --release -j 8`` on the databases
of the same clone took 31 minutes 32 s. It passed all 30 checks that apply,
of which the following lines are an excerpt, as they came out:

  PASS  slack        36 of 36 items passed, 236 s
  PASS  frozen       19 of 19 items passed, 420 s
  PASS  lvs          7 of 7 items passed, 637 s
  PASS  clocks       16 of 16 items passed, 679 s
  PASS  drc          3 of 3 items passed, 1883 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... setup_slack_ns=0.029184 hold_slack_ns=0.012992 ...
  SIGNOFF PASS pwr_slice_leak: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

The release bars left no check open. The row check-models of
signoff/pending names one of the project's own checks, which the sign-off
command does not judge, and it stays open (doc/release.rst, open items of release 1.0).
