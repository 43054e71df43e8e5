Run r6: leakage recovery on the routed database
================================================

Run r6 is the first recovery of the r5 layout by ``make leak``
(``flow/leakage_recovery.tcl``), signed off as pwr_slice_leak. The base
layout was rebuilt from synthesis by the same call, because the flow's make
include and settings had changed, and it came out identical to r5 (the same
figures in the recovery session, start setup +55.6 ps and hold +6.0 ps, and
the same sign-off figures). The recovery took 13 s, and the whole call with
the rebuild 4 minutes 25 s on four threads.

1 First attempt (r6a)
---------------------

The first attempt swapped the steps of 300 and 200 ps and ended with setup at
+14.0 ps in the recovery session, under its margin of 25 ps:

  R step 200 ps:  7473 swapped,   19 returned, setup 14.0 ps, hold 9.5 ps

The worst path ran from a lane_sum toggle register through the first
compressor levels to a carry register of stage E2, all in RVT. The step
returned cells only on paths below zero. The slack limit of the path search
was given in seconds, while the search takes the constraints' unit (ps), so
it found only the paths that had gone negative. A second fault kept the
database's escaped names (``gen_lane_sum\[1\]``) and the timer's plain names
apart in the list of returned cells. Both were fixed before r6, which gives
the limit in ps and keys every cell by the database's name.

2 Steps of r6
-------------

The recovery session reads the base database, its parasitics and the
functional constraints, with both corners loaded. The log gives each step:

  R step 300 ps: 21486 swapped,    0 returned, setup 57.1 ps, hold 9.2 ps, 21486 RVT.
  R step 200 ps:  7382 swapped,  110 returned, setup 25.6 ps, hold 9.5 ps, 28868 RVT.
  R step 150 ps:  2362 swapped,  255 returned, setup 25.6 ps, hold 11.6 ps, 31230 RVT.
  R step 100 ps:  1078 swapped,   89 returned, setup 25.6 ps, hold 13.4 ps, 32308 RVT.
  R step  70 ps:   971 swapped,  237 returned, setup 25.6 ps, hold 13.4 ps, 33279 RVT.
  R step  50 ps:   302 swapped,  299 returned, setup 25.6 ps, hold 13.4 ps, 33581 RVT.
  R step  35 ps:    75 swapped,  179 returned, setup 25.6 ps, hold 13.4 ps, 33656 RVT.
  R step  25 ps:    46 swapped,  191 returned, setup 25.2 ps, hold 13.4 ps, 33702 RVT.
  R step  15 ps:    14 swapped,  195 returned, setup 25.2 ps, hold 13.4 ps, 33716 RVT.
  L step  35 ps:    31 swapped,    0 returned, setup 25.4 ps, hold 13.4 ps, 33716 RVT.
  End: setup 25.4 ps, hold 13.4 ps, 33716 of 35498 candidates RVT, 1740 LVT,
       42 SLVT, 0 slew and capacitance violations.

The first step alone moved 21,486 cells, among them nearly all hold buffers,
whose paths have most of the cycle to spare. No slew or capacitance limit was
broken in any step, and no hold endpoint needed its flop back.

3 Sign-off
----------

A whole ``signoff run signoff/pwr_slice_leak.toml`` passed 29 checks and
failed only record, because ``runs/signoff.csv`` had no row for the new
configuration:

  PASS  frozen       18 of 18 items passed, 320 s
  PASS  slack        36 of 36 items passed, 207 s
  PASS  electrical   13 of 13 items passed, 193 s
  PASS  clocks       16 of 16 items passed, 591 s
  PASS  lvs          7 of 7 items passed, 489 s
  PASS  drc          3 of 3 items passed, 1608 s
          note: the deck ran on 114 of the die's 567 windows; --seed draws others
  ERROR record       error run: runs/signoff.csv has no row for pwr_slice_leak:
                     run once with --record, and commit it
  SIGNOFF FAIL pwr_slice_leak (not signed off): 29 passed; failed: record;
               not applicable: antenna, rebuilt, levels, faults

The frozen table then also kept the clock tree, and ``--only frozen`` passed
19 of 19 items. A second whole run with ``--record`` wrote the row and gave

  SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

At the same time a whole run of pwr_slice under the new lock, which adds the
outline goal, gave the same figures as r5:

  PASS  goals        3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS pwr_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

The two runs went side by side with seven threads each and took 34.5 minutes.

4 Before and after
------------------

The following table compares the base database (r5, as rebuilt) with the
recovered one. Slack is sign-off's, in ps. TNS is zero in every mode and
corner of both databases, since no endpoint fails. Leakage is from
``doc/vt_mix_report.rst``, with the macros' typical-only figure of 1,289 uW
in the totals at both corners.

=============================  ==============  ==============
Figure                         Before (r5)     After (r6)
=============================  ==============  ==============
SLVT cells                     241 (0.67%)     54 (0.15%)
LVT cells                      35,883          2,354 (6.52%)
RVT cells                      0               33,716 (93.33%)
Setup, func SS                 +67.9           +29.2
Setup, func TT                 +183.9          +161.5
Setup, func FF                 +241.3          +229.8
Setup, shift SS                +4,710          +4,651
Setup, shift FF                +4,851          +4,834
Hold, func and shift SS        +19.7           +31.1
Hold, func and shift TT        +13.6           +20.5
Hold, func and shift FF        +7.0            +13.0
Standard-cell leakage, TT      51.42 uW        10.31 uW
Standard-cell leakage, SS      488.72 uW       115.47 uW
Total leakage, TT              1,340.42 uW     1,299.31 uW
Total leakage, SS              1,777.72 uW     1,404.47 uW
Power of the workload          83.8 mW         83.6 mW
=============================  ==============  ==============

The worst setup paths after recovery are the east input ft_ready into the
frame total and its queue (+29.2 ps), and stage E1 to E2 of lane_sum into the
tree merge (+31.5 ps). The worst hold paths at FF are scan hops between
lane_sum toggle registers and the ingress word register (+13.0 ps), no longer
the south inputs.

5 Not done
----------

The shift mode is not timed in the recovery session. Its setup has more than
4.6 ns to spare, and its hold was judged only by sign-off, which passed. Cells
that a step returned stay out of later steps even where a later path has room
for them, so some LVT cells with more than 60 ps of slack remain; spec
section 11.3 gives where they are.
