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

Two revisions of the slice exist. Revision 1 (release 1.2) has version 0x01 in
ID[15:8], and revision 2 (release 1.3) has version 0x02. Revision 2 adds the
long-frame flag of section 6.14 and changes nothing else. Every rule of this
document holds for both revisions, except where it is marked revision 2.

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
which their windows ended. While dr_ready is high the entries of a drain
follow one per cycle, and an idle cycle comes only after a cycle with dr_ready
low. Between two drains dr_valid is low for at least 3 cycles (section 6.5).
While dr_valid is low after a drain, dr_data and dr_last keep the values of
entry 127, so dr_last stays high until the next drain begins. After a core reset
dr_last is low and dr_data is undefined until the first drain.

4 Register map
==============

The registers are 32 bits wide at byte addresses on s_axi_awaddr and
s_axi_araddr. They are listed in the following table.

+-------------+---------------+--------+--------------+----------------------------------------------+
| Offset      | Name          | Access | Reset        | Fields                                       |
+=============+===============+========+==============+==============================================+
| 0x000       | ID            | RO     | 0x5057_0180  | [31:16] 0x5057, [15:8] version 0x01, [7:0]   |
|             |               |        |              | LANES. The reset value is that of LANES =    |
|             |               |        |              | 128. Revision 2 has version 0x02 and reads   |
|             |               |        |              | 0x5057_0280 at LANES = 128.                  |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x004       | CONTROL       | WO     | none         | [0] WIN_END. Writing 1 issues the window-end |
|             |               |        |              | command of section 6.4.                      |
|             |               |        |              | [1] LONG_FRAME_CLEAR, revision 2 only.       |
|             |               |        |              | Writing 1 clears STATUS.LONG_FRAME (section  |
|             |               |        |              | 6.14). Revision 1 ignores the bit.           |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x008       | STATUS        | RO     | 0x0000_0000  | [6:0] state bits, listed in the next table.  |
|             |               |        |              | [7] LONG_FRAME in revision 2, 0 in revision  |
|             |               |        |              | 1.                                           |
+-------------+---------------+--------+--------------+----------------------------------------------+
| 0x00C       | WINDOW_LEN    | RW     | 0x0000_0010  | [15:0] frames per window, 0 for 65,535.      |
|             |               |        |              | Taken when the first word of a window is     |
|             |               |        |              | accepted (section 6.3).                      |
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

The bits of STATUS are listed in the following table. Bits 0 to 6 are high
while their condition holds. Bit 7 exists in revision 2 only and is sticky.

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
| 4    | DRAIN_ACTIVE     | A drain is in progress, from edge E6 of section 6.5 to   |
|      |                  | edge D, the transfer of its entry 127.                   |
+------+------------------+----------------------------------------------------------+
| 5    | CUR_BANK         | Bank of the current window, equal to WINDOW_COUNT[0].    |
+------+------------------+----------------------------------------------------------+
| 6    | HOLD             | The window hold keeps tog_ready low (section 6.9).       |
+------+------------------+----------------------------------------------------------+
| 7    | LONG_FRAME       | Revision 2. A word with 256 or more earlier words in its |
|      |                  | frame has been accepted since the last clear or core     |
|      |                  | reset (section 6.14). Reads 0 in revision 1.             |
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
* A READY signal is high for exactly one cycle, and it rises only after the
  slave has captured the matching VALID. AWREADY and WREADY rise together, and
  only after AWVALID and WVALID have both been captured high.
* When a write and a read are both pending at the same decision, the write is
  taken first. A write is pending once AWVALID and WVALID have both been
  captured high. A read captured while only one of them has been captured is
  served first.
* AWREADY, WREADY and ARREADY stay low during the resets and hold-offs of
  section 7.
* BVALID and RVALID stay high, with their response and data, until BREADY and
  RREADY.
* The response is OKAY (2'b00) or SLVERR (2'b10), and RDATA is 0 with every
  SLVERR. A write is answered after the core has performed it, and a COMMIT
  after the weight row has been written.

AWVALID, WVALID, ARVALID, the address, data and strobe inputs and both resets
are captured by clk_cfg flops, and every AXI output comes from a flop.
AWREADY, WREADY, ARREADY, BVALID and RVALID are their flops gated with the
sampled rst_cfg_n (section 7). BREADY and RREADY have no capture flop. They
pass through a small gate into the BVALID and RVALID flops, because a ready
seen one cycle late would keep the valid high for a second, false handshake.

