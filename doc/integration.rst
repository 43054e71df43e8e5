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

The block is delivered in two speed grades, built from one RTL in one outline.
The 1.0 GHz grade is the product. The 1.25 GHz grade differs from it only in
its clock periods, its layout and its Vt mix. Each grade has a routed level
and a leakage recovery level, which is an ECO on the routed database, and each
builds in a folder of its own, as given in the following table. ``make X``
builds or checks target X of the 1.0 GHz grade, and ``make X-fast`` (or
``make X GRADE=fast``) that of the 1.25 GHz grade.

========  ========  ========  ==============  ===================  ====================
Grade     clk_core  clk_cfg   Routed level    Recovered level      Build folder
========  ========  ========  ==============  ===================  ====================
1.0 GHz   1,000 ps  2,000 ps  pwr_slice       pwr_slice_leak       build/pwr_slice
1.25 GHz  800 ps    1,600 ps  pwr_slice_fast  pwr_slice_fast_leak  build/pwr_slice_fast
========  ========  ========  ==============  ===================  ====================

The recovered database of each grade is the one handed over, in
``flow/results/asap7/pwr_slice/leak/`` under its build folder. The routed
database of the 1.0 GHz grade is the one that the layout flow writes, in
``flow/results/asap7/pwr_slice/base/``. The routed database of the 1.25 GHz
grade is the one after its hold repair ECO (``flow/hold_eco.tcl``, flow variant
``eco``), in ``flow/results/asap7/pwr_slice/eco/``. The ECO repairs hold on
the routed layout from its extraction, places only the buffers that it adds,
keeps every other cell in its place and routes again only the nets whose wires
it removed. In run r22 the routed layout of the grade came to the ECO with a
worst hold slack of −2.4 ps and a worst setup slack of 19.1 ps, and the ECO
added 69 hold buffers and resized 100 cells (its log, ``6_0_hold_eco.log``).
The leakage recovery of that grade starts from this database.

The layout of the 1.25 GHz grade also keeps the nets between its input ports
and their input buffers from every repair after the resizing of the placement
stage (``flow/scan_enable.tcl``, KEEP_PORT_NETS), so that every input port
keeps a buffer of its own. In run r22 these were the 216 nets of every input
except clk_core and clk_cfg. The 1.0 GHz grade leaves these nets to the
repairs (KEEP_PORT_NETS = 0).

The figures in these notes are those of the recovered databases of run r22
(RTL commit 65ce24c, flow commit f76f20b), one for each grade, unless the text
names another level or run. The leakage recovery changes cell masters only
and keeps every placement and wire, so the geometry and connectivity of each
grade (outline, pins, bands, supply pins, clock tree and scan chains) are the
same in its routed database of run r22 and in its recovered one.

Both grades are laid out by the same floorplan, pin, power grid, M7 band and
scan scripts. The outline, the macro placement, every signal and supply pin,
the M7 bands and the LEF abstract are therefore the same in both grades, and
these notes give them once. The scan chains differ between the grades, because
each grade stitches them by the locations of its own first placement
(section 7).

The outline is fixed at RTL freeze (pwr_slice Specification, section 7.1) and
is given in the following table, in µm, with the origin at the lower left
corner of the die. It holds for both grades.

==================  =======================================
Item                Value
==================  =======================================
Die                 263.952 × 203.040 (53,593 µm²)
Core                259.632 × 198.720, 2.16 from each edge
Signal layers       M2 to M7, M1 for pin access only
Grid layers         M8 and M9, supply pins on M9
==================  =======================================

1.1 Release 1.3: revision 2 and spare cells
-------------------------------------------

From release 1.3 the handed-over database of each grade is that of its ECO
level, pwr_slice_eco1 (1.0 GHz) and pwr_slice_fast_eco1 (1.25 GHz), in
``flow/results/asap7/pwr_slice/eco1/`` under the grade's build folder, with
the hand-off views of ``make views`` in ``views/eco1/``. It holds revision 2
of the slice (pwr_slice Specification, section 12), made from spare cells as
a metal-only change of the recovered database (section 13). The levels of
each grade are given in the following table.

========  ==============  ===================  ===================  ====================
Grade     Routed level    Recovered level      Handed over          Build folder
========  ==============  ===================  ===================  ====================
1.0 GHz   pwr_slice       pwr_slice_leak       pwr_slice_eco1       build/pwr_slice
1.25 GHz  pwr_slice_fast  pwr_slice_fast_leak  pwr_slice_fast_eco1  build/pwr_slice_fast
========  ==============  ===================  ===================  ====================

Ports, pins, outline, M7 bands, supply pins and the clock and reset scheme
are those of release 1.2. Software sees revision 2 in the registers given in
the following table (pwr_slice Interface Specification, sections 4 and 6.14).

===============  ===============  =============================================
Register         Revision 1       Revision 2
===============  ===============  =============================================
ID               0x5057_0180      0x5057_0280 at LANES = 128 (ID[15:8] = 0x02)
STATUS[7]        0                LONG_FRAME, sticky, set by the 257th and
                                  every later word of a frame
CONTROL[1]       ignored          LONG_FRAME_CLEAR, write 1 to clear
===============  ===============  =============================================

Both grades carry 38 spare islands and 5 spare clock gates, 514 cells in
all, placed fixed and named spare_GROUP_NN_ROLE (specification, section
13.1). A later metal-only change takes them the way ECO-1 does:

1. A new register takes a spare flop, which stores the complement of the
   register and gives the register itself on QN, and the AOI22 of the same
   island as its hold multiplexer. The flop is on a scan chain already. A
   copy of an existing register takes that register's D and uses QN as it
   is, because the sign-off equivalence check pairs a copy only in the
   register's own polarity.
2. The gate of the flop's group is enabled by moving its ENA from the
   group's hold flop to the group's tie-high net. No clock net and no scan
   connection changes.
3. A released net is read through a spare inverter or buffer beside its
   driver, and an existing register's D takes a new term through a spare
   gate beside the flop.
4. Only the nets whose pins change are routed again (incremental global
   routing and detailed routing), hold is mended with spare buffers or
   routing, and the equivalence job is given the map of the used spare flops
   (the map option of the equivalence job, tools/README.rst).

The spare flops close the scan chains, the spares of one group in each
chain's tail (south on chains 1 and 2, west on 3 and 4, grid on 5, merge on
6 and east on 7), so that a used flop follows a function flop or a spare of
its own group, whose gate the change opens. A spare whose gate stays closed
then feeds no register of the synthesized netlist, which the sign-off
equivalence check needs (specification, section 13.2). Opening the grid,
east or merge gate clocks that group's unused spares too, and the drop of
such a change is to be measured on its own level.

