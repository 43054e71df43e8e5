=================================
pwr_slice Interface Specification
=================================

1 Interfaces
============

The pwr_slice block has three streams on clk_core and a register port on
clk_cfg. The toggle ingress on the west edge takes one word per cycle. The
frame total stream and the drain stream leave at the east edge. The AXI4-Lite
register port, the clocks, the resets and the scan ports are on the south
edge. All outputs come straight from flops, and no input reaches an output
through logic alone.

A transfer on a valid and ready pair happens at the rising edge that ends a
cycle in which both are high. Cycle k is the clock period that starts at edge
k. A word accepted in cycle k has its acceptance edge at k + 1, which is edge E0
of the pipeline. Edges and cycles are those of clk_core unless clk_cfg is
named.

2 Ports
=======

The ports are listed in the following table in the order of the module.

+---------------+-----+-------+----------+------+------------------------------------------------+
| Port          | Dir | Width | Clock    | Edge | Description                                    |
+===============+=====+=======+==========+======+================================================+
| clk_core      | in  | 1     |          | S    | Core clock                                     |
+---------------+-----+-------+----------+------+------------------------------------------------+
| clk_cfg       | in  | 1     |          | S    | Register port clock, rising on alternate       |
|               |     |       |          |      | clk_core rising edges                          |
+---------------+-----+-------+----------+------+------------------------------------------------+
| rst_core_n    | in  | 1     | clk_cfg  | S    | Core reset, synchronous, active low            |
+---------------+-----+-------+----------+------+------------------------------------------------+
| rst_cfg_n     | in  | 1     | clk_cfg  | S    | Register port reset, synchronous, active low   |
+---------------+-----+-------+----------+------+------------------------------------------------+
| tog_valid     | in  | 1     | clk_core | W    | Word offered                                   |
+---------------+-----+-------+----------+------+------------------------------------------------+
| tog_ready     | out | 1     | clk_core | W    | Word can be accepted                           |
+---------------+-----+-------+----------+------+------------------------------------------------+
| tog_word      | in  | LANES | clk_core | W    | Bit l high when net l of the group toggled     |
+---------------+-----+-------+----------+------+------------------------------------------------+
| tog_group     | in  | 8     | clk_core | W    | Group index, the weight row address            |
+---------------+-----+-------+----------+------+------------------------------------------------+
| tog_last      | in  | 1     | clk_core | W    | Last word of its frame                         |
+---------------+-----+-------+----------+------+------------------------------------------------+
| ft_valid      | out | 1     | clk_core | E    | Frame total valid                              |
+---------------+-----+-------+----------+------+------------------------------------------------+
| ft_ready      | in  | 1     | clk_core | E    | Frame total taken                              |
+---------------+-----+-------+----------+------+------------------------------------------------+
| ft_total      | out | 32    | clk_core | E    | Frame total, LSB 0.01 fF                       |
+---------------+-----+-------+----------+------+------------------------------------------------+
| ft_frame      | out | 16    | clk_core | E    | Frame number                                   |
+---------------+-----+-------+----------+------+------------------------------------------------+
| dr_valid      | out | 1     | clk_core | E    | Drain entry valid                              |
+---------------+-----+-------+----------+------+------------------------------------------------+
| dr_ready      | in  | 1     | clk_core | E    | Drain entry taken                              |
+---------------+-----+-------+----------+------+------------------------------------------------+
| dr_data       | out | 64    | clk_core | E    | Bits 47:0 instance sum (LSB 0.01 fF), bits     |
|               |     |       |          |      | 63:48 active-frame count                       |
+---------------+-----+-------+----------+------+------------------------------------------------+
| dr_last       | out | 1     | clk_core | E    | Entry 127 of a drain                           |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_awvalid | in  | 1     | clk_cfg  | S    | Write address valid                            |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_awready | out | 1     | clk_cfg  | S    | Write address ready                            |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_awaddr  | in  | 12    | clk_cfg  | S    | Write byte address                             |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_wvalid  | in  | 1     | clk_cfg  | S    | Write data valid                               |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_wready  | out | 1     | clk_cfg  | S    | Write data ready                               |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_wdata   | in  | 32    | clk_cfg  | S    | Write data                                     |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_wstrb   | in  | 4     | clk_cfg  | S    | Write strobes, all four required               |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_bvalid  | out | 1     | clk_cfg  | S    | Write response valid                           |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_bready  | in  | 1     | clk_cfg  | S    | Write response ready                           |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_bresp   | out | 2     | clk_cfg  | S    | Write response                                 |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_arvalid | in  | 1     | clk_cfg  | S    | Read address valid                             |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_arready | out | 1     | clk_cfg  | S    | Read address ready                             |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_araddr  | in  | 12    | clk_cfg  | S    | Read byte address                              |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_rvalid  | out | 1     | clk_cfg  | S    | Read data valid                                |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_rready  | in  | 1     | clk_cfg  | S    | Read data ready                                |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_rdata   | out | 32    | clk_cfg  | S    | Read data                                      |
+---------------+-----+-------+----------+------+------------------------------------------------+
| s_axi_rresp   | out | 2     | clk_cfg  | S    | Read response                                  |
+---------------+-----+-------+----------+------+------------------------------------------------+
| scan_en       | in  | 1     | clk_cfg  | S    | Low in func mode, high in shift mode           |
+---------------+-----+-------+----------+------+------------------------------------------------+
| scan_in       | in  | 8     | clk_cfg  | S    | Chain inputs                                   |
+---------------+-----+-------+----------+------+------------------------------------------------+
| scan_out      | out | 8     | clk_cfg  | S    | Chain outputs, low while scan_en is low        |
+---------------+-----+-------+----------+------+------------------------------------------------+