5.1 Responses
-------------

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
| An access while the core is in reset or      | SLVERR    | No effect. The core is not       |
| initializing when the request would be       |           | accessed.                        |
| issued                                       |           |                                  |
+----------------------------------------------+-----------+----------------------------------+
| A write to ID, STATUS, FRAME_COUNT or        | OKAY      | No effect.                       |
| WINDOW_COUNT                                 |           |                                  |
+----------------------------------------------+-----------+----------------------------------+
| A read of CONTROL or STAGING[k]              | OKAY      | Returns 0.                       |
+----------------------------------------------+-----------+----------------------------------+
| A write of CONTROL with bit 0 low, and in    | OKAY      | No effect.                       |
| revision 2 with bit 1 low as well            |           |                                  |
+----------------------------------------------+-----------+----------------------------------+
| A window-end command against a busy bank     | OKAY      | No effect (section 6.4, rule 1). |
+----------------------------------------------+-----------+----------------------------------+
| An access whose core reset arrives before    | SLVERR    | A write may have taken effect    |
| its answer is taken                          |           | (section 7.1).                   |
+----------------------------------------------+-----------+----------------------------------+

5.2 Access timing
-----------------

The timing of one access is listed in the following table in clk_cfg edges,
for a VALID that is first high in the cycle that starts at edge v.

==========  ==================================================================
Edge        Event
==========  ==================================================================
v + 1       VALID captured
v + 2       READY high for one cycle
v + 3       Handshake
v + 4       SLVERR response for a WSTRB error or a core in reset or
            initializing, without a core access. Otherwise the request is
            raised to the core, at edge R of section 5.3
v + 6       BVALID or RVALID high, except for a COMMIT
v + 7       BVALID of a COMMIT high, after its bubble (section 6.10)
z           Response handshake
z + 1       READY high again at the earliest
==========  ==================================================================

With VALID and BREADY or RREADY held high, one access therefore takes 6
clk_cfg cycles, and a COMMIT 7.

5.3 Core side of an access
--------------------------

The slave passes each access to the core through a four-phase register
bridge. The core side is listed in the following table in clk_core edges,
counted from the clk_cfg edge R that raises the request.

==========  ==================================================================
Edge        Event
==========  ==================================================================
R + 1       Request taken by the core, which reports itself busy
R + 2       Access executed. WINDOW_LEN is written, the window-end command
            and the STAGING and MAP write pulses are issued, and the
            acknowledge, the read data (the state of cycle R + 1) and the
            error flag are loaded. A COMMIT raises its commit request instead
            of the acknowledge
R + 3       MAP and STAGING entries written
R + 4       Acknowledge seen by the slave, which drops the request and raises
            BVALID or RVALID
R + 5       Acknowledge and busy fall
==========  ==================================================================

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

Window 0 is current from the core reset, and window w + 1 becomes current when
window w ends. Window w uses bank w mod 2. A word belongs to the window that
is current when it is accepted, and a frame always lies within one window. A
window ends in one of two ways:

* with the last word of its N-th frame, where N is the value of WINDOW_LEN in
  the cycle in which the window's first word is accepted and a value of 0
  stands for 65,535,
* or by the window-end command of section 6.4.

A write to WINDOW_LEN during an open window therefore applies from the next
window to accept a word, even when the new value is below the number of
frames that the current window already holds. The register changes at edge
R + 2 of section 5.3. A window whose first word is accepted after the B
response of the write uses the new value, one whose first word is accepted
before the write handshake uses the old value, and one in between may use
either.

WINDOW_COUNT counts the windows that have ended since the core reset, modulo
:math:`2^{16}`. It rises at the acceptance edge of a window's last word, or at
the edge that ends the command cycle of an immediate close.

6.4 Window-end command
----------------------

Writing 1 to CONTROL.WIN_END issues the window-end command. The command is
evaluated in the core cycle that starts at edge R + 2 of section 5.3, called
the command cycle below, which lies between the write handshake and BVALID.
The rules below are applied in that cycle, in order.

1. If the bank of the current window is busy (STATUS.HOLD high), the command
   has no effect and completes with OKAY. The window cannot have accepted a
   word in this case, because the window hold keeps its first word out. A
   command cycle that starts at the edge of the dr_last transfer which
   releases that bank also falls under this rule, because the busy flag falls
   only at the end of that cycle.
