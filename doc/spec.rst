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
rst_cfg_n resets cfg_axi and gates its READY and response valid outputs. The
sampled rst_core_n enters reset_pipe, three clk_core flops in series, whose
last stage drives the active-high synchronous reset ``rst`` of all core units.
The second stage, ``rst_next``, also clears the tog_ready flop, so that
tog_ready is low in every cycle in which ``rst`` is asserted. The signal
core_in_reset is high while any of the three stages asserts reset. When ``rst`` falls, inst_bins writes zeros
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
every bench run checks at every clk_core edge. The rule is one of clock
edges and handshakes, not of time, so it holds at any period. The bench runs
of both grades check it (``make sim`` at 1.0 ns and ``make sim-fast`` at
0.8 ns), and the exception stands unchanged in the 1.25 GHz grade.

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
  region was not kept. Each of the 1,792 map bits loads both the lookup of
  inst_map and the read mux of cfg_regs, and an exclusive region over the
  strip keeps out the buffers of the west pins and tog_ingress. Placed again
  in run r41, such a region doubled the map bit nets and the two units' own
  nets and lengthened the west port nets from 3.9k to 14.0k µm.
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

The core's M5 straps stand in VSS and VDD pairs at a pitch of 5.4 µm. The
grid generator drops a strap that comes within the M5 spacing of a macro halo
or runs past the core edge, and keeps the other strap of its pair, so that
the rows beside it lie 5.4 µm from one supply. Every pair of which one strap
stands over a row segment must keep both straps, and the floorplan check
holds every grade to that. The grid script therefore takes the M5 offset by
query: the offset nearest 0.3 µm, in whole M5 tracks of 0.048 µm, at which
every pair stands at least 0.248 µm clear of each halo edge that faces rows,
or wholly inside the halo, and wholly inside the core. Both product grades
get 0.156 µm. At 0.3 µm their last pair lost its VDD strap past the east
core edge, so that the rows east of column 4 ended 5.34 µm from VDD (release
1.4). The compact gets 0.108 µm. At 0.3 µm its pair at the east end of the
first channel lost its VDD strap 0.056 µm short of the halo.

Static IR drop is limited to 2% of the supply on each rail. The analysis uses
the activity of the workload run. Each weight macro carries 5 mW and each bin
macro 2 mW on top of the power that its typical view gives at that activity,
77.6 mW of macro power in all in the 1.0 GHz grade of run r22 (sign-off check
power of pwr_slice_leak), against the 44 mW of the fixed figures alone. The
1.25 GHz grade counts 6.25 mW and 2.5 mW (section 9.5.10), 96.7 mW in all in
run r22 (pwr_slice_fast_leak) against 55 mW of fixed figures. The drop is
measured from the block's M9 pins with ideal supplies there. The drops of the
block and of the chip's grid above it add, so the 2% is split between them.
The split is made once, at the current of the 1.25 GHz grade (section 9.5.10),
into 1.06% for the chip's grid and 0.94% for the block. At the current of the
1.0 GHz grade the chip's grid drops 0.85%, which leaves the block 1.15%. In
run r22 the recovered block drops 0.752% on VDD and 0.738% on VSS in the
1.0 GHz grade and 0.937% on VDD and 0.920% on VSS in the 1.25 GHz grade
(sign-off check ir of pwr_slice_leak and pwr_slice_fast_leak), each within the
share of its grade.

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
estimate of the clock tree stage. A buffer stays only if it brings the lead
nearer 50 ps, so that the last one may leave it a little under, and the
register tree's buffers drive the register tree alone, not the macro
tree's head on the port's net (flow/clock_tree_post.tcl). The offsets measured in run r11 are given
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

9.5 The 1.25 GHz grade
----------------------

The slice has a second speed grade at 1.25 GHz beside the 1.0 GHz grade,
which stays the product. Both grades are built from one commit and one RTL, in
the outline of 263.952 × 203.040 µm and with the same pins, so that either fits
the same place on the chip. They differ only in the clock periods, the layout
and the Vt mix. The 1.25 GHz grade is signed off as pwr_slice_fast, and its
leakage recovery, an ECO on that database, as pwr_slice_fast_leak. The two
grades are compared in the following table.

=========================================  ==========================  ===================================
Item                                       1.0 GHz grade               1.25 GHz grade
=========================================  ==========================  ===================================
clk_core period at SS, 0.63 V, 100 C       1,000 ps                    800 ps
clk_cfg period, clk_core divided by two    2,000 ps                    1,600 ps
Uncertainty, setup and hold                30 ps and 8 ps              30 ps and 8 ps
Clocks in scan shift                       100 MHz                     100 MHz
Port budgets, west, east and south         400, 500 and 900 ps         400, 500 and 900 ps
Frame-total latency                        6 cycles, 6.0 ns            6 cycles, 4.8 ns
Emulated clocks per second, full frames    3.9 M                       4.9 M
Macro power for the drop, weight and bin   5 and 2 mW                  6.25 and 2.5 mW
Sign-off levels                            pwr_slice, pwr_slice_leak   pwr_slice_fast, pwr_slice_fast_leak
=========================================  ==========================  ===================================

The targets are those of the 1.0 GHz grade. Setup and hold are met at SS and
FF with 5% OCV in both modes, at most 28% of cells are SLVT, at least 35% are
RVT after recovery with timing still met, the latency stays within 10 cycles at
128 nets per cycle, and the static drop stays within 2% on each rail. The port
budgets stay the same in ps, because the emulation fabric, the trace DMA and
the logic behind the register port do not get faster. They are counted from the
mean register clock arrival, as for the 1.0 GHz grade (pwr_slice Integration
Notes, section 2).

The budgets below are derived at SS from the kit's Liberty tables. A measured
figure names the run that made it. Run r12 is the first layout of the grade,
made from the unchanged RTL, and its figures after global placement are timed
with ideal clocks. The figures of later runs are given in their run records.
Any RTL change that the grade needs goes into the common RTL, and the 1.0 GHz
grade is built and signed off again on it.

9.5.1 Library figures
~~~~~~~~~~~~~~~~~~~~~

The macros have timing views at the typical corner only (section 6.3), and
each of their tables holds one value at every index. The figures read from them
are given in the following table. Sign-off derates the macros by 10%, which
takes the read data to 240 ps after the clock at SS. Setup is a timing check
and takes no derate.

==================  =============================================  ===============  ======
Macro               Arc                                            Timing group     Value
==================  =============================================  ===============  ======
fakeram7_256x256    clk to rd_out                                  cell_rise,       218 ps
                                                                   cell_fall
fakeram7_256x256    setup and hold of addr_in, ce_in, we_in and    setup_rising,    50 ps
                    wd_in to clk                                   hold_rising
fakeregfile_128x64  rclk to rdata_out                              cell_rise,       218 ps
                                                                   cell_fall
fakeregfile_128x64  setup and hold of raddr_in and ren_in to rclk  setup_rising,    50 ps
                                                                   hold_rising
fakeregfile_128x64  setup and hold of waddr_in, wen_in, wdata_in   setup_rising,    50 ps
                    and wmask_in to wclk                           hold_rising
==================  =============================================  ===============  ======

The standard cell figures come from the SS tables of each flavour and are given
in the following table in ps. A delay is the larger of cell_rise and cell_fall
over the arcs from every input, at 40 ps of input transition and at a load that
lies on an index of the table. A load of 2.88 fF stands for two gate inputs and
a short wire, which is what a compressor node drives (an XOR2x1 input has 1.47
fF). XOR2x1 is the smallest XOR that the flow may use, because the flow bars
the xp sizes. Flop figures are read at 40 ps of clock transition, and the setup
of D also at 40 ps of data transition.

