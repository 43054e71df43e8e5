Release 1.3.1: clean rebuild of six levels
==========================================

The release commit 77e4e14 was cloned beside the locked limits, so that the
lock item of every level is compared, with its ``build/`` folder under
/var/cache, and ``make signoff THREADS=14 HALF_THREADS=4 LEVEL_THREADS=2
SIGNOFF_FLAGS=--record`` was run there. It built both grades side by side at
four threads each, from synthesis to the recovered databases and ECO-1, ran
the sign-off command with ``--record`` on all six levels at once at two
threads each, and then ran the views and the own checks of both grades.
The build of the six databases took about 4 minutes, the six sign-off runs
about 66 minutes, and the views and own checks of both grades 24
minutes, 91 minutes in all. Every DEF and both synthesized netlists were byte
for byte those of run r34 in a working copy. The run ended with status
0.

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

   PASS  equiv        6 of 6 items passed
         6032 of 6032 registers' next states proved equal to the synthesised netlist   (pwr_slice)
         6050 of 6050 registers' next states proved equal to the synthesised netlist   (pwr_slice_eco1)

The equiv folder of every level lists only the eight lockup latches, which
the synthesized netlist does not have. The rtl check proved every register
of every level as well, where in release 1.3 it left the undecided spares
to its random runs. The main figures of the six runs are given in the
following table, in ps, mW and percent of the supply (runs/signoff.csv).

===================  =========  ========  ======  ========  ========  ===========
Level                Setup, SS  Hold, FF  Power   VDD drop  VSS drop  Nets routed
===================  =========  ========  ======  ========  ========  ===========
pwr_slice            +114.3     +5.1      84.0    0.752     0.739     --
pwr_slice_leak       +11.4      +10.8     83.8    0.752     0.738     0
pwr_slice_eco1       +11.4      +10.8     83.9    0.752     0.738     146
pwr_slice_fast       +6.9       +1.4      104.5   0.937     0.920     --
pwr_slice_fast_leak  +7.9       +1.8      104.3   0.937     0.920     0
pwr_slice_fast_eco1  +7.8       +1.3      104.5   0.937     0.920     144
===================  =========  ========  ======  ========  ========  ===========

Coverage was 100% of lines and branches and mutants 100% and 95% (control)
on every level, on the released RTL and bench for the first four and on the
patched RTL and bench for the ECO levels. The gatesim check ran every bench
run, test=longframe included on the ECO levels, on the synthesized and the
final netlist from four start states, in 1,887 to 2,229 s a level. The
records replaced those of release 1.3 in runs/signoff.csv.

The 1.25 GHz ECO database keeps +7.8 ps of setup at SS (+0.6 ps in release
1.3) and drops 0.937% on VDD and 0.920% on VSS, within its share of 0.94%.
The 1.0 GHz recovered and ECO databases keep +11.4 ps of setup, against
+30.7 ps in release 1.3: the recovery session read +25.9 ps on the same
database, and sign-off reads the worst path, stage E1 to E2 of lane 5 from
an RVT toggle flop, 14.5 ps worse. The hold of the 1.25 GHz levels, +1.3 to
+1.8 ps at FF, lies on the bin read enables (runs/r31-spare-tails.rst,
section 4).

2 Own checks
------------

The views, the abstract and model checks, the Vt mix reports, the floorplan
and scan check and the own checks of the three databases of each grade gave
the following lines, shortened. The ECO report counts the nets in the
change's own list (145 and 144), and sign-off's frozen check those whose
wires differ (146 and 144). The Vt mix reports of doc/ were written by this
run, after the records, so they name the commit as 77e4e14+dirty.

::

   ==== own checks, grade base                    ==== own checks, grade fast
   pass abstract, pass models                     pass abstract, pass models
   floorplan check passed, chain lengths          floorplan check passed, chain lengths
     763 and 764                                    763 and 764
   check-own (base, leak, eco1): SCAN FLUSH,      check-own (base, leak, eco1): the same,
     XCHECK, VT MIX, CLOCK REPORT,                  all PASS
     UTILIZATION PASS each
   check-vt-recovered (leak, eco1): VT MIX PASS   check-vt-recovered (leak, eco1): VT MIX PASS
   equivalence-routed: EQUIVALENT twice           equivalence-routed: EQUIVALENT twice
   equivalence-eco1: EQUIVALENT                   equivalence-eco1: EQUIVALENT
   eco1-report: spares used 98 of 514,            eco1-report: spares used 98 of 514,
     nets routed again 145                          nets routed again 144
     pass SS setup 101.9 ps, SS hold 56.6 ps,       pass SS setup 24.9 ps, SS hold 56.5 ps,
     FF setup 349.2 ps, FF hold 24.0 ps             FF setup 180.5 ps, FF hold 24.0 ps
     (new paths), drop 0.752/0.738 % of 1.15 %      (new paths), drop 0.937/0.920 % of 0.94 %
     ECO REPORT PASS                                ECO REPORT PASS
   check-drop-share x3: DROP SHARE PASS           check-drop-share x3: DROP SHARE PASS
   exit 0

