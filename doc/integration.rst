===========================
pwr_slice Integration Notes
===========================

1 Block
=======

The pwr_slice block is a hardened partition, placed once in each emulation
cluster of the chip. It contains eight fakeram7_256x256 and two
fakeregfile_128x64 macros. Each signal port is registered inside the block at
its edge, and no path crosses the block through logic alone. Signals route on
M2 to M7 inside the block. M1 holds no signal wire and is used only inside the
cells, for pin access and for the supply rails. M8 and M9 carry the power
grid.

The outline is fixed at RTL freeze (pwr_slice Specification, section 7.1) and
is given in the following table, in µm, with the origin at the lower left
corner of the die.

==================  =======================================
Item                Value
==================  =======================================
Die                 263.952 × 203.040 (53,593 µm²)
Core                259.632 × 198.720, 2.16 from each edge
Signal layers       M2 to M7, M1 for pin access only
Grid layers         M8 and M9, supply pins on M9
==================  =======================================

The figures in these notes are those of the recovered database of release
1.1, run r11. The leakage recovery changes cell masters only and keeps every
placement and wire, so the geometry and connectivity (outline, pins, bands,
supply pins, clock tree and scan chains) are the same in the base layout of
run r11 and in the recovered one.

2 Edges, pins and port budgets
==============================

The signal pins stand on three edges, as given in the following table. Every
pin is a rectangle of 0.024 × 0.084 µm that touches the die edge. Spans are
those of the pin centres, in µm.

=====  =====  ====  ======  =======  ==========================  ===================
Edge   Layer  Pins  Inputs  Outputs  Ports                       Span
=====  =====  ====  ======  =======  ==========================  ===================
West   M4     139   138     1        tog_valid, tog_ready,       y 19.308 to 118.092
                                     tog_word, tog_group,
                                     tog_last
East   M4     117   2       115      ft_valid, ft_ready,         y 71.436 to 93.996
                                     ft_total, ft_frame,
                                     dr_valid, dr_ready,
                                     dr_data, dr_last
South  M5     127   78      49       s_axi ports, clocks,        x 3.180 to 260.748
                                     resets, scan
=====  =====  ====  ======  =======  ==========================  ===================

The east pins stay above the two bin macros in the south-east corner. The
south edge is cut into eight segments, one for each scan chain, and the clock,
reset and scan enable pins stand at its middle. Their positions are given in
the following table (pin centres, y = 0.042 µm).

==========  ========  ==========  ========
Pin         x (µm)    Pin         x (µm)
==========  ========  ==========  ========
clk_cfg     127.884   rst_core_n  134.028
rst_cfg_n   129.948   scan_en     136.044
clk_core    131.964
==========  ========  ==========  ========

The port budgets of each mode are given in the following table. Each budget is
an input or output delay counted from the mean clock arrival at the port
registers (section 3), and it applies to the inputs and outputs of the edge
alike. Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with
4 fF.

+--------+------------------------+-----------+------------------+------------------+
| Edge   | Interface              | Clock     | func, in and out | shift, in and out|
+========+========================+===========+==================+==================+
| West   | Toggle ingress         | clk_core  | 400 ps           | 4.0 ns           |
+--------+------------------------+-----------+------------------+------------------+
| East   | Frame total and drain  | clk_core  | 500 ps           | 4.0 ns           |
|        | streams                |           |                  |                  |
+--------+------------------------+-----------+------------------+------------------+
| South  | Register port, resets, | clk_cfg   | 900 ps           | 4.0 ns           |
|        | scan                   |           |                  |                  |
+--------+------------------------+-----------+------------------+------------------+

In shift mode both clocks run at 100 MHz and scan_en is held high. The
emulation fabric next to the west edge drives the ingress and samples
tog_ready. The trace DMA across the cluster reads the east streams and drives
their ready inputs.

The AXI inputs and both resets are captured by clk_cfg flops beside their
pins, except BREADY and RREADY. These two pass through a small gate straight
into the BVALID and RVALID flops (pwr_slice Interface Specification, section
5), so their 900 ps input budget ends at those clk_cfg flops rather than at a
capture flop.

The worst arcs at the pins of each interface, counted from the clock edge at
the block's clock pin, are given in the following table in ps. Setup and hold
are the times that the data must stand before and after that edge. They come
from the flat timing of ``make check-models`` on run r11, without clock
uncertainty.

