Runs r12 to r22: the 1.25 GHz grade
====================================

The 1.25 GHz grade is the same RTL as the 1.0 GHz grade, laid out in the same
outline with clk_core at 800 ps. Every run was made by ``make leak-fast`` (and
``make leak`` for the 1.0 GHz grade where named) in ``build/`` with seven or
eight threads, from synthesis to the recovered database, and signed off with
``signoff run`` on the levels named. The floorplan, pins, power grid, M7 bands
and scan scripts are those of release 1.1 for both grades.

1 First layout from the unchanged RTL (r12)
-------------------------------------------

Run r12 was made from the RTL of release 1.1 (commit e05fd37) with the
functional constraints at 800 ps and the layout settings of the 1.0 GHz grade.
After global placement, with ideal clocks and placement parasitics, its worst
setup paths at SS were these, grouped by start and end point::

  -16.4 ps     4  ft_ready -> u_frame_total.queue_count[*]
   -4.2 ps    16  ft_ready -> u_frame_total.ft_frame[*]
   -1.4 ps    32  ft_ready -> u_frame_total.ft_total[*]
   +2.5 ps    69  gen_lane_sum[*].u_lane_sum.toggles_e1[*] -> sum_e2_bits[*]
  +10.6 ps    68  gen_lane_sum[*].u_lane_sum.toggles_e1[*] -> carry_e2_bits[*]
  +14.8 ps   720  ft_ready -> u_frame_total.queue[*][*]
  +46.8 ps     2  dr_ready -> u_inst_bins.gen_bank[*].u_bank.u_macro/ren_in
  +59.8 ps     1  tog_last -> u_tog_ingress.tog_ready

After the clock tree, before repair, the worst endpoint was the read enable
of a bin macro from dr_ready (-3.4 ps): that macro is clocked ahead of the
registers and checks 50 ps of setup. The flow repaired every path (setup +7.1
ps, hold +1.9 ps in its own final report), with 970 hold buffers. Sign-off of
pwr_slice_fast passed slack at SS and FF in both modes, with the east ready
inputs as the worst paths::

  +6.8 ps    dr_ready -> u_inst_bins.gen_bank[*].u_bank.u_macro/ren_in
  +10.9 ps   ft_ready -> u_frame_total.queue[*][*]        (720 endpoints)
  +11.4 ps   ft_ready -> u_frame_total.queue_count[*]
  +26.4 ps   tog_valid -> u_tog_ingress.e0_word[*]
  +81.5 ps   weight macros -> gen_lane_sum[*].u_lane_sum.sum_e2_bits[*]

Its power check failed once: the workload ran at the bench's default period
of 1 ns, and sign-off wants the SDC's. The fast levels now pass the bench
``+period_ns=0.8`` in ``power.workload``. With that, power is 104.6 mW and
the drop 0.937% on VDD.

The recovery stopped twice on r12. It demanded 25 ps of setup at its end,
and the database started at +5.4 ps. A database that starts under the margin
must now end at its start (less 0.5 ps). It then ended hold 0.3 ps under its
start of +3.2 ps on the path from dr_ready to a bin macro's read enable. The
reference flop of the port budgets, which the constraints take as the mean
register arrival, shares a gated clock net with flops that were swapped, and
the load change moved its arrival. The two reference flops now keep their
cells, a hold miss returns the capturing flop as well as the launching one,
and hold may also end up to 0.5 ps under a start that lies below the margin.
The recovery then gave 70.66% RVT and 7.14% SLVT, and pwr_slice_fast_leak
passed every check but the record, which had no row yet (setup +4.7 ps at SS,
hold +2.3 ps at FF).

r12 thus met 800 ps from the unchanged RTL, with less than 7 ps on the east
ready inputs and 26 ps on the west inputs.

2 Next state ahead of the port inputs (r13, r14)
------------------------------------------------

The east and west inputs were the worst paths of r12, so the units behind
them now compute their next state from registers alone, for each case of the
port input, and the input only selects among the values ahead of the flops
(specification, section 9.5.3). No cycle is added, and port behaviour is
unchanged (runs/bench.rst, section 4, and the review rows DR-18 to DR-28 in
doc/design_review.rst). Run r13 took the ingress and frame-total change
(commit 1316eb3), run r14 the drain change as well (commit 65ce24c).

In r13 sign-off of pwr_slice_fast (``--only slack``) gave these worst paths
at SS::

  +6.4 ps    dr_ready -> u_inst_bins.gen_bank[*].u_bank.u_macro/ren_in
  +19.1 ps   dr_ready -> u_inst_bins.entry[*]
  +25.3 ps   ft_ready -> u_frame_total.ft_total[*]
  +36.1 ps   ft_ready -> u_frame_total.queue_count[*]
  +39.0 ps   tog_valid -> u_tog_ingress.e0_word[*]
  +66.2 ps   tog_last -> u_tog_ingress.window_count[*]