The worst new path of the 1.0 GHz change runs from the access register into
bit 9 of the answer register through the XOR of ECO-1, with +101.9 ps of
setup at SS. The read path held +108.6 ps after recovery, so the change cost
it 6.7 ps against the read margin of 105 ps. In the 1.25 GHz grade the worst
new path is the count's load from tog_valid, +24.9 ps.

3 Release runs
--------------

After the clean build had ended, ``signoff run signoff/pwr_slice_eco1.toml
--release -j 6`` and the same for pwr_slice_fast_eco1 were run side by side
in the same clone on its release databases, each with an output folder of
its own. Both ran to their end and passed, in 18 min 46 s and 19 min 46 s.

::

   SIGNOFF PASS pwr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pwr_slice_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed          (each level, against runs/signoff.csv)

Their notes are those of the recorded runs: equiv compared with scan_en at
0 and without the scan outputs, the macros are black boxes with estimated
power, the DRC deck ran on 114 of the die's 567 windows, and one control
mutant survives (u_tog_ingress.accept stuck at 1 in the logic of
u_tog_ingress.e0_word, 19 of 20 caught).

4 Before and after
------------------

The following table compares release 1.3 (runs/release-1.3.rst) with
release 1.3.1. Leakage is that of the standard cells at TT from the Vt mix
reports, cells are placed cells without taps and fill.

==========================  ===================  ===================  ===================  ===================
Figure                      1.0 GHz, 1.3         1.0 GHz, 1.3.1       1.25 GHz, 1.3        1.25 GHz, 1.3.1
==========================  ===================  ===================  ===================  ===================
Verdict of each level       SIGNOFF OPEN         SIGNOFF PASS         SIGNOFF OPEN         SIGNOFF PASS
equiv item                  OPEN, 11 / 11 / 7    PASS                 OPEN, 11 / 11 / 6    PASS
                            undecided                                 undecided
Setup at SS, base           +132.0               +114.3               +0.7                 +6.9
Setup at SS, recovered      +30.7                +11.4                +3.4                 +7.9
Setup at SS, ECO            +30.7                +11.4                +0.6                 +7.8
Hold at FF, base            +4.9                 +5.1                 +5.7                 +1.4
Hold at FF, recovered       +9.6                 +10.8                +5.7                 +1.8
Hold at FF, ECO             +9.6                 +10.8                +5.2                 +1.3
RVT after recovery          80.30 %              91.52 %              68.32 %              75.72 %
TT leakage, before          47.28 uW             48.69 uW             45.66 uW             45.25 uW
TT leakage, after recovery  16.46 uW             10.47 uW             21.40 uW             16.43 uW
TT leakage, after ECO-1     16.44 uW             10.45 uW             21.38 uW             16.42 uW
VDD / VSS drop, ECO         0.752 / 0.738 %      0.752 / 0.738 %      0.937 / 0.920 %      0.937 / 0.920 %
Placed cells                28,778               29,010               30,335               30,333
Spare cells (share)         514 (1.79 %)         514 (1.77 %)         514 (1.69 %)         514 (1.69 %)
Spares used by ECO-1        98                   98                   98                   98
Nets routed by ECO-1        147                  146                  146                  144
==========================  ===================  ===================  ===================  ===================

Setup and hold are in ps, from sign-off's slack check. The equiv counts of
release 1.3 are those of the base, recovered and ECO levels.

5 Not run
---------

A scan capture through the new logic of ECO-1 was not run. The DRC deck
runs on the windows that sign-off draws. The metal-only changes of the
review of the spare structure were made on scratch copies and not routed
(doc/design_review.rst, DR-45 to DR-55).