=========================  =======================  ========  =====  =====  =====
Cell and arc               Table                    Load, fF  LVT    SLVT   RVT
=========================  =======================  ========  =====  =====  =====
SDFHx1, CLK to QN          delay_template_7x7       2.88      77.5   62.1   105.6
SDFHx1, CLK to QN          delay_template_7x7       5.76      94.3   76.1   124.6
SDFHx1, CLK to QN          delay_template_7x7       11.52     124.5  101.5  162.6
SDFHx1, setup of D to CLK  constraint_template_7x7            25.0   19.8   33.2
AND2x2                     delay_template_7x7_x1    2.88      37.0   30.8   47.0
XOR2x1                     delay_template_7x7_x1    2.88      40.1   33.4   52.1
AO21x1                     delay_template_7x7_x1    2.88      40.9   34.3   52.5
AO22x1                     delay_template_7x7_x1    2.88      47.8   39.9   61.4
AO222x2                    delay_template_7x7_x1    2.88      58.9   48.6   80.5
BUFx4                      delay_template_7x7_x1    11.52     52.3   43.3   66.8
=========================  =======================  ========  =====  =====  =====

These figures leave out the wire, the slew of long nets and the loads of the
placed design, so each budget below ends with the time left for them.

9.5.2 Register to register
~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two clk_core registers has one period less the setup
uncertainty. The capturing flop's setup, the launching flop's clock to output
and the OCV of the clock paths that the two flops do not share come off it, and
what remains is divided by 1.05 for the OCV of the logic and wire. Two flops of
one unit share the register tree down to its last branches, taken here as about
80 ps on each side. The result is given in the following table in ps, with the
1.0 GHz grade in its first column.

=============================================  ============  =====  =====  =====
Item                                           1.0 GHz, LVT  LVT    SLVT   RVT
=============================================  ============  =====  =====  =====
Clock period                                   1,000         800    800    800
Setup uncertainty                              −30           −30    −30    −30
Setup of D, SDFHx1                             −25           −25    −20    −33
Clock to QN, SDFHx1 at 5.76 fF                 −94           −94    −76    −125
5% OCV on the clock to QN                      −5            −5     −4     −6
5% OCV on about 160 ps of unshared clock path  −8            −8     −8     −8
Left for logic and wire with their OCV         838           638    662    598
Logic and wire                                 798           608    631    570
The same in XOR2x1 delays                      20            15     19     11
=============================================  ============  =====  =====  =====

A register-to-register path therefore holds about 15 XOR2x1 delays of logic
and wire in LVT, where the 1.0 GHz grade held 20. Hold does not depend on the
period, and its budget is that of the 1.0 GHz grade.

9.5.3 Port edges
~~~~~~~~~~~~~~~~

An input budget leaves the period of the port's clock, less the budget and the
30 ps of setup uncertainty, for the input buffer, the wire and the logic up to
a register clocked at the mean arrival, and for that register's setup. An
output budget leaves the same time for the register's clock to output, the
port buffer and the wire to the pin. The time inside the slice at each edge is
given in the following table in ps.

=====  ==================================  ========  ======  ================  =================
Edge   Ports                               Clock     Budget  Inside, 1.0 GHz   Inside, 1.25 GHz
=====  ==================================  ========  ======  ================  =================
West   tog_*                               clk_core  400     570               370
East   ft_*, dr_*                          clk_core  500     470               270
South  s_axi_*, resets, scan_in, scan_out  clk_cfg   900     1,070             670
=====  ==================================  ========  ======  ================  =================

Where an input reaches a macro pin, the macro's clock lead L (section 9.5.8)
and its setup of 50 ps come off as well. What each input reaches, its time and
its slack in run r12 after global placement are given in the following table.

===================  ==================================================  ========  =========================
Input                Reaches                                             Time, ps  Run r12
===================  ==================================================  ========  =========================
tog_word, tog_group  the ingress register, through its load select       370
tog_valid            the load select of the 136 ingress flops, the       370
                     sideband, the frame and window counters and
                     tog_ready
tog_last             the credit count and its zero test, the window      370       +59.8 ps at tog_ready
                     close, the bank busy flags and tog_ready
ft_ready             the output register, the queue slots,               270       −16.4 ps at queue_count,
                     queue_count, read_slot, write_slot and the                    −4.2 ps at ft_frame,
                     credit return                                                 −1.4 ps at ft_total
dr_ready             the drain read, the entry count, dr_valid and       220 − L   +46.8 ps at ren_in,
                     dr_data, and the read enable (ren_in) of the                  without the lead
                     draining bin macro
South inputs         clk_cfg flops beside the pins, and BVALID and       670
                     RVALID through a gate (BREADY, RREADY)
===================  ==================================================  ========  =========================

tog_word and tog_group pass only the load select of the ingress register at the
west edge. tog_valid decides acceptance, and tog_last the credit count and the
window close. tog_ready must fall at the acceptance edge of a window's last
word and when the credits run out, so neither input can be registered without a
skid stage, which would add a cycle to the latency. The path from tog_last
through accept_last, the credit count, the window close, the bank busy flags
and ready_next into the tog_ready flop took about 530 ps at 1.0 GHz after
recovery (tog_last at +38.2 ps in run r6), which would miss the 370 ps by about
160 ps in RVT. The ingress therefore computes the next tog_ready, credit count,
window state and counters from registers alone, for a cycle with no word, with
a word and with a last word, and tog_valid and tog_last only select among them
ahead of the flops. tog_valid still loads the 136 ingress flops.

ft_ready decides in the same cycle whether the output register takes the head
of the queue or a new total, and dr_ready whether the drain engine reads the
next entry, which reaches the read enable of the draining bin macro. That
macro is clocked L ahead of the mean arrival and checks 50 ps of setup, which
leaves 270 − 50 − L ps. These two inputs were the worst paths of run r12. A
two-entry skid stage on each stream would keep the latency and the stream
rules, but costs 2 × 48 and 2 × 66 flops. The frame-total queue and the drain
engine instead compute their next state from registers for a transfer and for
a stall, and the ready input only selects ahead of the flops and, for each
bank, in one AND-OR gate ahead of ren_in. The queue writes its write slot at
every total, whatever ft_ready holds, because a total that goes straight to
the output register finds the queue empty and its slot unused. The measured
paths of each step are given in the following table, in ps of setup slack at
SS in sign-off of pwr_slice_fast (runs/r12-fast-grade.rst).

===============================  =====================  ====================  ====================
Path                             r12, RTL of release    r13, ingress and      r22, drain engine
                                 1.1                    queue ahead           ahead as well
===============================  =====================  ====================  ====================
dr_ready to ren_in               +6.8                   +6.4                  +3.9 (after the
                                                                              hold repair)
ft_ready to the queue            +10.9 (720 slots)      +36.1 (queue_count)   more than +37
tog_valid to e0_word             +26.4                  +39.0                 +16.5
tog_last to the window state     more than +57          +66.2                 more than +37
===============================  =====================  ====================  ====================

With one gate between dr_ready and ren_in, the port meets the macros' 50 ps
hold only through hold buffers, and that path is the grade's narrowest window.
Detailed routing takes back about 10 ps of the hold that the repair after the
tree leaves there, so the grade repairs hold once more on its routed database
(runs/r12-fast-grade.rst, sections 4 and 6). In run r22 the path keeps +3.9
ps of setup at SS and +9.4 ps of hold at FF.
That repair adds no buffer at a macro pin. From release 1.3 it takes the
cells of such a path one flavour slower instead, from the pin back along the
worst hold path, and from release 1.3.1 in two passes, SLVT to LVT and then
LVT to RVT, as long as the pin keeps 3 ps of setup and the worst setup of
the block keeps its start.