The spares left after ECO-1 are given in section 11 with the figures of the
release. The west and south groups stand beside tog_ingress and the register
access path of cfg_regs, where ECO-1 could be built a second time.

2 Edges, pins and port budgets
==============================

The signal pins stand on three edges, in the same numbers and on the same
layers in both grades, as given in the following table. Every pin is a
rectangle of 0.024 × 0.084 µm that touches the die edge.

=====  =====  ====  ======  =======  ===================================================
Edge   Layer  Pins  Inputs  Outputs  Ports
=====  =====  ====  ======  =======  ===================================================
West   M4     139   138     1        tog_valid, tog_ready, tog_word, tog_group, tog_last
East   M4     117   2       115      ft_valid, ft_ready, ft_total, ft_frame, dr_valid,
                                     dr_ready, dr_data, dr_last
South  M5     127   78      49       s_axi ports, clocks, resets, scan
=====  =====  ====  ======  =======  ===================================================

The pin script places every signal pin at a fixed position, the same in both
grades. The south edge is cut into eight segments, one for each scan chain,
and the clock, reset and scan enable pins stand at its middle. The west and
east pins stand in a fixed order, each edge over the span that the pin placer
chose in release 1.1. On the west edge the pins run from south to north in the
order tog_word[0] to tog_word[63], tog_group[0] to tog_group[7], tog_valid,
tog_ready, tog_last and tog_word[64] to tog_word[127], so that tog_valid, which
loads every ingress flop, stands in the middle. On the east edge the pins stand
above the two bin macros in the south-east corner, with the drain stream
nearest to them. From south to north they run dr_data[0] to dr_data[31],
dr_valid, dr_ready, dr_last, dr_data[32] to dr_data[63], ft_total[0] to
ft_total[23], ft_valid, ft_ready, ft_total[24] to ft_total[31] and ft_frame[0]
to ft_frame[15]. The centres are 0.672 or 0.720 µm apart on the west edge and
0.192 or 0.240 µm apart on the east edge.

The pin sections of the four DEFs of run r22 (the routed and recovered
databases of both grades) are identical, and the LEF abstracts of the two
grades are identical, so a slot on the chip takes either grade with the same
connections. The spans of the pin centres are given in the following table in
µm, from the recovered DEFs of run r22.

=====  ====  ============================
Edge   Pins  Pin centres
=====  ====  ============================
West   139   x 0.042, y 19.644 to 117.756
East   117   x 263.910, y 71.436 to 93.852
South  127   y 0.042, x 3.180 to 260.748
=====  ====  ============================

The positions of the pins at the middle of the south edge are given in the
following table (pin centres, y = 0.042 µm). They hold for both grades.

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
alike. The budgets are the same in ps for both grades, because the emulation
fabric, the trace DMA and the logic behind the register port do not get
faster with the block. The time left inside the block is the period of the
edge's clock less the budget and the 30 ps of setup uncertainty. Every input
is driven by BUFx4_ASAP7_75t_R and every output loaded with 4 fF.

+--------+------------------------+-----------+------------+------------------+------------------+-------------+
| Edge   | Interface              | Clock     | func, in   | Left inside,     | Left inside,     | shift, in   |
|        |                        |           | and out    | 1.0 GHz grade    | 1.25 GHz grade   | and out     |
+========+========================+===========+============+==================+==================+=============+
| West   | Toggle ingress         | clk_core  | 400 ps     | 570 ps           | 370 ps           | 4.0 ns      |
+--------+------------------------+-----------+------------+------------------+------------------+-------------+
| East   | Frame total and drain  | clk_core  | 500 ps     | 470 ps           | 270 ps           | 4.0 ns      |
|        | streams                |           |            |                  |                  |             |
+--------+------------------------+-----------+------------+------------------+------------------+-------------+
| South  | Register port, resets, | clk_cfg   | 900 ps     | 1,070 ps         | 670 ps           | 4.0 ns      |
|        | scan                   |           |            |                  |                  |             |
+--------+------------------------+-----------+------------+------------------+------------------+-------------+

In shift mode both clocks run at 100 MHz in either grade, and scan_en is held
high. The emulation fabric next to the west edge drives the ingress and
samples tog_ready. The trace DMA across the cluster reads the east streams and
drives their ready inputs.

The AXI inputs and both resets are captured by clk_cfg flops beside their
pins, except BREADY and RREADY. These two pass through a small gate straight
into the BVALID and RVALID flops (pwr_slice Interface Specification, section
5), so their 900 ps input budget ends at those clk_cfg flops rather than at a
capture flop.

The worst arcs at the pins of each interface, counted from the clock edge at
the block's clock pin, are given in the following table in ps for each grade.
Setup and hold are the times that the data must stand before and after that
edge, and a negative setup allows the data to arrive after the edge. They come
from the flat timing of the recovered databases of run r22 (``make
check-models`` and ``make check-models-fast``), without clock uncertainty.

===============  ========  ======  ======  =====  ==============  ======  =====  ==============
Interface        Clock     Corner  1.0 GHz grade                  1.25 GHz grade
---------------  --------  ------  -----------------------------  -----------------------------
\                                  Setup   Hold   Clock to        Setup   Hold   Clock to
                                                  output                         output
===============  ========  ======  ======  =====  ==============  ======  =====  ==============
West, tog        clk_core  SS      212.7   163.7  464.4 to 544.6  105.3   145.0  415.5 to 502.4
West, tog        clk_core  FF      83.6    108.1  247.2 to 287.0  56.6    98.6   233.2 to 271.7
East, ft and dr  clk_core  SS      140.7   146.8  342.2 to 566.2  25.7    136.5  327.1 to 432.9
East, ft and dr  clk_core  FF      61.3    97.4   191.4 to 294.4  24.4    106.0  184.0 to 231.3
South, s_axi     clk_cfg   SS      −1.2    200.7  356.1 to 532.7  −7.1    165.7  340.9 to 489.7
South, s_axi     clk_cfg   FF      −20.4   120.1  194.2 to 284.1  −28.1   107.5  186.2 to 265.7
South, resets    clk_cfg   SS      −94.7   177.1  none            −70.5   144.1  none
South, resets    clk_cfg   FF      −67.1   116.4  none            −57.5   97.6   none
South, scan_in   clk_cfg   SS      −57.0   160.7  none            −57.5   145.9  none
South, scan_in   clk_cfg   FF      −54.1   108.3  none            −54.4   101.0  none
===============  ========  ======  ======  =====  ==============  ======  =====  ==============

