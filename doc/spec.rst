=======================
pwr_slice Specification
=======================

1 Design
========

The pwr_slice block estimates the switching power of one emulation cluster. In
each clk_core cycle it accepts a toggle word of LANES nets together with the
index of their group. It reads the 16-bit capacitance of each net of that
group from the weight store and adds the capacitances of the nets that
toggled. The group sums are accumulated into a 32-bit total for each frame,
which leaves at the east edge with a frame number. They are also accumulated
into a 48-bit sum and a 16-bit count of active frames for each of 128
hierarchy instances. Two bin banks take turns, one window each, and the bank
of a closed window is drained on a second stream and cleared.

The arithmetic is that of a digital compute-in-memory macro. One-bit inputs
gate stored weights into an adder tree at the memory boundary, and an
accumulator adds the tree outputs of successive cycles ("RDCIM: RISC-V
Supported Full-Digital Computing-in-Memory Processor With High Energy
Efficiency and Low Area Overhead", section II). Here the weights are read from
SRAM macros, and the gating and the first levels of the tree stand beside the
read pins. The frame accumulator adds without the shift of a bit-serial
accumulator, because each toggle bit has a weight of one. The sums keep full
precision, as in the digital-domain macros of "From macro to
microarchitecture: reviews and trends of SRAM-based compute-in-memory
circuits", section 2.4. Each width below therefore follows from the largest
sum that it must hold.

The main figures at LANES = 128 are given in the following table.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
Nets per word, groups, nets per slice  128, 256, 32,768
Weight store                           8 fakeram7_256x256, one 2,048-bit row per group
Bin banks                              2 fakeregfile_128x64, 128 entries of 64 bits
Group sum                              23 bits
Frame total and frame number           32 bits and 16 bits
Instance entry                         48-bit sum and 16-bit active-frame count
Throughput                             one word per cycle
Latency                                6 cycles from the last word to the total
Frame total queue                      16 totals, output register included
=====================================  ===============================================

Ports, registers and ordering rules are given in the pwr_slice Interface
Specification. Edges, port budgets and hand-off views are given in the
pwr_slice Integration Notes.

2 Sizes and the parameter LANES
===============================

LANES is the only size parameter of pwr_slice. It takes the values 96, 112 and
128, and each 16 lanes add one weight macro. Group size, net capacity and
throughput scale with it. The sizes that follow from LANES are listed in the
following table.

===================  ==========  ===========  ===========
Item                 LANES = 96  LANES = 112  LANES = 128
===================  ==========  ===========  ===========
MACROS = LANES / 16  6           7            8
ROW_BITS = 16 LANES  1,536       1,792        2,048
Nets per slice       24,576      28,672       32,768
STAGING words        48          56           64
ID[7:0]              0x60        0x70         0x80
Largest group sum    6,291,360   7,339,920    8,388,480
===================  ==========  ===========  ===========

2.1 Widths and overflow bounds
------------------------------

A weight is an unsigned 16-bit capacitance with an LSB of 0.01 fF and cannot
exceed 65,535. Each width follows from the largest sum, as listed below.

* A lane_sum unit adds 16 weights. The largest sum, 16 × 65,535 = 1,048,560,
  is below :math:`2^{20}`, and each of its two carry-save vectors has 20 bits.
* The group sum adds LANES weights. At LANES = 128 the largest sum is
  8,388,480, which is 128 below :math:`2^{23}`. At LANES = 96 it already
  exceeds :math:`2^{22}`, and the group sum therefore has 23 bits at all three
  sizes.
* A frame holds up to 256 words. Its largest total, 256 × 8,388,480 =
  2,147,450,880, is below :math:`2^{31}`. The 32-bit total stays exact for
  frames of up to 512 words and wraps beyond that.
* An instance receives at most the whole of each frame, and a window holds at
  most 65,535 frames. The largest instance sum, 65,535 × 2,147,450,880 =
  140,733,193,420,800, is below :math:`2^{47}`, which leaves the 48-bit sum
  one bit of margin.
* The active-frame count rises at most once per frame and stays below
  :math:`2^{16}` within a window. This is why a WINDOW_LEN of 0 stands for
  65,535 frames and not 65,536.
* The 16-bit frame number wraps by design.

Both vectors of a carry-save pair are non-negative and add up to the sum, so
neither exceeds it. The 20-bit vectors of lane_sum and the 23-bit vectors of
tree_merge therefore drop no carry.

3 Clocks, resets and modes
==========================

The block has two clocks, which are listed in the following table.

========  ======  ========================================  ========================
Clock     Period  Relation                                  Units
========  ======  ========================================  ========================
clk_core  1.0 ns                                            all units except cfg_axi
clk_cfg   2.0 ns  rises on alternate clk_core rising edges  cfg_axi
========  ======  ========================================  ========================

Both clocks come from one source, and their trees are balanced to one
insertion delay. Paths between the domains are timed at one clk_core period,
with no synchronizer and no timing exception. The clk_cfg domain holds the
AXI4-Lite slave, the capture flops of the south inputs, the cfg side of the
register bridge and the two reset sampling flops. All architectural registers
are in the clk_core domain.

South inputs are timed on clk_cfg and arrive late in its period (pwr_slice
Integration Notes, section 2). A clk_core flop would capture them one clk_core
period after the launching clk_cfg edge, with 100 ps left for the port buffer,
the wire and setup. The AXI inputs and both resets are therefore captured
first by a clk_cfg flop at the south edge. BREADY and RREADY are the
exception, for the reason given in the pwr_slice Interface Specification,
section 5.

Each reset port is sampled by one clk_cfg flop that has no reset. The sampled
rst_cfg_n resets cfg_axi. The sampled rst_core_n enters reset_pipe, three
clk_core flops in series, whose last stage drives the active-high synchronous
reset ``rst`` of all core units. The signal core_in_reset is high while any of
the three stages asserts reset. When ``rst`` falls, inst_bins writes zeros
into all 128 entries of both bin banks at once and raises init_done at the
edge that writes the last entry. The weight macros, the staging register and
the instance map are not reset. What each reset alone does, and the hold-off
that follows it, is specified in the pwr_slice Interface Specification,
section 7.

The two modes are listed in the following table.

=====  =======  =================================  ====================================================================
Mode   scan_en  Clocks                             Behaviour
=====  =======  =================================  ====================================================================
func   0        clk_core 1.0 GHz, clk_cfg 500 MHz  normal operation
shift  1        both 100 MHz                       chains shift, clock gates pass the clock, SRAM chip enables held low
=====  =======  =================================  ====================================================================

Leaving shift mode requires both resets.

4 Units and pipeline
====================

The units are listed in the following table with estimates counted bottom-up
before buffering and scan.

+--------------------+----------------------------------------------+--------------+--------+-----------+
| Unit               | Function                                     | Place        | Flops  | Cells     |
+====================+==============================================+==============+========+===========+
| tog_ingress        | Ingress register, credit counter, frame and  | West         | 300    | 900       |
|                    | window counting, window hold, commit bubble  |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| inst_map           | 256 × 7-bit flop table and its lookup        | South-west   | 1,800  | 4,500     |
|                    | pipeline                                     |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| weight_store       | SRAM wrappers, staging register in one slice | Channels     | 2,100  | 2,400     |
|                    | per macro, address select                    |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| lane_sum (× 8)     | Gating of 16 lanes and 16:2 compression in   | Channels     | 8 × 60 | 8 × 1,200 |
|                    | 4:2 compressors                              |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| tree_merge         | 16:2 carry-save compression and 23-bit       | South centre | 80     | 1,200     |
|                    | carry-propagate adder                        |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| frame_total        | 32-bit frame loop, frame number, 16-entry    | East         | 830    | 2,000     |
|                    | output queue                                 |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| inst_bins          | Read-modify-write with forwarding,           | East         | 400    | 2,500     |
|                    | active-frame flags, initialization, drain    |              |        |           |
|                    | and clear                                    |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+
| cfg_axi, cfg_regs  | AXI4-Lite slave on clk_cfg, bridge, register | South        | 350    | 2,000     |
|                    | file                                         |              |        |           |
+--------------------+----------------------------------------------+--------------+--------+-----------+

The wrappers sram_sp_256x256, sram_1r1w_128x64 and clock_gate hold the macros
and the integrated clock gate cell (ICGx2_ASAP7_75t_L).

4.1 Pipeline
------------

E0 is the clk_core edge at which a word is accepted, and En is the n-th edge
after it. Cycle En is the clock period that starts at edge En. The register
stages are listed in the following table.

+--------+------------------------------------------------------------------------+
| Edge   | Registered at this edge                                                |
+========+========================================================================+
| E0     | Word, group and valid bit in the tog_ingress register at the west edge |
+--------+------------------------------------------------------------------------+
| E1     | Group address in the weight macros, whose read data is valid in cycle  |
|        | E1. Toggle bits in each lane_sum. Instance lookup under way            |
+--------+------------------------------------------------------------------------+
| E2     | Two 20-bit carry-save vectors in each lane_sum                         |
+--------+------------------------------------------------------------------------+
| E3     | Two 23-bit carry-save vectors in tree_merge. Instance of the word.     |
|        | First, last, window-end and bank tag bits                              |
+--------+------------------------------------------------------------------------+
| E4     | Group sum after the carry-propagate adder. Entry of the word's         |
|        | instance read from the bank of its tag                                 |
+--------+------------------------------------------------------------------------+
| E5     | Frame accumulator. Bin entry written back                              |
+--------+------------------------------------------------------------------------+
| E6     | Total of a last word and its frame number in the output register, or   |
|        | in the 15-entry queue behind it. Frame number counter advanced         |
+--------+------------------------------------------------------------------------+

4.2 Latency
-----------

The latency of a frame is counted from the acceptance edge of its last word to
the edge at which ft_valid first shows its total. With the queue empty it is E6
− E0 = 6 cycles, against the specification's bound of 10. The four spare
cycles are kept for a register after the first 4:2 level of lane_sum, a wire
stage between the channels and tree_merge, and timing lost in leakage
recovery. Each of these would add one cycle to the latency and one to the
credit loop of section 5.1.

4.3 Cell count
--------------

The estimated and the measured cell counts are given in the following table.
Release 1.0 is the routed run r5 of commit 90ed930 with its synthesis of
commit c63f43b+ (runs/r5-signoff.rst). Release 1.1 is the base layout of run
r11 and its synthesis (runs/r7-write-data-hold.rst). Synthesized counts are at
the SS corner in LVT.

+-------------------------------------+------------------+-------------------+-------------------+
| Item                                | Estimate         | Release 1.0 (r5)  | Release 1.1 (r11) |
+=====================================+==================+===================+===================+
| Flops                               | 6,300            | 6,027             | 6,027             |
+-------------------------------------+------------------+-------------------+-------------------+
| Synthesized cells, macros included  | 25,000           | 25,956            | 25,800            |
+-------------------------------------+------------------+-------------------+-------------------+
| Hold buffers at macro inputs        | 4,100 to 10,200  | 5,786             | 2                 |
+-------------------------------------+------------------+-------------------+-------------------+
| Hold buffers at scan inputs         | 1,700            | 1,569             | 309               |
+-------------------------------------+------------------+-------------------+-------------------+
| Hold buffers, all                   |                  | 7,832             | 749               |
+-------------------------------------+------------------+-------------------+-------------------+
| Placed cells, no taps or fill       | 30,000 to 35,000 | 36,124            | 28,718            |
+-------------------------------------+------------------+-------------------+-------------------+

In release 1.0 the hold buffers came from the 2,048 wd_in pins, whose 50 ps
hold time was repaired although the macros never write at an edge where the
staging words change. Release 1.1 takes that hold off the timing (section
5.2.1) and orders the scan chains by clock net (section 10), which removes
nearly all of them. The placed count after hold repair, with scan and the
clock tree, is compared with the planned 48,000 cells, not a synthesized count
with a placed one. It is 28,718 in run r11. LANES = 128 is the top of its range
and gives the count nearest 48,000 that the range allows, so it stays.

5 Flow control and hazards
==========================

The datapath pipeline never stalls. Only the ingress holds words off, through
tog_ready, and no enable fans out across the datapath. tog_ready is low during
reset and initialization, when no credit is left, for the bubble of a weight
commit and during a window hold.

5.1 Credits and queue depth
---------------------------

A word is accepted only when the frame total queue can take all the totals
that the words already accepted may produce. A one-word frame is the worst
case, so credits are counted in last-flagged words. The life of one credit
with ft_ready high is traced in the following table.

====  ==============================================================
Edge  Event
====  ==============================================================
E0    Last word accepted, credit count decremented
E6    Total in the output register, ft_valid high
E7    Total transferred, credit return registered at the east edge
E8    Credit count incremented, tog_ready registered high
E9    Earliest acceptance that uses the returned credit
====  ==============================================================

The count is down from E0 to E8, but tog_ready is registered from the count
after each edge, so one credit serves one word every 9 cycles. Six of these
cycles are pipeline stages, one is the handshake on the frame total stream and
two are the registered return. With one-word frames accepted one per cycle, 8
credits are out after each edge and the word of the next cycle needs one more.
The smallest number of credits, and of places for totals, that keeps one word
per cycle is therefore 9. The queue and the ingress provide 16, which leaves 7
spare. If all four spare latency cycles of section 4.2 were used, the need
would rise to 13, still within 16. Each total has its place reserved when its
last word is accepted, so the queue cannot overflow.

5.2 Weight commit
-----------------

The weight macros have a single port and no write mask. A COMMIT write makes
the ingress drop tog_ready for one cycle. The ingress register holds no word
in the cycle after that, and in that cycle all macros write their slices of
the staging register at row ``group``. The macro signals are set as follows:

* chip enable ``(e0_valid | commit_write) & ~scan_en``,
* write enable ``commit_write``,
* address ``commit_write ? commit_group : e0_group``.

The staging register holds LANES/2 words of 32 bits. Each word has a clock
gate and is written through STAGING[k]. It is not reset.

5.2.1 Write data timing
~~~~~~~~~~~~~~~~~~~~~~~

The weight macros' Liberty views check a hold time of 50 ps on every wd_in pin
at every rising clock edge. The check carries no condition, so it applies also
at edges where write_enable or chip_enable is low and the macro ignores wd_in.
The staging flops stand beside the pins, and at FF they are clocked only about
7 ps ahead of their macro. Repairing that hold took 5,786 buffers in release
1.0 (runs/r2-macro-hold.rst, section 4).

A staging word never loads at an edge where the macros write. STAGING[k] is
loaded in the cycle after its access executes, and that access is answered at
the same edge. The bridge takes no new access until the answer has been seen
and the request has fallen, and a COMMIT is answered only after its bubble has
written the macros. commit_write and staging_write are therefore never high in
the same cycle. A reset of either domain keeps this. rst_core_n clears
staging_write, commit_req and commit_write at one edge, and after rst_cfg_n
the slave holds off until the core side of the bridge is idle (section 3).
The weight store asserts this rule as ``staging_apart_from_commit``, which
every bench run checks at every clk_core edge.

The hold of the write data is therefore taken off the timing of the wd_in pins
of the weight macros, and of no other pin, in both modes. In func mode the
reason is the rule above. In shift mode scan_en holds every chip enable low,
so the macros never write. Setup stays timed in both. The bin macros are
written at every word and keep their hold check and its repair.

A capture cycle of a scan test is timed in func mode. From a shifted-in state,
staging_write and commit_write can both be high, and the row written at that
edge can then hold either word. That row is overwritten by the capture in
any case, and the weight rows are undefined after a scan test with capture
cycles (pwr_slice Interface Specification, section 7.3). The logic test does
not rely on the contents of a weight row, which no scan pattern sets.

A structural fix was weighed and not taken. Write data launched on the falling
edge, half a cycle from the macro's capture, meets the hold with no exception,
but it costs 2,048 falling-edge flops or latches, or moves the staging words
themselves to the falling edge. That halves the time of the 32-bit staging
data, which fans out to all 64 words across both channels, and puts a second
clock edge into the scan chains, with its own lockup rules. The exception
costs no cell and rests on a rule that the bridge keeps by construction.

5.3 Bank tag
------------

The ingress tags each word with the bank of its window, which is the parity of
the window count. The bin read at E4 and the write at E5 use the word's tag
rather than a global select. At a window boundary the last word of one window
writes its bank at the same edge at which the first word of the next window
reads the other bank, and a global select would be wrong for one of them.

5.4 Instance read-modify-write
------------------------------

Consecutive words usually belong to one instance. For three such words
accepted at edges t, t+1 and t+2, the bank accesses are listed in the
following table.

====  ======  ========================  ========================
Edge  Word n  Word n+1                  Word n+2
====  ======  ========================  ========================
t+4   read
t+5   write   read, old entry returned
t+6           write                     read, old entry returned
t+7                                     write
====  ======  ========================  ========================

A read and a write of one address at one edge return the old entry. The new
entry of the word ahead is therefore forwarded in place of the read data when
both words have the same instance and the same tag, and the bank is not read
for that word. A word two places behind reads after the write and needs no
forwarding. The loop is closed in one cycle through the forwarding select and
a 48-bit add (section 9.3).

5.5 Active-frame count
----------------------

A 128-bit flag vector marks the instances already counted in the current
frame. An instance's count rises when a word has a nonzero group sum and is
either the first word of its frame or finds the instance's flag clear. The
flag is then set. The first word of a frame clears all flags at the same edge
at which it makes its decision. The decision therefore ignores the flags for
that word, and back-to-back one-word frames on one instance each count.

5.6 Window end and drain
------------------------

A window ends with the last word of its WINDOW_LEN-th frame or at a window-end
command, under the rules of the pwr_slice Interface Specification, section
6.4. A window that ends with no word to carry its end sends a close marker
down the pipeline behind its last word. A bank is queued for draining when the
last word of its window, or its close marker, reaches E5. The drain engine
takes one bank at a time. It reads entries 0 to 127 in order, presents each as
{count, sum} on the drain stream and writes the entry to zero after reading
it. It is built to present one entry per cycle while dr_ready is high, and
each entry is cleared at the edge after its read. bank_cleared pulses to the
ingress in the cycle after the transfer of entry 127, by which time that entry
has been cleared too.

5.7 Window hold
---------------

The ingress keeps a busy flag for each bank, set when the bank's window closes
and cleared by bank_cleared. It admits the first word of window w only when
bank w mod 2 is not busy. The decision is made in the cycle in which the last
word of window w − 1 is accepted, or in the cycle of an immediate close, so
tog_ready falls for the next cycle and no accepted word is held. At most two
windows are closed and not yet drained.

Under the sustained workload a window holds at least two full frames, 512
cycles, which is far longer than a drain with dr_ready high (pwr_slice
Interface Specification, section 6.5). The bank of window w is then clear long
before window w + 2 begins, and the hold does not occur.

6 Memories
==========

6.1 Weight store
----------------

Macro m holds lanes 16m to 16m+15 and is addressed by the group index. The
placement of weight bits is given in the following table.

+--------------------------------+----------------------------------------------------+
| Item                           | Location                                           |
+================================+====================================================+
| Weight of lane l, group g      | macro m = l div 16, row g                          |
+--------------------------------+----------------------------------------------------+
| Bit b of the weight of lane l  | row bit 16b + (l mod 16) of macro m, on rd_out and |
|                                | wd_in alike                                        |
+--------------------------------+----------------------------------------------------+
| STAGING[k]                     | lane 2k in bits 15:0 and lane 2k+1 in bits 31:16,  |
|                                | in macro k div 8                                   |
+--------------------------------+----------------------------------------------------+
| lane_sum m                     | toggle bits e0_word[16m+15:16m] and the rd_out bus |
|                                | of macro m                                         |
+--------------------------------+----------------------------------------------------+

With this order the 16 inputs of compressor column b, bit b of each of the 16
lanes, come from adjacent rd_out pins. The pins lie on one long edge of the
macro at a pitch of 0.144 µm, and the 16 pins span 2.16 µm. Each staging slice
stands beside the wd_in pins of its macro.

6.2 Bin banks
-------------

Each bank is one fakeregfile_128x64 addressed by instance, with the entry
{count[15:0], sum[47:0]}. The write mask is tied to all ones and both clock
pins take clk_core. The word pipeline reads at E4 and writes at E5. The
initialization and the drain use the same ports in cycles that the window hold
keeps free of words for that bank.

6.3 Macro views
---------------

The simulation model shipped with the regfile has ports that do not match its
Liberty file. The project therefore writes a model of each macro from its
Liberty file. Both macros have timing views at the typical corner only. They
carry a 10% derate in sign-off, and timing figures that rest on them are
estimates.

7 Floorplan
===========

7.1 Outline
-----------

The RTL was frozen at commit 90ed930, whose layout (run r5) passes the whole
sign-off. From then on an RTL change needs a reason from a report, a review or
a failing test. Release 1.1 changed it twice, for the write data timing of
section 5.2.1, with runs/r2-macro-hold.rst as its reason, and for two faults
that the review of that change found (design review, DR-15 and DR-16). It now
stands at commit e05fd37, and the outline stays as the freeze fixed it. The
outline is a rectangle of 1.3:1. It is fixed at RTL freeze from 52%
starting utilization and never grows. The core area A, the width W and the
height H follow from the synthesized cell area and the macro area:

.. math::

   A = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{1.3\,A}, \qquad
   H = \frac{W}{1.3}

At LANES = 128 the macro area is 8 × 33.25 × 84.0 = 22,344.0 µm² for the
weight macros and 2 × 8.36 × 33.6 = 561.8 µm² for the bin banks, 22,906 µm² in
all. Both areas are taken from the LEF sizes. The estimated outline and the
outline fixed at RTL freeze are given in the following table.

+--------------------------+-----------------+-------------------------------+
| Quantity                 | Estimate        | At RTL freeze                 |
+==========================+=================+===============================+
| Synthesized cell area    | 3,600 µm²       | 3,817 µm²                     |
+--------------------------+-----------------+-------------------------------+
| Macro area               | 22,906 µm²      | 22,906 µm²                    |
+--------------------------+-----------------+-------------------------------+
| Core area A              | 50,973 µm²      | 51,390 µm²                    |
+--------------------------+-----------------+-------------------------------+
| Width W                  | 257.4 µm        | 258.5 µm                      |
+--------------------------+-----------------+-------------------------------+
| Height H                 | 198.0 µm        | 198.8 µm                      |
+--------------------------+-----------------+-------------------------------+
| Run                      |                 | Synthesis of commit c63f43b+, |
|                          |                 | SS corner, LVT                |
+--------------------------+-----------------+-------------------------------+

By Liberty area the same synthesis counts 3,814 µm² of standard cells and
22,565 µm² of macros. The layout scripts keep a core margin of 2.16 µm, make
the die 1.3 times as wide as it is tall and round it to the placement grid,
eight rows in height and one site in width. The layout therefore has a die of
263.952 × 203.040 µm and a core of 259.632 × 198.720 µm, which the cells and
macros fill to 51.8%.

7.2 Placement
-------------

The floorplan follows the data flow, with the ingress on the west, the weights
and the tree in the middle, the results on the east and control on the south.

* The weight macros stand upright in four columns of two at the north edge.
  The macro LEF puts all signal pins on one long edge on M4. Columns 1 and 2
  face each other across a channel of 30 µm, as do columns 3 and 4. The left
  macro of each pair is mirrored (MY) so that its pins face the channel.
  Columns 2 and 3 stand back to back.
* The two macros of a column stand 0.288 µm apart, six M4 tracks. Butted
  macros broke the M4 spacing between the access wire of the upper macro's
  lowest pin and the obstruction of the macro below.
* Each channel holds the staging slices and lane_sum units of its four macros,
  placed against their pins. Only the carry-save vectors leave a channel, 320
  bits in all instead of 2,048.
* tree_merge sits in the south strip, centred between the two channels.
  cfg_axi sits at the south edge beside the clock and reset pins.
* The west strip holds tog_ingress. The placer puts inst_map and cfg_regs in
  the south-west part of the south strip. A region that held them in the west
  strip raised the wire length from 198k µm to 335k µm and the routing
  estimate of the worst 1% of the block from 0.70 to 2.67 of capacity, so the
  region was not kept.
* The east strip holds frame_total and inst_bins. The two bin macros stand one
  above the other in the south-east corner, with their pins facing west
  towards the bins logic.
* Each macro keeps a halo of at least 2 µm. No cell row narrower than 14 µm is
  left beside a macro, because such a row gets no well taps.

In the layout's core a column of two macros and the halo below it take 170.3
µm of the height, which leaves 28.4 µm for the south strip. Four columns and
two channels take 193.0 µm of the width, which leaves 66.6 µm, half on each
side, for the west and east strips.

7.3 Routing layers and the M7 reservation
-----------------------------------------

Signals route on M2 to M7, and M8 and M9 carry power. M1 holds the cells' own
shapes and the supply rails, and the router draws no M1. Router wires on M1
crossed cell pins above their V0 cuts and broke the kit's rule V0.M1.AUX.3 in
run r9 (runs/r7-write-data-hold.rst). One third of the M7
tracks is kept free for the top level's trace buses, which cross the slice. M7
runs vertically, and the free tracks are placed as four routing blockages, one
band over each macro column, because the macros need little vertical routing.
At the frozen core width of 259.632 µm, the bands hold 1,360 of the 4,080 M7
tracks (33.3%), four bands each centred on a column 33.25 µm wide. No power
via lands in a band, and run r11 leaves no metal in them.

8 Power grid
============

M1 rails and M2 followpins carry the supply along the cell rows. Straps on M5
and M6 carry it across the block, with M5 straps over each macro to reach its
supply pins on M4. M8 and M9 form the top mesh, joined to M6 by via stacks
outside the M7 bands. The block's supply pins are its M9 straps.

Static IR drop is limited to 2% of the supply on each rail. The analysis uses
the activity of the workload run. Each weight macro carries 5 mW and each bin
macro 2 mW on top of the power that its typical view gives at that activity,
77.6 mW of macro power in all in run r11, against the 44 mW of the fixed
figures alone. The drop is measured from the block's M9 pins with ideal
supplies there. The drops of the block and of the levels above it add, so the
2% is shared out between them. The block takes 0.75% on VDD and 0.74% on VSS
(run r11), which leaves 1.25% and 1.26% to the chip's grid above the block.

9 Timing budgets
================

9.1 Stage E1 to E2
------------------

Stage E1 to E2 starts at the weight macros, whose clock-to-output at the slow
corner is 218 ps, or 240 ps with the 10% derate. A carry-save level is
budgeted at its sum output, which is two XOR delays, about 70 to 100 ps in LVT
at the loads of the pin edge. The carry output, at about 45 ps, is not the
critical one. Three levels of 4:2 compressors reduce the 16 inputs of each
column to 2 in about nine XOR delays. The compressors (csa42) are written as
XOR and majority logic without the flow's full-adder map, which keeps this
structure through synthesis. The budget of the stage is given in the following
table.

=============================================  ========  ========
Item                                           LVT (ps)  RVT (ps)
=============================================  ========  ========
Clock period                                   1,000     1,000
Setup uncertainty                              −30       −30
Setup of the E2 flop                           −25       −25
Macro clock to output, with derate             −240      −240
Pin escape and gating                          −60       −60
Three 4:2 compressor levels                    −360      −470
5% OCV on the logic after the macro            −21       −27
5% OCV on about 300 ps of unshared clock path  −15       −15
Slack                                          249       133
Macro clock about 50 ps early (section 9.2)    +50       +50
Slack with the offset                          299       183
=============================================  ========  ========

The stage therefore closes with lane_sum in RVT. If the placed stage still
misses, a register after the first 4:2 level takes one of the spare latency
cycles.

9.2 Macro clock offset
----------------------

The macros are clocked about 50 ps ahead of the mean register arrival at SS,
which gives stage E1 to E2 and the instance loop the time of the offset. The
plan chose the figure mainly to cover the 50 ps hold time of the wd_in pins.
With that hold taken off the timing (section 5.2.1), the offset serves the
macro read paths alone, and the address, chip enable and write enable pins
keep their hold check with no buffer to speak of. The bin macros' write data
keeps its check and its repair, since those macros write at every word.

The macro clock pins have a tree of their own, rooted at the clk_core pin and
not made to wait for the register tree. Its skew is limited to 20 ps, because
without a limit the tree builder spread the macros from 16 ps behind to 86 ps
ahead of the registers once the write data had no hold check. The balanced
tree from the south clock pin to the north macro row takes about 180 ps, and
the register tree 230 to 250 ps, depending on placement. Delay buffers ahead
of the macro tree's root, or ahead of the register tree's root where the
macro tree is the slower one, bring the mean lead to 50 ps at SS in the
estimate of the clock tree stage. The offsets measured in run r11 are given
in the following table (``make check-clocks``, extracted parasitics, mean
register arrival).

==============  ===============  ===============
Macros          SS (ps)          FF (ps)
==============  ===============  ===============
Weight macros   55.4 to 58.8     23.4 to 32.7
Bin macros      54.1 to 55.6     21.6 to 24.6
==============  ===============  ===============

The offset shrinks with the insertion delays at FF, where setup has hundreds
of ps to spare.

9.3 Loops
---------

The instance loop runs from the bin macro's read data through the forwarding
select and the 48-bit add to the write data and the forwarding register. It is
about 650 ps in LVT and 730 ps in RVT, including 240 ps in the macro, against
945 ps left after setup and uncertainty. With 5% OCV on the logic, that leaves
about 270 ps in LVT and 190 ps in RVT. The frame loop is a 32-bit add with a
clear select and is shorter. These two loops are the paths that reopen when
cells move off SLVT, and neither can take a pipeline register without a second
forwarding path.

9.4 Ports
---------

Inputs are captured by flops at their edges, and outputs come straight from
flops. The port budgets are given in the pwr_slice Integration Notes, section
2.

10 Test
=======

Full scan is inserted after the floorplan in 8 chains of nearly equal length,
which are stitched by location after the first global placement. All flops are
scan flops, and all clock gates take scan_en on their test enable. Within the
slice of each chain, the flops of one clock net (one clock gate, or the free
tree of one clock) follow each other. A scan hop between the leaves of two
clock gates sees 5 to 20 ps of skew at FF and needs hold buffers, where a hop
within one leaf needs none (runs/r7-write-data-hold.rst). Each chain
starts on a clk_cfg flop beside its scan_in pin, because the func-mode path
from scan_in into a clk_core chain head would have under 50 ps. A chain
changes clock only through a lockup latch. Each scan_out pin is driven by
scan_en AND the last flop of its chain. The pin then stays low in func mode,
and the last flop drives no func-mode path to a port. In the RTL scan_in is
read by nothing and scan_out is tied low, and the layout makes both
connections. The SRAM chip enables are held low while scan_en is high, so
shifting leaves the weight rows intact. A capture cycle can write one row
(section 5.2.1). The project's checks flush each chain
in simulation and check, in four-state simulation, that no control output is
unknown after reset.

11 Threshold voltage and leakage recovery
=========================================

Closure uses LVT as the main flavour and SLVT only on paths that need it, on
at most 28% of cells. Leakage recovery is an ECO on the closed routed
database, signed off as pwr_slice_leak with the same limits. The budgets of
section 9 show where RVT fits. Stage E1 to E2 keeps about 130 ps with lane_sum
in RVT, and the instance loop keeps about 190 ps.

11.1 Recovery rule
------------------

The recovery swaps cells to their RVT twins in place. The twin has the same
footprint and pins, so placement and wiring are kept, and the parasitics of
the routed database stay valid for every swap. Clock tree buffers, inverters
and clock gates are never swapped, so that tree balance and the macro clock
lead of section 9.2 are kept. The scan output buffers are marked dont_touch
by the layout and are kept too. Taps, fill and decap carry no timing.

A cell's slack is the worst setup slack at the slow corner over its outputs,
in a session that reads the routed database, its extracted parasitics and
the functional constraints. Cells are swapped in steps of headroom above a
margin of 25 ps: first every cell with more than 300 ps, then 200, 150, 100,
70, 50, 35, 25 and 15 ps. After each step, every path that ends below the
margin, and every net that breaks a slew or capacitance limit, gets the cells
of that step back, and those cells stay out of later steps. SLVT cells that
stay out of RVT are then swapped to LVT in the last three steps. A swap only
slows data, which helps hold, but an RVT flop has a longer hold time. An
endpoint that ends below 10 ps of hold and below its slack before recovery
gets its capturing flop back.

The recovery session read the worst setup path of the base database 12 ps
worse than sign-off in run r6 (+55.6 against +67.9 ps), and 1.8 ps worse in
run r11 (+113.4 against +115.2 ps). The margin of 25 ps covers that spread,
and sign-off read +29.2 and +30.2 ps after the two recoveries. A second
session then times the recovered database in shift mode at both corners and
stops the build on a negative slack.

11.2 Counting rule
------------------

The Vt mix counts every standard cell of the netlist once, under the flavour
of its master's suffix (_SL, _L, _R), with flops, logic, buffers, clock tree
cells and tie cells alike. Taps, fill and decap carry no logic and are left
out, as are the ten macros. The taps follow the layout's main flavour, LVT
here, while the kit's own tap cell carries the RVT suffix, so counting their
6,928 instances would move the mix by about 16 points either way. The share
of a flavour is its count over that total. By unit, a cell counts under the
first part of its instance name, and the cells that the flow adds (clock
tree, hold, repair and port buffers, scan gates) form rows of their own.
scripts/vt_mix.py applies the rule, and the Vt Mix Report gives the tables.

11.3 Result
-----------

The following table gives the Vt mix before and after recovery, by the rule
of section 11.2, for release 1.0 (runs r5 and r6) and release 1.1 (run r11).

========  ================  ================  ================  ================
Flavour   Before (r5)       After (r6)        Before (r11)      After (r11)
========  ================  ================  ================  ================
SLVT      241 (0.67%)       54 (0.15%)        277 (0.96%)       29 (0.10%)
LVT       35,883 (99.33%)   2,354 (6.52%)     28,441 (99.04%)   2,401 (8.36%)
RVT       0                 33,716 (93.33%)   0                 26,288 (91.54%)
Total     36,124            36,124            28,718            28,718
========  ================  ================  ================  ================

Sign-off of run r11 gives setup +30.2 ps at SS and hold +10.2 ps at FF in the
functional mode after recovery. The leakage of the standard cells at TT falls
from 45.95 to 9.49 uW (51.4 to 10.3 uW in release 1.0), while the macros'
typical-only estimate of 1,289 uW is unchanged. The Vt Mix Report gives the
figures by unit and by corner.

The RVT share is lower than in release 1.0 because the 7,083 hold buffers
that release 1.1 removed were nearly all RVT after recovery. Of the 2,430 LVT
and SLVT cells that remain in run r11, 312 are clock tree buffers and
inverters and 320 are clock gates, kept by the rule of section 11.1, and the
eight scan output buffers are kept as dont_touch. The clock gates sit in
inst_map (256) and weight_store (64). Most of the rest lie in lane_sum
(1,276, stage E1 to E2), inst_bins (170), repair buffers (114) and cfg_regs
(87), on the paths that end nearest the margin, as in release 1.0. Which
paths hold each of them was read for run r6 only:

==============  =====  ===================================================  ========
Unit            Cells  Paths within 60 ps after recovery, run r6            Worst ps
==============  =====  ===================================================  ========
lane_sum        1,139  stage E1 to E2, from the toggle registers and from    +25.6
                       the weight macros (+26.7 ps)
frame_total       183  east input ft_ready into the frame total and queue    +25.5
repair buffers    136  the same paths                                        --
inst_bins         106  the instance loop, and east input dr_ready            +31.6
tree_merge         63  stage E2 to E3 from lane_sum                          +25.8
tog_ingress        64  west input tog_last                                   +38.2
cfg_regs           57  paths inside cfg_regs                                 +27.1
other              34  hold and port buffers and top-level gates             --
==============  =====  ===================================================  ========

A cell that a step returned stays out of later steps, so some of these cells
have more slack than the last steps needed.