===============  ========  ======  ======  =====  ==============================
Interface        Clock     Corner  Setup   Hold   Clock to output, early to late
===============  ========  ======  ======  =====  ==============================
West, tog        clk_core  SS      227.5   180.9  429.8 to 506.0
West, tog        clk_core  FF      98.0    112.0  234.0 to 271.1
East, ft and dr  clk_core  SS      186.2   128.2  333.9 to 520.1
East, ft and dr  clk_core  FF      79.3    87.9   188.3 to 270.2
South, s_axi     clk_cfg   SS      −19.1   184.1  347.9 to 530.0
South, s_axi     clk_cfg   FF      −37.0   113.9  192.6 to 281.8
South, resets    clk_cfg   SS      −74.3   149.6  none
South, resets    clk_cfg   FF      −60.5   103.5  none
South, scan_in   clk_cfg   SS      −54.9   153.6  none
South, scan_in   clk_cfg   FF      −55.2   107.3  none
===============  ========  ======  ======  =====  ==============================

The hold times are long because the port registers see their clock about
227 ps after the pin at SS (section 3). Data launched at the level above by
registers clocked at the block's mean arrival meets them, and that is what the
budgets assume.

3 Clocks
========

clk_core runs at 1.0 GHz and clk_cfg at 500 MHz. Both come from one source,
and the block assumes that clk_cfg rises with every second rising edge of
clk_core and that both edges reach their pins at the same time. The
constraints create both clocks at their pins with their first rising edge at
0, and paths between the domains are timed at one clk_core period. The
uncertainty is 30 ps for setup and 8 ps for hold. The block has no
asynchronous clock or input.

The constraints of both modes carry one timing exception. Hold is not timed
at the 2,048 write data pins (wd_in) of the eight weight macros, while setup
stays timed there. A staging word never loads at an edge where the macros
write, which the RTL asserts, and in shift mode the chip enables are held low
(pwr_slice Specification, section 5.2.1). The level above must keep this
exception when it times the block flat. These paths lie wholly inside the
block, so the Liberty views hold no arc to those pins and need no exception.

The insertion delays from the clock pins to the registers are given in the
following table in ps. They are timed flat from an ideal edge at the pin, with
the 5% derates and without uncertainty, on run r11 (``make check-models``).
The model columns give the rising clock tree arcs of the Liberty views of
run r11 at an ideal edge, which carry no derate.

========  ======  =========  ========  ========  ========  ===============
Clock     Corner  Registers  Earliest  Mean      Latest    Model, min/max
========  ======  =========  ========  ========  ========  ===============
clk_core  SS      5,944      157.0     227.3     255.7     165.2 / 243.5
clk_cfg   SS      93         218.1     234.8     251.8     225.4 / 239.9
clk_core  FF      5,944      98.2      137.5     152.8     103.3 / 145.4
clk_cfg   FF      93         130.2     140.0     150.2     134.3 / 143.1
========  ======  =========  ========  ========  ========  ===============

With the BUFx4_ASAP7_75t_R driver of the budgets at the pin, the mean arrival
of clk_core reads 235.9 ps at SS and 141.6 ps at FF (``make check-clocks`` and
the same clock report at FF, on the base layout of run r11, whose clock tree
the recovery keeps). A delay buffer ahead of the root of the register tree
holds the registers back where the macro tree is the slower one, so the macro
lead is close to the 50 ps of the pwr_slice Specification, section 9.2. The
weight and bin macros are clocked 54.1 to 58.8 ps ahead of the mean register
arrival at SS and 21.6 to 32.7 ps ahead at FF (same reports).

A difference between the arrivals at the two clock pins adds to the paths
between the domains. Their worst slack without uncertainty is given in the
following table in ps, from the flat timing of ``make check-models`` on
run r11.

=====================  =========  ========  =========  ========
Crossing               Setup, SS  Hold, SS  Setup, FF  Hold, FF
=====================  =========  ========  =========  ========
clk_core to clk_cfg    289.8      90.9      653.7      41.1
clk_cfg to clk_core    298.8      124.5     649.9      48.6
=====================  =========  ========  =========  ========

Keeping the block's own 8 ps of hold uncertainty, clk_cfg may therefore reach
its pin at most 33.1 ps after clk_core and at most 40.6 ps before it, both set
by hold at FF.

4 Resets
========