The clock-to-output times run from the earliest to the latest output of the
interface. The hold times are long because the port registers see their clock
well after the pin, on the mean about 230 ps (clk_core) and 241 ps (clk_cfg)
at SS in the 1.0 GHz grade and 211 ps and 228 ps in the 1.25 GHz grade
(section 3). Data launched at the level above by registers clocked at the
block's mean arrival meets them, and that is what the budgets assume.

3 Clocks
========

The clocks of each grade are given in the following table. In both grades
clk_core and clk_cfg come from one source, and the block assumes that clk_cfg
rises with every second rising edge of clk_core and that both edges reach
their pins at the same time. The constraints create both clocks at their pins
with their first rising edge at 0, and paths between the domains are timed at
one clk_core period. The uncertainty is 30 ps for setup and 8 ps for hold in
both grades. The block has no asynchronous clock or input.

========  ===================  ===================  ======================
Grade     clk_core             clk_cfg              Crossings timed at
========  ===================  ===================  ======================
1.0 GHz   1.0 GHz, 1,000 ps    500 MHz, 2,000 ps    1,000 ps
1.25 GHz  1.25 GHz, 800 ps     625 MHz, 1,600 ps    800 ps
========  ===================  ===================  ======================

The constraints read the clk_core period from CORE_PERIOD_PS (1000 or 800),
which each grade's build and sign-off configuration set, and derive clk_cfg
from it. The constraints of both modes carry one timing exception, in both
grades. Hold is not timed at the 2,048 write data pins (wd_in) of the eight
weight macros, while setup stays timed there. A staging word never loads at
an edge where the macros write, which the RTL asserts, and in shift mode the
chip enables are held low (pwr_slice Specification, section 5.2.1). The
reason holds at any clock period, so the exception stands at 1,000 ps and at
800 ps alike. The level above must keep this exception when it times the
block flat. These paths lie wholly inside the block, so the Liberty views hold
no arc to those pins and need no exception.

The insertion delays from the clock pins to the registers are given in the
following table in ps for each grade. They are timed flat on the recovered
databases of run r22 from an ideal edge at the pin, with the 5% derates and
without uncertainty (``make check-models`` and ``make check-models-fast``).
The model column gives the rising clock tree arcs of the Liberty views of the
same databases at an ideal edge, which carry no derate.

========  ======  ========  =========  ========  =====  ======  ===============
Clock     Corner  Grade     Registers  Earliest  Mean   Latest  Model, min/max
========  ======  ========  =========  ========  =====  ======  ===============
clk_core  SS      1.0 GHz   5,944      157.1     230.1  255.7   165.4 / 243.6
clk_core  SS      1.25 GHz  5,944      156.3     210.9  248.6   164.6 / 236.7
clk_core  FF      1.0 GHz   5,944      99.6      139.1  156.2   104.9 / 148.8
clk_core  FF      1.25 GHz  5,944      99.5      129.9  153.6   104.7 / 146.3
clk_cfg   SS      1.0 GHz   93         222.6     240.5  257.6   234.0 / 245.3
clk_cfg   SS      1.25 GHz  93         211.0     227.9  245.2   220.9 / 233.5
clk_cfg   FF      1.0 GHz   93         131.1     141.5  151.8   136.7 / 144.6
clk_cfg   FF      1.25 GHz  93         124.5     134.2  144.3   129.2 / 137.4
========  ======  ========  =========  ========  =====  ======  ===============

A delay buffer ahead of the root of the register tree holds the registers back
where the macro tree is the slower one, so that the weight and bin macros are
clocked ahead of the mean register arrival (pwr_slice Specification, sections
9.2 and 9.5.8). The mean clk_core arrival and the lead of the macro clock pins
on it are given in the following table in ps, with the BUFx4_ASAP7_75t_R
driver of the budgets at the pin. They come from ``make check-clocks`` and
``make check-clocks-fast`` with CHECK_DEF and CHECK_SPEF set to the recovered
DEF and SPEF of each grade (build/pwr_slice_leak/pwr_slice.def and
build/pwr_slice_fast_leak/pwr_slice.def, each with the 6_final.spef of its
leak results). The clock report times the slow corner unless CORNER names
another, and the FF rows were made with CORNER=FF.

========  ======  =======================  ===============================
Grade     Corner  Mean clk_core arrival    Macro clock pins ahead, 12 pins
========  ======  =======================  ===============================
1.0 GHz   SS      238.4                    57.6 to 62.0
1.0 GHz   FF      143.0                    24.3 to 32.9
1.25 GHz  SS      223.7                    39.1 to 44.3
1.25 GHz  FF      135.7                    14.8 to 23.5
========  ======  =======================  ===============================

The project holds the lead to a window of 30 to 70 ps, which ``make
check-clocks`` and ``make check-clocks-fast`` judge at SS. Both pass in run
r22, with every one of the 12 macro clock pins inside the window. The check
does not judge FF, and there the lead falls under the window. In the 1.0 GHz
grade 9 of the 12 pins lie 0.5 to 5.7 ps under its lower end, and only the
clock pins of weight macros 3, 4 and 6 stay inside it. In the 1.25 GHz grade
all 12 pins lie under it, by 6.5 to 15.2 ps. The clock report run with
CORNER=FF marks those pins FAIL. The lead then covers less of the 50 ps hold
time at the macro inputs. Sign-off times that hold on the flat block. In run
r22 pwr_slice_leak meets hold at FF with a worst slack of 9.0 ps and
pwr_slice_fast_leak with 8.1 ps (sign-off check slack, section 9).

A difference between the arrivals at the two clock pins adds to the paths
between the domains. Their worst slack without uncertainty is given in the
following table in ps for each grade, from the flat timing of ``make
check-models`` and ``make check-models-fast`` on the recovered databases of
run r22.

========  ===================  =========  ========  =========  ========
Grade     Crossing             Setup, SS  Hold, SS  Setup, FF  Hold, FF
========  ===================  =========  ========  =========  ========
1.0 GHz   clk_core to clk_cfg  286.5      103.0     660.0      50.8
1.0 GHz   clk_cfg to clk_core  197.2      103.8     613.2      40.0
1.25 GHz  clk_core to clk_cfg  212.6      86.4      508.2      43.7
1.25 GHz  clk_cfg to clk_core  176.1      141.3     484.4      55.1
========  ===================  =========  ========  =========  ========

A late clk_cfg takes from the hold of paths into clk_cfg and from the setup of
paths out of it, and an early clk_cfg does the reverse. Keeping the block's
own 8 ps of hold and 30 ps of setup uncertainty, the tolerance of the clk_cfg
pin against the clk_core pin follows for each grade, as given in the following
table. Every limit is set by hold at FF. A slot on the chip that must take
either grade holds clk_cfg within 35.7 ps after clk_core, the limit of the
1.25 GHz grade, and 32.0 ps before it, the limit of the 1.0 GHz grade.

