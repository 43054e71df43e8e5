Release 1.4: clean rebuild of eight levels
==========================================

The release commit 4d93fed was cloned beside the locked limits, so that the
lock item of every level is compared, with an empty ``build/`` folder under
/var/cache, and ``make signoff THREADS=12 HALF_THREADS=4 SIGNOFF_JOBS=4
LEVEL_THREADS=3 SIGNOFF_FLAGS=--record`` was run there. It built the 1.0 GHz
grade, the 1.25 GHz grade and the compact derivative side by side at four
threads each, from synthesis to the recovered databases and ECO-1, ran the
sign-off command with ``--record`` on all eight levels, at most four at a
time at three threads each, and then ran the views and the own checks of
the three grades side by side. The build took 6 min 32 s, the eight
sign-off runs 110 minutes (each 46 to 58 minutes), and the views and own
checks 21 minutes: 2 h 18 min 18 s in all, with at most 7.4 GB resident in
one process. The run ended with status 0.

1 Sign-off
----------

Every level gave SIGNOFF PASS.

::

   SIGNOFF PASS pwr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwr_slice_compact_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of the eight runs are given in the following table, in ps,
mW, percent of the supply and µm (sign-off's slack, power, ir and routing
checks; runs/signoff.csv).

======================  =========  ========  ======  ========  ========  ===========
Level                   Setup, SS  Hold, FF  Power   VDD drop  VSS drop  Wire length
======================  =========  ========  ======  ========  ========  ===========
pwr_slice               +114.3     +5.1      84.0    0.752     0.739     228,415
pwr_slice_leak          +11.4      +10.8     83.8    0.752     0.738     228,415
pwr_slice_eco1          +11.4      +10.8     83.9    0.752     0.738     230,170
pwr_slice_fast          +6.9       +1.4      104.5   0.937     0.920     226,780
pwr_slice_fast_leak     +7.9       +1.8      104.3   0.937     0.920     226,780
pwr_slice_fast_eco1     +7.8       +1.3      104.5   0.937     0.920     228,358
pwr_slice_compact       +150.8     +8.3      84.0    0.903     0.663     234,950
pwr_slice_compact_leak  +34.0      +9.2      83.8    0.902     0.663     234,950
======================  =========  ========  ======  ========  ========  ===========

The six product rows equal those of release 1.3.1, and the two compact rows
those of run r38 (runs/r35-compact.rst, section 4). Coverage was 100% of
lines and branches and mutants 100% and 95% (control) on every level; the
compact levels ran the patched RTL and bench, as the ECO levels do, with
test=longframe in the gatesim check. The one control survivor is
u_tog_ingress.accept stuck at 1 in the logic of u_tog_ingress.e0_word, as in
release 1.3.1. The equiv check of each compact level proved 6,043 registers'
next states equal to its own synthesized netlist, with scan_en at 0. The DRC
deck ran on 95 of the compact die's 475 windows. The records of the two
compact levels were added to runs/signoff.csv; those of the six product
levels were written again with the same values.

2 Own checks
------------

The views, the abstract and model checks, the Vt mix reports, the floorplan
and scan checks and the own checks of each database gave the following
lines, shortened. The Vt mix reports of doc/ were written by this run, after
the records, so they name the commit as 4d93fed+dirty.

::

   ==== own checks, grade base         ==== grade fast               ==== grade compact
   pass abstract, pass models          pass abstract, pass models    pass abstract, pass models
   floorplan check passed              floorplan check passed        floorplan check passed
     utilization 51.9 %,                 utilization 52.0 %,           utilization 60.8 %,
     chains 763 and 764                  chains 763 and 764            chains 764 and 765
   SCAN FLUSH, XCHECK, VT MIX,         the same, all PASS            the same on the routed and
     CLOCK REPORT, UTILIZATION PASS                                    recovered databases, all PASS
     on base, leak and eco1                                            start 61.8 %, final 62.7 %
   equivalence-routed: EQUIVALENT x2   EQUIVALENT x2                 EQUIVALENT x2
   equivalence-eco1: EQUIVALENT        EQUIVALENT                    --
   eco1-report: 98 of 514 spares,      98 of 514 spares, 144 nets,   --
     145 nets, SS setup 101.9 ps,        SS setup 24.9 ps,
     FF hold 24.0 ps, ECO REPORT PASS    FF hold 24.0 ps, PASS
   check-drop-share x3: PASS           x3: PASS (0.937/0.920 of      x2: PASS (0.903/0.663 and
     (0.752/0.738 of 1.15 %)             0.94 %)                       0.902/0.663 of 1.01 %)
   exit 0