tog_ready, ft_* and dr_* leave flops at their edges, and the s_axi outputs
leave clk_cfg flops, the READYs and the response valids through an AND with
the sampled rst_cfg_n. An east output has 270 ps for the flop's clock to output,
the port buffer and the wire. In the recovered database of run r11 the latest
east output reached its pin 520.1 ps after the clock edge at the block's clock
pin, which is 284.2 ps after the mean arrival of 235.9 ps (pwr_slice
Integration Notes, sections 2 and 3). The output flops and port buffers of the
east edge must therefore stay off RVT. The west output took 270.1 ps of its
370 ps in the same database, and the south outputs keep several hundred ps.

The south edge keeps 670 ps on clk_cfg, and every south input stops at a
clk_cfg flop beside its pin (section 3). A clk_core flop would capture one
clk_core period after the launching clk_cfg edge, with 800 − 900 − 30 = −130
ps, so no south input may reach a clk_core flop in this grade. Each scan chain
keeps its clk_cfg head beside its scan_in pin for the same reason (section 10).

9.5.4 Clock crossings
~~~~~~~~~~~~~~~~~~~~~

clk_cfg rises with every second clk_core edge, and a path between the domains
is timed at one clk_core period. A path from clk_core to clk_cfg that starts at
a clk_core edge between two clk_cfg edges, and every path from clk_cfg to
clk_core, therefore has 800 ps, as a path within clk_core has (section 9.5.2).
The two trees start at separate pins and share no clock path, so the OCV of
both insertion delays, about 23 ps, comes off as well, and so does any
difference between the two insertion delays. The crossings are the bridge
request, acknowledge, address and data, the sampled resets into reset_pipe, and
the busy state of the core into the AXI ready flops (section 3).

In run r11 the crossings kept 289.8 ps (clk_core to clk_cfg) and 298.8 ps
(clk_cfg to clk_core) of setup slack at SS without uncertainty (pwr_slice
Integration Notes, section 3). At 800 ps the same paths keep 59.8 and 68.8 ps
after uncertainty, in the recovered mix of release 1.1. Hold is checked between
edges that both clocks share and does not depend on the period. The tolerance
of the clk_cfg pin against the clk_core pin therefore stays set by hold at FF,
at most 33.1 ps later and 40.6 ps earlier in run r11, because setup at SS
allows 68.8 ps later and 59.8 ps earlier. The figures of the grade's own
layout are in its run record.

9.5.5 Stage E1 to E2
~~~~~~~~~~~~~~~~~~~~

Stage E1 to E2 ends at the sum_e2_bits and carry_e2_bits registers of each
lane_sum and has two kinds of start point. The weight macros launch the read
data from the macro tree, L ahead of the mean register arrival. The toggle
registers toggles_e1 sit on the register tree, and each drives the 16 gating
cells of its lane. The cells of lane l stand beside the rd_out pins 16b + l for
every bit b (section 6.1), which spread over about 35 µm of the pin edge (15
columns of 16 pins at a pitch of 0.144 µm). One flop therefore drives 16 AND2x2
inputs of about 0.5 fF and that wire, which is read at the 11.52 fF index.

The stage is budgeted at its worst start point and against the clock of its
own E2 register, not the mean arrival. The macro tree and the register tree
share no clock path below the clk_core pin, so the OCV of the macro paths falls
on about 180 ps and 240 ps of insertion (section 9.2). The toggle paths share
the register tree down to its last branches. The budget at the table points of
section 9.5.1 is given in the following table in ps.

=============================================  ======  ======  =======  =======
Item                                           Macro,  Macro,  Toggle,  Toggle,
                                               LVT     SLVT    LVT      SLVT
=============================================  ======  ======  =======  =======
Clock period                                   800     800     800      800
Setup uncertainty                              −30     −30     −30      −30
Setup of the E2 flop, SDFHx1                   −25     −20     −25      −20
Macro clock to rd_out, with derate             −240    −240
Toggle register clock to QN at 11.52 fF                        −125     −102
Gating, AND2x2                                 −37     −31     −37      −31
Three 4:2 levels, nine XOR2x1                  −361    −301    −361     −301
5% OCV on the logic and the toggle register    −20     −17     −26      −22
5% OCV on the unshared clock paths             −21     −21     −8       −8
Left for wire, placed loads and slew           66      140     188      286
=============================================  ======  ======  =======  =======

The macro paths gain in addition the lead of the macro clock over their own E2
register. The toggle paths gain nothing from it.

In run r12 the toggle paths were the worst of the stage after global
placement, at +2.5 ps into sum_e2_bits and +10.6 ps into carry_e2_bits with
ideal clocks, that is without clock OCV and without skew. After the tree and
its repair they kept more than +82 ps in sign-off at SS, and the macro paths
+81.5 ps. The recovery then takes the stage down to its margin: in the
recovered database of run r22 the stage keeps +20.9 ps from the macros and
+27.6 ps from the toggle registers at SS (runs/r12-fast-grade.rst). The
stage therefore closed without any of the measures below, which stay in
reserve, in this order:

* The toggle register of each lane is duplicated, one copy for each four
  gating cells, and each copy is placed against its cells. A copy then drives
  about 2.9 fF, and its clock to QN falls from 124.5 to 77.5 ps in LVT, besides
  most of the wire. The wire from the ingress register at the west edge moves
  into stage E0 to E1, which has time to spare.
* The gating cells and the first 4:2 level go to SLVT, which gains 26 ps in
  the table above. By the structure of the RTL these are 256 gating cells and
  64 columns of six cells in each lane_sum, about 5,100 cells or 18% of the
  cell count of run r11, within the limit of 28%.
* The last 4:2 level moves across the E2 register into stage E2 to E3, which
  keeps the latency at 6 cycles. Stage E2 to E3 then holds four 4:2 levels
  and keeps 133 ps at the table points in LVT for the wire from the channels
  to tree_merge, against 259 ps with three.

9.5.6 Loops
~~~~~~~~~~~

The instance loop runs from the read data of a bin macro through the one-hot
operand select and the 48-bit add. It ends at the forwarding register, on the
register tree, and through the write-data select at the wdata_in pins of the
bin macros, on the macro tree. The frame loop runs from the frame accumulator
through the clear select, the 32-bit add and the load select back into the
accumulator. Each add is counted as a parallel-prefix adder with a propagate
level, six AO21x1 levels for 48 bits or five for 32, and a sum level. The two
bin macros share the macro tree down to its last branches, which leaves about
3 ps of clock OCV between them. The budgets at the table points are given in
the following table in ps.

===========================================  ==========  ==========  ==========  ==========  ===========  ===========
Item                                         Forward,    Forward,    Write       Write       Frame loop,  Frame loop,
                                             LVT         RVT         data, LVT   data, RVT   LVT          RVT