========  ================================  =================================
Grade     clk_cfg at most after clk_core    clk_cfg at most before clk_core
========  ================================  =================================
1.0 GHz   42.8 ps                           32.0 ps
1.25 GHz  35.7 ps                           47.1 ps
========  ================================  =================================

4 Resets
========

Both resets are synchronous and active low. Each is sampled by one clk_cfg
flop at the south edge, and a value that is low at one clk_cfg rising edge is
a reset (pwr_slice Specification, section 3). What each reset does alone is
summarized in the following table from the pwr_slice Interface
Specification, sections 7.1 and 7.2. It is the behaviour of the RTL, so it
holds for both grades, in cycles of each grade's own clocks. Edge s is the
clk_cfg edge that first samples the reset low, n the clk_cfg edge from which
the port is high again, and S = n + 1. Times after s and S are in clk_core
cycles, those after n in clk_cfg cycles (section 7.4 of the same document).

+----------------+--------------------------------+---------------------------+---------------------------+
| Reset alone    | State                          | Ports                     | After release             |
+================+================================+===========================+===========================+
| rst_core_n     | Clears the core control, the   | tog_ready low from s + 3, | Bin banks written to zero |
|                | pipeline valid bits, the frame | ft_valid and dr_valid     | from S + 4 to S + 131.    |
|                | and window counters, the bank  | from s + 4. AWREADY,      | tog_ready high at S + 132.|
|                | tag, the queues, the credits,  | WREADY and ARREADY low    | First AXI handshake at    |
|                | the drain engine and the       | until the initialization  | clk_cfg n + 68.           |
|                | registers WINDOW_LEN, COMMIT,  | ends. A drain in progress |                           |
|                | STATUS, FRAME_COUNT and        | ends without dr_last.     |                           |
|                | WINDOW_COUNT. Weight rows,     |                           |                           |
|                | staging register and MAP keep  |                           |                           |
|                | their contents.                |                           |                           |
+----------------+--------------------------------+---------------------------+---------------------------+
| rst_cfg_n      | Resets the AXI slave and the   | BVALID, RVALID, AWREADY,  | READY high at clk_cfg     |
|                | cfg side of the register       | WREADY and ARREADY low    | n + 2, first handshake at |
|                | bridge. The core keeps         | from s, while the reset   | n + 3, when the core has  |
|                | streaming and the registers    | is sampled low. A         | no access to finish.      |
|                | keep their values.             | response not yet taken is |                           |
|                |                                | lost.                     |                           |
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

The trace DMA that takes the drain stream must be reset with rst_core_n. The
stream does not mark a drain that a core reset cut, which looks like a drain
paused by idle cycles, so a receiver that follows only the stream would count
the next drain on from the cut one and lose that drain too.

Leaving shift mode requires both resets. The weight rows are undefined after
any use of shift mode, since a row can be written from the shifted-in state
before the resets act, so MAP, the staging register and every weight row must
then be loaded again.

5 Routing reservation on M7
===========================

One third of the M7 tracks over the block is kept free for the top level's
trace buses. M7 runs vertically with a pitch of 0.064 µm, and the free tracks
form four bands of the die's full height, one over each column of weight
macros. The band script and the macro placement are shared, so the bands are
the same in both grades. They are given in the following table in µm, from
the LEF abstracts of the recovered databases of run r22, which are identical
in the two grades.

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
The recovered DEFs of run r22 of both grades have no M7 metal in the bands,
neither wire nor via, and the LEF abstracts leave them free of obstruction.
Outside the bands M1 to M8 are obstructed over the whole die. ``make
check-abstract`` and ``make check-abstract-fast`` check the abstract of each
grade against its recovered DEF (pins, obstructions, bands, tracks and supply
pins), and both pass on run r22.

6 Power
=======

The supply pins are the block's vertical M9 straps, 1.6 µm wide and running
from y = 2.151 to 200.889 µm. The power grid script is shared, and the straps
are the same in both grades. The straps of each net stand 10 µm apart, and the
two nets alternate every 5 µm, as given in the following table.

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

The drops of the block and of the chip's grid above it add, and the limit is
2% of the supply on each rail in total. When the chip runs the 1.25 GHz grade,
its grid carries 1.25 times the current, as the block does. The 2% is
therefore split once, at the current of the 1.25 GHz grade, into 1.06% for the
chip's grid and 0.94% for the block. At the current of the 1.0 GHz grade the
chip's grid drops 1.06% / 1.25 = 0.85%, which leaves the block 1.15%. This
split holds for both grades and replaces the 1.25% and 1.26% that release 1.1
left to the chip's grid. The shares and the block's measured drop on each rail
are given in the following table.

========  ===========  =============  ==========  ==========
Grade     Chip's grid  Block's share  Block, VDD  Block, VSS
========  ===========  =============  ==========  ==========
1.0 GHz   0.85 %       1.15 %         0.752 %     0.738 %
1.25 GHz  1.06 %       0.94 %         0.937 %     0.920 %
========  ===========  =============  ==========  ==========

The block's drops are those of the sign-off check ir of pwr_slice_leak and
pwr_slice_fast_leak in run r22. Each is measured from the block's M9 pins with
ideal supplies there, with a fixed power added to each macro on top of the
power of its typical view at the workload's activity. The workload runs at the
grade's clk_core period. The routed levels of run r22 drop the same to within
0.001 percentage points (pwr_slice 0.752% and 0.738%, pwr_slice_fast 0.937%
and 0.920%). ``make check-drop-share
DROP_REPORT=build/signoff/pwr_slice_leak/report.json`` and ``make
check-drop-share-fast DROP_REPORT=build/signoff/pwr_slice_fast_leak/report.json``
hold the drop to the block's share of each grade, and both pass on run r22.
The drop of the 1.25 GHz grade on VDD lies only 0.003 percentage points under
its share, so the grade has almost no margin on that rail.

The macro power assumed, the macro power in all at the workload's activity
and the power that the block draws at TT in the workload of the testbench
(sign-off check power of the same levels in run r22) are given in the
following table.

========  =================  ==============  ===============  ===============  ============
Grade     Each weight macro  Each bin macro  Workload period  Macros in all    Block at TT
========  =================  ==============  ===============  ===============  ============
1.0 GHz   5 mW               2 mW            1,000 ps         77.6 mW          83.7 mW
1.25 GHz  6.25 mW            2.5 mW          800 ps           96.7 mW          104.4 mW
========  =================  ==============  ===============  ===============  ============

