Run r5: second and third whole sign-off
=======================================

Run r5 is r4 with the bin bank grid of ``r4-signoff.rst`` and the sign-off
configuration that states the related clocks and the two constant response
bits. It is the layout that ``make layout`` builds from the present scripts:
a rebuild from the clock tree stage on gave the same DEF, byte for byte. One
whole ``signoff run signoff/pwr_slice.toml`` passed 28 checks and failed one:

  ERROR record       error run: runs/signoff.csv has no row for pwr_slice:
                     run once with --record, and commit it

A third whole run, with ``--record``, wrote the 17 main figures of the same
layout to ``runs/signoff.csv`` and ended in SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. The file has to be committed with the layout that it records. A
rebuild of the whole layout from a clean flow folder gave the same DEF again.

1 Figures
---------

The following table gives sign-off's slack in each mode and corner, in ps.

=======  ======  =======  =======
Mode     Corner  Setup    Hold
=======  ======  =======  =======
func     SS      +67.9    +19.7
func     TT      +183.9   +13.6
func     FF      +241.3   +7.0
shift    SS      +4710    +19.7
shift    FF      +4851    +7.0
=======  ======  =======  =======

The worst setup path runs from the E4 instance register through the 48-bit
add into the write data of bin bank 0, which is clocked 70 ps ahead of the
launching register. The worst hold paths are the south inputs into their
clk_cfg capture flops.

The following table compares the other figures with those of r4.

======================  ============  ============
Figure                  r4            r5
======================  ============  ============
Drop, VSS               2.41 %        0.74 %
Drop, VDD               1.22 %        0.75 %
Cell area               5,195.8 um2   5,192.9 um2
Wire length             219,180 um    218,340 um
Power (workload)        83.8 mW       83.8 mW
Router markers          0             0
DRC markers judged      0             0
SLVT cells              --            241 of 36,124 (0.7 %)
======================  ============  ============

2 Not checked here
------------------

The DRC deck ran on 114 of the die's 567 windows, as sign-off draws them, and
74,193 markers of 17 rules that stock blocks also break were not judged. The
macros have typical-only views, so their paths, the drop and the power are
estimates. Scan outputs were not compared in the equivalence checks, which
hold scan_en at 0. No leakage recovery was made, so the Vt mix of the
requirements is not judged by this run.
