===========================
pwr_slice Integration Notes
===========================

1 Block
=======

The pwr_slice block is a hardened partition, placed once in each emulation
cluster of the chip. It contains eight fakeram7_256x256 and two
fakeregfile_128x64 macros. Each signal port is registered inside the block at
its edge, and no path crosses the block through logic alone. Signals route on
M1 to M7 inside the block, and M8 and M9 carry its power grid.

The outline is fixed at RTL freeze (pwr_slice Specification, section 7.1) and
is given in the following table, in µm, with the origin at the lower left
corner of the die.

==================  =======================================
Item                Value
==================  =======================================
Die                 263.952 × 203.040 (53,593 µm²)
Core                259.632 × 198.720, 2.16 from each edge
Signal layers       M1 to M7
Grid layers         M8 and M9, supply pins on M9
==================  =======================================

The figures in these notes are those of the recovered database, run r6. The
leakage recovery changes cell masters only and keeps every placement and wire,
so the geometry and connectivity (outline, pins, bands, supply pins and scan
chains) are the same in the base database, run r5, and in the recovered one.

2 Edges, pins and port budgets
==============================

The signal pins stand on three edges, as given in the following table. Every
pin is a rectangle of 0.024 × 0.084 µm that touches the die edge. Spans are
those of the pin centres, in µm.

=====  =====  ====  ======  =======  ==========================  ===================
Edge   Layer  Pins  Inputs  Outputs  Ports                       Span
=====  =====  ====  ======  =======  ==========================  ===================
West   M4     139   138     1        tog_valid, tog_ready,       y 20.172 to 118.188
                                     tog_word, tog_group,
                                     tog_last
East   M4     117   2       115      ft_valid, ft_ready,         y 71.436 to 97.164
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
from the flat timing of ``make check-models`` on run r6, without clock
uncertainty.

===============  ========  ======  ======  =====  ==============================
Interface        Clock     Corner  Setup   Hold   Clock to output, early to late
===============  ========  ======  ======  =====  ==============================
West, tog        clk_core  SS      266.8   177.9  428.5 to 503.2
West, tog        clk_core  FF      116.4   108.6  229.4 to 267.4
East, ft and dr  clk_core  SS      201.5   117.1  316.9 to 471.8
East, ft and dr  clk_core  FF      89.4    83.8   182.6 to 250.8
South, s_axi     clk_cfg   SS      −21.9   179.3  351.2 to 563.4
South, s_axi     clk_cfg   FF      −38.0   115.4  194.7 to 290.0
South, resets    clk_cfg   SS      −73.6   158.7  none
South, resets    clk_cfg   FF      −62.2   108.1  none
South, scan_in   clk_cfg   SS      −61.0   157.6  none
South, scan_in   clk_cfg   FF      −59.9   109.8  none
===============  ========  ======  ======  =====  ==============================

The hold times are long because the port registers see their clock about
214 ps after the pin at SS (section 3). Data launched at the level above by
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

The insertion delays from the clock pins to the registers are given in the
following table in ps. They are timed flat from an ideal edge at the pin, with
the 5% derates and without uncertainty, on run r6 (``make check-models``).
The model columns give the clock tree arcs of the Liberty views of run r6,
which carry no derate.

========  ======  =========  ========  ========  ========  ===============
Clock     Corner  Registers  Earliest  Mean      Latest    Model, min/max
========  ======  =========  ========  ========  ========  ===============
clk_core  SS      5,944      157.5     214.2     244.9     165.8 / 233.2
clk_cfg   SS      93         220.3     238.1     256.2     227.2 / 244.0
clk_core  FF      5,944      101.3     133.2     153.0     106.7 / 145.8
clk_cfg   FF      93         131.5     142.3     154.5     135.1 / 147.2
========  ======  =========  ========  ========  ========  ===============

With the BUFx4_ASAP7_75t_R driver of the budgets at the pin, the mean arrival
of clk_core reads 226.9 ps at SS (``make check-clocks`` on run r6). The
weight and bin macros are clocked 41.4 to 46.3 ps ahead of the mean register
arrival at SS (same report).

A difference between the arrivals at the two clock pins adds to the paths
between the domains. Their worst slack without uncertainty is given in the
following table in ps, from the flat timing of ``make check-models`` on
run r6.

=====================  =========  ========  =========  ========
Crossing               Setup, SS  Hold, SS  Setup, FF  Hold, FF
=====================  =========  ========  =========  ========
clk_core to clk_cfg    287.5      83.8      643.8      37.7
clk_cfg to clk_core    253.3      150.5     639.7      60.9
=====================  =========  ========  =========  ========