7 Scan
======

The block has full scan in 8 chains in both grades, 6,027 scan flops in all.
Chain i runs from scan_in[i] to scan_out[i]. Each chain starts on a clk_cfg
flop that stands beside its scan_in pin, holds its other clk_cfg flops next,
and changes to clk_core through one lockup latch (DLLx1, or DLLx2 where the
layout sized it up, in chain 2 of the 1.0 GHz grade and chain 4 of the
1.25 GHz grade). Within a chain, the flops of one clock net (one clock gate,
or the free tree of one clock) follow each other. Each scan_out pin is driven
by scan_en AND the end of its chain, through a buffer, and stays low in func
mode. The scan pins and the
length of each chain are the same in both grades, as given in the following
table.

=====  =========  ==========  =====
Chain  scan_in x  scan_out x  Flops
=====  =========  ==========  =====
0      17.484     19.548      753
1      48.156     50.220      753
2      78.828     80.844      754
3      109.500    111.516     753
4      152.412    154.476     753
5      183.084    185.148     754
6      213.756    215.772     753
7      244.428    246.444     754
=====  =========  ==========  =====

The stitch step runs after the first global placement of each grade, and
stitches the chains by the locations of that placement. The flow skips its own
global placement without pins when every pin is placed already, as the pin
script places them in the floorplan, so the stitch step runs that placement
itself first. Each chain starts on the clk_cfg flop nearest its scan_in pin.
The other flops are cut into eight slices of equal count from west to east,
and each chain runs north through the west half of its slice and back south
through the east half. The two grades are placed separately, so their heads,
their slices and the order within them differ. In run r22 the stitch step
found the heads 2.7 to 27.4 µm from their scan_in pins in the 1.0 GHz grade
and 2.4 to 29.7 µm in the 1.25 GHz grade. It also weights the scan_in nets,
and the later placement put the origin of each head within 3.8 µm of its
scan_in pin in both grades. The 93 clk_cfg flops are spread over all eight
chains, and each chain's latch follows its clk_cfg flops. The stitch step
reported 19,878 µm from flop to flop between cell centres in the 1.0 GHz grade
and 18,638 µm in the 1.25 GHz grade. In the recovered DEFs the chains run
21,343 µm and 23,485 µm, counted between cell origins.

The chains of the 1.0 GHz grade are given in the following table, and those of
the 1.25 GHz grade in the table after it. Heads, the lengths of the table
above and the number of places where the clock net changes from one flop to
the next are those that the stitch step of each grade reported in run r22 (``3_1_place_gp_skip_io.log``
under ``flow/logs/asap7/pwr_slice/base/``). Latches, tails and wire lengths
were traced from each scan_in pin to its scan_out gate in the recovered DEFs of
the same run. A latch is placed after the given number of flops, and the wire
is counted from flop to flop between cell origins.

=====  ==========================  =====  ========================================================  =================  =========
Chain  Head                        Latch  Tail                                                      Clock net changes  Wire (µm)
=====  ==========================  =====  ========================================================  =================  =========
0      u_cfg_axi.bridge_addr[1]    5      u_weight_store.gen_macro[1].gen_word[4].staging_word[1]   17                 2,945
1      u_cfg_axi.bridge_addr[4]    25     u_weight_store.gen_macro[3].gen_word[1].staging_word[1]   17                 3,443
2      u_cfg_axi.bridge_addr[11]   25     u_inst_map.gen_entry[84].instance_id[4]                   85                 2,072
3      u_cfg_axi.arvalid_q         1      u_inst_map.gen_entry[48].instance_id[1]                   90                 2,570
4      u_cfg_axi.s_axi_rdata[31]   4      u_inst_map.gen_entry[34].instance_id[2]                   79                 2,775
5      u_cfg_axi.bridge_wdata[3]   5      u_inst_map.gen_entry[29].instance_id[2]                   61                 3,331
6      u_cfg_axi.bridge_wdata[28]  24     u_weight_store.gen_macro[6].gen_word[5].staging_word[14]  31                 2,725
7      u_cfg_axi.wstrb_q[3]        4      u_inst_bins.forward_entry[29]                             1                  1,484
=====  ==========================  =====  ========================================================  =================  =========

=====  ==========================  =====  ========================================================  =================  =========
Chain  Head                        Latch  Tail                                                      Clock net changes  Wire (µm)
=====  ==========================  =====  ========================================================  =================  =========
0      u_cfg_axi.bridge_addr[0]    12     u_inst_map.gen_entry[228].instance_id[1]                  19                 3,876
1      u_cfg_axi.bridge_addr[3]    12     u_inst_map.gen_entry[250].instance_id[3]                  66                 3,559
2      u_cfg_axi.arvalid_q         14     u_inst_map.gen_entry[0].instance_id[6]                    56                 3,011
3      u_cfg_axi.s_axi_rdata[14]   8      u_inst_map.gen_entry[25].instance_id[5]                   104                1,586
4      u_cfg_axi.s_axi_rdata[28]   11     u_inst_map.gen_entry[66].instance_id[0]                   84                 2,763
5      u_cfg_axi.bridge_wdata[4]   7      u_weight_store.gen_macro[7].gen_word[6].staging_word[0]   25                 4,705
6      u_cfg_axi.bridge_wdata[26]  25     u_weight_store.gen_macro[6].gen_word[5].staging_word[15]  15                 2,705
7      u_cfg_axi.wstrb_q[2]        4      u_inst_bins.init_done                                     1                  1,280
=====  ==========================  =====  ========================================================  =================  =========

The names are those of the registers in the routed netlist, where each
carries a suffix of synthesis such as ``$_DFF_P_``, and the latch of chain i
is scan_lockup_i_i. Every scan flop passes its QN to the next, through an even
number of inverters where the layout buffered the hop, so the chains invert.
In shift mode scan_en is high, the clock gates pass their clocks and the SRAM
chip enables are held low. The top must hold scan_en low in func mode.

8 Hand-off views
================