The ft_ready paths gained 14 to 28 ps and the west paths 13 to 34 ps.
dr_ready, still untouched, was the last path under 19 ps.

In r14 the drain engine took dr_ready ahead as well. All four levels gave
SIGNOFF PASS with ``--record``. The worst setup paths of pwr_slice_fast at SS
were then dr_ready into the bin macros' read enable (+24.9 ps) and ft_ready
into read_slot (+36.9 ps), and every other port path kept more than 45 ps.
After recovery, stage E1 to E2 from the toggle registers was the worst path
(+21.9 ps), ahead of dr_ready (+24.7 ps). Hold at FF, however, came down to
+0.3 ps on dr_ready into the bin macros' read enable: that path is now one
AND-OR gate, and the port meets the macros' 50 ps hold only through hold
buffers.

3 Pins of both grades (r15)
---------------------------

The west and east pins were placed by the pin placer from each layout's own
placement, and 249 of the 256 west and east pins of r14 stood in different
places in the two grades, which then could not take the same slot. They now
stand in a fixed order over the spans of release 1.1 (``flow/pins.tcl``), and
the two grades of r15 have all 385 pins in the same places. The 1.0 GHz grade
kept its figures (setup +120.4 ps before and +25.8 ps after recovery in the
recovery session). The hold of the fast grade's read enable path fell to
+0.1 ps in pwr_slice_fast and to -0.06 ps in pwr_slice_fast_leak (sign-off
``--only slack``), where the recovery had moved it by 0.19 ps.

4 Hold at the bin macros' read enable (r16 to r20)
--------------------------------------------------

The repair after the tree leaves that path about 10 ps of hold in its own
estimate, and detailed routing takes it back. Its window is narrow: the input
may arrive 0 ps after the mean register arrival at FF and 500 ps after it at
SS, and the read enable of a macro clocked 62 ps ahead at SS checks 50 ps of
setup and of hold. Each attempt was judged by sign-off's slack check on the
routed database of the fast grade:

====  ============================================  ==========  ==========  ========  ========
Run   Change                                        Hold FF     Setup SS    Placed    Hold
                                                    (ps)        (ps)        cells     buffers
====  ============================================  ==========  ==========  ========  ========
r15   pins fixed                                    +0.1        +19.4       29,523    690
r16   hold margin 20 ps for the whole block         -5.9 (1)    +22.0 (1)   33,834    4,995
r17   one buffer before each read enable, after     -4.8        +24.0       --        727
      the repair
r18   two such buffers, kept from later repair      -10.8       +34.6       --        --
r19   hold ECO on the routed database, hold margin  +0.3 (1)    +15.2 (1)   29,752    919
      8 ps, setup margin 10 ps
r20   hold ECO, hold margin 5 ps, setup margin 3    +0.56       +18.7       29,580    747
====  ============================================  ==========  ==========  ========  ========

(1) The flow's own recovery session, not sign-off. "--" is a figure that was
not read before the next run replaced the database.

A larger margin for the whole block put hold buffers on 4,558 scan inputs,
whose links sit at 9 to 12 ps of hold. Buffers added at the tree stage were
sized up or taken with the repair's own hold buffers by the repair after
global routing, so the path ended further below. The hold repair on the
routed database (``flow/hold_eco.tcl``) reads the extraction, adds hold
buffers only where setup keeps its margin, places only them and routes only
their nets. It cannot add the smallest buffer on the read enable path without
taking setup under 3 ps, so that path keeps +0.56 ps at FF. The 57 buffers of
r20 went to the west input paths (tog_group into e0_group missed by 0.04 ps
before it) and other ports near their hold margin.

5 Port buffers (r21)
--------------------

The whole sign-off of r20 failed the electrical check of pwr_slice_fast:
``port_buffers: 3 ports meet logic with no buffer or pad between:
tog_group[0], tog_group[2], tog_group[5]``. The repair after the tree had
taken the input buffers of those ports into AO22 gates, which r14, with
its other pins, had not done. The fast grade now keeps its 216 input port
nets from repair once the ports are buffered (``KEEP_PORT_NETS``,
``flow/scan_enable.tcl``). In r21 the electrical check passes, setup is
+18.9 ps at SS and hold +1.5 ps at FF (sign-off ``--only
electrical,slack``), and the hold repair on the routed database added 52
buffers. The read enable path kept its window.