Keeping the block's own 8 ps of hold uncertainty, clk_cfg may therefore reach
its pin at most 29.7 ps after clk_core and at most 52.9 ps before it, both set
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
abstract and DEF of the base database (``make check-abstract``).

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
pins with ideal supplies there, with each weight macro at 5 mW and each bin
macro at 2 mW. The shares are given in the following table (sign-off check
ir of run r6).

====  ======  =========================  =====
Rail  Block   Left for the levels above  Total
====  ======  =========================  =====
VDD   0.75 %  1.25 %                     2 %
VSS   0.74 %  1.26 %                     2 %
====  ======  =========================  =====

7 Scan
======

The block has full scan in 8 chains, 6,027 scan flops in all. Chain i runs
from scan_in[i] to scan_out[i]. Each chain starts on a clk_cfg flop beside its
scan_in pin, holds the other clk_cfg flops of its slice next, and changes to
clk_core through one lockup latch (DLLx1). Each scan_out pin is driven by
scan_en AND the end of its chain, through a buffer, and stays low in func
mode. The chains are given in the following table. Heads and lengths are
those that the stitch step of the base layout reported. Latches and tails were
traced through the scan inputs in the base DEF, and a latch is placed after
the given number of flops.

=====  =========  ==========  =====  =====================================  =====  ======================================
Chain  scan_in x  scan_out x  Flops  Head                                   Latch  Tail
=====  =========  ==========  =====  =====================================  =====  ======================================
0      17.484     19.548      753    u_cfg_axi.arvalid_q                    1      u_inst_map.gen_entry[86].instance_id[3]
1      48.156     50.220      753    u_cfg_axi.bridge_addr[7]               12     u_inst_map.gen_entry[44].instance_id[5]
2      78.828     80.844      754    u_cfg_axi.s_axi_rdata[0]               2      u_inst_map.gen_entry[36].instance_id[6]
3      109.500    111.516     753    u_cfg_axi.response_error               6      u_cfg_regs.bridge_rdata[6]
4      152.412    154.476     753    u_cfg_axi.s_axi_rdata[29]              37     u_cfg_regs.bridge_rdata[11]
5      183.084    185.148     754    u_cfg_axi.bridge_wdata[4]              8      u_cfg_regs.access_wdata[0]
6      213.756    215.772     753    u_cfg_axi.bridge_wdata[17]             26     u_inst_map.inst_e3[4]
7      244.428    246.444     754    u_cfg_axi.wstrb_q[1]                   1      u_inst_bins.clear_address[2]
=====  =========  ==========  =====  =====================================  =====  ======================================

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
|                              | flow's final constraints without set_driving_cell. Func mode      |
|                              | only. Checked by ``make check-models`` (section 9).               |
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
and a capacitance by at most 5%. The 5 ps lie below the block's own hold slack
at FF (7.0 ps in run r5 and 13.0 ps in run r6, sign-off check slack), so a
model that passes cannot hide a hold miss of the flat block from the level
above. A 5% error of a pin capacitance changes the delay of a driver at the
level above by well under a picosecond.

The comparison for a few pins of each interface is given in the following
table, in ps at the binding edge, with gap = model − flat. It was made by
``make check-models`` on run r6.