===========================================  ==========  ==========  ==========  ==========  ===========  ===========
Clock period                                 800         800         800         800         800          800
Setup uncertainty                            −30         −30         −30         −30         −30          −30
Setup, SDFHx1 or the macro's 50 ps           −25         −33         −50         −50         −25          −33
5% OCV on the unshared clock paths           −21         −21         −3          −3          −8           −8
Macro read data with derate, or clock to QN  −240        −240        −240        −240        −94          −125
Operand select AO222x2, or clear AND2x2      −59         −81         −59         −81         −37          −47
Add, XOR2x1, AO21x1 levels and XOR2x1        −326        −419        −326        −419        −285         −367
Write-data AND2x2, or load AO22x1                                    −37         −47         −48          −61
5% OCV on the logic                          −19         −25         −21         −27         −23          −30
Left for wire                                80          −49         34          −97         250          99
===========================================  ==========  ==========  ==========  ==========  ===========  ===========

The instance loop binds at the write data of the bin macros. The read and the
write are both clocked from the macro tree, so the lead of the bin macros gives
this path nothing and helps only the path into the forwarding register. At 800
ps the loop keeps 34 ps for its wire in LVT and 107 ps in SLVT, and it would
miss by 97 ps in RVT. Its cells therefore stay in LVT through recovery, with
SLVT on the add where the wire between the macros' pins and the bins logic
takes more than 34 ps. The paths from the loop's select registers lose the
macro clock lead, and section 9.5.8 gives them. The frame loop keeps 250 ps in
LVT and 99 ps in RVT. At 1.0 GHz each of these figures was 200 ps larger.

9.5.7 Map lookup
~~~~~~~~~~~~~~~~

The instance map holds 256 entries of 7 bits in flops, with one gated clock
for each entry (section 4). A word looks up its instance in three pipelined
stages, which select 16:1 on e0_group[3:0] at E1, 4:1 at E2 and 4:1 at E3, so
no stage of the word path holds the whole 256:1 select. The register port
reads an entry in one cycle instead. Its select on map_index, which is
access_addr[9:2], runs through all 256 entries into the answer register
bridge_rdata in the cycle in which the access executes.

The first lookup stage and the register read are the longest paths of the map.
Each select bit drives about 900 select inputs and is counted with three BUFx4
levels, and a 2:1 select is counted as one AO22x1. Their budgets at the table
points are given in the following table in ps.

=============================================  =======  =======  =======  =======  =======  =======
Item                                           Lookup,  Lookup,  Lookup,  Read,    Read,    Read,
                                               LVT      SLVT     RVT      LVT      SLVT     RVT
=============================================  =======  =======  =======  =======  =======  =======
Period less uncertainty, setup and 8 ps of     737      742      729      737      742      729
clock OCV
Clock to QN, SDFHx1 at 5.76 fF                 −94      −76      −125     −94      −76      −125
Select fan-out, three BUFx4                    −157     −130     −200     −157     −130     −200
16:1 or 256:1 select, four or eight AO22x1     −191     −160     −246     −382     −319     −491
Merge OR2x2 and load AO22x1                                               −86      −71      −112
5% OCV on the path                             −22      −18      −29      −36      −30      −46
Left for wire                                  273      358      129      −18      116      −245
=============================================  =======  =======  =======  =======  =======  =======

The lookup keeps 273 ps in LVT and 129 ps in RVT for the wire from the ingress
register at the west edge into inst_map, and the stages at E2 and E3 hold a
4:1 select each. The register read, built as a tree of 2:1 selects, misses by
18 ps in LVT before any wire. It closes with SLVT on its select tree, or with a
flat select (a one-hot decode of map_index ahead of an AND-OR tree) in fewer
levels, and its cells stay off RVT in recovery. Run r12 showed no map path
among its worst paths after global placement. The measured figures are in the
run record.

The timing repairs of the layout stop at zero slack, so a placement can
leave the register read anywhere above that, also under the read margin of
105 ps that leakage recovery keeps for a change of the register map
(section 11.1). From the repair after the clock tree to that after the
global route, the 1.25 GHz grade therefore gives the clock pins of the
answer register bridge_rdata a setup uncertainty 105 ps above the clock's
own, so that both repairs work the register read to the read margin
(READ_PATH_AIM_PS in flow/config.mk, flow/clock_tree_post.tcl). The pin
uncertainty comes off before the global route's constraints are written
(flow/global_route_post.tcl), so detailed routing, the routed repairs,
recovery and sign-off time with the constraints alone. The 1.0 GHz grade
starts recovery far above the margin without the aim, and the compact aims
at the register read in synthesis (section 14.3). ``make check-read-start``
holds the read path of every grade at the start of recovery to the read
margin.

9.5.8 Macro clock lead
~~~~~~~~~~~~~~~~~~~~~~

The macros are clocked L ahead of the mean register arrival (section 9.2). The
lead adds L to every path that a macro launches into a register, and takes L
from every path that a register launches into a macro. A path from a macro to a
macro, such as the instance loop from the read data to the write data of the
bin macros, does not change. A path into a macro pin has 800 − 30 − 50 = 720
ps less L, less about 21 ps of OCV on the two clock trees, for the launching
flop, the logic, the wire and their 5% OCV. The largest lead that each group of
pins allows is given in the following table. The paths are estimated at the
table points in LVT. Wire is counted at about 1 ps per µm, which is what the
macro tree of section 9.2 takes from the south clock pin to the north macro
row.

===============================  ======================================================  ========  ===========
Pins                             Launched by                                             Path, ps  Largest L
===============================  ======================================================  ========  ===========
Weight addr_in, ce_in, we_in     ingress registers at the west edge, through the         404       about 295
                                 address or enable select and about 190 µm of wire
Weight wd_in                     staging flops beside the pins                           110       about 590
Bin raddr_in, ren_in for a word  inst_e3 through the forwarding compare, with up to      586       about 113
                                 200 µm of wire from inst_map
Bin waddr_in, wen_in             E4 registers and the clear address beside the macros    283       about 415
Bin ren_in for a drain           dr_ready at the east edge                                         about 47
Bin wdata_in                     select registers of the instance loop, each driving 64  651       about 48
                                 selects through two BUFx4 levels
Bin wdata_in                     read data of the bin macros                                       no limit
===============================  ======================================================  ========  ===========

The drain read enable takes its figure from run r12, where dr_ready kept +46.8
ps without the lead. The read data of the bin macros leaves the macro 240 ps
after its clock, while a select register of the instance loop reaches the
selects about 199 ps after its own clock, which is L later, and pays the OCV
of both trees. With that OCV counted, the select registers and not the read
data set the instance loop above a lead of about 13 ps, and every further ps of
lead takes one ps from the 34 ps of section 9.5.6. Duplicated so that no
buffer stands between them and their selects, they allow a lead of about
157 ps.

The lead has lower bounds on the read side. The macro paths of stage E1 to E2
lose 21 ps of clock OCV once the tree is built, and they were not among the
worst paths of run r12 with ideal clocks, where the worst path of the stage
kept +2.5 ps. They therefore need a lead of up to about 20 ps at their own E2
registers. The instance loop into the forwarding register keeps 80 ps in LVT
without a lead and sets no bound. Hold at the macro pins that keep their check
(every input but wd_in of the weight macros) takes part of the lead at FF,
where the lead is about half its value at SS (21.6 to 32.7 ps at FF against
54.1 to 58.8 ps at SS in run r11). A lead too small for hold costs hold
buffers, not timing.