3 Streams
=========

3.1 Toggle ingress
------------------

tog_ready comes from a flop and does not depend on tog_valid. The fabric may
raise or drop tog_valid in any cycle, and a word that has not been accepted
may be withdrawn or changed. Bit l of tog_word stands for net l of group
tog_group, whose weight is lane l of the weight row of that group.

A frame is the sequence of accepted words from the first word after a last
word, or after a core reset, up to and including the next word with tog_last
high. The words of a frame may carry their groups in any order, and a group
may occur more than once.

3.2 Frame total stream
----------------------

ft_valid does not wait for ft_ready. Once ft_valid is high it stays high, with
ft_total and ft_frame unchanged, until the transfer. Only a core reset takes
it low earlier. Totals leave in frame order.

3.3 Drain stream
----------------

The drain stream holds its data in the same way as the frame total stream. A
drain is 128 transfers, entries 0 to 127 of one bank in order, with dr_last
high on entry 127 only. Entry i holds the sum of instance i in dr_data[47:0]
and its active-frame count in dr_data[63:48]. Drains leave in the order in
which their windows ended, and the entries of a drain may be separated by idle
cycles.

4 Register map
==============

The registers are 32 bits wide at byte addresses on s_axi_awaddr and
s_axi_araddr. They are listed in the following table.

+-------------+---------------+--------+--------------+----------------------------------------------+
| Offset      | Name          | Access | Reset        | Fields                                       |
+=============+===============+========+==============+==============================================+
| 0x000       | ID            | RO     | 0x5057_0180  | [31:16] 0x5057, [15:8] version 0x01, [7:0]   |
|             |               |        |              | LANES. The reset value is that of LANES =    |
|             |               |        |              | 128.                                         |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x004       | CONTROL       | WO     | none         | [0] WIN_END. Writing 1 issues the window-end |
|             |               |        |              | command of section 6.4.                      |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x008       | STATUS        | RO     | 0x0000_0000  | [6:0] state bits, listed in the next table.  |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x00C       | WINDOW_LEN    | RW     | 0x0000_0010  | [15:0] frames per window, 0 for 65,535.      |
|             |               |        |              | Sampled at the start of each window (section |
|             |               |        |              | 6.3).                                        |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x010       | FRAME_COUNT   | RO     | 0x0000_0000  | [15:0] frames whose last word has been       |
|             |               |        |              | accepted since the core reset, wrapping.     |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x014       | WINDOW_COUNT  | RO     | 0x0000_0000  | [15:0] windows ended since the core reset,   |
|             |               |        |              | wrapping.                                    |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x018       | COMMIT        | RW     | 0x0000_0000  | [7:0] group. A write copies the staging      |
|             |               |        |              | register into that weight row (section       |
|             |               |        |              | 6.10). A read returns the last group         |
|             |               |        |              | written.                                     |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x100 + 4k  | STAGING[k]    | WO     | not reset    | k = 0 to LANES/2 − 1. [15:0] weight of lane  |
|             |               |        |              | 2k, [31:16] weight of lane 2k+1.             |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x400 + 4g  | MAP[g]        | RW     | not reset    | g = 0 to 255. [6:0] instance of group g.     |
+-------------+---------------+--------+--------------+----------------------------------------------+

