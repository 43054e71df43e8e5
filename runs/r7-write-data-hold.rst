Runs r7 to r9: write data hold, macro clock tree and scan order
================================================================

Release 1.0 held 7,832 hold buffers in 36,124 placed cells, 5,786 of them in
front of the weight macros' wd_in pins (runs/r2-macro-hold.rst, section 4).
These runs removed them at their cause, then the scan hold buffers, and
rebuilt both levels. Run r11 is the database of release 1.1. Every run was made by ``make leak`` or ``make layout`` in
``build/`` with eight or twelve threads, from synthesis to the routed base
layout (about two minutes) and, where named, the recovery.

1 Write data hold (r7a)
-----------------------

The macros' Liberty views check a hold of 50 ps on wd_in at every edge, with
no condition on write or chip enable. The staging words never load at an edge
where the macros write (specification, section 5.2.1), so the hold of those
2,048 pins was taken off the timing in both modes, behind the RTL assertion
staging_apart_from_commit. A structural fix, with write data launched on the
falling edge, was weighed and not taken, for the reasons given in section
5.2.1.

With the exception alone, hold buffers at macro inputs fell from 5,786 to 8.
The router's tree builder then spent skew on the macro tree, because the
write data no longer held it back. At the tree stage the weight macros ranged
from 16 ps behind to 86.7 ps ahead of the mean register arrival at SS::

  slow: u_weight_store.gen_macro[3].u_sram.u_macro/clk 86.7 ps ahead of the mean
  slow: u_weight_store.gen_macro[4].u_sram.u_macro/clk -16.0 ps ahead of the mean

2 Macro clock tree (r7b to r7d, r7)
-----------------------------------

The macro tree got a skew limit (``tools/macro_clock_tree.tcl``). The trials
were judged at the tree stage, where the flow reports the lead of each macro
clock pin, and by the hold buffers after routing.

=====  ===========================  ==================  =========  =======  ======
Run    Macro tree                   Lead at SS (ps)     Macro      Scan     Placed
                                    at the tree stage   hold bufs  hold     cells
=====  ===========================  ==================  =========  =======  ======
r7a    no skew limit, slew 40 ps    -16.0 to 86.7       8          1,475    30,103
r7b    skew limit 5 ps              25.7 to 27.8        82         1,510    30,426
r7     skew limit 20 ps             41.5 to 46.5        13         1,533    30,302
r7d    skew limit 20 ps, slew 55    42.2 to 43.7        7          1,535    30,280
=====  ===========================  ==================  =========  =======  ======

A limit of 5 ps balanced the tree by slowing its near branches, and the lead
fell to 26 ps. A limit of 20 ps gave the balanced tree of release 1.0 (skew
0.9 ps at the pins). A looser slew aim did not make it faster, so the tree of
r7 was kept. The tree from the south clock pin to the north macro row takes
about 200 ps against about 245 ps of the register tree, so the lead stays
near 45 ps at SS, short of the plan's 50 ps. The read paths do not need more
(section 5), and the specification, section 9.2, is corrected to that figure.
The delay buffers ahead of the macro root now stay only while the lead stays
at the offset or above, so they cannot take it below 50 ps where a tree is
faster.

Run r7 was also the first to time the recovered database in shift mode, in a
session of its own after the recovery (``flow/shift_timing.tcl``): setup
+4,626 ps and hold +33.0 ps at SS, hold +8.9 ps at FF.

3 Scan order (r8)
-----------------

With the macros clean, the 1,533 hold buffers at scan inputs of r7 were read
link by link at FF, on the routed base database. The following table groups
the 6,027 scan links by the clock nets of their two flops.

===================================  =====  ============  =============
Flops of the link                    Links  With buffers  Median skew
===================================  =====  ============  =============
on one clock leaf                    3,062  0             0.2 ps
behind two different clock gates     1,957  950           6.2 ps
one clock gate, two leaves             715  192           4.7 ps
one gated, one on the free tree        175  62            6.9 ps
===================================  =====  ============  =============

The scan input's hold time is 5 to 7.8 ps at FF, which clock-to-QN covers on
one leaf, so the cause was skew between the leaves of different clock gates.
The stitch ordered each slice by clock only, which changed clock net 2,132
times along the chains. Run r8 orders each slice by clock net within the
serpentine (``flow/scan_stitch.tcl``, specification section 10). Clock net
changes fell to 367 and scan hold buffers to 320, with 20% more scan wire
from flop to flop and 2.1% more routed wire. The rest sit on links between
leaves of the free tree, which do not exist when the chains are stitched, and
behind the lockup latches and scan inputs. make check-scan and make
check-floorplan passed.

Sign-off of r8 passed slack, clocks and exceptions at both levels and frozen
at pwr_slice_leak, and was stopped when the review of section 4 changed the
RTL.

4 Review and run r9
-------------------

The write path change was reviewed by working staging loads, commits, resets
of either domain and scan through the RTL (doc/design_review.rst, DR-15 to
DR-17). Two faults came with failing cases and changed the RTL. The staging
assertion failed in every four-state run before the core reset reached its
inputs, and now counts only known highs. After a register port reset of one
clk_cfg cycle, a write presented in the first cycle after it was taken by a
stale ready flop and later replayed as an unrequested COMMIT, and the AXI
readies are now held low while the port reset is sampled. Run r9 is r8 with
that RTL: 28,669 placed cells, 735 hold buffers (0 at macro inputs, 274 at
scan inputs).

