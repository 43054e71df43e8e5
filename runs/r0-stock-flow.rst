Run r0: stock flow to GDS
=========================

Run r0 took the committed settings through the stock flow's ``finish`` with
no clock tree hook. The flow reported +50 ps of setup slack and +6.6 ps of
hold slack at the end, with no router marker. Sign-off (``--only
slack,electrical,clocks``) failed it on slack and electrical.

1 Failures
----------

The following lines are from the sign-off report of the run::

  fail setup/func/SS: -0.19715 ns (at least 0), ft_ready to u_frame_total.queue[4][41]$_DFFE_PP_/D;
       1067 of 14668 endpoints miss, by 157.5 ns in all
  fail setup/func/TT: -0.002486 ns (at least 0), dr_ready to u_inst_bins.gen_bank[1].u_bank.u_macro/ren_in
  fail slew/func/SS: 6 pins over; worst u_tree_merge.group_sum_e4[13]$_DFF_P_/SE 0.3283 ns (at most 0.32)
  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

The setup misses are all on port paths. The constraints count the port
delays from the mean register arrival, which exists only once the tree is
built, but the stock flow reads them once before the tree and then repairs
against an ideal clock. The flow therefore saw about 250 ps (the tree's
insertion delay) more time on every input path than sign-off did. The same
error made the flow pad every tog_word input for hold (-236 ps before repair).

The slew miss is on scan_en, whose 6,000 loads the repair left unbuffered
because the functional constraints hold the port under case analysis. The
scan outputs were driven straight from the AND gate that the stitch inserts.

2 Fixes
-------

The clock tree stage now reads the constraints again once the tree stands
(run r1). ``scan_enable.tcl`` lifts the case analysis for one repair after
placement, which builds a buffer tree on scan_en, and ``scan_stitch.tcl``
puts a buffer of its own between each scan output gate and its port.

The following table compares the sign-off figures of r0 and r1.

====================================  ============  ===========
Item                                  r0            r1
====================================  ============  ===========
Setup, func, SS                       -197.2 ps     +93.6 ps
Setup endpoints that miss             1067          0
Hold, worst corner (FF)               +6.3 ps       +7.1 ps
Slew at scan_en loads, SS             328 ps        within 320
Ports without a buffer                8             0
Clocks check                          pass          pass
====================================  ============  ===========