The bits of STATUS are listed in the following table. Each bit is high while
its condition holds.

+------+------------------+----------------------------------------------------------+
| Bit  | Name             | Condition                                                |
+======+==================+==========================================================+
| 0    | FRAME_OPEN       | The first word of a frame has been accepted and its last |
|      |                  | word has not.                                            |
+------+------------------+----------------------------------------------------------+
| 1    | WIN_END_PENDING  | A window-end command waits for the last word of the open |
|      |                  | frame.                                                   |
+------+------------------+----------------------------------------------------------+
| 2    | BANK0_BUSY       | Bank 0 belongs to a window that has ended and has not    |
|      |                  | yet been drained and cleared.                            |
+------+------------------+----------------------------------------------------------+
| 3    | BANK1_BUSY       | The same for bank 1.                                     |
+------+------------------+----------------------------------------------------------+
| 4    | DRAIN_ACTIVE     | A drain is in progress.                                  |
+------+------------------+----------------------------------------------------------+
| 5    | CUR_BANK         | Bank of the current window, equal to WINDOW_COUNT[0].    |
+------+------------------+----------------------------------------------------------+
| 6    | HOLD             | The window hold keeps tog_ready low (section 6.9).       |
+------+------------------+----------------------------------------------------------+

The following rules apply to all registers.

* Reset values are those after a core reset. The registers belong to the core,
  and rst_cfg_n alone changes none of them.
* Bits not listed in the map are ignored on a write and read as 0. Reads of
  CONTROL and STAGING return 0.
* MAP and the weight rows are not reset. Software must write MAP[g] and commit
  row g for each group g that the stream uses. A word whose map entry or
  weight row has not been written gives an undefined result.
* The staging register keeps its contents through a COMMIT and through a core
  reset. A row that differs from the last one in a few lanes needs only the
  STAGING words that change.

5 AXI4-Lite rules
=================

The register port is an AXI4-Lite slave without PROT signals. It follows the
rules listed below.

* The slave serves one transaction at a time. After a transaction is accepted,
  the next one is accepted only after its response has been transferred.
* AWREADY and WREADY are high together for one cycle, and only in a cycle in
  which AWVALID and WVALID are both high. ARREADY is high for one cycle, and
  only in a cycle in which ARVALID is high.
* When a write (AWVALID and WVALID high) and a read (ARVALID high) are both
  pending while the slave is idle, the write is taken first.
* AWREADY, WREADY and ARREADY stay low during the resets and hold-offs of
  section 7.
* BVALID and RVALID stay high, with their response and data, until BREADY and
  RREADY.
* The response is OKAY (2'b00) or SLVERR (2'b10). A write is answered after
  the core has performed it, and a COMMIT after the weight row has been
  written. A read returns the state of one core cycle between the acceptance
  of its address and RVALID.

The responses to unusual accesses are listed in the following table.

+----------------------------------------------+-----------+----------------------------------+
| Access                                       | Response  | Effect                           |
+==============================================+===========+==================================+
| Any address not in the map, including an     | SLVERR    | A write has no effect. A read    |
| address with bits 1:0 not zero and           |           | returns 0.                       |
| STAGING[k] with k of LANES/2 or more         |           |                                  |
+----------------------------------------------+-----------+----------------------------------+
| A write with WSTRB other than 4'b1111        | SLVERR    | No effect. The core is not       |
|                                              |           | accessed.                        |
+----------------------------------------------+-----------+----------------------------------+
| A write to ID, STATUS, FRAME_COUNT or        | OKAY      | No effect.                       |
| WINDOW_COUNT                                 |           |                                  |
+----------------------------------------------+-----------+----------------------------------+
| A read of CONTROL or STAGING[k]              | OKAY      | Returns 0.                       |
+----------------------------------------------+-----------+----------------------------------+
| A write of CONTROL with bit 0 low            | OKAY      | No effect.                       |
+----------------------------------------------+-----------+----------------------------------+
| A window-end command against a busy bank     | OKAY      | No effect (section 6.4, rule 1). |
+----------------------------------------------+-----------+----------------------------------+
| A transaction accepted before a core reset   | SLVERR    | Not specified (section 7.1).     |
| and not yet answered                         |           |                                  |
+----------------------------------------------+-----------+----------------------------------+

