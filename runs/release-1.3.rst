Release 1.3: clean rebuild of six levels
========================================

The release commit 94bcdd0 was cloned beside the locked limits, so that the
lock item of every level is compared, with its ``build/`` folder under
/var/cache, and ``make signoff THREADS=14 HALF_THREADS=4 LEVEL_THREADS=2
SIGNOFF_FLAGS=--record`` was run there. It built both grades side by side at
four threads each, from synthesis to the recovered databases and ECO-1,
ran the sign-off command with ``--record`` on all six levels at once at two
threads each, and then ran the views and the own checks of both grades. The
build of the six databases took about 10 minutes, the six sign-off runs
about 70 minutes, and the own checks of the 1.0 GHz grade 15 minutes. Every
DEF was byte for byte that of run r30 in the working checkout. The run ended with status 0.

1 Sign-off
----------

The verdict lines of the six levels are given below, with the line of the
one open check.

::

   SIGNOFF OPEN pwr_slice (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwr_slice_leak (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwr_slice_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwr_slice_fast (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwr_slice_fast_leak (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwr_slice_fast_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

   OPEN  equiv        5 of 6 items passed
         error registers: 11 of 6043 registers' next states are undecided: spare_east_01_flop0, spare_grid_01_flop0,
         spare_grid_02_flop1, spare_grid_04_flop1, spare_grid_05_flop1 and 6 more [open: tool: ...]   (pwr_slice)
         error registers: 6 of 6058 registers' next states are undecided: spare_east_01_flop1, ...   (pwr_slice_fast_eco1)

The main figures of the six runs are given in the following table, in ps,
mW and percent of the supply (runs/signoff.csv).

===================  ============  ========  ======  ===========  ===========  ==============
Level                Setup, SS     Hold, FF  Power   VDD drop     VSS drop     Nets routed
===================  ============  ========  ======  ===========  ===========  ==============
pwr_slice            +132.0        +4.9      83.9    0.752        0.739        --
pwr_slice_leak       +30.7         +9.6      83.7    0.752        0.738        0
pwr_slice_eco1       +30.7         +9.6      83.8    0.752        0.738        147
pwr_slice_fast       +0.7          +5.7      104.6   0.937        0.920        --
pwr_slice_fast_leak  +3.4          +5.7      104.5   0.937        0.920        0
pwr_slice_fast_eco1  +0.6          +5.2      104.6   0.937        0.920        146
===================  ============  ========  ======  ===========  ===========  ==============

Coverage was 100% of lines and branches and mutants 100% and 95% (control)
on every level, on the released RTL and bench for the first four and on the
patched RTL and bench for the ECO levels. Every level was OPEN on one item,
equiv, which the pending list holds as a
fault of the command (tool): the check leaves some unused spare flops
undecided, although it matches the other spare flops and the renamed
registers of ECO-1. Every other check passed or had nothing to judge. The
records replaced those of run r22 in runs/signoff.csv and added the two ECO
levels.

2 Own checks
------------

The views, the abstract and model checks, the Vt mix reports, the floorplan
and scan check and the own checks of the three databases of each grade gave
the following lines, shortened. The ECO report counts the nets in the
change's own list (145 and 144), and sign-off's frozen check those whose
wires differ (147 and 146). The Vt mix reports of doc/ were written by this
run.

::

   ==== own checks, grade base                    ==== own checks, grade fast
   pass abstract, pass models                     pass abstract, pass models
   floorplan check passed                         floorplan check passed
   check-own (base, leak, eco1): 5 passed,        check-own (base, leak, eco1): 5 passed,
     0 failed each (SCAN FLUSH, XCHECK, VT MIX,     0 failed each
     CLOCK REPORT, UTILIZATION PASS)
   check-vt-recovered (leak, eco1): VT MIX PASS   check-vt-recovered (leak, eco1): VT MIX PASS
   equivalence-routed: EQUIVALENT twice           equivalence-routed: EQUIVALENT twice
   equivalence-eco1: EQUIVALENT                   equivalence-eco1: EQUIVALENT
   eco1-report: spares used 98 of 514,            eco1-report: spares used 98 of 514,
     nets routed again 145                          nets routed again 144
     pass SS setup 154.7 ps, FF hold 23.3 ps        pass SS setup 5.2 ps, FF hold 23.2 ps
     (new paths), drop 0.752/0.738 % of 1.15 %      (new paths), drop 0.937/0.920 % of 0.94 %
     ECO REPORT PASS                                ECO REPORT PASS
   check-drop-share x3: DROP SHARE PASS           check-drop-share x3: DROP SHARE PASS
   exit 0

3 Release runs
--------------

``signoff run signoff/pwr_slice_eco1.toml --release`` and the same for
pwr_slice_fast_eco1 were started in the working checkout at commit 4bcb122,
on databases byte for byte those of the release, and stopped after 24 of
their checks, all of which passed but equiv (OPEN as above). They were
stopped to leave memory for the clean build, whose six sign-off runs would
otherwise have shared the 47 GB of the machine with them. With the open
item the release bars cannot pass, so no release run of 1.3 passed, and
none ran to its end.

4 Not run
---------

The gatesim check of the sign-off command ran every bench run of the
patched design, test=longframe included, on the resynthesized netlist of
the patched RTL and on the final netlist of each ECO database, from four
start states each (seed1, seed2, seed3 and all ones), and passed on both ECO
levels in 2,600 s and 2,643 s. An earlier version of this record said that
gate-level simulation of test=longframe was not run, which was wrong. A scan
capture through the new logic was not run. The DRC deck runs on the windows
that sign-off draws.