``make views`` writes the views of the 1.0 GHz grade into
``build/pwr_slice/views/VARIANT/``, and ``make views-fast`` those of the
1.25 GHz grade into ``build/pwr_slice_fast/views/VARIANT/``. Both read the
database that VIEW_RESULTS names, by default the recovered one of the grade
(VARIANT ``leak``). ``make views VIEW_RESULTS='$(RESULTS)'`` writes those of
the base database (VARIANT ``base``). In the 1.25 GHz grade that database
comes before the hold repair ECO, and ``make views-fast
VIEW_RESULTS='$(FINAL_RESULTS)'`` would write the views of its routed level
after the ECO (VARIANT ``eco``), which was not done on run r22. The
handed-over views of run r22 are those in ``build/pwr_slice/views/leak/`` and
``build/pwr_slice_fast/views/leak/``. No view is committed. Both folders hold
the same files, and the files and what made each are given in the following
table. The router's files carry its version in their first line. The library
and cell names are the same in both grades (pwr_slice_ss, pwr_slice_ff and
pwr_slice), so a chip reads the views of one grade only.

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
|                              | out. Checked by ``make check-abstract`` and                       |
|                              | ``make check-abstract-fast``.                                     |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_ss.lib,            | write_timing_model in one router session for each corner, with    |
| pwr_slice_ff.lib             | only that corner's libraries loaded, the flow's SPEF, and the     |
|                              | flow's final constraints of the grade without set_driving_cell.   |
|                              | The router's timer takes each gate arc alone, as OpenSTA does.    |
|                              | Func mode only. Checked by ``make check-models`` and              |
|                              | ``make check-models-fast`` (section 9).                           |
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
| pwr_slice_func.sdc           | The committed func constraints as signed off, behind a first line |
|                              | that names the level and a second that sets CORE_PERIOD_PS to the |
|                              | grade's clk_core period (1000 or 800). The constraints read the   |
|                              | period from it, and they source the sign-off command's sdc.tcl    |
|                              | for at_mean_arrival.                                              |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_shift.sdc          | The committed shift constraints as signed off, the same for both  |
|                              | grades. They source the sign-off command's sdc.tcl too.           |
+------------------------------+-------------------------------------------------------------------+
| pwr_slice_func_6_final.sdc   | The func constraints as the flow wrote them at the end            |
|                              | (6_final.sdc), with the grade's periods written out and each port |
|                              | budget resolved to a register clock pin near the mean arrival. It |
|                              | needs no other file.                                              |
+------------------------------+-------------------------------------------------------------------+

9 Timing models
===============

The Liberty views model the block in func mode (scan_en held at 0), one corner
each, at the clock periods of their grade. They hold no clock uncertainty, so
the level above applies its own. Their setup and hold arcs already contain
the block's 5% derates and the 10% derate of the macros. Their clock-to-output
and clock tree arcs contain none, and the level above derates them as cell
delays, as it derates its own cells. A derate of timing checks must not be
applied to the block. There is no model of shift mode, and shift timing across
the boundary needs the netlist and SPEF.

``make check-models`` and ``make check-models-fast`` time the block of their
grade flat with OpenSTA from the DEF and SPEF, and then each model as one
instance in a wrapper with the block's ports. Both sides take the models'
constraints with the 5% derates, without uncertainty and without driving
cells, so that inputs and clocks switch with an ideal edge and outputs carry
the 4 fF of the constraints. Both are measured alike at every port
(``scripts/model_timing.tcl``). The comparison (``scripts/check_models.py``)
takes 430 setup, 430 hold, 620 clock-to-output and 218 capacitance figures at
each corner. A time may differ by at most 5 ps and a capacitance by at most
5%. In run r22 the 5 ps lie below the hold slack at FF of the recovered block
of each grade (following table), so a model that passes cannot hide a hold
miss of the flat block from the level above. A 5% error of a pin capacitance changes the delay of a driver
at the level above by well under a picosecond.

The worst setup and hold slack of each level in run r22 is given in the
following table in ps, from the sign-off check slack of the record run of each
level. The slack includes the clock uncertainty and the 5% derates. Hold is
worst at FF in every level, at 6.3 ps in the routed layout of the 1.0 GHz
grade and at 8.1 to 9.0 ps in the other three levels, all above the 5 ps of
the tolerance.

===================  =====  =========  =========  =========  ========  ========  ========
Level                Mode   Setup, SS  Setup, TT  Setup, FF  Hold, SS  Hold, TT  Hold, FF
===================  =====  =========  =========  =========  ========  ========  ========
pwr_slice            func   148.9      229.1      273.3      24.2      13.2      6.3
pwr_slice            shift  4,748.9    4,825.0    4,866.9    24.2      13.2      6.3
pwr_slice_leak       func   26.5       190.5      253.3      29.8      17.9      9.0
pwr_slice_leak       shift  4,701.6    4,799.6    4,852.6    29.8      17.9      9.0
pwr_slice_fast       func   3.9        65.0       99.7       29.3      15.9      8.5
pwr_slice_fast       shift  4,717.4    4,805.6    4,852.7    29.3      15.9      8.5
pwr_slice_fast_leak  func   4.2        63.5       98.8       32.0      19.0      8.1
pwr_slice_fast_leak  shift  4,660.3    4,775.1    4,835.8    32.0      19.0      10.4
===================  =====  =========  =========  =========  ========  ========  ========

The worst setup paths at SS of both levels of the 1.25 GHz grade and of
pwr_slice run from dr_ready to the read enable of a bin macro (section 10),
and that of pwr_slice_leak from a toggle register of lane_sum 5 into stage
E2. The worst hold path at FF of pwr_slice_fast_leak in func mode also ends at
that read enable.

The comparison for a few pins of each interface is given in the following
table, in ps at the binding edge, with gap = model − flat. It was made by
``make check-models`` and ``make check-models-fast`` on the recovered
databases of run r22.