6 Behaviour and ordering rules
==============================

6.1 Group sum and frame total
-----------------------------

The group sum of an accepted word is the sum of weight(g, l) over the lanes l
with tog_word[l] high, where g is tog_group and weight(g, l) is lane l of the
row last committed to group g (section 6.10). It is exact.

The frame total is the sum of the group sums of the frame's words, modulo
:math:`2^{32}`. ft_frame is 0 for the first frame after a core reset and rises
by one for each frame, modulo :math:`2^{16}`. FRAME_COUNT counts the same
frames, at the acceptance of their last words.

6.2 Instance bins
-----------------

The instance of an accepted word is MAP[g] for its group g (section 6.11).
Each word adds its group sum, zero included, to the sum of its instance's
entry in the bank of its window. At the end of a window, the count of instance
i is the number of frames of that window in which instance i received at least
one word with a nonzero group sum. Each window starts from entries of zero.

6.3 Windows and WINDOW_LEN
--------------------------

Window 0 starts at the core reset, and window w + 1 starts when window w ends.
Window w uses bank w mod 2. A word belongs to the window that is current when
it is accepted, and a frame always lies within one window. A window ends in
one of two ways:

* with the last word of its N-th frame, where N is WINDOW_LEN sampled at the
  start of the window and a value of 0 stands for 65,535,
* or by the window-end command of section 6.4.

WINDOW_LEN is sampled at the core reset, when it holds its reset value, and at
the end of each window. A write therefore changes the length of windows that
start after it and not that of the current window, even when the new value is
below the number of frames that the window already holds. A window that starts
after the B response of a WINDOW_LEN write uses the new value. A window that
starts between the acceptance of the write and its B response may use either
value.

Window 0 thus has the reset length unless a command ends it. To give the first
window another length, software writes WINDOW_LEN and then issues a window-end
command before the first word. The empty window 0 then ends at once (section
6.4, rule 3) and drains 128 zero entries.

WINDOW_COUNT counts the windows that have ended since the core reset, modulo
:math:`2^{16}`. A window ends at the acceptance of its last word, or in the
cycle of an immediate close.

6.4 Window-end command
----------------------

Writing 1 to CONTROL.WIN_END issues the window-end command. The command takes
effect in one core cycle between the acceptance of the write and its B
response, and which cycle is not specified. The rules below are applied in
that cycle, in order.

1. If the bank of the current window is busy, the command has no effect and
   completes with OKAY. The window cannot have accepted a word in this case,
   because the window hold keeps its first word out.
2. Otherwise, if a frame is open in that cycle or a word is accepted in that
   cycle, the window ends with the last word of that frame, which may be the
   word accepted in that cycle. A frame is open in a cycle when its first word
   was accepted in an earlier cycle and its last word was not.
   STATUS.WIN_END_PENDING is high from the command until the window ends, and
   a further command in that time has no effect.
3. Otherwise the window ends at once. Its bank drains after the window's last
   word has been added. A window with no word drains 128 zero entries.

A window that reaches its length at the same word at which a pending command
ends it ends once, with one drain. For words accepted between the acceptance
of the write and its B response, the window in which their frame falls depends
on the cycle of effect. Either outcome is correct as long as the result
matches the rules for one cycle in that interval.

6.5 Drain
---------

When window w ends, its bank is drained after the last word of the window has
been added. Entry i of the drain is the count and sum of instance i over
window w. All windows that end are drained, in order. The k-th drain after a
core reset therefore belongs to window k, counted from 0. Each entry is
written to zero after it has been read, and the next window that uses the bank
starts from zero. The bank is busy from the end of its window until its entry
127 has been transferred and cleared.

6.6 Throughput and tog_ready
----------------------------

Under the sustained workload the slice takes one word, 128 nets, per cycle.
That workload keeps ft_ready and dr_ready high, issues no COMMIT and no
window-end command, and uses frames of 256 words in windows of WINDOW_LEN 2 or
more. tog_ready then stays high from the end of initialization. Register
accesses other than COMMIT and CONTROL do not affect tog_ready.