2. Otherwise, if a frame is open in that cycle or a word is accepted in that
   cycle, the window ends with the last word of that frame, which may be the
   word accepted in that cycle. A frame is open in a cycle when its first word
   was accepted in an earlier cycle and its last word was not.
   STATUS.WIN_END_PENDING is high from the command until the window ends, and
   a further command in that time has no effect.
3. Otherwise the window ends at once. A close marker takes the pipeline slot
   of a word accepted at the edge that ends the command cycle, and the bank
   drains as it would after a last word (section 6.5). A window with no word
   drains 128 zero entries.

A window ends once, with one drain, when the word that ends it by length is
also the word that a command ends it with, whether the command is pending or
arrives in the cycle of that word.

6.5 Drain
---------

When window w ends, its bank is drained after the last word of the window has
been added. Entry i of the drain is the count and sum of instance i over
window w. All windows that end are drained, in the order in which they ended.
The k-th drain after a core reset therefore belongs to window k, counted from
0. A bank that ends while another drains waits, and at most one bank waits.
Each entry is written to zero at the edge after it has been read, and the
next window that uses the bank starts from zero. The bank is busy from the end
of its window until the cycle that follows the transfer of its entry 127.

The drain of a bank with dr_ready held high and no other drain running is
listed in the following table. E0 is the acceptance edge of the window's last
word, or the edge that ends the command cycle of a close marker.

==========  ==================================================================
Edge        Event
==========  ==================================================================
E5          Bank queued for draining
E6          Drain started, STATUS.DRAIN_ACTIVE high
E8          dr_valid high with entry 0, followed by one entry per cycle
E0 + 136    Edge D: entry 127 transferred with dr_last, STATUS.DRAIN_ACTIVE
            low. The bank is released in the cycle that starts at this edge
==========  ==================================================================

A bank that waited starts its drain at D + 1 of the drain before it.
STATUS.DRAIN_ACTIVE is high again from D + 1, and its entry 0 is valid from
D + 3.

6.6 Throughput and tog_ready
----------------------------

Under the sustained workload the slice takes one word, 128 nets, per cycle.
That workload keeps ft_ready and dr_ready high, issues no COMMIT and no
window-end command, and uses frames of 256 words in windows of WINDOW_LEN 2 or
more. tog_ready then stays high from the end of initialization. Register
accesses other than COMMIT and CONTROL do not affect tog_ready, and a MAP
write never does.

tog_ready comes from a flop. It is set high at an edge when all the
conditions listed below hold, and it is low otherwise.

* Initialization has finished (section 7.1), and the core reset is not
  asserted in the cycle that starts at the edge (section 7.4).
* The credit count after the edge is not 0 (section 6.8).
* The bank of the window that is current after the edge is not busy (section
  6.9).
* No COMMIT was waiting for its row write in the cycle before the edge while
  tog_ready was high (section 6.10).

6.7 Latency
-----------

The latency of a frame is the number of cycles from the acceptance edge of its
last word (E0) to the first edge at which ft_valid shows its total. The total
moves into the output register, or into the queue behind it, at E6. The
latency is therefore 6 when all earlier totals have been transferred at or
before edge E6, which is the case whenever ft_ready has been high since those
totals were presented. The specification's bound is 10. The output register
and a queue of 15 entries hold 16 totals in all. While totals wait in the
queue, ft_valid stays high, and the edge of each transfer brings up the next
total.

6.8 Credits
-----------

The ingress holds 16 credits after a core reset and counts them in last
words, because a one-word frame is the worst case. The count falls at the
acceptance edge of each last word. The frame total stream returns one credit
in the cycle that starts at the edge of each transfer, and the count rises at
the edge that ends that cycle. Every word needs a credit, not only a last
word. A total transferred at edge P raises tog_ready from edge P + 1 at the
earliest, and the word that uses its credit is accepted at edge P + 2 at the
earliest.

At the ports this gives the rules listed below, where A(k) is the number of
last words accepted at edges up to k and P(k) the number of totals
transferred at edges up to k, both counted from the end of the core reset.

* tog_ready is low in cycle k when A(k) − P(k − 1) = 16.
* A(k) − P(k) stays at 16 or below, and the 16 places for totals cannot
  overflow.

