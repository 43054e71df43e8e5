r63: make signoff with its default thread counts
================================================

``make signoff``, with no settings on the command line, was run from clean
clones of two commits, each beside the locked limits and with an empty
build folder of its own. The defaults build each grade with one thread and
run four sign-off runs at a time, with one thread each.

1 Runs
------

===========  =============================================  ===========
Commit       End                                            Wall time
===========  =============================================  ===========
d37557f      stopped during its own checks (section 3)      --
3a44bd6      status 0, last line below                      3 h 3 min
===========  =============================================  ===========

The run of 3a44bd6 started 17 minutes after that of d37557f, and the two
ran side by side for 2 h 42 min of its 3 h 3 min.

2 Commit 3a44bd6
----------------

Sign-off gave SIGNOFF PASS on all eight levels: 29 passed on pwr_slice,
pwr_slice_fast and pwr_slice_compact, 30 passed on the five others, with
the record item (19 of 19) passed on each. Each of the 136 figures of
runs/signoff.csv, recorded by the release build of 758d013, is equal to the
figure of this run to the six digits that the record keeps.

Every own check passed. The lines of the held-figure checks were these,
shortened:

::

   ==== check-placement (compact)
   pass placement setup: 105.3 against at least 92
   pass placement loop: 112.5 against at least 106.9
   pass placement read: 107 against at least 105
   MISS placement hpwl: 212768 against at most 211595, a listed miss of
     212768 um from the release 1.5.1 build (make signoff of 758d013): ...
   held figures: 3 of 4 within their bounds, 1 listed miss within its
     listed value, 0 failed
   ==== check-placement-bad (compact)
   FAIL placement loop: 86.1 against at least 106.9
   failed on its bad input, as it must
   ==== check-placement-miss-bad (compact)
   FAIL placement hpwl: 216597 against at most 211595, and past its
     listed miss of 212768 um from the release 1.5.1 build ...
   failed on its bad input, as it must
   ==== check-read-start (base, fast, compact)
   pass recovery read path start: 217.7 / 137.8 / 218.7 against at least 105
   ==== check-read-start-bad (each grade)
   FAIL recovery read path start: 46.1 against at least 105
   failed on its bad input, as it must

The output ended with these lines:

::

   ==== listed misses
   compact: MISS placement hpwl: 212768 against at most 211595, a listed
     miss of 212768 um from the release 1.5.1 build (make signoff of
     758d013): no trial kept the other placed figures with a shorter wire:
     placement density 0.62 (r60) and blockages in the first channel (r61,
     r62)
   make signoff: SIGNOFF PASS on all 8 levels, every own check passed, 1 listed miss(es)

The Vt mix reports that the run wrote differ from those in doc/ only in
the commit that they name, and were not committed.

3 Commit d37557f
----------------

Sign-off gave SIGNOFF PASS on pwr_slice, pwr_slice_leak, pwr_slice_eco1,
pwr_slice_fast, pwr_slice_fast_leak, pwr_slice_compact and
pwr_slice_compact_leak, with figures equal to the recorded ones, as in
section 2. On pwr_slice_fast_eco1 it gave SIGNOFF FAIL: the routing
check's process was killed by the kernel when the machine ran out of
memory, with the eight sign-off runs of both flows running at once (the
Makefile runs at most four, since eight do not fit in 47 GB). That failure
belongs to the two runs side by side, and not to the commit: the same
level passed in the run of 3a44bd6, whose layouts are the same. The run was
stopped in its own checks, to keep the memory for the run of 3a44bd6.

At this commit, check-placement gave the following on the compact's
placement (the same report, in the build of section 4), and failed, so
that make signoff ended with status 2:

::

   FAIL placement hpwl: 212768 against at most 211595
   held figures: 3 of 4 within their bounds

4 Databases and thread counts
-----------------------------

The three grades were also built with four threads a grade (``make
GRADE=... THREADS=4 levels``, the release build's setting) from 3a44bd6;
the 1.0 and 1.25 GHz grades from its working tree just before the commit,
which held the same layout files.
``make compare-levels`` found each DEF of the six product databases equal
byte for byte, and each GDS equal by its digest, between that build and the
build of section 2; the two compact databases were compared in the same way
and are equal too. The one-thread build of d37557f gave the same eight DEFs
and the same compact global placement database.

5 CI
----

``.ci/run`` with an empty HOME and THREADS=2, on a clean clone of 3a44bd6:
29 passed, 0 failed, in 8 min 24 s, with check-placement-compact (listed
miss) and check-placement-miss-bad-compact among the compact group's steps.

``.ci/run`` with an empty HOME and the default thread count, on a clean
clone of f8de54f, which adds this record and the documents: 29 passed, 0
failed, in 7 min 2 s.