tog_ready is low in a cycle only for one of the reasons listed below, and it
is high in any cycle in which none of them applies.

* The core is in reset or initializing (section 7).
* No credit is left (section 6.8).
* The cycle is the bubble of a COMMIT (section 6.10).
* The window hold applies (section 6.9).

6.7 Latency
-----------

The latency of a frame is the number of cycles from the acceptance edge of its
last word (E0) to the first edge at which ft_valid shows its total. It is 6
when all earlier totals have been transferred at or before edge E6, which is
the case whenever ft_ready has been high since those totals were presented.
The specification's bound is 10. While totals wait in the FIFO, ft_valid stays
high, and the edge of each transfer brings up the next total.

6.8 Credits
-----------

Let A(k) be the number of last words accepted at edges up to k, and P(k) the
number of totals transferred at edges up to k, both counted from the end of
the core reset. The credit rules are listed below.

* tog_ready is low in cycle k when A(k) − P(k − 1) = 16.
* A(k) − P(k) stays at 16 or below, and the 16-entry FIFO cannot overflow.
* A total transferred at edge p returns its credit to a word accepted at edge
  p + 2 or later.

With ft_ready held low, the slice accepts 16 last words and then keeps
tog_ready low until a total is transferred.

6.9 Window hold
---------------

The first word of window w is accepted only after bank w mod 2 has been
drained and cleared from window w − 2, that is, after the transfer with dr_last
of that drain. The hold is decided in the cycle in which the last word of
window w − 1 is accepted, or in the cycle of its immediate close, so tog_ready
is low from the next cycle. An accepted word is never held. STATUS.HOLD is
high while the hold keeps tog_ready low. The hold ends within the time given
in section 7.4 after the dr_last transfer. At most two windows are ended and
not yet drained and cleared.

6.10 Weight commit against streaming words
------------------------------------------

STAGING writes change only the staging register. A COMMIT write copies the
whole staging register into row COMMIT[7:0] of the weight store, and its B
response follows the write of the row. The row read by a streaming word
depends on the time of its acceptance, as listed in the following table.

+------------------------------------------+------------------------------------------+
| Word accepted                            | Row read                                 |
+==========================================+==========================================+
| Before the COMMIT write is accepted on   | Old row                                  |
| AXI                                      |                                          |
+------------------------------------------+------------------------------------------+
| After the COMMIT write is accepted and   | Old row or new row, always the whole of  |
| before its B response                    | one of them                              |
+------------------------------------------+------------------------------------------+
| After the B response                     | New row                                  |
+------------------------------------------+------------------------------------------+

A COMMIT lowers tog_ready for at most one cycle in addition to the other
reasons of section 6.6. Because the slave serves one transaction at a time,
STAGING writes cannot overlap a COMMIT, and a COMMIT copies all STAGING writes
answered before it.

6.11 Map write against a lookup
-------------------------------

A word uses the MAP entry of its group as listed in the following table. A
read of MAP[g] returns the entry.

+------------------------------------------+------------------------------------------+
| Word accepted                            | Entry used                               |
+==========================================+==========================================+
| Before the MAP write is accepted on AXI  | Old entry                                |
+------------------------------------------+------------------------------------------+
| After the MAP write is accepted and      | Old entry or new entry                   |
| before its B response                    |                                          |
+------------------------------------------+------------------------------------------+
| After the B response                     | New entry                                |
+------------------------------------------+------------------------------------------+

6.12 Bin read and write at one edge
-----------------------------------

Each word reads the entry of its instance at E4 and writes it at E5. When two
consecutive words hit the same entry, the later word reads at the edge at
which the earlier one writes, and the bank returns the old entry at that edge.
The new entry of the earlier word is then forwarded to the later word when
both have the same instance and the same bank tag. A word two places behind
reads after the write and needs no forwarding. As a result, each drained entry
is exact for any spacing of words on an instance. The last word of one window
and the first word of the next use different banks and are not forwarded.

6.13 Accesses to one register
-----------------------------

Transactions are served in the order in which they are accepted. A read
accepted after the B response of a write to WINDOW_LEN, COMMIT or MAP[g]
returns the written value, and a read offered together with a write to an idle
slave returns the new value, because the write is taken first. A read of
STATUS, FRAME_COUNT or WINDOW_COUNT returns the state of one core cycle
between the acceptance of its address and RVALID. After the B response of a
window-end command, STATUS shows the result of that command.

