Runs r23 to r30: spare cells and ECO-1
======================================

Release 1.3 puts spare cell islands into the base of both grades and builds
revision 2 (the long-frame flag) from them as a metal-only change on each
recovered database (specification, sections 12 and 13). The runs below took
the base and the change from the first trial to the databases of the
release. Each was built by ``make levels`` and ``make levels-fast`` at four
to seven threads a grade, and timed by the flow, by probe sessions on the
final databases (``report_checks`` with the functional constraints and the
extraction) and by ``signoff run ... --only slack,constrained,frozen``. The
figures of the release come from the clean build of section 5 and are given
in runs/release-1.3.rst.

1 Islands in the base
---------------------

In r23 the islands were placed in the hook after the first placement, which
runs without the ports. That placement left tog_ingress about 60 um east of
where the full placement puts it, so the west islands ended 40 to 60 um from
its registers. Leakage recovery then stopped on its shift-mode check at
-16.4 ps of hold, from spare_grid_05_flop1 into a staging register. The
flow's repair had not seen the spare flops: a tie cell on the spare gate's
enable, with scan_en held low, stops the gate's clock in the timer.

From r24 the islands and the scan stitch run in the hook after the global
placement, with the ports, and the islands stand on rings around the middle
of their unit's registers (tog_ingress without its data register, the
access and answer registers of cfg_regs). A scan input buffer was added to
each chain, because the stitch now follows the port buffering, which passes
over the unread scan inputs, and the 1.25 GHz grade keeps its port nets
from repair (-48.3 ps of shift hold at scan_in[1] in r24).

The first sign-off of a base with spares (r27, pwr_slice) failed the check
of constrained endpoints:

::

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 11 endpoints are unconstrained: u_inst_bins.entry[2]$_DFF_P_/SI, ...
         fail endpoints/shift: 13 endpoints are unconstrained: scan_out[4], scan_out[6], ...

Every scan input that follows a spare flop had no launching clock in either
mode, because the tie on the gate's enable held the gate's clock still in
the timer. From r28 each gate takes its enable from a hold flop on the
ungated clock with D tied high, which is low from the first edge. The gates
then look like the design's own, and the flow needs no step of its own for
them.

2 The change
------------

The change was tried on each base as it came, so its figures also moved
with the base. The worst setup slack of the ECO databases in the flow's
final report or a probe session is given in the following table, in ps.

====  ====================================================  ==========  ===========
Run   Change of the ECO script                              1.0 GHz     1.25 GHz
====  ====================================================  ==========  ===========
r23   released nets tapped directly                         -209.2      -78.1
r24   taps through spare buffers beside their drivers       -46.1       -21.1
r25   islands and stitch after the global placement         -65.0       -53.7
r26   inverter taps, nearest first                          -14.8       -91.5
r26b  selects among their bits, islands at the access and   -0.4        -6.0
      answer registers, XOR on the read data
r27   recovery keeps the register file's read path          +25.2       (-8.0)
====  ====================================================  ==========  ===========

In r23 a direct tap put up to 40 um of wire on the access register's flops
and on init_done, so the read paths into bridge_rdata lost up to 150 ps. In
r24 to r26 the buffer taps stood far from the access register, because the
islands stood around the middle of all cfg_regs flops, which the 32-bit
access data pulled 35 um away. In r26 the count's selects, one copy for
five bits from a weak tap inverter, cost the 1.25 GHz grade 91 ps. In r26b
the cfg_regs paths still lost 7 to 80 ps, because the recovery had left them
25 ps of margin. From r27 the recovery keeps the fan-in of the answer
register in its flavours (about 3,300 cells), and the base's change met
timing. The 1.25 GHz figure of r27 is that of its base, where the hold
buffer that the hold repair had put ahead of a bin read enable cost 12 ps of
setup after routing (section 3).

3 The 1.25 GHz base
-------------------

The read enables of the bin macros take dr_ready through one gate, with
about 12 ps between setup at SS and hold at FF. In r27 the hold repair on
the routed database left -0.8 ps there, and a buffer at the pin, added in
r28, cost up to 12 ps of setup after routing (-7.2 ps at
gen_bank[1].ren_in). From r29 the repair takes the SLVT cells on such a path
to LVT instead, which keeps footprint and wires. Two cells were swapped, and
the base met both.

4 Sign-off of the 1.25 GHz change
---------------------------------

With the base of r29, the 1.25 GHz change missed setup in sign-off as given
in the following table. The 1.0 GHz change met with +30.7 ps throughout.

====  ======================================================  ===========  ==========================================
Run   Tap of the accepted word                                Setup (ps)   Worst path
====  ======================================================  ===========  ==========================================
r29   tog_valid behind its input buffer                       -16.3        tog_valid to u_tog_ingress.e0_word[118]
r29b  tog_valid on its port net                               -6.6         tog_valid to u_tog_ingress.e0_word[118]
r29c  D net of valid_stage[0], behind its hold buffer         -44.4        tog_valid to spare_west_09_flop0/D
r29d  the same net ahead of its hold buffers, buffer tap      -19.7        tog_valid to spare_west_09_flop0/D
r29e  inverter tap, hold select through an AOI22              -41.0        tog_valid to spare_west_06_flop0/D
r30   buffer and inverter taps, three copies of each select   +0.6         (met)
====  ======================================================  ===========  ==========================================

A tap of tog_valid loads the net that enables the 136 flops of the ingress
register, which has no setup slack to spare at 1.25 GHz. The first valid
stage's D net carries the accepted word without a core reset, its own path
has slack, and read ahead of its hold buffers it arrives 40 ps earlier. The
rest of the loss lay in the selects: one copy driving five bits, an extra
inverter stage, and the hold select's AOI22 driving five loads. In r30 each
third of the bits has a hold and a shift select of its own, the buffer tap
feeds the hold selects and the flag, and the inverter tap the shift selects.
Sign-off then read +0.6 ps of setup and +5.2 ps of hold on
pwr_slice_fast_eco1, and +30.7 and +9.6 ps on pwr_slice_eco1, with the
frozen check passing on both.

5 What failed or went unchecked
-------------------------------

The sign-off command's equiv check leaves 6 to 11 unused spare flops
undecided on every level with spares (signoff/pending). The project's
equivalence job proves the routed, recovered and ECO netlists of both
grades equal to the RTL and the patched RTL with every spare in place
(``make equivalence-routed``, ``make equivalence-eco1``). The probe sessions
of sections 2 and 3 are not kept in the repository; their figures are those
of the flow's final report where the table says so.
