Release 1.1: clean rebuild and release run
===========================================

Release 1.1 is commit 7a120f2. A clean clone of that commit, with an empty
home folder and ``build/`` a link to an empty folder, ran ``make signoff
THREADS=14``, then ``signoff run signoff/pwr_slice_leak.toml --release -j 8``,
and the bad inputs of the own checks beside it.

1 make signoff
--------------

The call synthesised the RTL, laid out the base level to GDS, ran the leakage
recovery and its shift-mode session, and wrote the recovered level's GDS in
its first minutes. The base and recovered DEF were the same, byte for byte,
as those of run r11, and the recovery sessions gave the same figures::

  End: setup 25.2 ps, hold 10.4 ps, 26288 of 28077 candidates RVT, 1772 LVT,
       17 SLVT, 0 slew and capacitance violations.
  Shift mode, slow, hold: worst slack 32.7 ps.
  Shift mode, fast, hold: worst slack 10.4 ps.

The sign-off command then ran on both levels side by side, with seven threads
each, and gave::

  PASS  slack        36 of 36 items passed, 272 s
  PASS  drc          3 of 3 items passed, 1143 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  slack        36 of 36 items passed, 126 s
  PASS  frozen       19 of 19 items passed, 168 s
  PASS  drc          3 of 3 items passed, 1138 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice_leak: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Both records matched the figures of run r11 in ``runs/signoff.csv``. The steps
after it gave the following results.

=========================================  ===================================================
Step                                       Result
=========================================  ===================================================
views (recovered database)                 all eleven files written
check-abstract                             pass abstract
check-models                               pass models
vt-report                                  doc/vt_mix_report.rst, at commit 7a120f2
check-floorplan                            floorplan check passed
check-own, base database                   5 passed, 0 failed
check-own, recovered database              5 passed, 0 failed
check-vt-recovered                         VT MIX PASS (RVT 91.54%, SLVT 0.10%)
=========================================  ===================================================

``make signoff`` ended with exit status 0 after 35 minutes 18 s of wall time.
The Vt mix report that it wrote differs from the one committed before only in
the commit that it names, and it was committed after the release.

2 Bad inputs
------------

``make check-own-bad``, ``check-abstract-bad``, ``check-models-bad``,
``check-staging-bad`` and ``check-reset-pulse-bad`` ran in the same clone with
four threads. Every check failed on its bad input as it must, except one::

  ==== check-vt-bad
  SLVT        7986  27.81 %  <= 28 %  pass
  expected exit status 1 on the bad input, got 0

The case moved every buffer and inverter to SLVT, which was two fifths of the
cells in release 1.0. With most hold buffers gone it came to 27.8%, under the
limit. The case now moves the AND and OR gates too, which gives 38.6%, and
the check fails on it again. That change came after the release commit and
touches no file that the build reads. ``equivalence-bad`` needs the placed
netlist, which ``make signoff`` does not write, and ran in CI instead. There,
on commit 40c5076, its case changed nothing, because the case named the gate
by the number that synthesis had given it in release 1.0, and the RTL change
renumbered the gates. The case now takes the first XOR of the frame total
unit, and the equivalence check fails on it again (40 s).

3 Release run
-------------

``signoff run signoff/pwr_slice_leak.toml --release -j 8`` on the databases
of the same clone, started while the last own checks of ``make signoff`` ran,
took 16 minutes 32 s. It passed all 30 checks that apply, of which the
following lines are an excerpt, as they came out::

  PASS  slack        36 of 36 items passed, 112 s
  PASS  frozen       19 of 19 items passed, 144 s
  PASS  lvs          7 of 7 items passed, 244 s
  PASS  clocks       16 of 16 items passed, 363 s
  PASS  drc          3 of 3 items passed, 982 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice_leak: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

The DRC deck ran on 114 of the die's 567 windows, and counted 74,597
markers in 14 rules that stock blocks also break, which it does not judge.
