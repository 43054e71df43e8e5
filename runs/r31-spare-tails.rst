Runs r31 to r34: spare flops at the chain tails, read margin
============================================================

Release 1.3 was SIGNOFF OPEN on every level with spares, on one item: the
sign-off command's equiv check left the next state of 6 to 11 spare flops
undecided on each level. Runs r31 to r34 find the cause in the scan stitch,
remove it, and give the recovery a read margin on the register file's read
path in place of keeping its whole cone (specification, sections 11.1 and
13.2). Each run rebuilt both grades by ``make layout leak
eco1`` at four threads a grade and was judged by ``signoff run ... --only
equiv,frozen,slack,electrical,clocks`` on all six levels, each in its own
output folder. The release figures come from the clean build of
runs/release-1.3.1.rst.

1 Cause
-------

The equiv folder of each level holds points.txt, the list of what the proof
left open. On pwr_slice of release 1.3 it began as follows, and the seven
lockup latches that it lists after these lines are expected, since the
synthesized netlist has no scan.

::

   undecided registers spare_east_01_flop0
   undecided registers spare_grid_01_flop0
   undecided registers spare_grid_02_flop1
   undecided registers spare_grid_04_flop1
   undecided registers spare_grid_05_flop1
   undecided registers spare_grid_06_flop1
   undecided registers spare_merge_01_flop0
   undecided registers spare_south_11_flop1
   undecided registers spare_west_08_flop0
   undecided registers spare_west_10_flop1
   undecided registers spare_west_12_flop0

The routed netlist of each level was then read for every one of the 76
spare flops: what its QN drives through buffers (the next scan input, since
an unused spare has no other load), what drives its SI, which gate and
clock tree buffers clock it, and its group. Two neighbours of the east
group show the difference. Both are clocked by the same buffer below
spare_east_clock_gate, and the first is undecided.

::

   spare_east_01_flop0  QN -> u_inst_bins.entry[2]$_DFF_P_/SI   SI <- spare_east_01_flop1
   spare_east_01_flop1  QN -> spare_east_01_flop0/SI            SI <- spare_east_02_flop1
   clock of both: clkbuf_0_spare_east_clock_gated (BUFx12f) <- spare_east_clock_gate (ICGx2)

The counts over all levels are given in the following table. A function
register is one that the synthesized netlist holds, by name or, in the ECO
levels, as a register that the change renamed.

=====================  ==========  ===========================  ===========================  ======================
Level (release 1.3)    Undecided   Unused spares, QN reaches a  Unused spares, QN reaches a  Used spares (ECO)
                                   function register's SI       spare's SI or a scan_out     
                                                                gate                         
=====================  ==========  ===========================  ===========================  ======================
pwr_slice              11          11, all undecided            65, all decided              --
pwr_slice_leak         11          11, all undecided            65, all decided              --
pwr_slice_eco1         7           10, 7 undecided              55, all decided              11, all decided
pwr_slice_fast         11          11, all undecided            65, all decided              --
pwr_slice_fast_leak    11          11, all undecided            65, all decided              --
pwr_slice_fast_eco1    6           8, 6 undecided               57, all decided              11, all decided
=====================  ==========  ===========================  ===========================  ======================

Neither the group, nor the clock tree below the gate, nor the chain or the
place in it separates them: undecided flops stand in every group and behind
one to five levels of clock buffers, beside decided ones on the same leaf
buffer. What separates them is the load of the scan output. Every undecided
spare flop was the last of a run of spares whose QN reached the scan input
of a function register, and no spare flop whose QN reached another spare
flop or a scan_out gate was undecided. The decided exceptions in the ECO
levels (south_11_flop1, west_10_flop1 and west_12_flop0 at 1.0 GHz,
south_01_flop1 and west_12_flop0 at 1.25 GHz) all belong to the west and
south groups, whose gates ECO-1 ties open, so their next state is the
constant of their tied D. The undecided flops are thus the unused spares
whose gate is still closed and whose scan output reaches a function
register. The hold flops of the gates were decided everywhere, although
their QN also reaches function registers, since their next state is the
constant of their tied D.

2 Attempt 1: spare flops at the chain tails
-------------------------------------------

In r31 the stitch orders each chain's spare flops after its function flops,
so that their scan outputs reach only spare flops and the scan_out gate.
equiv passed on the four base and recovered levels, but on both ECO levels
one spare was undecided:

