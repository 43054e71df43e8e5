Runs r1 to r2c: hold buffers at the macro inputs
================================================

Every macro input needs 50 ps of hold in the macros' typical-only views, at
every corner. After r1 the layout held 8,839 hold buffers, 7,062 of them in
front of macro inputs, almost all on the 2,048 wd_in pins. These runs looked
for the cause and weighed three ways to cut the count.

1 Cause
-------

The staging flops that drive wd_in are clocked through the 64 staging clock
gates. At the slow corner their branches meet the mean register arrival, but
at the fast corner they arrive about 20 ps ahead of it, while the macro lead
shrinks to about half its slow-corner value. The worst wd_in path before
repair in r1, at FF::

  130.7   staging_word[18]$_DFF_P_/CLK       (through the clock gate)
  177.4   u_macro/wd_in[33] data arrival      (clock to QN 31.3, inverter 14.9)
  137.5   u_macro/clk                          (macro tree)
  195.5   data required                        (8.0 uncertainty, 50.0 hold)
  -18.1   slack

So at FF the macro is clocked only 7 ps after the staging flop, and the path
of 46 ps misses the 58 ps that hold and uncertainty ask for.

2 Trials
--------

The trials were judged at global routing, after hold repair with a margin of
10 ps at the clock tree and again at global routing. The following table gives
the hold buffers that each added.

=====  ==========================================  ============  =============
Run    Change from r1                              Hold buffers  Router marks
=====  ==========================================  ============  =============
r1     (macro lead 40 ps at SS, 16 ps at FF)       8839          0
r2a    HB delay cells freed for hold repair        6102          1
r2b    macro lead 65 ps at SS, 31 ps at FF         5704          not routed
r2c    macro tree slew 40 ps, HB cells freed       5399          0
r2     macro tree slew 40 ps (lead 59 ps at SS)    6492          0
=====  ==========================================  ============  =============

The HB cells are barred by the platform with the other half-size cells. Freed,
they saved about 1,100 buffers, but r2a left one M1 corner spacing marker
among a cluster of HB4xp67 cells at the wd_in edge of macro 6, so they stay
barred. A lead of 65 ps at SS would save more, but is not the 50 ps of the
plan. The tree with a slew aim of 40 ps (r2) was kept: it leads by 50 to
60 ps at SS and by 23 to 32 ps at FF with no delay buffer.

3 Hold margin
-------------

With a margin of 10 ps, sign-off read +1.7 ps of hold at FF on r2 and +7.3 ps
on r4. A margin of 15 ps (r3) added 1,300 hold buffers and left the flow's
final hold slack at +2.6 ps, because detailed routing of the clock and port
nets takes the margin back, so 10 ps was kept. The worst hold paths at the
end are south inputs into clk_cfg capture flops (s_axi_wdata to
bridge_wdata).

4 Count after hold repair
-------------------------

Design review finding R9 asks for the cell count after hold repair, with the
hold buffers at macro pins apart. ``cell_count.tcl`` writes it at the end of
every run (``reports/.../cell_count.rpt``). A hold buffer counts at the macros
when every pin that its output reaches through buffers and inverters is a
macro input. The following table gives the counts of the first routed run with
the hooks (r1) and of the last (r5).

=====================================  =======  =======
Cells                                  r1       r5
=====================================  =======  =======
Placed cells, without taps and fill    37,140   36,124
Hold buffers, all                      8,839    7,832
Hold buffers at macro inputs           7,062    5,786
Hold buffers at scan inputs            1,345    1,569
Hold buffers at other logic and ports  432      477
=====================================  =======  =======

The placed count stays below the 48,000 cells of the requirements in both.