With ft_ready held low, the slice accepts 16 last words and then keeps
tog_ready low until a total is transferred.

6.9 Window hold
---------------

The first word of window w is accepted only after bank w mod 2 has been
drained and cleared from window w − 2. The hold is decided in the cycle in
which the last word of window w − 1 is accepted, or in the command cycle of an
immediate close. tog_ready then falls at the acceptance edge of that last
word, or at the edge that ends the command cycle, and an accepted word is
never held. STATUS.HOLD is high while the bank of the current window is busy.

The bank is released in the cycle that starts at the edge D of its dr_last
transfer (section 6.5). tog_ready is high again from edge D + 1, and the first
word of the new window is accepted at edge D + 2 at the earliest. At most two
windows are ended and not yet drained and cleared.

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

Inside the core, the COMMIT raises its request in cycle c, which starts at
edge R + 2 of section 5.3. The row is written in the cycle that follows a
cycle with tog_ready low, the bubble, because the ingress register then holds
no word. If tog_ready is high in cycle c, it is low in cycle c + 1, the row is
written in cycle c + 2 and tog_ready is high again from edge c + 2. Exactly
one cycle with tog_ready high is lost. If tog_ready is already low in cycle c,
that cycle is the bubble, the row is written in cycle c + 1 and no cycle is
lost. Words accepted at the edge that ends the bubble, or later, read the new
row, and words accepted earlier read the old row.

Because the slave serves one transaction at a time, STAGING writes cannot
overlap a COMMIT, and a COMMIT copies all STAGING writes answered before it.

6.11 Map write against a lookup
-------------------------------

The table is read in the E0 cycle of each word. A MAP write pulses in cycle m,
which starts at edge R + 2 of section 5.3, and the entry changes at edge m + 1.
A word whose E0 cycle is m or earlier uses the old entry, and a word whose E0
cycle is m + 1 or later uses the new one. At the ports, a word uses the MAP
entry of its group as listed in the following table. A read of MAP[g] returns
the entry.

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
STATUS, FRAME_COUNT or WINDOW_COUNT returns the state of cycle R + 1 of
section 5.3. After the B response of a window-end command, STATUS shows the
result of that command.

6.14 Long-frame flag (revision 2)
---------------------------------

This section applies to revision 2 only. In revision 1, STATUS[7] reads 0 and
CONTROL[1] has no effect.

The word count of a frame is the number of its words accepted so far (frames
as in section 3.1). It is 0 after a core reset and after the acceptance edge
of every last word. STATUS.LONG_FRAME is set at the acceptance edge of a word
that has 256 or more earlier words in its frame, which is the 257th word of a
frame and every later one, the last word included. A frame of 256 words or
fewer never sets it. The word is accepted and processed as in revision 1. Its
group sum enters the frame total, which stays exact up to 512 words and wraps
beyond, and its instance entry. tog_ready, the streams and the latency do not
change.

A CONTROL write with bit 1 high clears the flag. The clear is issued in the
core cycle that starts at edge R + 2 of section 5.3, the same cycle as the
window-end command of a write of 0b11, and it takes effect at edge R + 3, one
cycle before BVALID rises.

The flag after edge e follows from the first of the rules below that applies.

1. It is 0 when the core reset is asserted in the cycle that ends at e
   (section 7.1).
2. It is 1 when a word accepted at e has 256 or more earlier words in its
   frame.
3. It is 0 when e is edge R + 3 of a CONTROL write with bit 1 high that the
   core has taken (section 7.2 for a register port reset).
4. Otherwise it keeps its value from before e.

A set and a clear at the same edge therefore leave the flag set. A read of
STATUS returns the flag after edge R + 1 of its own access (section 6.13). A
read accepted after the B response of a clear returns 0, unless a word has set
the flag again after the clear.

The flag is not tied to a window. A window-end command waits for the last word
of an open frame (section 6.4, rule 2), while the clear acts at once. After a
write of 0b11 during a frame that already holds 256 or more words, the next
word of that frame sets the flag again, and the window that follows starts
with the flag set.

Software that reports the flag per window waits until the window's last frame
has ended, which WINDOW_COUNT shows when it has moved past the window. It then
reads STATUS. Only when that read returned LONG_FRAME = 1 does it write CONTROL
with bit 1 high and bit 0 low, and after a read of 0 it writes nothing, because
a clear then could remove a set that no read has reported. The value read holds
every set caused by the frames of that window, and also a set from a frame of
the next window that passed 256 words before the read. A set that falls between
a read of 1 and its clear is reported with that read.