By these estimates the window at SS is about 20 to 47 ps, counted at the E2
registers for its lower end and at the launching registers in inst_bins for
its upper end, and it rises to about 113 ps once dr_ready no longer passes
the drain logic on its way to ren_in and the select registers of the instance
loop stand next to their selects. The grade was built with the lead setting of
the 1.0 GHz grade, and its macros lead by 39.1 to 44.3 ps at SS (run r22,
pwr_slice Integration Notes, section 3), inside the window. The paths that set
its upper end met it in sign-off: dr_ready into ren_in, computed ahead since
commit 65ce24c, kept +3.9 ps after the hold repair had traded its setup for
hold, and the paths into the bin write data kept +25.3 ps after recovery. The table points above are therefore pessimistic by
some tens of ps on these paths, mostly in the wire and the fan-out buffering,
which the placed design keeps short. The lead was left as it stands, since a
smaller lead only moves the narrow window at the read enable (section 9.5.3)
from setup at SS to hold at FF.

9.5.9 Threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~

At 800 ps several paths keep their time only in LVT or SLVT, and leakage
recovery returns their cells by its margin of 25 ps (section 11.1). By the
budgets above these are stage E1 to E2, the instance loop, the west and east
input paths, the east outputs and the register read of the map. If all of
lane_sum and inst_bins stayed off RVT and the other cells moved as in run r11,
16,961 of the 28,718 cells of run r11 would be RVT (59%), above the target of
35%. The SLVT limit of 28% is about 8,000 cells at that count, fewer than the
9,203 cells of lane_sum, so SLVT is kept to the first level of each lane_sum
and to single paths.

The grade needed far less than that. Before recovery run r22 has 0.37% SLVT,
and the recovery leaves 78.55% RVT and 0.25% SLVT, with the standard-cell
leakage at TT falling from 45.07 to 15.13 uW (doc/vt_mix_report_fast.rst).
The 1.0 GHz grade ends at 92.30% RVT.

9.5.10 Static IR drop
~~~~~~~~~~~~~~~~~~~~~

The drop of the block adds to that of the chip's grid above it, so the 2% on
each rail is shared out between the two (section 8). When the chip runs the
1.25 GHz grade, its grid carries 1.25 times the current, as does the block,
because the macro power and the power of the workload scale with the clock.
The 2% is therefore split once, at the current of the 1.25 GHz grade, and the
split holds for both grades. The block takes the drop of run r11 scaled to that
current, 1.25 × 0.75% ≈ 0.94%, and the chip's grid takes the remaining 1.06%.
At the current of the 1.0 GHz grade the chip's grid drops 1.06% / 1.25 =
0.85%, and the block may take the remaining 1.15%. The shares at the current
of each grade are given in the following table, with the drops of the
recovered block (sign-off check ir of pwr_slice_fast_leak and pwr_slice_leak)
and the run that measured them.

=================  ======  ===========  =====  ===========  ===========  ===
Current of         Block   Chip's grid  Sum    Block, VDD   Block, VSS   Run
=================  ======  ===========  =====  ===========  ===========  ===
1.25 GHz grade     0.94%   1.06%        2.00%  0.937%       0.920%       r22
1.0 GHz grade      1.15%   0.85%        2.00%  0.752%       0.738%       r22
=================  ======  ===========  =====  ===========  ===========  ===

This split replaces, for both grades, the 1.25% that release 1.1 left to the
chip's grid. ``make check-drop-share`` holds the drop in a sign-off report to
the block's share of its grade. The recovered levels of both grades pass it in
run r22 (``make check-drop-share`` and ``make check-drop-share-fast`` on the
reports of pwr_slice_leak and pwr_slice_fast_leak). The 1.25 GHz grade is
analysed with each weight macro at 6.25 mW and each bin macro at 2.5 mW on top
of its typical view, and with the workload run at 800 ps. Its drop must stay within
0.94% on each rail, while sign-off holds the limit of 2%. Leakage does not
scale with the clock, so the drop of an unchanged layout would rise by a
little less than 1.25 times, but the layout of the grade has more LVT and SLVT
cells. In run r22 its drop on VDD lies only 0.003 percentage points under the
share, so the grade keeps almost no margin on that rail.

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
connections. The SRAM chip enables are held low only while scan_en is high.
The first edges after scan_en falls and every capture cycle start from the
shifted-in commit state, so a row can be written before the resets act, and
the weight rows are undefined after any use of shift mode (section 5.2.1). The project's checks flush each chain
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

From release 1.3 the spare cells keep their flavours. They stay LVT,
because a metal-only change can swap no flavour and their future paths are
unknown. From release 1.3.1 the buffers and inverters of the scan enable
tree keep theirs as well (about 170 cells at each grade). The recovery
session holds scan_en constant, as the functional constraints do, and reads
no slew on the tree, while sign-off judges its slews in both modes. With the
tree in RVT, sign-off found 31 scan enable pins at up to 333 ps against the
limit of 320 ps, where the session read 68 ps.

The fan-in cone of the answer register of cfg_regs (bridge_rdata), about
3,300 cells at each grade with its source registers, is swapped down to a
larger margin at that register, the read margin, from release 1.3.1. A change
of the register map is the likeliest late change. It reads the access
register and ends at the answer register, where a metal-only change can add
gates and wire but swap no flavour. ECO-1 is such a change. It taps the
access address through spare inverters 6 to 13 um from their drivers and
puts an XOR2 ahead of three answer flops (section 13.3). On a database
recovered to 25 ps everywhere (run r26b) these paths lost 7 to 80 ps. The
read margin is that cost plus the margin of 25 ps that covers the recovery
session against sign-off, 80 + 25 = 105 ps. A cell of the cone is swapped
only where its slack exceeds 105 ps plus the headroom of the step, and after
each step every path into the answer register that ends below 105 ps gets
the cells of that step back. A grade whose read paths start below 105 ps
keeps them at their start, since no cell on them is then swapped, and the
layout of each grade leaves them above 105 ps at the start of recovery
(section 9.5.7). Release 1.3 left the whole cone in its flavours instead.

A cell's slack is the worst setup slack at the slow corner over its outputs,
in a session that reads the routed database, its extracted parasitics and
the functional constraints. Cells are swapped in steps of headroom above a
margin of 25 ps: first every cell with more than 300 ps, then 200, 150, 100,
70, 50, 35, 25 and 15 ps. After each step, every path that ends below the
margin, and every net that breaks a slew or capacitance limit, gets the cells
of that step back, and those cells stay out of later steps. Slews are held
to 288 ps, 10% under the kit's Liberty limit of 320 ps, because the
session's extraction puts less load than sign-off's on a few nets: behind a
swapped OAI22x1 on a net of 76 µm the session read 317.1 ps where sign-off
read 332.9 ps. A driver whose net already stands above 288 ps before any
swap is not counted against the recovery. SLVT cells that
stay out of RVT are then swapped to LVT in the last three steps. A swap only
slows data, which helps hold, but an RVT flop has a longer hold time. An
endpoint that ends below 10 ps of hold and below its slack before recovery
gets its capturing flop back.

The recovery session read the worst setup path of the base database 12 ps
worse than sign-off in run r6 (+55.6 against +67.9 ps), and 1.8 ps worse in
run r11 (+113.4 against +115.2 ps). The margin of 25 ps covers that spread,
and sign-off read +29.2 and +30.2 ps after the two recoveries. The gap is
not one figure but differs by path. On the 100 worst setup endpoints at SS
of each timer on the recovered databases of release 1.4 (run r40), the
session read 25.7 ps worse to 25.9 ps better than sign-off on the product
and 4.7 to 31.6 ps worse on the compact. The session reads the router's own
extraction of the routed layout, while sign-off extracts again with rules
of its own. Sign-off's load is about 11% lower on most nets, which makes the
session pessimistic, but higher on a few, most on the output of the toggle
register gen_lane_sum[5].u_lane_sum.toggles_e1[7] (15.1 against 11.8 fF),
whose paths the session reads 25.9 ps too well. The router's timer adds
only pessimism (inputs of one gate switching together, output delays from
the early reference clock). The margin of 25 ps is thus about the largest
optimism measured, and the extraction that the session reads is a setting
that differs from sign-off's. A second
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