The Vt mix report of the compact (doc/vt_mix_report_compact.rst) equals,
below its header, the one that run r38 wrote, and the layout picture drawn
from the release's recovered DEF (``make picture GRADE=compact``) equals
doc/layout_compact.png byte for byte.

3 Release run
-------------

After the clean build had ended, ``signoff run
signoff/pwr_slice_compact_leak.toml --release -j 8`` was run in the same
clone on its release databases, with an output folder of its own.

It ran to its end and passed, in 20 min 3 s, and its record item compared
every figure with the row that the clean build had just written:

::

   SIGNOFF PASS pwr_slice_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed

Its notes are those of the recorded run: equiv compared with scan_en at 0
and without the scan outputs, the macros are black boxes with estimated
power and typical-only timing, the DRC deck ran on 95 of the die's 475
windows, and one control mutant survives (u_tog_ingress.accept stuck at 1
in the logic of u_tog_ingress.e0_word).

4 The product against the compact
---------------------------------

The following table compares the product's recovered database with the
compact's, both from this run. Starting utilization is that of the
floorplan check (synthesized cells and macros over the core) and, in
brackets, that of the utilization check (cells, taps and macros at the
floorplan). Congestion is the flow's last global route of the routed
layout: its tightest area and the gcell edges over the adjusted capacity.

=================================  =========================  =========================
Figure                             Product, 1.0 GHz           Compact, 1.0 GHz
=================================  =========================  =========================
Die                                263.952 × 203.040 µm       244.296 × 187.920 µm
                                   (53,593 µm²)               (45,908 µm²)
Starting utilization               51.9 % (52.7 %)            60.8 % (61.8 %)
Routed wire length                 228,415 µm                 234,950 µm (+2.9 %)
Worst congestion                   92 % at (102.6, 112.9),    95 % at (85.5, 99.2),
                                   no edge over               3 edges over by 1 track
Setup at SS, routed / recovered    +114.3 / +11.4 ps          +150.8 / +34.0 ps
Hold at FF, routed / recovered     +5.1 / +10.8 ps            +8.3 / +9.2 ps
RVT after recovery                 91.52 %                    91.28 %
TT leakage, before / after         48.69 / 10.47 µW           48.32 / 10.78 µW
VDD / VSS drop against the share   0.752 / 0.738 % of 1.15 %  0.902 / 0.663 % of 1.01 %
Placed cells                       29,010                     29,039
Hold buffers                       1,007                      942
Spare cells                        514 (1.77 %)               514 (1.77 %)
Power at the workload, recovered   83.8 mW                    83.8 mW
=================================  =========================  =========================

The product hands over pwr_slice_eco1, whose figures are those of the
recovered level but for 1,755 µm more wire and 0.1 mW more power (section
1).

5 Drop on the compact's VDD rail
--------------------------------

The compact's two rails differ by a quarter (0.902% and 0.663%), where the
product's differ by 2%. The ir check of pwr_slice_compact put the worst VDD
node at the clock buffer clkbuf_2_0__f_macro_clock (83.052, 113.130), to
which the ir check gives 30.3 µW. It stands at the east end of its row in
the first channel, next to the halo of weight macro 2 (x = 83.768 µm). The
node voltages of its row (VDD.voltage.csv of the ir check) fall from 0.6997
V at x = 68 µm to 0.6992 V at 75 µm and 0.6937 V at the buffer.