The cases listed in the following table follow from these rules. Frame
lengths are counted in accepted words.

+------------------------------------------------+-----------------------------------------------+
| Case                                           | LONG_FRAME                                    |
+================================================+===============================================+
| Frames of 1 to 256 words only                  | Stays 0                                       |
+------------------------------------------------+-----------------------------------------------+
| A frame of 257 words                           | Set at the acceptance edge of its last word   |
+------------------------------------------------+-----------------------------------------------+
| A frame of 300 words                           | Set at the acceptance edges of words 257 to   |
|                                                | 300                                           |
+------------------------------------------------+-----------------------------------------------+
| A clear whose edge R + 3 is the acceptance     | Stays 1                                       |
| edge of word 257 or later of a frame           |                                               |
+------------------------------------------------+-----------------------------------------------+
| A write of 0b11 after word 270 of a 300-word   | 0 from edge R + 3, 1 again from the           |
| frame, with words 271 to 300 after edge R + 3  | acceptance edge of word 271                   |
+------------------------------------------------+-----------------------------------------------+
| A core reset after word 200 of a frame,        | Stays 0, because the reset ends the count     |
| followed by a frame of 100 words               |                                               |
+------------------------------------------------+-----------------------------------------------+
| A register port reset alone, with no clear in  | Unchanged                                     |
| flight                                         |                                               |
+------------------------------------------------+-----------------------------------------------+

7 Resets
========

Both resets are synchronous and active low, and each is sampled by a clk_cfg
flop. A value that is low at one clk_cfg rising edge is a reset, and s is the
first clk_cfg edge that samples it low. No port accepts a transfer while the
logic behind it is in reset or initializing, with one exception at the
register port: after rst_core_n, a READY can still be high in the clk_cfg
cycle that starts at edge s, because the sampler is a flop, and that access
gets SLVERR and never reaches the core. After rst_cfg_n, no READY and neither
BVALID nor RVALID is high from edge s.

7.1 Core reset alone
--------------------

A core reset (rst_core_n) clears the following state:

* the control state of the core units and the pipeline valid bits,
* the frame and window counters and the bank tag,
* the frame total queue, the credits and the drain engine,
* WINDOW_LEN, COMMIT, STATUS, FRAME_COUNT and WINDOW_COUNT, which take their
  reset values,
* in revision 2, STATUS.LONG_FRAME, the word count of the open frame and a
  LONG_FRAME clear that has not yet acted, all from edge s + 4 of section 7.4.

The bin banks are written to zero by the initialization that follows the
reset. The weight rows, the staging register and MAP keep their contents. The
active-frame flags are not reset either. The first word of every frame clears
them, and the first word after a core reset always starts a frame, so the
difference cannot be seen at the ports.

Frames in flight and totals not yet transferred are lost. ft_valid and
dr_valid go low during the reset, even in the middle of a transfer, and a
drain in progress ends without dr_last. The receiver discards a drain that has
no dr_last.

tog_ready, ft_valid and dr_valid stay low until initialization has finished.
AWREADY, WREADY and ARREADY are low from the clk_cfg edge after s, while
rst_core_n is sampled low, while any of the three stages of the core reset
pipeline asserts reset, and until initialization has finished. The
initialization writes one entry of both banks in each cycle, 128 cycles in
all. The resulting times are given in section 7.4.

If the core is seen in reset before or at the edge at which the answer to an
access would be taken, the response is SLVERR, with RDATA 0 for a read. For
an access that the reset meets after its handshake, BVALID or RVALID rises at
the later of clk_cfg edge v + 4 of section 5.2 and the clk_cfg edge after s,
when that edge comes at or before the normal answer. A write refused in this
way may already have taken effect on MAP, STAGING or a weight row, which
survive the reset. A COMMIT leaves its row either old or new, never a mix.

The first word accepted after the core reset starts frame 0 of window 0 in
bank 0. The fabric must abandon a frame that the reset interrupted and resume
at a frame boundary, because the slice cannot tell the rest of an old frame
from a new one.

7.2 Register port reset alone
-----------------------------