Both resets are synchronous and active low. Each is sampled by one clk_cfg
flop at the south edge, and a value that is low at one clk_cfg rising edge is
a reset (pwr_slice Specification, section 3). What each reset does alone is
summarized in the following table from the pwr_slice Interface
Specification, sections 7.1 and 7.2. Edge s is the clk_cfg edge that first
samples the reset low, n the clk_cfg edge from which the port is high again,
and S = n + 1. Times after s and S are in clk_core cycles, those after n in
clk_cfg cycles (section 7.4 of the same document).

+----------------+--------------------------------+---------------------------+---------------------------+
| Reset alone    | State                          | Ports                     | After release             |
+================+================================+===========================+===========================+
| rst_core_n     | Clears the core control, the   | tog_ready, ft_valid and   | Bin banks written to zero |
|                | pipeline valid bits, the frame | dr_valid low from s + 4.  | from S + 4 to S + 131.    |
|                | and window counters, the bank  | AWREADY, WREADY and       | tog_ready high at S + 132.|
|                | tag, the queues, the credits,  | ARREADY low until the     | First AXI handshake at    |
|                | the drain engine and the       | initialization ends. A    | clk_cfg n + 68.           |
|                | registers WINDOW_LEN, COMMIT,  | drain in progress ends    |                           |
|                | STATUS, FRAME_COUNT and        | without dr_last.          |                           |
|                | WINDOW_COUNT. Weight rows,     |                           |                           |
|                | staging register and MAP keep  |                           |                           |
|                | their contents.                |                           |                           |
+----------------+--------------------------------+---------------------------+---------------------------+
| rst_cfg_n      | Resets the AXI slave and the   | BVALID and RVALID low, a  | READY high at clk_cfg     |
|                | cfg side of the register       | response not yet taken is | n + 2, first handshake at |
|                | bridge. The core keeps         | lost. AWREADY, WREADY and | n + 3.                    |
|                | streaming and the registers    | ARREADY low while the     |                           |
|                | keep their values.             | reset is sampled low.     |                           |
+----------------+--------------------------------+---------------------------+---------------------------+

After a core reset the fabric must abandon a frame that the reset interrupted
and resume at a frame boundary. The trace DMA must discard a drain that ends
without dr_last, and totals not yet transferred are lost. After a register
port reset the AXI master must drop its outstanding transaction.

At power-up the block is started as follows:

1. Start both clocks with scan_en low.
2. Hold rst_core_n and rst_cfg_n low together for at least four clk_cfg
   cycles.
3. Release both resets. The register port holds off until the core has
   initialized its bin banks.
4. Write MAP for each group in use, load and commit the weight row of each
   group in use, set WINDOW_LEN, and then start the stream.

Leaving shift mode requires both resets, and MAP and the staging register must
then be written again.

5 Routing reservation on M7
===========================

One third of the M7 tracks over the block is kept free for the top level's
trace buses. M7 runs vertically with a pitch of 0.064 µm, and the free tracks
form four bands of the die's full height, one over each column of weight
macros. The bands are given in the following table in µm, from the LEF
abstract and DEF of run r11 (``make check-abstract``).

====  =======  =======  ======  ======  ===================================
Band  From x   To x     Width   Tracks  Over column (x of its macros)
====  =======  =======  ======  ======  ===================================
1     41.088   63.072   21.984  344     35.424 to 68.674 (macros 0 and 1)
2     104.320  126.304  21.984  344     98.674 to 131.924 (macros 2 and 3)
3     137.536  159.520  21.984  344     131.924 to 165.174 (macros 4 and 5)
4     200.832  222.816  21.984  344     195.174 to 228.424 (macros 6 and 7)
====  =======  =======  ======  ======  ===================================

The bands hold 1,376 of the die's 4,124 M7 tracks (33.4%). Each band ends half
a wire width beyond its outer tracks, so a wire of the top level on the outer
track of a band keeps its spacing to a wire of the block on the next track.
The block has no metal and no via on M7 in the bands, and the LEF abstract
leaves them free of obstruction. Outside the bands M1 to M8 are obstructed
over the whole die.

6 Power
=======

The supply pins are the block's vertical M9 straps, 1.6 µm wide and running
from y = 2.151 to 200.889 µm. The straps of each net stand 10 µm apart, and
the two nets alternate every 5 µm, as given in the following table.