===============  ======================  =======  =====  =======  =====  =======  =====  =======  =====
Pin              Check                   1.0 GHz grade                   1.25 GHz grade
---------------  ----------------------  ------------------------------  ------------------------------
\                                        SS flat  Gap    FF flat  Gap    SS flat  Gap    FF flat  Gap
===============  ======================  =======  =====  =======  =====  =======  =====  =======  =====
tog_valid        setup                   212.67   −0.01  83.61    −0.08  105.27   −0.04  56.64    −0.10
tog_valid        hold                    121.80   +0.08  85.22    −0.04  132.63   −0.00  81.87    +0.08
tog_word[127]    setup                   −44.80   −0.01  −44.21   +0.01  −24.04   +0.03  −33.16   −0.02
tog_word[127]    hold                    139.80   +0.01  97.59    −0.02  113.69   −0.08  82.89    +0.04
tog_ready        clock to output, late   544.59   +0.12  286.98   +0.21  502.39   +0.28  271.69   +0.18
tog_ready        clock to output, early  464.45   −0.31  247.16   −0.15  415.46   −0.17  233.21   −0.08
ft_ready         setup                   140.65   +0.05  36.44    −0.07  7.25     +0.04  −13.86   −0.04
ft_ready         hold                    98.72    −0.01  80.73    +0.04  136.46   −0.02  86.96    +0.02
ft_valid         clock to output, late   435.58   +0.19  235.17   +0.28  432.86   +0.31  231.34   +0.12
ft_valid         clock to output, early  361.11   −0.11  200.87   +0.04  356.79   −0.01  198.07   +0.01
ft_total[31]     clock to output, late   478.06   +0.13  251.45   +0.27  396.33   +0.26  216.19   +0.12
ft_total[31]     clock to output, early  389.63   −0.16  214.44   +0.06  330.91   −0.04  185.51   +0.03
dr_ready         setup                   128.43   −0.07  61.27    +0.04  25.72    −0.07  24.45    +0.00
dr_ready         hold                    146.80   −0.04  97.41    +0.01  129.97   −0.02  105.97   +0.01
dr_valid         clock to output, late   566.16   +0.47  294.39   +0.40  399.00   +0.08  226.06   +0.13
dr_valid         clock to output, early  480.32   −0.25  251.75   −0.07  328.30   −0.27  193.50   −0.09
dr_data[63]      clock to output, late   414.00   +0.11  224.80   +0.28  403.30   +0.29  218.27   +0.09
dr_data[63]      clock to output, early  345.80   −0.16  193.42   +0.03  337.33   −0.10  187.84   −0.04
s_axi_awvalid    setup                   −50.06   +0.04  −50.85   −0.01  −69.82   +0.03  −56.67   −0.00
s_axi_awvalid    hold                    130.24   −0.06  92.19    +0.02  141.24   −0.04  97.36    +0.00
s_axi_wdata[31]  setup                   −72.34   +0.05  −55.26   −0.02  −86.88   +0.04  −63.39   +0.01
s_axi_wdata[31]  hold                    153.91   −0.06  100.68   +0.02  165.69   −0.04  107.50   −0.01
s_axi_rdata[0]   clock to output, late   420.53   +0.15  224.92   +0.26  400.55   +0.08  214.66   +0.22
s_axi_rdata[0]   clock to output, early  359.40   −0.21  196.17   −0.08  343.03   −0.21  187.42   +0.00
s_axi_bvalid     clock to output, late   439.72   +0.16  235.03   +0.26  442.28   +0.11  233.29   +0.26
s_axi_bvalid     clock to output, early  372.19   −0.23  204.50   −0.00  372.14   −0.20  203.10   −0.01
clk_core         capacitance (fF)        1.92     +0.00  2.15     +0.00  3.61     +0.00  4.22     +0.00
clk_cfg          capacitance (fF)        0.88     +0.00  0.95     +0.00  0.87     +0.00  0.95     +0.00
===============  ======================  =======  =====  =======  =====  =======  =====  =======  =====

The check passes on run r22 at both corners in both grades. The range of the
gaps over all ports is given in the following table for each kind of figure,
in ps.

======================  =====  ===============  ===============  ===============  ===============
Check                   Arcs   1.0 GHz grade                     1.25 GHz grade
----------------------  -----  --------------------------------  --------------------------------
\                              SS gaps          FF gaps          SS gaps          FF gaps
======================  =====  ===============  ===============  ===============  ===============
setup                   430    −0.17 to +0.13   −0.08 to +0.10   −0.12 to +0.10   −0.10 to +0.12
hold                    430    −0.13 to +0.13   −0.10 to +0.07   −0.18 to +0.11   −0.09 to +0.11
clock to output, late   310    −0.26 to +0.47   +0.06 to +0.42   −0.20 to +0.52   −0.09 to +0.37
clock to output, early  310    −0.66 to −0.09   −0.18 to +0.06   −0.89 to +0.03   −0.23 to +0.03
capacitance (fF)        218    +0.00 to +0.00   +0.00 to +0.00   +0.00 to +0.00   −0.00 to +0.00
======================  =====  ===============  ===============  ===============  ===============

No arc of any model is optimistic by more than 0.26 ps. The largest gaps lie
at the early clock to output of s_axi_wready at SS, which the models give
0.66 ps (1.0 GHz grade) and 0.89 ps (1.25 GHz grade) earlier than the flat
block, so they are pessimistic there. No arc of another pin differs from the
flat block by more than 0.68 ps.
The router's timer writes the models with each gate arc timed alone, as
OpenSTA times the flat block. With its default, which times the inputs of a
gate that carry one net as switching together, the models of release 1.0
were up to 14.9 ps at SS and 7.6 ps at FF pessimistic on west input hold (the
AO32x1 gates of tog_word[56] to tog_word[59], whose A2 and A3 inputs share
the port net), and the check failed.

OpenROAD's own write_timing_model stands in for neither corner. It leaves the
derates of the constraints out of the setup and hold arcs, and it writes one
clock-to-output arc from the late path, which then serves as the early one
too. On the recovered database of release 1.0 its models were optimistic by up
to 31.2 ps at SS and 16.8 ps at FF, so the views keep the router's models.

``make check-models-bad`` edits the SS model with
``tests/cases/shifted_clock_to_output.sed``, which makes the rise of dr_valid
100 ps late, and passes only when the check fails on that arc.

10 Estimates
============

The macros have timing views at the typical corner only. The figures that rest
on them are estimates, derated by 10% in the constraints, and are the
following:

* in the 1.0 GHz grade, the setup of dr_ready at SS and FF, on both edges,
  whose worst paths end at the read enable of a bin macro (``make
  check-models`` on run r22), in the models as in the flat block,
* in the 1.25 GHz grade, the setup of dr_ready at SS and FF and its hold at
  FF, on both edges, whose worst paths end at the same read enable (``make
  check-models-fast`` on run r22), in the models as in the flat block,
* the clock lead of the weight and bin macros (section 3), and
* the block's drops of section 6 and the power of the workload in the same
  section, which take the macros' power from their typical-only views, with
  5 mW added to each weight macro and 2 mW to each bin macro in the 1.0 GHz
  grade, and 6.25 mW and 2.5 mW in the 1.25 GHz grade.

11 Release 1.3.1 figures
========================

The figures of this section are those of the databases of release 1.3.1,
run r34 (runs/r31-spare-tails.rst), rebuilt byte for byte by the clean
``make signoff`` of commit 77e4e14 (runs/release-1.3.1.rst), which gave
SIGNOFF PASS on all six levels. The geometry of the block (outline, pins,
M7 bands, supply pins) is that of the sections above. The scan chains also
hold the 76 spare flops and the 5 hold flops of the spare gates, and are
stitched after the global placement (specification, section 13.2), so their
heads and wire differ from the tables of section 7, which are those of run
r22. Every chain holds 763 or 764 flops, and chains 1 to 7 end on the spares
of one group each.

