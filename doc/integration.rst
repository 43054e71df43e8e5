===========================
pwr_slice Integration Notes
===========================

1 Block
=======

The pwr_slice block is a hardened partition, placed once in each emulation
cluster of the chip. It contains eight fakeram7_256x256 and two
fakeregfile_128x64 macros. Its outline is a rectangle of 1.3:1 that is fixed
at RTL freeze (pwr_slice Specification, section 7.1). Signals route on M1 to
M7 inside the block, and M8 and M9 carry its power. Each signal port is
registered inside the block at its edge, and no path crosses the block through
logic alone.

2 Edges and pin sides
=====================

The ports are grouped by edge as in the following table. Each budget is an
input or output delay counted from the mean clock arrival at the port
registers, and it applies to the inputs and outputs of the edge alike.

+--------+------------------+------------------------------------+-------+-----------+-----------+
| Edge   | Interface        | Ports                              | Pins  | Clock     | Budget    |
|        |                  |                                    |       |           | (func)    |
+========+==================+====================================+=======+===========+===========+
| West   | Toggle ingress   | tog_valid, tog_ready, tog_word,    | 139   | clk_core  | 400 ps    |
|        |                  | tog_group, tog_last                |       |           |           |
+--------+------------------+------------------------------------+-------+-----------+-----------+
| East   | Frame total and  | ft_valid, ft_ready, ft_total,      | 117   | clk_core  | 500 ps    |
|        | drain streams    | ft_frame, dr_valid, dr_ready,      |       |           |           |
|        |                  | dr_data, dr_last                   |       |           |           |
+--------+------------------+------------------------------------+-------+-----------+-----------+
| South  | Register port,   | s_axi ports, clk_core, clk_cfg,    | 127   | clk_cfg   | 900 ps    |
|        | clocks, resets,  | rst_core_n, rst_cfg_n, scan_en,    |       |           |           |
|        | scan             | scan_in, scan_out                  |       |           |           |
+--------+------------------+------------------------------------+-------+-----------+-----------+

Pin counts are those at LANES = 128. In shift mode all ports have a budget of
4.0 ns. The budgets assume a BUFx4_ASAP7_75t_R driving each input and a load
of 4 fF on each output. The emulation fabric next to the west edge drives the
ingress and samples tog_ready. The trace DMA across the cluster reads the east
streams and drives their ready inputs. The pin layers and positions are given
by the LEF abstract.

The AXI inputs and both resets are captured by clk_cfg flops beside their
pins, except BREADY and RREADY. These two pass through a small gate straight
into the BVALID and RVALID flops (pwr_slice Interface Specification, section
5), so their 900 ps input budget ends at those clk_cfg flops rather than at a
capture flop.

3 Clocks
========

clk_core runs at 1.0 GHz and clk_cfg at 500 MHz. Both are derived from one
source, and each rising edge of clk_cfg coincides with a rising edge of
clk_core. The block balances its two clock trees to one insertion delay, so
the top must deliver both clocks to their pins with the same arrival. The
south ports are timed on clk_cfg, and the top must time its side of them on
clk_cfg or on a clock of the same phase. The uncertainty is 30 ps for setup
and 8 ps for hold, and hold is also met at FF. The block has no asynchronous
clock or input. In shift mode both clocks run at 100 MHz.

4 Resets and start-up
=====================

Both resets are synchronous and active low. They are timed like the other
south inputs and sampled by clk_cfg flops at the south edge. At power-up the
block is started as follows:

1. Start both clocks with scan_en low.
2. Hold rst_core_n and rst_cfg_n low together for at least four clk_cfg
   cycles.
3. Release both resets. The register port holds off until the core has
   initialized its bin banks. The hold-off times are given in the pwr_slice
   Interface Specification, section 7.4.
4. Write MAP for each group in use, load and commit the weight row of each
   group in use, set WINDOW_LEN, and then start the stream.

Later either reset may be asserted alone, and a value that is low at one
clk_cfg rising edge is enough. After a core reset the fabric must abandon a
frame that the reset interrupted and resume at a frame boundary. The trace DMA
must discard a drain that ends without dr_last, and totals not yet transferred
are lost. After a register port reset the AXI master must drop its outstanding
transaction. Leaving shift mode requires both resets, and MAP and the staging
register must then be written again.

5 Routing reservation on M7
===========================

One third of the M7 tracks over the block is kept free for the top level's
trace buses. The free tracks form four vertical bands, one over each column of
weight macros, whose widths are derived in the pwr_slice Specification,
section 7.3. The block places no wire and no power via in the bands, and the
LEF abstract leaves them free of M7 obstruction. The top may route its trace
buses through the bands across the slice. Outside the bands the block uses M7
for its signals, and M8 and M9 are taken by its power mesh.

6 Power
=======

The supply pins VDD and VSS are the block's vertical M9 straps, and the top
connects its grid to them. The block holds its static IR drop within its share
of the chip's limit (pwr_slice Specification, section 8), measured from those
M9 pins with ideal supplies at the pins. The drop of the chip's grid down to
the pins adds to it, and the chip budget must keep the block's share apart
from that of the top level.

7 Hand-off views
================

The views that the block hands to chip integration are listed in the following
table. The Makefile builds each of them from the checkout.

+----------------+----------------------------------------------------------------+
| View           | Content                                                        |
+================+================================================================+
| GDS            | Layout of the block, with the macro and cell layouts merged.   |
+----------------+----------------------------------------------------------------+
| LEF abstract   | Outline, pins, obstructions, and the free M7 bands.            |
+----------------+----------------------------------------------------------------+
| Liberty, SS    | Timing model at the slow corner in func mode, for setup.       |
+----------------+----------------------------------------------------------------+
| Liberty, FF    | Timing model at the fast corner in func mode, for hold.        |
+----------------+----------------------------------------------------------------+
| Netlist        | Verilog netlist of the routed block, with the scan chains      |
|                | stitched.                                                      |
+----------------+----------------------------------------------------------------+
| SPEF           | Parasitics of the routed block at the slow and fast corners.   |
+----------------+----------------------------------------------------------------+
| SDC            | Constraints of the block for func and shift modes, with the    |
|                | port budgets of section 2.                                     |
+----------------+----------------------------------------------------------------+

The Liberty views are written one corner at a time from constraints without
driving cells at the ports, so that the drivers of the top apply. The macros
have typical-corner timing views only, and arcs that pass through a macro are
estimates.

8 Scan
======

The block has full scan in 8 chains of nearly equal length. Chain i runs from
scan_in[i] to scan_out[i], and the chain lengths are reported by the layout
run. In shift mode scan_en is high, the clock gates pass their clocks and the
SRAM chip enables are held low. Each chain starts on a clk_cfg flop beside its
scan_in pin and changes to clk_core through a lockup latch. Each scan_out pin
is driven by scan_en AND the end of its chain and stays low in func mode. The
top must hold scan_en low in func mode.