12 Revision 2: long-frame flag
==============================

A frame holds up to 256 words, but the fabric can break that rule. Revision 1
of the slice (release 1.2) accepts a longer frame without a sign. Its total
stays exact up to 512 words and wraps beyond (section 2.1), and the instance
sums of the window carry the excess. Revision 2 counts the words of the open
frame and raises a sticky flag, STATUS.LONG_FRAME, when a frame grows past 256
words, so that software can see it. Software clears the flag through
CONTROL.LONG_FRAME_CLEAR.

Revision 2 is release 1.3. It is made as the metal-only change ECO-1 on the
recovered database of each speed grade, from spare cells placed in the base
layout. The RTL of revision 1 stays as released, and the RTL of revision 2 is
that RTL with the ECO's patch applied. The differences are listed in the
following table.

==================  =========================  ==============================================
Item                Revision 1 (release 1.2)   Revision 2 (release 1.3, ECO-1)
==================  =========================  ==============================================
ID at LANES = 128   0x5057_0180                0x5057_0280, version byte ID[15:8] = 0x02
STATUS[7]           reads 0                    LONG_FRAME, sticky
CONTROL[1]          ignored                    LONG_FRAME_CLEAR, writing 1 clears LONG_FRAME
Added registers                                9-bit word count and the flag in tog_ingress,
                                               the clear pulse in cfg_regs
==================  =========================  ==============================================

No port, cycle, latency or throughput changes. A word that sets the flag is
accepted, summed, binned and counted exactly as in revision 1, and tog_ready
does not depend on the count or the flag. STATUS bits 6 to 0, the other
registers and every stream keep their behaviour. ID[7:0] still gives LANES, so
ID reads 0x5057_0260 and 0x5057_0270 at LANES = 96 and 112.

12.1 Word count and flag
------------------------

tog_ingress counts the words of the open frame that have been accepted. The
count is 0 after a core reset and returns to 0 at the acceptance edge of every
last word. Any other accepted word advances it by one step, until it reaches
the state of 256 words, where it stays until the frame ends.

LONG_FRAME is set at the acceptance edge of a word that finds the count at 256
words, which is the 257th word of a frame and every later one, the last word
included. A frame of exactly 256 words leaves the flag as it was, because its
last word finds the count at 255 words. The flag is sticky. Once set, it stays
high until a clear or a core reset, however many frames follow.

12.2 Clear
----------

A CONTROL write with bit 1 high loads a one-cycle clear pulse in cfg_regs at
the edge at which the access executes (edge R + 2 of the pwr_slice Interface
Specification, section 5.3). The pulse is high in the cycle that starts at
that edge, and the flag is low after the edge that ends it. A write of 0b11
issues the window-end command and the clear in the same cycle.

A set and a clear in the same cycle leave the flag set, so that a word of a
long frame accepted at the edge that ends the pulse cycle is not lost.

12.3 The flag and windows
-------------------------

The flag is not tied to a window. A window-end command waits for the last word
of the open frame (pwr_slice Interface Specification, section 6.4), while the
clear acts at its pulse. A write of 0b11 during a frame of more than 256 words
therefore clears the flag at once, and the next word of that frame sets it
again. The window that follows then starts with the flag set, although the
long frame belongs to the window that the command ended.

Software reports the flag per window by the procedure of the pwr_slice
Interface Specification, section 6.14: it reads STATUS once the window's last
frame has ended, and clears the flag only after a read that returned 1.

12.4 Resets
-----------

A core reset clears the flag, the word count of the open frame and the clear
pulse at the first edge at which it is asserted in the core. The first word
after the reset starts a frame with the count at 0.

A register port reset alone changes neither the flag nor the count. A clear in
flight is carried out like any other write that the core has taken (pwr_slice
Interface Specification, section 7.2). The edge that decides is the take, the
clk_core edge R + 1 of the pwr_slice Interface Specification, section 5.3, at
which cfg_regs copies the request into its access register. A clear whose
request is taken at that edge is carried out whatever rst_cfg_n does
afterwards, because rst_cfg_n resets no flop of the core side. The slave
raises the request at clk_cfg edge R, one clk_cfg edge after the write
handshake, unless it has sampled rst_cfg_n low at the handshake edge. A
request that has been raised is always taken at the next clk_core edge,
because the slave issues one only while the core side is idle. The resulting
rule at the ports is given in the pwr_slice Interface Specification, section
7.2.

Leaving shift mode requires both resets (section 3), and the core reset
clears the word count and the flag, whose flops are on the scan chains like
every other flop.

12.5 Implementation
-------------------

The change adds 11 flops and a few gates to two units, and wires them at the
top level. The added logic is listed in the following table.

=====================  ================  ==================================================
Register               Unit              Next value, in order of priority
=====================  ================  ==================================================
word_count[8:0]        tog_ingress       0 on rst. 0 on an accepted last word. The next
                                         state of the sequence on any other accepted word
                                         while the count is not WORD_COUNT_FULL. Otherwise
                                         held
long_frame             tog_ingress       0 on rst. 1 on an accepted word while the count is
                                         WORD_COUNT_FULL. 0 while long_frame_clear is
                                         high. Otherwise held
long_frame_clear       cfg_regs          0 on rst. Otherwise loaded every cycle with the
                                         executing CONTROL write's bit 1, like
                                         window_end_cmd with bit 0
=====================  ================  ==================================================

The status vector of the top level gains long_frame as bit 7, ahead of the
seven bits of revision 1, and cfg_regs returns all eight bits in a STATUS
read. ID_VALUE carries the version byte 0x02.

The word count is not binary. It steps through the maximal-length sequence of
the polynomial :math:`x^9 + x^5 + 1`, shifting left with the XNOR of bits 8
and 4 as the new bit 0. With XNOR feedback the state 0 lies on the sequence,
so it serves as the reset state, and the one state that the sequence never
enters is 0x1FF. The sequence repeats after 511 steps, so the states after 0
to 256 words are distinct, and the count of 256 words is recognized by one
state, WORD_COUNT_FULL = 0x19F. The state after 255 words is 0x0CF.

The sequence is used because of the spare cells. Each spare island holds two
scan flops, two NAND2, two NOR2, two inverters, one XOR2, one AOI22, one
buffer and their tie cells. A binary count needs an XOR and a carry gate on
every bit, which would take the XOR2 of nine islands. The shift sequence needs
one XOR for the whole count and one inverting multiplexer per bit, which the
AOI22 of an island provides (section 13.1). The compare with 0x19F is a small
tree of NAND2 and NOR2 gates.

The new paths from the ports are short. An accepted word reaches the count
from the ingress's own accept gate through a tap buffer or inverter, one
select gate and the AOI22 of the bit, and tog_last through one more NAND2.
The slack of the new paths at both grades is one of the figures of the ECO
levels (section 13.4).

13 Spare cells and metal-only changes
=====================================

Both speed grades carry spare cells in their routed layouts, so that a late
change of function can be made in the metal and via layers alone. Revision 2
(section 12) is the first such change, ECO-1, made on the recovered database
of each grade. The cells, places and flavours of the base stay as they are,
and only the wiring of the used spares and of the nets that they read
changes.

13.1 Islands
------------

Spares stand in fixed islands, each of which holds the cells of the following
table. Every input is tied low through the island's own tie cell, and every
gate output is left open. Instances are named spare_GROUP_NN_ROLE.