=====  ======  ===========================================
Pin    Straps  Centres (µm)
=====  ======  ===========================================
VDD    25      x = 12.16 + 10 k, k = 0 to 24
VSS    26      x = 7.16 + 10 k, k = 0 to 25
=====  ======  ===========================================

The abstract has no obstruction on M9, so the top level joins its M9 grid to
the straps by continuing them at the same positions or by laying its own
straps over them. The block's M8 mesh lies below, under the M8 obstruction.
Inside the block the straps reach the cells through M8, M7 (outside the
bands), M6, M5 and the M2 and M1 rails.

The drops of the block and of the levels above add, and the limit is 2% of
the supply on each rail in total. The block's share was measured from its M9
pins with ideal supplies there, with 5 mW added to each weight macro and 2 mW
to each bin macro on top of the power of their typical views at the workload's
activity (77.6 mW of macro power in all). The shares are given in the
following table (sign-off check ir of run r11).

====  ======  =========================  =====
Rail  Block   Left for the levels above  Total
====  ======  =========================  =====
VDD   0.75 %  1.25 %                     2 %
VSS   0.74 %  1.26 %                     2 %
====  ======  =========================  =====

The block draws 83.7 mW at TT in the workload of the testbench (sign-off
check power of run r11).

7 Scan
======

The block has full scan in 8 chains, 6,027 scan flops in all. Chain i runs
from scan_in[i] to scan_out[i]. Each chain starts on the clk_cfg flop nearest
its scan_in pin, holds the other clk_cfg flops of its slice next, and changes
to clk_core through one lockup latch (DLLx1). Within the slice, the flops of
one clock net (one clock gate, or the free tree of one clock) follow each
other. Each scan_out pin is driven by scan_en AND the end of its chain,
through a buffer, and stays low in func mode. The chains are given in the
following table. Heads and lengths are those that the stitch step of the base
layout of run r11 reported. Latches and tails were traced through the scan
inputs in the base DEF of the same run, and a latch is placed after the given
number of flops.

=====  =========  ==========  =====  ==========================  =====  ========================================================
Chain  scan_in x  scan_out x  Flops  Head                        Latch  Tail
=====  =========  ==========  =====  ==========================  =====  ========================================================
0      17.484     19.548      753    u_cfg_axi.bridge_addr[1]    3      u_inst_map.gen_entry[156].instance_id[5]
1      48.156     50.220      753    u_cfg_axi.bridge_addr[5]    10     u_inst_map.gen_entry[195].instance_id[1]
2      78.828     80.844      754    u_cfg_axi.s_axi_rdata[0]    1      u_inst_map.gen_entry[231].instance_id[3]
3      109.500    111.516     753    u_cfg_axi.s_axi_rdata[14]   13     u_inst_map.gen_entry[245].instance_id[3]
4      152.412    154.476     753    u_cfg_axi.s_axi_rdata[31]   30     u_weight_store.gen_macro[5].gen_word[3].staging_word[16]
5      183.084    185.148     754    u_cfg_axi.wstrb_q[0]        10     u_weight_store.gen_macro[7].gen_word[1].staging_word[1]
6      213.756    215.772     753    u_cfg_axi.wstrb_q[1]        25     u_weight_store.gen_macro[6].gen_word[6].staging_word[15]
7      244.428    246.444     754    u_cfg_axi.wstrb_q[2]        1      u_inst_bins.clear_address[5]
=====  =========  ==========  =====  ==========================  =====  ========================================================

The names are those of the registers in the routed netlist, where each
carries a suffix of synthesis such as ``$_DFF_P_``, and the latch of chain i
is scan_lockup_i_i. Every scan flop passes its QN to the next, so the chains
invert. In shift mode scan_en is high, the clock gates pass their clocks and
the SRAM chip enables are held low. The top must hold scan_en low in func mode.

8 Hand-off views
================

``make views`` writes the views from the database that VIEW_RESULTS names,
by default the recovered one, into ``build/pwr_slice/views/VARIANT/``, where
VARIANT is ``base`` or ``leak``. ``make views VIEW_RESULTS='$(RESULTS)'``
writes those of the base database. No view is committed. The files and what
made each are given in the following table. The router's files carry its
version in their first line.