6 Scan stitch after the fixed pins (r22)
----------------------------------------

The stitch hook orders the chains by the cells' places after the stock
step's placement without ports. Once the pin script placed every pin, that
step skipped its placement, and from r15 to r21 the stitch found every cell
at the origin. The chains then followed database order, about 25 mm from
flop to flop in each grade, with 86 of the 93 clk_cfg flops on chain 0; the
scan flush still passed. The hook now runs that placement itself where the
stock step skipped it (``flow/scan_stitch.tcl``). In r22 the chains measure
19.9 mm (1.0 GHz) and 18.6 mm (1.25 GHz) from flop to flop, ordered by
location and clock net. The routed and recovered databases of r22 were
checked by sign-off ``--only electrical,slack`` before the whole sign-off::

  pwr_slice             setup +148.9 ps   hold +6.3 ps
  pwr_slice_fast        setup   +3.9 ps   hold +8.5 ps
  pwr_slice_fast_leak   setup   +4.2 ps   hold +8.1 ps

In the fast grade the hold repair on the routed database added 69 buffers
and took the worst hold from -2.4 ps to +7.7 ps in its own session, and the
worst setup from +19.1 ps to +5.2 ps, within its setup margin of 3 ps.

r22 is the database of release 1.2 for both grades.

7 Before and after
------------------

The following table compares the first layout of the 1.25 GHz grade (r12,
RTL of release 1.1) with its layout of release 1.2 (r22), each routed (base)
and recovered (leak). Slacks are sign-off's, in ps, from the records of both
runs. No level of either run has a failing end, so every TNS is 0. The macro
lead of r12 is the flow's estimate at the tree stage; that of r22 is ``make
check-clocks-fast`` on the recovered database.

==================================  =============  =============  =============  =============
Figure                              r12 base       r12 leak       r22 base       r22 leak
==================================  =============  =============  =============  =============
Placed cells                        28,838         28,838         29,922         29,922
Hold buffers (at macro inputs)      970 (15)       970 (15)       803 (6)        803 (6)
Standard-cell area (um2)            4,678.6        4,678.6        4,683.6        4,683.6
Setup, func, SS / TT / FF           +6.8 / +64.9   +4.7 / +65.0   +3.9 / +65.0   +4.2 / +63.5
                                    / +99.5        / +99.3        / +99.7        / +98.8
Hold, func, SS / TT / FF            +21.4 / +14.1  +26.4 / +15.5  +29.3 / +15.9  +32.0 / +19.0
                                    / +2.8         / +2.3         / +8.5         / +8.1
Setup, shift, SS                    +4,729.4       +4,678.7       +4,717.4       +4,660.3
Hold, shift, FF                     +8.0           +9.1           +8.5           +10.4
Workload power (mW)                 not run        104.4          104.6          104.4
Standard-cell leakage, TT (uW)      not run        not run        45.07          15.13
SLVT / RVT share                    11.51% / 0%    7.14% /        0.37% / 0%     0.25% /
                                                   70.66%                        78.55%
Macro lead, SS (ps)                 44.6 to 49.2   same tree      39.1 to 44.3   same tree
Macro lead, FF (ps)                 16.9 to 21.1   same tree      14.8 to 23.5   same tree
==================================  =============  =============  =============  =============

The 1.0 GHz grade was rebuilt on the RTL and flow of release 1.2. The
following table compares release 1.1 (r11) with r22. Of r11 only the figures
that its record and release kept are given.

==================================  =============  =============  =============  =============
Figure                              r11 base       r11 leak       r22 base       r22 leak
==================================  =============  =============  =============  =============
Placed cells                        28,718         28,718         28,196         28,196
Hold buffers (at macro inputs)      749 (2)        749 (2)        679 (7)        679 (7)
Standard-cell area (um2)            4,565.6        4,565.6        4,620.8        4,620.8
Setup, func, SS / TT / FF           +115.2 / --    +30.2 / --     +148.9 /       +26.5 /
                                    / --           / --           +229.1 /       +190.5 /
                                                                  +273.3         +253.3
Hold, func, FF                      +6.9           +10.2          +6.3           +9.0
Workload power (mW)                 83.9           83.7           83.9           83.7
Standard-cell leakage, TT (uW)      45.95          9.49           45.54          9.71
SLVT / RVT share                    -- / 0%        0.10% /        0.59% / 0%     0.21% /
                                                   91.54%                        92.30%
Macro lead, SS (ps)                 54.1 to 58.8   same tree      57.6 to 62.0   same tree
Macro lead, FF (ps)                 21.6 to 32.7   same tree      24.3 to 32.9   same tree
==================================  =============  =============  =============  =============