==========  =================  ======  ==============================================
Role        Cell               Count   Use in a change
==========  =================  ======  ==============================================
flop0/1     SDFHx1             2       a register, on a scan chain from the start
nand0/1     NAND2x1            2       logic
nor0/1      NOR2x1             2       logic
inv0/1      INVx1              2       logic, or a buffer as a pair
xor0        XOR2x1             1       logic, or an inverter with one input high
aoi0        AOI22x1            1       the hold multiplexer of a register
buf0        BUFx2              1       hold delay, drive, or a tap beside a driver
tielo       TIELOx1            1       ties every input of the island
tiehi       TIEHIx1            1       a constant 1 for a change
==========  =================  ======  ==============================================

The AOI22 serves as the hold multiplexer because the scan flop has only an
inverting output. A flop that stores the complement of its register gives the
register itself on QN, and AOI22(QN, hold, next, load) stores the complement
again on hold, the complement of the new value on load, and 1, which is the
register's 0, when neither select is high.

The islands are placed by flow/spare_cells.tcl after the global placement and
before the scan chains are stitched, and detailed placement then legalizes
the other cells around them. The script finds each unit by the prefix of its
instance names and sets islands on a ring around the middle of its
registers, at 8 and 16 um, on the nearest free pair of rows that keeps 6 um
from every lane_sum cell. The following table gives the groups.

=======  =========================  ========  ===========================================
Group    Stands beside              Islands   Reason
=======  =========================  ========  ===========================================
west     tog_ingress                13        the frame, window and ready control
south    cfg_regs                   13        the register file and its access path
east     frame_total, inst_bins     4         the east streams and the bins
merge    tree_merge                 2         one at each block of the merge tree
grid     a 3 by 2 grid of the core  6         the rest, 30 um from any other island
=======  =========================  ========  ===========================================

The 38 islands and the 5 clock gates with their hold flops and ties are 514
cells. ECO-1 takes
one AOI22 for each of its ten registers in tog_ingress, so building it twice
needs 20 AOI22 within reach of tog_ingress and cfg_regs, and its 57 two-input
gates and 22 tap buffers (section 13.3) take most of the NAND2 and NOR2 of 13
islands. The west and south groups hold 26 islands for that reason. The plan
for the spares set about 1% of the placed cells, and the islands come to
1.9% of the placed cells at global placement and 1.8% after routing. The
difference follows from building the change from two-input gates.

13.2 Clock and scan
-------------------

The spare flops of a group are clocked through a spare clock gate of the
design's own kind (ICGx2), whose test enable is on scan_en. Its enable comes
from a hold flop of the group, a scan flop on the ungated clk_core whose D is
tied high, so that its QN, and with it the enable, is low from the first
clock edge on. The spare flops therefore shift in shift mode and hold still,
with no clock power, in functional mode. The scan stitch takes the spare
flops and the hold flops into the chains like any other flop, with SE on
scan_en and lockup latches where a chain changes clock. A change ties the
enable of its group's gate to the group's tie-high net and drives D, so that
it changes no clock net and no scan connection.

The plan tied the enable low with a tie cell. The timer then holds the
gate's clock still in both modes, because the enable is a constant in
functional mode and a constant enable with the test enable held high by
shift mode passes no clock in shift mode. Every scan input that follows a
spare flop on a chain then has no launching clock, and sign-off failed 11
such endpoints in functional mode and 13 in shift mode as unconstrained
(pwr_slice, first base with spares). With the hold flop the gate sees an
enable from a register, as every gate of the design does, and the spare
flops are timed in both modes like any other flop. Sign-off times them in
shift mode, and in functional mode from the hold flop's QN.

The spare flops of each chain close it. The stitch orders the function
flops of a chain first and its spare flops after them, so that a spare
flop's scan output reaches only another spare flop or the chain's scan_out
gate. With the spares among the function flops (release 1.3), sign-off's
equivalence proof left the next state of 6 to 11 spare flops undecided on
each level, and each of them fed the scan input of a register of the
synthesized netlist. The tail costs no lockup latch, because the spares are
clocked from clk_core as the last function flops of every chain are, and it
lengthens the chains by 6 to 284 um of wire. A change that uses a spare flop
keeps its place in the chain, and the flop then feeds the next spare flop or
the scan_out gate.

13.3 The metal-only change
--------------------------

A change is a scripted stage on the recovered database. For ECO-1 it is
flow/eco1.tcl, which reads the database of pwr_slice_leak or
pwr_slice_fast_leak, and works as follows.

1. It finds the registers and ports that the change reads by name, and the
   spares by role and group.
2. Each of the ten registers of tog_ingress takes the AOI22 and a flop of one
   west island, in a path from the island nearest the tog_ready flop. Each
   flop stores the complement of its register.
3. A net of the released design is read through a spare inverter or
   buffer beside its driver, the pairs of tap and spare being taken nearest
   first over all taps. A direct tap put up to 40 um of wire on flops of the
   register access path in the first trial, which cost those paths up to
   150 ps. tog_last is read on its port net, and an accepted word where the
   ingress forms the D of its first valid stage, ahead of that net's hold
   buffers, both in the middle of the count's islands. A tap of tog_valid
   itself loaded the net that enables the ingress register, which has no
   setup slack to spare at 1.25 GHz, and cost those paths 16 ps behind the
   input buffer and 7 ps on the port net in the first trials.
4. Each gate takes the free spare of its kind nearest to its inputs. The
   hold and shift selects of the count come in three copies each, every copy
   among the islands of its third of the bits. The three read data bits take their new term by an XOR2
   beside their flop: the term is high only in an ID or STATUS read that
   executes without error, where the released next value of these bits is the
   constant of revision 1, so one gate on the late path sets ID[9] and
   STATUS[7] and clears ID[8].
5. The gates of the groups that hold used flops get their enable from their
   own tie-high cell.
6. Every net whose pins changed loses its wires. Incremental global routing
   and detailed routing then route those nets alone.

The script writes the map from each used spare flop to its register of the
patched RTL, with the inversion, the list of used spares and the list of
nets routed again. The project's equivalence job proves the netlist of the
ECO database equal to the patched RTL with that map.

14 Compact derivative
=====================

The compact derivative places the slice in the smaller tile of the next
chip, at the product's 1.0 GHz grade. It has two levels: pwr_slice_compact,
the routed layout with spares and the routed hold repair, and
pwr_slice_compact_leak, its leakage recovery, which is handed over. The
derivative carries revision 2 (section 12) in its netlist from synthesis, so
it has no ECO level. ``make`` applies the patches of eco/ to a copy of the
RTL, model and bench, as for the ECO levels, synthesizes that copy at LANES =
128, and proves every compact netlist equal to it. The ID register reads
0x5057_0280. LANES, the ten macros, the clocks, modes, uncertainty, OCV,
port budgets and pin edges, the M7 reservation, the Vt mix targets, full
scan in 8 chains and the spare islands are the product's. The six levels of
the product are not changed by the derivative (``GRADE=compact`` builds in
a folder of its own).

14.1 Tile
---------

The tile is given by the chip, and is not derived again from the synthesis
of the derivative. It is the point of the placement grid nearest 60%
starting utilization at the frozen synthesized area, with the product's
ratio of 1.3:1. The outline is given in the following table.