A register port reset (rst_cfg_n) resets the AXI slave and the cfg side of the
register bridge. BVALID and RVALID are low from edge s, and a response not
yet transferred is lost. The master must drop its outstanding transaction.
The core keeps streaming, and the registers keep their values. An access
that the core had already taken completes in the core. A COMMIT still writes
its row and a window-end command still takes effect. AWREADY, WREADY and ARREADY stay low
while rst_cfg_n is sampled low, and afterwards until the core has finished any
access that it took before the reset, such as a COMMIT that waits for its
bubble. READY then rises at the later of clk_cfg edge n + 2 of section 7.4
and the clk_cfg edge at which the response of the access that the core took
would have risen. For a COMMIT whose row was written in cycle c + 2 (section 6.10), it rises
one clk_cfg edge later. The times are given in section 7.4.

In revision 2, rst_cfg_n alone changes neither STATUS.LONG_FRAME nor the word
count. A LONG_FRAME clear is carried out when the core has taken its request
into its access register, at edge R + 1 of section 5.3, and a register port
reset after that edge does not stop it. The slave raises the request at
clk_cfg edge R, one clk_cfg edge after the write handshake, unless it has
sampled rst_cfg_n low at the handshake edge. The core takes every raised
request at the next clk_core edge, because the slave raises one only while the
core side is idle. With h the clk_cfg edge of the write handshake and s the
first clk_cfg edge at or after h that samples rst_cfg_n low, the outcome is
listed in the following table.

==========  ==================================================================
Reset       Clear
==========  ==================================================================
s = h       Not carried out. No response is given
s > h       Carried out at clk_core edge R + 3, with R = h + 1 in clk_cfg
            edges. The response may be lost as for any access (section 7)
==========  ==================================================================

7.3 Both resets and scan
------------------------

With both resets together, the rules of sections 7.1 and 7.2 both apply.
Leaving shift mode requires both resets. The scan chains pass through MAP and
the staging register. Their contents are undefined after shift mode, and
software must write them again. The weight rows are undefined after any use
of shift mode, and software must load them again with MAP and the staging
register. The SRAM chip enables are held low only while scan_en is high. The
first clk_core edges after scan_en falls, and every capture cycle, start from
the shifted-in state of commit_write, commit_req, commit_group and the staging
words, and the reset flops also hold chain data, so a row can be written
before the resets act. In revision 2 the word count and LONG_FRAME
are on the chains too, and the core reset that ends shift mode clears them.

7.4 Hold-off times
------------------

The events that follow each reset are listed in the following table, as the
RTL gives them. Edge s is the clk_cfg edge that first samples rst_core_n low. The reset port is high again from clk_cfg edge n, and
S = n + 1 is the clk_cfg edge that first samples it high. Edges after s and S
are counted in clk_core cycles, and those after n in clk_cfg cycles. The AXI
events assume that VALID is high from the cycle that starts at edge n and that
the core has no earlier access to finish.

+---------------------+-----------------+--------------------------------------------------+
| Reset               | Edge            | Event                                            |
+=====================+=================+==================================================+
| rst_core_n asserted | s + 3           | Reset asserted in the core, tog_ready low        |
|                     +-----------------+--------------------------------------------------+
|                     | s + 4           | ft_valid and dr_valid low. In revision 2,        |
|                     |                 | LONG_FRAME and the word count cleared            |
+---------------------+-----------------+--------------------------------------------------+
| rst_core_n released | S + 3           | Core reset pipeline released                     |
|                     +-----------------+--------------------------------------------------+
|                     | S + 4           | Entry 0 of both banks written                    |
|                     +-----------------+--------------------------------------------------+
|                     | S + 131         | Entry 127 written, initialization finished. The  |
|                     |                 | register port is no longer held off              |
|                     +-----------------+--------------------------------------------------+
|                     | S + 132         | tog_ready high                                   |
|                     +-----------------+--------------------------------------------------+
|                     | clk_cfg n + 68  | First AXI handshake, for a core reset of any     |
|                     |                 | length including a pulse of one clk_cfg cycle    |
+---------------------+-----------------+--------------------------------------------------+
| rst_cfg_n released  | clk_cfg n + 2   | READY high                                       |
|                     +-----------------+--------------------------------------------------+
|                     | clk_cfg n + 3   | First AXI handshake                              |
+---------------------+-----------------+--------------------------------------------------+