::

   OPEN  equiv        5 of 6 items passed, 186 s
         error registers: 1 of 6050 registers' next states are undecided: spare_grid_04_flop1

spare_grid_04_flop1 stood in a tail with west spares, and its QN fed
spare_west_08_flop0, which ECO-1 uses as bit 3 of the word count, while the
grid gate stays closed. The review of section 5 found the same failing case
from the other side (a grid spare ahead of a used west spare).

In r32 each chain's tail holds the spares of one group only. Groups of more
than 13 flops are cut in x into tails of up to 13, and each tail goes to the
free chain whose function slice lies nearest: south on chains 1 and 2, west
on 3 and 4, grid on 5, merge on 6 and east on 7, none on chain 0. A used
spare then follows a function flop or a spare of its own group, whose gate
the change opens. equiv passed on all six levels:

::

   PASS  equiv        6 of 6 items passed, 98 s     (pwr_slice)
   PASS  equiv        6 of 6 items passed, 171 s    (pwr_slice_eco1)
   PASS  equiv        6 of 6 items passed, 191 s    (pwr_slice_fast_eco1)

The chains keep 8 lockup latches and full scan in 8 chains, and every spare
stays fixed, LVT, stitched after the global placement and before detailed
placement. In r32 the chains held 754 to 767 flops, because the tails were
added to function slices of equal count, and the floorplan check failed its
chain balance. From r33 the function slices are cut again once the tails
are placed, and every chain holds 763 or 764 flops. The wire from flop to flop
changed by -5% to +6% on seven chains of each grade against release 1.3,
and grew by 17% (1.0 GHz) and 24% (1.25 GHz) on chain 5, which carries the
grid tail across the core (r32). In all it grew from 23,324 to 23,648 um and
from 23,002 to 23,635 um. Attempts 2
(spares in the synthesized netlist) and 3 were not needed and not run.

3 Read margin
-------------

Release 1.3 kept every cell of the answer register's fan-in in its flavour.
From r32 the recovery swaps that cone down to a read margin of 105 ps at the
answer register (specification, section 11.1). The recovery session of r34,
the release databases, gave the following figures.

==========  ========================  ========================  ==============================
Grade       Read path at the start    Read path after recovery  Cone cells in RVT
==========  ========================  ========================  ==============================
1.0 GHz     +194.6 ps                 +108.6 ps                 3,131 of 3,289
1.25 GHz    +78.5 ps                  +79.6 ps                  2,788 of 3,479
==========  ========================  ========================  ==============================

The 1.25 GHz read paths start below the margin and keep their slack, since
no cell on a path under the margin stays swapped. ECO-1, made again by
flow/eco1.tcl on the new recovered databases, met timing with the new paths
of the following table (make eco1-report in the release run, SS and FF each
in a session of its own).

==========  =================================================================  =======
Grade       Worst new path                                                     Slack
==========  =================================================================  =======
1.0 GHz     u_cfg_regs.access_addr[6] to u_cfg_regs.bridge_rdata[9], SS setup  +101.9
1.0 GHz     spare_west_07_flop0 to spare_west_05_flop1/SI, FF hold             +24.0
1.25 GHz    tog_valid to spare_west_08_flop0/D, SS setup                       +24.9
1.25 GHz    spare_west_05_flop0 to spare_west_09_flop0/SI, FF hold             +24.0
==========  =================================================================  =======

On the 1.0 GHz grade the change cost the read path 6.7 ps against the
margin of 105 ps (r32: 18.8 ps on its own recovered database). The change
used 98 spare cells in each grade again. The 1.25 GHz change of r32 took
four other gates of the south group than in release 1.3, and r34 took one
other inverter; its [frozen] exceptions follow its used list.

4 Two misses of r33
-------------------

The databases of r33 passed equiv on every level but missed two other
checks.

::

   FAIL  electrical   11 of 13 items passed        (pwr_slice_leak, pwr_slice_eco1)
         fail slew/func/SS: 31 pins over; worst load_slew3357/A 0.333 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed        (the three 1.25 GHz levels)
         fail hold/func/FF: -0.003119 ns (at least 0), dr_ready to u_inst_bins.gen_bank[1].u_bank.u_macro/ren_in

The slew misses lie on the scan enable tree, whose buffers the recovery had
taken to RVT. A session of the router's timer on the recovered database read
68 ps at load_slew3357/A, because the functional constraints hold scan_en
constant, while the sign-off timer read 333 ps, as did OpenSTA on the same
DEF and extraction. From r34 the tree keeps its flavours (179 cells at
1.0 GHz, 170 at 1.25 GHz), and no step of the recovery judges a slew that it
cannot see.