7 Resets
========

Both resets are synchronous and active low, and each is sampled by a clk_cfg
flop. A value that is low at one clk_cfg rising edge is a reset. No port
accepts a transfer while the logic behind it is in reset or initializing.

7.1 Core reset alone
--------------------

A core reset (rst_core_n) clears the following state:

* the control state of the core units and the pipeline valid bits,
* the frame and window counters and the bank tag,
* the frame total FIFO, the credits, the drain engine and the active-frame
  flags,
* WINDOW_LEN, COMMIT, STATUS, FRAME_COUNT and WINDOW_COUNT, which take their
  reset values.

The bin banks are written to zero by the initialization that follows the
reset. The weight rows, the staging register and MAP keep their contents.
Frames in flight and totals not yet transferred are lost. ft_valid and
dr_valid go low during the reset, even in the middle of a transfer, and a
drain in progress ends without dr_last. The receiver discards a drain that has
no dr_last.

tog_ready, ft_valid and dr_valid stay low until initialization has finished.
AWREADY, WREADY and ARREADY stay low while rst_core_n is sampled low, while
any stage of the core reset pipeline asserts reset, and until initialization
has finished. The resulting hold-off times are given in section 7.4. A
transaction accepted before the reset and not yet answered completes with
SLVERR. Whether its write took effect is not specified. A COMMIT leaves its
row either old or new, never a mix.

The first word accepted after the core reset starts frame 0 of window 0 in
bank 0. The fabric must abandon a frame that the reset interrupted and resume
at a frame boundary, because the slice cannot tell the rest of an old frame
from a new one.

7.2 Register port reset alone
-----------------------------

A register port reset (rst_cfg_n) resets the AXI slave and the cfg side of the
register bridge. BVALID and RVALID go low, and a response not yet transferred
is lost. The master must drop its outstanding transaction. The core keeps
streaming, and the registers keep their values. An access that the core had
already taken completes in the core. A COMMIT still writes its row and a
window-end command still takes effect. AWREADY, WREADY and ARREADY stay low
while rst_cfg_n is sampled low, and afterwards until the core has finished any
access that it took before the reset. The hold-off times are given in section
7.4.

7.3 Both resets and scan
------------------------

With both resets together, the rules of sections 7.1 and 7.2 both apply.
Leaving shift mode requires both resets. The scan chains pass through MAP and
the staging register. Their contents are undefined after shift mode, and
software must write them again. The weight rows are kept, because the SRAM
chip enables are held low during shift.

7.4 Hold-off times
------------------

The hold-off times after each reset are measured on the RTL and entered in the
following table, in clk_core cycles. Where the rules above refer to a
hold-off, its value is the one in this table.

+------------------------+------------------------------+--------------------------+------------+-----------------+
| Interval               | From                         | To                       | Cycles     | Run             |
+========================+==============================+==========================+============+=================+
| Core reset entry       | First clk_cfg edge that      | tog_ready, ft_valid and  | to be      | test=resets     |
|                        | samples rst_core_n low       | dr_valid low             | measured   |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
| Core stream hold-off   | First clk_cfg edge that      | First cycle with         | to be      | test=resets     |
|                        | samples rst_core_n high      | tog_ready high           | measured   |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
| Core register hold-off | First clk_cfg edge that      | First cycle in which     | to be      | test=resets     |
|                        | samples rst_core_n high      | AWREADY or ARREADY can   | measured   |                 |
|                        |                              | be high                  |            |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
| Register port hold-off | First clk_cfg edge that      | First cycle in which     | to be      | test=resets     |
|                        | samples rst_cfg_n high, no   | AWREADY or ARREADY can   | measured   |                 |
|                        | core access in flight        | be high                  |            |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
| Register port hold-off | First clk_cfg edge that      | First cycle in which     | to be      | test=resets     |
| behind a COMMIT        | samples rst_cfg_n high, a    | AWREADY or ARREADY can   | measured   |                 |
|                        | COMMIT in flight in the core | be high                  |            |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
| Window hold release    | Transfer with dr_last of the | First cycle with         | to be      | test=drainstall |
|                        | drain that clears the bank   | tog_ready high           | measured   |                 |
+------------------------+------------------------------+--------------------------+------------+-----------------+
