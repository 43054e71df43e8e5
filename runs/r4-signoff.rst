Runs r3 and r4: first whole sign-off
====================================

Runs r3 and r4 were the first made by ``make layout`` in ``build/``. The
outline had been set from 3,817 um2 of synthesized cells in the meantime,
which widened the die to 263.95 by 203.04 um. Run r3 held hold repair to a
margin of 15 ps and r4 to 10 ps (``r2-macro-hold.rst``). Run r4 then went
through one whole ``signoff run signoff/pwr_slice.toml``, which failed 4 of
its checks and passed 25.

1 Failures
----------

The following lines are from the sign-off report of r4::

  FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]]
                     what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
  FAIL  crossings    fail unlisted/func: 319 crossings with no [[crossing]] entry:
                     u_cfg_axi.bridge_addr[9] (clk_cfg) to u_cfg_regs.access_addr[9] (clk_core), ...
  FAIL  ir           fail drop/VSS: 2.4143 % (at most 2), 16.9 mV at
                     u_inst_bins.gen_bank[0].u_bank.u_macro (257.602, 18.72)
  ERROR record       error run: runs/signoff.csv has no row for pwr_slice

The two responses of the register port are OKAY (2'b00) or SLVERR (2'b10), so
bit 0 of BRESP and RRESP is 0 by the specification. The 319 crossings are the
bridge and the sampled reset between clk_cfg and clk_core, which come from one
source and are timed together at one clk_core period, with no synchronizer by
design.

The ground drop sits in bin bank 0, in the south-east corner. Its current
comes down the nearest M7 strap, at x = 250.4 um, and runs 3 um east along M6
straps of 0.288 um to the bank, about 1.9 mA in each segment::

  M7 250.4040 8.0730 -> M6 250.8600 8.0730 -> M6 253.9220 8.0730   1.92e-03 A

2 Fixes
-------

The bin bank grid got M6 straps at 2.7 um and M7 straps of 0.544 um at
2.7 um over each bank and its halo, joined to the M8 mesh, outside the M7
bands. The sign-off configuration states that clk_cfg and clk_core are
related clocks, and lists the two response bits as constant outputs with
their reason. The record was written by a later whole run with ``--record``
(``r5-signoff.rst``).

The following table compares the flow's own drop analysis of r4 and r5 with
sign-off's.

==========================  ============  ============
Drop at 0.7 V               r4            r5
==========================  ============  ============
VSS, flow                   19.7 mV       6.4 mV
VDD, flow                   12.5 mV       8.2 mV
VSS, sign-off               16.9 mV       5.2 mV
==========================  ============  ============

3 Figures
---------

The following table gives sign-off's main figures of r4.

======================  ============
Figure                  r4
======================  ============
Setup slack             +69.1 ps
Hold slack              +7.3 ps
Die area                53,593 um2
Cell area               5,195.8 um2
Wire length             219,180 um
Power (workload)        83.8 mW
======================  ============
