Release 1.2: clean rebuild and release runs
===========================================

Release 1.2 is commit 8974b16. A clean clone of that commit, with its own
``build/`` folder under /var/cache, ran ``make signoff THREADS=14``. The release
runs of both recovered levels, ``signoff run signoff/pwr_slice_leak.toml
--release`` and ``signoff run signoff/pwr_slice_fast_leak.toml --release``,
with three threads each and their own output folders, ran in the same clone
beside the own checks of ``make signoff``, once its four sign-off runs had
ended. The clone has no lock folder beside it, so the lock check had nothing
to compare there (N/A); the lock was compared in the working checkout by the
record runs of r22.

1 make signoff
--------------

The call synthesised the RTL for each grade, laid out both grades to GDS side
by side, the hold repair of the 1.25 GHz grade and both recoveries included.
The four DEFs were the same, byte for byte, as those of run r22, whose
sign-off wrote ``runs/signoff.csv``.

The sign-off command then ran on all four levels at once, with three threads
each, and gave the following lines among others::

  pwr_slice            PASS  slack   36 of 36 items passed, 641 s
                       PASS  drc      3 of 3 items passed, 2304 s
                       PASS  record  19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

  pwr_slice_leak       PASS  frozen  19 of 19 items passed, 155 s
                       PASS  slack   36 of 36 items passed, 751 s
                       PASS  record  19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults

  pwr_slice_fast       PASS  slack   36 of 36 items passed, 266 s
                       PASS  drc      3 of 3 items passed, 2240 s
                       PASS  record  19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice_fast: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

  pwr_slice_fast_leak  PASS  frozen  19 of 19 items passed, 134 s
                       PASS  slack   36 of 36 items passed, 476 s
                       PASS  record  19 of 19 items passed, 0 s
  SIGNOFF PASS pwr_slice_fast_leak: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults

Every record matched the figures of run r22 in ``runs/signoff.csv``. The own
checks of both grades followed, with the results given in the following
table.

=========================================  ==========================  ==========================
Step                                       1.0 GHz grade               1.25 GHz grade
=========================================  ==========================  ==========================
views (recovered database)                 all files written           all files written
check-abstract                             pass abstract               pass abstract
check-models                               pass models                 pass models
vt-report                                  doc/vt_mix_report.rst       doc/vt_mix_report_fast.rst
check-floorplan                            floorplan check passed      floorplan check passed
check-own, routed database                 5 passed, 0 failed          4 passed, 1 failed (scan)
check-own, recovered database              5 passed, 0 failed          4 passed, 1 failed (scan)
check-vt-recovered                         VT MIX PASS                 VT MIX PASS
check-drop-share, both levels              DROP SHARE PASS             DROP SHARE PASS
=========================================  ==========================  ==========================

``make signoff`` therefore ended with exit status 2 after 3,820 s (63
minutes 40 s) of wall time, on the scan flush of the 1.25 GHz grade::

  FAIL 1506 scan flops in no chain, such as gen_lane_sum[0].u_lane_sum.carry_e2_bits[10]$_DFF_P_
  FAIL chain 1: branches or stops after 3 flops (0 scan loads)
  FAIL chain 3: branches or stops after 13 flops (0 scan loads)
  SCAN FLUSH FAIL

The repair of that grade had put a clock inverter (CKINVDCx5p33) into the
links of chains 1 and 3, and the flush's tracer took only cells named BUF,
HB and INV as buffers and inverters, so it stopped there. The chains
themselves were whole. The tracer now takes CKINV cells as inverters
(``scripts/scan_flush.py``, commit after the release), and with it ``make
check-scan-fast`` passed on both databases of the 1.25 GHz grade in the same
clone (SCAN FLUSH PASS, all eight chains), ``make check-scan`` still passed on
the 1.0 GHz grade, and ``make check-scan-bad-fast`` still failed on its bad
input, as it must. The release commit itself holds the old tracer, so its own
``make signoff`` does not end with status 0; the fix touches no file that the
layout or the sign-off command reads, and the databases are those signed off
above.

The Vt mix reports that ``make signoff`` wrote name commit 8974b16, that of
the 1.25 GHz grade with "+dirty", because the report of the 1.0 GHz grade had
already changed the clone's tree when it was made. They differ from the
committed ones only in that line and in the name of the fast grade's database
before recovery (run eco), and were committed after the release.

2 Release runs
--------------

Both release runs gave SIGNOFF PASS, with the bars of a release, on the
databases of the clean build::

  SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS pwr_slice_fast_leak: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults

They took 2,362 s and 2,324 s of wall time, beside the own checks.

3 CI
----

``.ci/run`` ran in a clean clone of commit d63871a, which differs from the
release commit in documents only, with no home folder set: 16 passed, 0
failed, in about 12 minutes beside the clean build.