=============================  ======================  ======================
Quantity                       Product                 Compact
=============================  ======================  ======================
Die                            263.952 × 203.040 µm    244.296 × 187.920 µm
Die area                       53,593 µm²              45,908 µm² (−14.3%)
Core                           259.632 × 198.720 µm    239.976 × 183.600 µm
Core area                      51,594 µm²              44,060 µm²
Starting utilization, frozen   51.8%                   60.7%
area (3,817 + 22,906 µm²)
Starting utilization, own      51.9% (3,860 µm²)       60.8% (3,868 µm²)
netlist
=============================  ======================  ======================

The floorplan check holds the die to 244.296 × 187.920 µm exactly and the
starting utilization to 60.7% ± 2%.

14.2 Strips
-----------

The product's topology stays: four weight macro columns of two at the north
edge, channels of 30 µm between columns 1 and 2 and between columns 3 and 4,
the bin macros in the south-east corner facing west, and tree_merge and the
register port in the strip south of the columns. The columns and channels
take 193.0 µm of the 239.976 µm core width. Centred, the array would leave
rows of about 11.1 µm west of the bin macros, which get no tap (section
7.2). The array therefore stands 57 sites (3.078 µm) west of the centred
place. At 54 to 56 sites the rows west of the bin macros came to 13.986 to
14.094 µm on whole sites, and the row cutter, which keeps a row from about
14.1 µm with its end caps, dropped them (run r35). The layout then put the
bins logic in the south strip. The floorplan step now stops when those rows
are missing, and the floorplan check fails on a placed DEF without them. The
strips are given in the following table.

=================================  ==============  ==============
Strip                              Product         Compact
=================================  ==============  ==============
West of the array                  33.264 µm       20.358 µm
Rows beside the west columns       31.264 µm       18.358 µm
East of the array                  33.368 µm       26.618 µm
Gap west of the bin macros         20.998 µm       14.248 µm
Rows west of the bin macros        20.898 µm       14.148 µm
South of the columns (height)      28.432 µm       13.312 µm
=================================  ==============  ==============

The south strip is 49 rows high. Its rows run below the columns across the
whole core, so the 14 µm rule for rows beside a macro does not apply to its
height. The west pins keep the product's span (19.3 to 118.1 µm), and the
east pins start 2 µm above the bin macros, as in the product.

14.3 Densities
--------------

The cell density outside the macros rises from 16.6% (product, placed
utilization 53.6%) to 22.5% (compact, 62.8%) at global placement. The
placement of the derivative is judged before the clock tree by
``make place-report-compact`` (flow/placement_report.tcl), which counts the
cells of each unit in the south strip, the side strips and the array, times
the placement at SS with estimated wires, gives the slack of the instance
loop and the half-perimeter wire length, and routes the placement globally
as a scratch estimate. Without a guide, inst_map and cfg_regs fill the south
strip across the core and reach into the foot of the first channel, and
inst_bins stays in the rows west of the bin macros (runs/r35-compact.rst).
A partial blockage keeps the two units out of the south strip east of the
first channel (section 14.6).

Synthesis builds every path to the clock period and keeps no margin of its
own, so the slack that a path keeps after placement follows the draw of its
cells, which any change of the RTL renews. The compact's synthesis therefore
gives three path ends a margin of 50 ps beyond the period
(constraints/pwr_slice_compact_synth.sdc, which sign-off and the layout do
not read): the bin macros' write data, which ends the instance loop; the
group sum registers of tree_merge, which end its carry chains and the worst
setup path; and the answer register of cfg_regs, which ends the register
read (section 9.5.7). The aims cost 54 cells (25,132 against 25,078). ``make
check-placement-compact`` holds the placement to the figures of release
1.4.1, or to their targets where they have one: the worst setup at least
+92.0 ps, the instance loop at least +106.9 ps (target +114.4 ps, run r36),
the register read at least the read margin of 105 ps, and the half-perimeter
wire at most 211,595 µm. The placement of release 1.5.1 gives +105.3,
+112.5 and +107.0 ps and 212,768 µm (runs/release-1.5.1.rst). The wire,
0.55% over its bound, is a listed miss (runs/listed_misses.csv): the check
reports it with both figures and passes while the wire stays at or under
212,768 µm, and fails on a longer one.

14.4 M7 share
-------------

The four bands over the macro columns move with the array. At the compact
die width they hold 1,276 of the 3,817 M7 tracks (33.4%), four bands of
20.384 µm. Signals route on M2 to M7, as in the product (section 7.3), and
M7 remains the top signal layer, which the requirement of M1 to M7 allows.

14.5 Drop share
---------------

The compact block draws the current of the 1.0 GHz grade from 14.3% less
area, 53,593 / 45,908 = 1.167 times the current per area. The chip's grid
above the tile is taken to drop in proportion, 0.848% × 1.167 = 0.990% at
that current (section 9.5.10 gives 1.06% / 1.25 = 0.848% over the product's
tile), which leaves the block 2% − 0.990% = 1.01% per rail. The drop of both
compact databases is held to 1.01% by ``make check-drop-share-compact``. The
shares are given in the following table.

=========================  ======  ===========  =====
Tile, 1.0 GHz current      Block   Chip's grid  Sum
=========================  ======  ===========  =====
Product                    1.15%   0.85%        2.00%
Compact                    1.01%   0.99%        2.00%
=========================  ======  ===========  =====

14.6 South strip
----------------

The south strip is 13.3 µm high. Without a guide, global placement spreads
inst_map and cfg_regs along its whole width, and the global route of the
routed layout then ended with three gcell edges one track over their
adjusted capacity below the middle columns (run r38, runs/r35-compact.rst).
The two units must stay together, because every map bit loads both the
lookup of inst_map and the read mux of cfg_regs (section 7.2). A region
for inst_map alone in the west strip raised the placement's wire length
from 211.8k to 337.7k µm (run r42). A partial placement blockage at 30%
over the south strip, from the halo of the second weight column to the
east strip, keeps both units out of the strip east of the first channel
(flow/south_strip.tcl, runs/r41-south-strip.rst). Where they stand west of
it follows the draw of the placement. In the layout of release 1.5.1,
inst_map has 1,662 cells in the south strip, 72 in the west strip and 1,782
up the middle of the first channel to about 90 µm, and cfg_regs has 763 in
the south strip and 608 in the first channel (make place-report). A second
blockage over the middle of the first channel drove inst_map further into
the channels and raised the wire to 234.7k and 269.8k µm (runs r61 and
r62). The blockage steers the global placement only. It is removed before
the spare islands are fixed and the cells are legalized, because detailed
placement treats it as a full blockage. The floorplan check holds the cells
in the blocked strip, spare islands and taps included, to the blockage's
30% of the placement density of 0.6, that is 18% of its area; the layout
gives 11.0%. The compact's layout of release 1.5.1 gives the following
figures (runs/release-1.5.1.rst).

=====================================  ======================
Figure                                 Release 1.5.1 (r59)
=====================================  ======================
Global route, edges over capacity      0
Routed wire                            235,695 µm
Placed read path, instance loop        +107.0, +112.5 ps
Recovered setup at SS, hold at FF      +35.2, +10.0 ps
VDD, VSS drop (share 1.01%)            0.796%, 0.664%
Macro clock lead at SS                 50.4 to 55.8 ps
=====================================  ======================

The guide moves the 1,792 map flops away from the clock root at the south
edge, which lengthens the register tree. The clock tree step keeps each
delay buffer that brings the macro lead nearer 50 ps (section 9.2). In the
layout of release 1.5.1 the lead comes within 2.5 ps of 50 ps by the
step's estimate with no delay buffer, and the macro clock pins lead by
50.4 to 55.8 ps at SS in the clock report, inside its window of 30 to
70 ps.