+------------------------------+-------------------------------------------------------------------+
| File                         | Made by                                                           |
+==============================+===================================================================+
| pwr_slice.gds                | The flow's final GDS (6_final.gds), the layout with the cell and  |
|                              | macro layouts merged by KLayout, copied. The regfile has no       |
|                              | layout of its own and stands as an empty cell.                    |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice.lef                | write_abstract_lef -bloat_occupied_layers in a router session on  |
|                              | 6_final.odb (``flow/views.tcl``). The M7 bands are opened again   |
|                              | from the block property m7_bands, and the M9 obstruction is left  |
|                              | out. Checked by ``make check-abstract``.                          |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_ss.lib,            | write_timing_model in one router session for each corner, with    |
| pwr_slice_ff.lib             | only that corner's libraries loaded, the flow's SPEF, and the     |
|                              | flow's final constraints without set_driving_cell. The router's   |
|                              | timer takes each gate arc alone, as OpenSTA does. Func mode only. |
|                              | Checked by ``make check-models`` (section 9).                     |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice.v                  | The flow's final netlist (6_final.v), copied. No supply pins;     |
|                              | taps, decaps and fill are left out.                               |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_pg.v               | write_verilog -include_pwr_gnd in a router session on             |
|                              | 6_final.odb, with VDD and VSS ports and every instance, taps,     |
|                              | decaps and fill included. Its first line names the database.      |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_ss.spef,           | The flow's extraction of the routed layout (6_final.spef), copied |
| pwr_slice_ff.spef            | under both names. The kit has one set of extraction rules, so the |
|                              | two files are the same extraction. Sign-off extracts again with   |
|                              | the same single set.                                              |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_func.sdc,          | The committed constraints of each mode, as signed off. They       |
| pwr_slice_shift.sdc          | source the sign-off command's sdc.tcl for at_mean_arrival.        |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_func_6_final.sdc   | The func constraints as the flow wrote them at the end            |
|                              | (6_final.sdc), with each port budget resolved to a register clock |
|                              | pin near the mean arrival. It needs no other file.                |
+------------------------------+-------------------------------------------------------------------+

9 Timing models
===============

The Liberty views model the block in func mode (scan_en held at 0), one corner
each. They hold no clock uncertainty, so the level above applies its own. Their
setup and hold arcs already contain the block's 5% derates and the 10% derate
of the macros. Their clock-to-output and clock tree arcs contain none, and the
level above derates them as cell delays, as it derates its own cells. A
derate of timing checks must not be applied to the block. There is no model of
shift mode, and shift timing across the boundary needs the netlist and SPEF.

``make check-models`` times the block flat with OpenSTA from the DEF and
SPEF, and then each model as one instance in a wrapper with the block's ports.
Both sides take the models' constraints with the 5% derates, without
uncertainty and without driving cells, so that inputs and clocks switch with
an ideal edge and outputs carry the 4 fF of the constraints. Both are measured
alike at every port (``scripts/model_timing.tcl``). The comparison
(``scripts/check_models.py``) takes 430 setup, 430 hold, 620 clock-to-output
and 218 capacitance figures at each corner. A time may differ by at most 5 ps
and a capacitance by at most 5%. The 5 ps lie below the hold slack of the
recovered block at FF (10.2 ps in run r11, sign-off check slack), so a model
of it that passes cannot hide a hold miss of the flat block from the level
above. The base layout of run r11 has 6.9 ps of hold slack at FF, so its own
views, if made, would carry the same assurance. A 5% error of a pin
capacitance changes the delay of a driver at the level above by well under a
picosecond.

The comparison for a few pins of each interface is given in the following
table, in ps at the binding edge, with gap = model − flat. It was made by
``make check-models`` on run r11.