The hold miss is the narrow path from dr_ready through one AND-OR gate into
the read enable of bin macro 1, which sign-off read at +31.2 ps of setup at
SS and -3.1 ps of hold at FF. The hold repair on the routed database of the
1.25 GHz grade only took SLVT cells to LVT there, and they were already LVT.
From r34 it walks the path twice, taking each cell one flavour slower, and
reads the RVT libraries for that. Its session gave the following steps.

::

   gen_bank[1] ren_in: _086_ (AO21x2) to LVT,  hold -4.8 ps, setup 34.4 ps
   gen_bank[1] ren_in: hold3054 to RVT,        hold -2.2 ps, setup 24.0 ps
   gen_bank[1] ren_in: input155 to LVT,        hold -1.2 ps, setup 19.8 ps
   gen_bank[1] ren_in: _086_ (AO21x2) to RVT,  hold +2.2 ps, setup 6.0 ps
   gen_bank[1] ren_in: input155 to RVT,        hold +4.1 ps, setup -1.8 ps, taken back
   gen_bank[0] ren_in: _086_ (AO21x2) to LVT,  hold +0.6 ps, setup 11.9 ps
   gen_bank[0] ren_in: hold3059 to RVT,        hold +2.7 ps, setup 1.8 ps, taken back

Its first versions stopped on stale path objects after a swap and on the
missing RVT fill, which the repair now places beside RVT cells.

5 Runs
------

The following table gives the sign-off figures of the runs, in ps (slack
check, worst over the corners and modes), from the working builds of r31 to
r33 and from the release run for r34, whose databases were byte for byte
those of the working build. Cells are placed cells with the hold buffers of
the routed database in brackets.

=====  ======================  ===============  =============  ================  ==============
Run    Level                   equiv            Setup          Hold              Cells (hold
                                                                                 buffers)
=====  ======================  ===============  =============  ================  ==============
r30    pwr_slice               OPEN, 11         +132.0         +4.9              28,778 (801)
r31    pwr_slice               PASS             +153.3         +6.7              --
r31    pwr_slice_eco1          OPEN, 1          +28.5          +9.3              --
r31    pwr_slice_fast_eco1     OPEN, 1          +8.0           +4.1              --
r32    pwr_slice               PASS             +141.7         +4.8              28,909 (967)
r32    pwr_slice_leak          PASS             +33.8          +8.6              28,909 (967)
r32    pwr_slice_eco1          PASS             +33.8          +7.8              28,909 (967)
r32    pwr_slice_fast          PASS             +1.1           +9.3              30,254 (904)
r32    pwr_slice_fast_leak     PASS             +0.8           +8.0              30,254 (904)
r32    pwr_slice_fast_eco1     PASS             +1.1           +8.2              30,254 (904)
r33    pwr_slice_leak          PASS             +11.4          +10.8             29,010 (1,007)
r33    pwr_slice_fast_eco1     PASS             +7.9           -3.2              30,334 (870)
r34    pwr_slice               PASS             +114.3         +5.1              29,010 (1,007)
r34    pwr_slice_leak          PASS             +11.4          +10.8             29,010 (1,007)
r34    pwr_slice_eco1          PASS             +11.4          +10.8             29,010 (1,007)
r34    pwr_slice_fast          PASS             +6.9           +1.4              30,333 (869)
r34    pwr_slice_fast_leak     PASS             +7.9           +1.8              30,333 (869)
r34    pwr_slice_fast_eco1     PASS             +7.8           +1.3              30,333 (869)
=====  ======================  ===============  =============  ================  ==============

The slack, electrical, clocks and frozen checks passed on every level of
r32 and r34. r33 failed electrical on its 1.0 GHz recovered and ECO levels
and hold on its 1.25 GHz levels (section 4). The 1.0 GHz recovered levels
of r34 keep +11.4 ps of setup, against +30.7 ps in release 1.3 and +33.8 ps
in r32, on a path of stage E1 to E2 of lane 5 from an RVT toggle flop that
the recovery session read 14.5 ps better than sign-off. The 1.25 GHz change
keeps +7.8 ps against +0.6 ps in release 1.3. The other checks of the
sign-off command ran in the release run only (runs/release-1.3.1.rst).