The core grid's M5 straps stand in pairs at a pitch of 5.4 µm. In the
compact's first channel the last pair would stand at x = 83.460 (VSS) and
83.652 µm (VDD). The DEF holds the VSS strap but not the VDD one, which
would end 0.056 µm short of the macro's halo; why the grid generator left it
out was not found in its log. The last VDD strap of the channel is at
78.252 µm, 5.4 µm from the end of the rows. The same buffer in the product
stands at (86.940, 119.610), with 27.6 µW, and its
channel keeps both straps of its last pair (94.260 and 94.452 µm, 2.2 µm
from the halo at 96.674 µm); its worst VDD node is a bin macro, at 0.752%.
The VSS rail of the compact has its strap at the row ends, and its worst
node is weight macro 4. The layout was not changed for this: the drop is
0.108 percentage points inside the compact's share.

6 Global route of the compact
-----------------------------

The global route of the compact's routed layout ended with three gcell
edges one track over their adjusted capacity (the router's layer
adjustment of 25%), each with free tracks below its raw capacity
(GRT-9010); detailed routing ended with no violation and the sign-off
routing check passed. The three edges lie in the south strip, 13.3 µm high,
at y = 7.4 to 10.3 µm under x = 83.2, 115.1 and 120.8 µm, and carry
horizontal wires of cfg_regs and inst_map, which the strip holds across the
whole core width (runs/r35-compact.rst, section 2). The product's global
route ends with none. The placement estimate of r36 had shown one such
edge, and the layout went to detailed routing with it, and release 1.4 keeps
it. After the release, a trial at a placement density of 0.5 for the
compact (run r39, runs/r35-compact.rst, section 5) ended its global route
with no edge over, at 5.1% more wire, and passed every sign-off item but the
record of the release's wire length; it is not in the release.

7 The product against release 1.3.1
-----------------------------------

Release 1.3.1 (commit 77e4e14) was built in a clone of its own, with ``make
levels GRADE=fast THREADS=3`` and then ``GRADE=base``, while this run's
sign-off ran. (A first call named a grade that the 1.3.1 Makefile does not
know, and stopped at once.) ``make compare-levels
REFERENCE_BUILD=<that build folder>`` in this clone then compared the six
product databases, DEFs byte for byte and GDS by their digest without the
dates of the write (scripts/gds_digest.py):

::

   same DEF pwr_slice/final          same GDS pwr_slice/final
   same DEF pwr_slice_leak           same GDS pwr_slice_leak
   same DEF pwr_slice_eco1           same GDS pwr_slice_eco1
   same DEF pwr_slice_fast/final     same GDS pwr_slice_fast/final
   same DEF pwr_slice_fast_leak      same GDS pwr_slice_fast_leak
   same DEF pwr_slice_fast_eco1      same GDS pwr_slice_fast_eco1

Release 1.3.1 therefore still builds from its commit, and the shared script
changes of 1.4 (the slew round of the recovery, the floorplan step's row
check, the macro shift that is zero for the product) left its six databases
as they were.

8 Earlier attempts
------------------

Two earlier attempts did not end:

- At commit b27541c, ``make signoff`` started all eight sign-off runs at
  once. Three were killed by the kernel for lack of memory (each run held
  about 4 to 7 GB, against 47 GB on the machine), and the attempt was
  stopped. Commit 4d93fed then limited the sign-off runs to SIGNOFF_JOBS at
  a time, four by default.
- At commit 4d93fed, with THREADS=14, the first four levels (pwr_slice,
  pwr_slice_leak, pwr_slice_eco1, pwr_slice_fast) gave SIGNOFF PASS in about
  40 minutes each. The machine was restarted while the other four ran,
  which ended the run and emptied /var/cache, so its logs are lost. The run
  above repeated it from an empty build folder.

9 Not run
---------

A scan capture through the new logic of ECO-1 was not run. The DRC deck
runs on the windows that sign-off draws. The compact's global route
overflow (section 6) and the VDD strap at the east end of its first channel
(section 5) were not changed in the release.