===============  ======================  ========  =======  =====  ========  =======  =====
Pin              Check                   SS model  SS flat  Gap    FF model  FF flat  Gap
===============  ======================  ========  =======  =====  ========  =======  =====
tog_valid        setup                   227.73    227.53   +0.20  98.10     98.05    +0.05
tog_valid        hold                    96.89     96.94    −0.05  64.95     65.00    −0.05
tog_word[127]    setup                   −6.55     −6.46    −0.09  −31.11    −31.11   +0.00
tog_word[127]    hold                    108.77    108.73   +0.04  85.76     85.83    −0.07
tog_ready        clock to output, late   506.20    506.03   +0.17  271.28    271.15   +0.13
tog_ready        clock to output, early  429.47    429.84   −0.38  233.75    233.99   −0.24
ft_ready         setup                   186.09    186.22   −0.13  79.35     79.28    +0.07
ft_ready         hold                    128.26    128.20   +0.06  87.92     87.94    −0.02
ft_valid         clock to output, late   461.44    461.22   +0.22  246.03    245.83   +0.20
ft_valid         clock to output, early  376.78    376.83   −0.05  208.95    208.93   +0.02
ft_total[31]     clock to output, late   416.62    416.45   +0.18  227.14    226.96   +0.17
ft_total[31]     clock to output, early  351.50    351.57   −0.07  195.35    195.35   +0.00
dr_ready         setup                   155.99    156.03   −0.04  70.64     70.60    +0.04
dr_ready         hold                    124.26    124.30   −0.04  86.36     86.39    −0.03
dr_valid         clock to output, late   520.66    520.15   +0.52  270.56    270.24   +0.33
dr_valid         clock to output, early  426.90    427.02   −0.12  231.74    231.74   −0.00
dr_data[63]      clock to output, late   413.08    412.85   +0.24  224.24    224.06   +0.18
dr_data[63]      clock to output, early  347.34    347.40   −0.06  193.03    193.00   +0.03
s_axi_awvalid    setup                   −85.70    −85.64   −0.06  −66.38    −66.36   −0.02
s_axi_awvalid    hold                    156.10    156.03   +0.07  105.77    105.79   −0.02
s_axi_wdata[31]  setup                   −77.18    −77.13   −0.05  −59.85    −59.83   −0.02
s_axi_wdata[31]  hold                    160.91    160.85   +0.06  106.29    106.31   −0.02
s_axi_rdata[0]   clock to output, late   412.05    411.84   +0.21  225.02    224.80   +0.22
s_axi_rdata[0]   clock to output, early  352.46    352.63   −0.16  196.04    196.04   −0.00
s_axi_bvalid     clock to output, late   459.19    458.98   +0.21  242.22    242.00   +0.22
s_axi_bvalid     clock to output, early  385.00    385.13   −0.13  210.42    210.40   +0.02
clk_core         capacitance (fF)        1.92      1.92     +0.00  2.15      2.15     +0.00
clk_cfg          capacitance (fF)        0.87      0.87     +0.00  0.94      0.94     +0.00
===============  ======================  ========  =======  =====  ========  =======  =====

The check passes on run r11 at both corners. The range of the gaps over all
ports is given in the following table for each kind of figure, in ps.

======================  =====  ===============  ===============
Check                   Arcs   SS gaps          FF gaps
======================  =====  ===============  ===============
setup                   430    −0.25 to +0.20   −0.08 to +0.12
hold                    430    −0.13 to +0.18   −0.16 to +0.02
clock to output, late   310    −0.19 to +0.56   +0.07 to +0.39
clock to output, early  310    −0.63 to −0.04   −0.26 to +0.05
capacitance (fF)        218    −0.00 to +0.00   +0.00 to +0.00
======================  =====  ===============  ===============

No arc of either model is optimistic by more than 0.25 ps, and none is
pessimistic by more than 0.63 ps. The router's timer writes the models with
each gate arc timed alone, as OpenSTA times the flat block. With its default,
which times the inputs of a gate that carry one net as switching together, the
models of release 1.0 were up to 14.9 ps at SS and 7.6 ps at FF pessimistic on
west input hold (the AO32x1 gates of tog_word[56] to tog_word[59], whose A2
and A3 inputs share the port net), and the check failed.

OpenROAD's own write_timing_model stands in for neither corner. It leaves the
derates of the constraints out of the setup and hold arcs, and it writes one
clock-to-output arc from the late path, which then serves as the early one
too. On the recovered database its models were optimistic by up to 31.2 ps at
SS and 16.8 ps at FF, so the views keep the router's models.

``make check-models-bad`` edits the SS model with
``tests/cases/shifted_clock_to_output.sed``, which makes the rise of dr_valid
100 ps late, and passes only when the check fails on that arc.

10 Estimates
============

The macros have timing views at the typical corner only. The figures that rest
on them are estimates, derated by 10% in the constraints, and are the
following:

* the setup of dr_ready at FF, and that of its falling edge at SS, whose
  worst paths end at the read enable of a bin macro (``make check-models`` on
  run r11), in the models as in the flat block,
* the clock lead of the weight and bin macros (section 3), and
* the drop shares of section 6 and the power of the workload in the same
  section, which take the macros' power from their typical-only views, with
  5 mW added to each weight macro and 2 mW to each bin macro.