===============  ======================  ========  =======  =====  ========  =======  =====
Pin              Check                   SS model  SS flat  Gap    FF model  FF flat  Gap
===============  ======================  ========  =======  =====  ========  =======  =====
tog_valid        setup                   271.63    266.07   +5.56  118.91    116.37   +2.54
tog_valid        hold                    142.59    136.33   +6.26  88.81     86.02    +2.79
tog_word[127]    setup                   56.40     56.36    +0.04  −6.44     −6.39    −0.05
tog_word[127]    hold                    54.02     53.69    +0.33  66.68     66.44    +0.24
tog_ready        clock to output, late   503.48    503.24   +0.24  267.44    267.42   +0.03
tog_ready        clock to output, early  428.18    428.46   −0.28  229.40    229.45   −0.05
ft_ready         setup                   202.08    201.47   +0.61  83.13     82.89    +0.24
ft_ready         hold                    121.36    117.13   +4.23  85.64     83.81    +1.83
ft_valid         clock to output, late   444.69    444.47   +0.22  243.85    243.71   +0.15
ft_valid         clock to output, early  363.90    363.97   −0.07  204.37    204.31   +0.07
ft_total[31]     clock to output, late   380.03    379.80   +0.23  214.47    214.34   +0.13
ft_total[31]     clock to output, early  319.05    319.13   −0.07  184.24    184.21   +0.02
dr_ready         setup                   184.86    183.85   +1.01  89.41     89.42    −0.01
dr_ready         hold                    112.87    112.93   −0.06  79.99     79.94    +0.05
dr_valid         clock to output, late   464.90    464.53   +0.37  247.70    247.64   +0.06
dr_valid         clock to output, early  393.66    393.83   −0.17  212.36    212.41   −0.05
dr_data[63]      clock to output, late   386.26    386.03   +0.24  216.63    216.46   +0.17
dr_data[63]      clock to output, early  323.12    323.20   −0.08  186.00    185.95   +0.05
s_axi_awvalid    setup                   −89.08    −89.13   +0.05  −67.34    −67.33   −0.01
s_axi_awvalid    hold                    160.39    160.39   +0.00  108.41    108.38   +0.03
s_axi_wdata[31]  setup                   −102.01   −102.03  +0.02  −71.40    −71.41   +0.01
s_axi_wdata[31]  hold                    179.75    179.31   +0.44  115.49    115.39   +0.10
s_axi_rdata[0]   clock to output, late   417.31    417.11   +0.20  226.05    225.80   +0.25
s_axi_rdata[0]   clock to output, early  357.20    357.43   −0.23  197.31    197.30   +0.00
s_axi_bvalid     clock to output, late   483.31    483.18   +0.13  253.56    253.31   +0.25
s_axi_bvalid     clock to output, early  404.10    404.31   −0.21  220.66    220.66   −0.01
clk_core         capacitance (fF)        3.59      3.59     +0.00  4.20      4.20     +0.00
clk_cfg          capacitance (fF)        0.88      0.88     +0.00  0.96      0.96     +0.00
===============  ======================  ========  =======  =====  ========  =======  =====

Over all ports the clock-to-output gaps lie within 0.66 ps and the
capacitances agree to 0.01 fF. The check fails on run r6, on the arcs given in
the following table, and this stays a listed miss. Every one of them is
pessimistic. The router's timer, which writes the models, gives some AND-OR
gates a lower delay than OpenSTA does, most of all a gate whose inputs switch
together. On the fall path of tog_word[56] the AO32x1 gate
u_tog_ingress._0812_, whose A2 and A3 inputs share one net, takes 24.3 ps in
the router against 38.6 ps in OpenSTA, which makes the data arrive 15.0 ps
earlier at the ingress flop. On the fall path of ft_ready the gates
u_frame_total._5320_ (AO221x1) and u_frame_total._5323_ (AO33x2) take 12.3 ps
less in the router than in OpenSTA. These delays were read from path reports
of both timers on run r6 at SS.

=============  ===============  =======  =======
Pin            Arc              SS gap   FF gap
=============  ===============  =======  =======
tog_word[56]   hold, fall       +14.91   +7.58
tog_word[57]   hold, fall       +14.79   +7.52
tog_word[58]   hold, fall       +14.73   +7.48
tog_word[59]   hold, fall       +14.51   +7.40
ft_ready       hold, fall       +8.92    below 5
tog_valid      hold, fall       +6.26    below 5
tog_valid      hold, rise       +5.85    below 5
tog_valid      setup, fall      +5.56    below 5
tog_last       setup, fall      +5.51    below 5
tog_word[56]   setup, rise      +5.28    below 5
=============  ===============  =======  =======

At the level above these arcs ask the emulation fabric, and on ft_ready the
trace DMA, for up to 14.9 ps at SS and 7.6 ps at FF more than the flat block
needs. No arc of either model is optimistic by more than 0.3 ps.

OpenROAD's own write_timing_model was also tried on run r6 at SS. Against the
same flat timing its model was optimistic on every setup, hold and
clock-to-output arc, by up to 30.9 ps, so the views keep the router's models.

``make check-models-bad`` edits the SS model with
``tests/cases/shifted_clock_to_output.sed``, which makes the rise of dr_valid
100 ps late, and passes only when the check fails on that arc.

10 Estimates
============

The macros have timing views at the typical corner only. The figures that rest
on them are estimates, derated by 10% in the constraints, and are the
following:

* the setup of dr_ready at FF, whose worst path ends at the read enable of a
  bin macro (``make check-models`` on run r6), in the models as in the flat
  block,
* the clock lead of the weight and bin macros (section 3), and
* the drop shares of section 6, for which each weight macro counts as 5 mW and
  each bin macro as 2 mW.