ECO-1 uses 98 spare cells in each grade (13 AOI22, 11 flops, 29 inverters,
1 buffer, 15 NAND2, 21 NOR2, 4 XOR2, 2 clock gates and their 2 tie-high
cells) and leaves 416, among them 41 flops, 13 AOI22 and 22 XOR2 in the west
and south groups beside tog_ingress and cfg_regs. It routed 146 nets again
in the 1.0 GHz grade and 144 in the 1.25 GHz grade (sign-off frozen; the
change's own list holds 145 and 144), and added, removed, moved or resized
no cell. The map of the used spare flops is
``build/pwr_slice_eco1/spare_map.txt`` (and ``pwr_slice_fast_eco1``), and
the list of used spares and nets routed again stands beside it.

The drops of the handed-over databases against the block's share are given
in the following table (sign-off check ir of the release build of 1.4.1,
whose grid places every M5 pair inside the core).

========  =============  ==========  ==========
Grade     Block's share  Block, VDD  Block, VSS
========  =============  ==========  ==========
1.0 GHz   1.15 %         0.752 %     0.738 %
1.25 GHz  0.94 %         0.937 %     0.919 %
========  =============  ==========  ==========

The spare flops draw no clock in functional mode before the change, and the
unused spare flops of the west and south groups, whose gates ECO-1 enables,
take the clock with D tied low. The drops of the 1.25 GHz grade are those of
release 1.2 and 1.3 to within the figures' last digit, and leave 0.003
percentage points of margin on VDD.

Leakage recovery of release 1.3.1 swaps the read path of cfg_regs down to a
read margin of 105 ps and keeps the scan enable tree in its flavours
(specification, section 11.1). The recovered databases hold 91.52% RVT
(1.0 GHz) and 75.72% (1.25 GHz), and the standard cells leak 10.47 and
16.43 uW at TT (the Vt Mix Reports). The hold repair of the 1.25 GHz routed
database now reads the RVT libraries and takes RVT delay cells, so that
database holds 175 RVT cells before recovery.

12 Compact derivative (release 1.4)
===================================

The compact derivative is the same block, revision 2 in its netlist, in the
smaller tile of the next chip at 1.0 GHz (specification, section 14). Its
levels are pwr_slice_compact, the routed layout with the routed hold repair,
and pwr_slice_compact_leak, its leakage recovery, which is handed over. It
builds in ``build/pwr_slice_compact/`` with ``make X-compact`` (or ``make X
GRADE=compact``), and the handed-over database is
``flow/results/asap7/pwr_slice/leak/`` under that folder. Ports, registers,
clocks, modes, port budgets, resets and scan are those of the product with
revision 2 (section 1.1), and the ID register reads 0x5057_0280.

12.1 Outline and pins
---------------------

The outline is given in the following table.

============================  ======================================
Item                          Compact
============================  ======================================
Die                           244.296 × 187.920 µm (45,908 µm²)
Core                          2.160 to 242.136 µm, 2.160 to 185.760 µm
Weight macro columns, x       20.358 µm west strip, then 33.25 µm
                              columns with 30 µm channels (MY, R0,
                              MY, R0), array 22.518 to 215.518 µm
Bin macros                    x 233.766 µm, y 2.160 and 35.760 µm, R0
M7 bands                      28.992–49.376, 92.224–112.608,
                              125.504–145.888, 188.736–209.120 µm,
                              1,276 of 3,817 tracks
Supply pins                   M9 straps at the product's pitch
============================  ======================================

Every pin stands on the product's edge and in the product's order. The
west pins keep the product's span, 19.3 to 118.1 µm above the die's south
edge, and the east pins stand from 71.36 to 93.96 µm, 2 µm above the bin
macros, as in the product, so both edges keep the product's pin places. The
south edge spreads its pins evenly over the core width, so the south pins
stand 0.92 times as far apart as in the product and move west with the
narrower die. The Liberty library and cell names are those of the product
(pwr_slice_ss, pwr_slice_ff, pwr_slice), so a chip reads the views of one
variant only.

12.2 Drop
---------

The compact tile draws the current of the 1.0 GHz grade from 14.3% less
area, so the chip's grid is taken to drop 0.99% over it, and the block's
share is 1.01% per rail. The drops of both compact databases before and
after the grid of release 1.4.1 are given in the following table (sign-off
check ir of the release builds, runs/release-1.4.rst and
runs/release-1.4.1.rst).

========================  =============  =================  =================
Database                  Block's share  VDD, 1.4 / 1.4.1   VSS, 1.4 / 1.4.1
========================  =============  =================  =================
pwr_slice_compact         1.01 %         0.903 / 0.796 %    0.663 / 0.664 %
pwr_slice_compact_leak    1.01 %         0.902 / 0.796 %    0.663 / 0.664 %
========================  =============  =================  =================

In release 1.4 the worst VDD node was a macro clock buffer at the east end
of the first channel (83.052, 113.13 µm), where the core grid's last M5 pair
had lost its VDD strap. In release 1.4.1 that pair keeps both straps, and
the worst VDD node is bin bank 0 (237.946, 19.104 µm), as for VSS in the
product. The worst VSS node stays weight macro 4.

The chip's grid over the compact tile must drop at most 0.99% at the
1.0 GHz current, so that the two together stay within 2%.

12.3 Clocks
-----------

The compact's register tree is longer than the product's, since its map
flops stand in the west strip and the south-west corner, away from the
clock pins (specification, section 14.6). Two delay buffers ahead of its
macro tree keep the macros about 50 ps ahead of the mean register arrival.
The clock report of pwr_slice_compact_leak (``make check-clocks-compact``
with CHECK_DEF and CHECK_SPEF set to the recovered database, SS, extracted
parasitics, clean build of release 1.4.1) gives the following figures in ps.

=============================  ========  ========  =======  ========
Clock pins                     Count     Earliest  Mean     Latest
=============================  ========  ========  =======  ========
clk_core registers             6,026     251.6     270.0    281.5
clk_cfg registers              93        287.0     288.7    289.9
Macro clock pins, lead on the  12        42.6      --       48.2
mean clk_core arrival
=============================  ========  ========  =======  ========

The product's figures are those of section 3. ``make check-models-compact``,
which passed in the same build, compares the port timing of the Liberty
views of pwr_slice_compact_leak, which counts these insertion delays, with
flat timing of this database, within 5 ps.

12.4 Views
----------

``make views-compact`` writes the views of pwr_slice_compact_leak into
``build/pwr_slice_compact/views/leak/``, with the files of section 8, and
``make check-abstract-compact`` and ``make check-models-compact`` check them
as for the product. ``make signoff`` builds and checks them.