A whole sign-off of the base level was first started on r9 with a copied DEF
that ``make leak`` had not refreshed. It read an older layout of the r7
series, and the frozen table of pwr_slice_leak would have compared against
it. Both runs were stopped, the recovery now depends on the copied DEF, and
both levels were run again with ``--record``. Each failed one check::

  FAIL  drc          3 of 4 items passed, 1071 s
          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
          along the direction perpendicular to the M1 length' at (167.92, 119.21)
          in pwr_slice, (80.83, 116.23) in pwr_slice; stock blocks have none
  SIGNOFF FAIL pwr_slice (not signed off): 27 passed; failed: drc

Both markers lie inside cells, a lane_sum AOI21x1 and a tree_merge OR2x2. In
the window's GDS the router's M1 wire of the net on the pin crosses the pin
above its V0 cut, so the M1 around the cut is no longer one bar as wide as
the cut. The flow routed signals from M1, while the platform starts at M2. The
deck ran on 114 of the 567 windows, so more such markers could lie in the
others.

5 Signals from M2 (r10)
-----------------------

Run r10 routes signals from M2. The router then draws no M1 shape at all
(9,618 M1 wire segments and 410 M1 patches in r9, none in r10), with no router
marker and global routing left with 5 tracks of overflow on 5 edges. The
register tree came out 15 ps faster, though, and the macro lead fell to 19 to
24 ps at SS and 2 to 13 ps at FF, which the delay buffers ahead of the macro
root could not raise. Its sign-off was stopped.

6 Register tree delay (r11)
---------------------------

Where the macro tree is the slower one, buffers ahead of the register tree's
root now bring the lead up to the offset (``flow/clock_tree_post.tcl``). One
buffer took the lead of r11 to 54.1 to 58.8 ps at SS and 21.6 to 32.7 ps at
FF, routed and extracted, and the flow's hold to +6.8 ps. Run r11 has 28,718
placed cells and 749 hold buffers, 2 at macro inputs and 309 at scan inputs.
Global routing ended with 1 track of overflow on 1 edge, and detailed routing
with no marker. The recovery session read::

  Start: setup 113.4 ps, hold 7.1 ps.
  End: setup 25.2 ps, hold 10.4 ps, 26288 of 28077 candidates RVT, 1772 LVT, 17 SLVT
  Shift mode, slow, setup: worst slack 4687.5 ps.
  Shift mode, slow, hold: worst slack 32.7 ps.
  Shift mode, fast, hold: worst slack 10.4 ps.

7 Sign-off
----------

Both levels of r11 were run once each with ``--record``, side by side with
seven threads each, and took about 20 minutes::

  PASS  slack        36 of 36 items passed, 192 s
  PASS  exceptions   3 of 3 items passed, 500 s
  PASS  clocks       16 of 16 items passed, 501 s
  PASS  drc          3 of 3 items passed, 1207 s
  SIGNOFF PASS pwr_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

  PASS  slack        36 of 36 items passed, 127 s
  PASS  frozen       19 of 19 items passed, 186 s
  PASS  drc          3 of 3 items passed, 1170 s
  SIGNOFF PASS pwr_slice_leak: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The exceptions check counts 4,096 excepted endpoints, the 2,048 wd_in pins in
each mode, and notes that the false path inside one clock needs the project's
own proof or assertion, which is staging_apart_from_commit. The record of
both levels is in ``runs/signoff.csv``.

8 Before and after
------------------

The following table compares release 1.0 (base r5, recovered r6) with
release 1.1 (base and recovered r11). Slack is sign-off's, in ps, with func
and shift reading the same hold. TNS is zero in every mode and corner of all
four databases, since no endpoint fails. Leakage is from
``doc/vt_mix_report.rst``, power from sign-off at TT.

=================================  ===========  ===========  ===========  ===========
Figure                             Base r5      After r6     Base r11     After r11
=================================  ===========  ===========  ===========  ===========
Placed cells, no taps or fill      36,124       36,124       28,718       28,718
Hold buffers, all                  7,832        7,832        749          749
Hold buffers at macro inputs       5,786        5,786        2            2
Hold buffers at scan inputs        1,569        1,569        309          309
Hold buffers at other logic        477          477          438          438
Standard-cell area (um2)           5,192.9      5,192.9      4,565.6      4,565.6
Setup, func SS                     +67.9        +29.2        +115.2       +30.2
Setup, func TT                     +183.9       +161.5       +216.4       +168.4
Setup, func FF                     +241.3       +229.8       +269.7       +239.9
Setup, shift SS                    +4,710       +4,651       +4,740       +4,688
Setup, shift FF                    +4,851       +4,834       +4,863       +4,848
Hold, SS                           +19.7        +31.1        +23.4        +32.2
Hold, TT                           +13.6        +20.5        +14.1        +19.8
Hold, FF                           +7.0         +13.0        +6.9         +10.2
Power of the workload (mW)         83.8         83.6         83.9         83.7
Standard-cell leakage, TT (uW)     51.42        10.31        45.95        9.49
SLVT cells                         241 (0.67%)  54 (0.15%)   277 (0.96%)  29 (0.10%)
LVT cells                          35,883       2,354        28,441       2,401
RVT cells                          0            33,716       0            26,288
RVT share                          0%           93.33%       0%           91.54%
=================================  ===========  ===========  ===========  ===========

The standard-cell area falls by 627 um2 (12%), and the power of the workload
stays within 0.2 mW, since hold buffers on write data and scan paths switch
rarely in the workload. The RVT share falls by 1.8 points because most of
the removed buffers were RVT after recovery; it stays far above 35%.

9 Not done
----------

The flow's own timing takes a gate's inputs on one net as switching together
(tools/model_timer.tcl turns that off for the models only), and its effect on
the flow's repair was not studied. A capture cycle of a scan test was worked
only by trace, not in gate-level simulation. The DRC deck of sign-off judges
114 of the 567 windows, so a V0.M1.AUX.3 marker of release 1.0, which also
routed from M1, may lie outside them.
