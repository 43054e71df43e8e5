=======================
pwr_slice Design Review
=======================

The architecture of pwr_slice was reviewed before any RTL was written, by
working concrete cases through it, and it was changed for each fault that came
with a failing case. DR-1 to DR-9 are the findings of that review. DR-10 to
DR-14 are the cases of a second review of the architecture, whose rulings are
part of the pwr_slice Interface Specification, sections 6 and 7. DR-15 to
DR-17 come from a review of the write path change of release 1.1 (section
5.2.1 of the specification). DR-18 to DR-21 are the findings of a review of
the plan of the 1.25 GHz grade (budgets at their limits and across
boundaries), and DR-22 to DR-28 the cases of a review of the RTL change that
the grade brought, worked by a reviewer who had no part in it. Each row
names the bench run or layout run that covers the case, and the status column
holds the outcome of that run.

The findings are listed in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| ID    | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                   | Status |
+=======+================================================+==========+==========================================+==============================+========+
| DR-1  | The last word of a window reads its bin at E4  | high     | Each word carries its window's bank tag. | test=windows, with           | passed |
|       | and writes at E5, while the first word of the  |          | The read, the write and the forwarding   | back-to-back window ends on  |        |
|       | next window reads at E5. A single bank select  |          | compare use the tag, and a bank drains   | one instance at WINDOW_LEN 1 |        |
|       | that swaps after the write sends the new word  |          | after the last word with its tag has     | and 2                        |        |
|       | to the old bank, and the partial sum of its    |          | been written.                            |                              |        |
|       | instance moves into the wrong window.          |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-2  | With WINDOW_LEN 1 and one-word frames, an      | high     | The ingress tracks the banks of ended    | test=drainstall, with        | passed |
|       | ingress that waits only for the drain before   |          | windows until they are drained and       | dr_ready low for 300 cycles  |        |
|       | last admits the first word of window w+2 while |          | cleared, and admits the first word of a  | and each drained entry       |        |
|       | the bank of window w is still draining. That   |          | window only when its bank is clear. The  | checked                      |        |
|       | word is added into entries being cleared, and  |          | drain engine keeps its bank to the end.  |                              |        |
|       | with dr_ready low a second drain would start   |          |                                          |                              |        |
|       | on the same stream.                            |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-3  | Two one-word frames on one instance follow     | high     | Each word carries a first-of-frame bit,  | test=oneword, with two and   | passed |
|       | each other, both with nonzero sums. The second |          | and the count decision ignores the flag  | three back-to-back one-word  |        |
|       | word reads the instance flag before the clear  |          | for the first word of a frame.           | frames and a frame of zero   |        |
|       | for its frame has landed, and the instance     |          |                                          | sums only                    |        |
|       | counts one active frame instead of two.        |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-4  | The first compression stage was budgeted at    | high     | Three levels of 4:2 compressors on       | Trial placement, slow-corner | partly |
|       | the carry delay of a full adder. The sum       |          | interleaved weight columns, written as   | report of stage E1 to E2,    |        |
|       | output is the critical one, and at the loads   |          | XOR and majority logic. The weight       | repeated with lane_sum held  |        |
|       | of the pin edge stage E1 to E2 comes to about  |          | macros are clocked about 50 ps early,    | to RVT                       |        |
|       | 906 ps in LVT and 1,108 ps in RVT, with no     |          | and a spare latency cycle is kept for a  |                              |        |
|       | room for RVT in lane_sum.                      |          | register after the first level.          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-5  | A one-word frame is accepted as its window     | medium   | The hold is decided while the window's   | Latency assertion on each    | passed |
|       | ends while a drain is stalled. Holding that    |          | last word is accepted, so tog_ready      | frame in test=drainstall and |        |
|       | word until the drain finishes presents its     |          | falls for the next cycle and no accepted | test=workload                |        |
|       | total more than 130 cycles after acceptance.   |          | word waits.                              |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-6  | The fabric stops after its last frame, and     | medium   | With no frame open the command ends the  | test=winend                  | passed |
|       | software then issues the window-end command.   |          | window at once, and a close marker       |                              |        |
|       | No later word carries the end of the window,   |          | follows the window's last word down the  |                              |        |
|       | and the last window is not drained.            |          | pipeline to start the drain.             |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-7  | rst_core_n is low for one clk_cfg cycle and an | medium   | AWREADY, WREADY and ARREADY stay low     | test=resets, with the        | passed |
|       | AXI write follows in the first cycle after it. |          | while the sampled reset, any stage of    | shortest core reset and an   |        |
|       | The ready flops see only the sampled reset and |          | the core reset pipeline or an unfinished | access in the first cycle    |        |
|       | an init_done that has not yet fallen, and take |          | initialization shows the core busy.      | after each reset             |        |
|       | the write while the core is still in reset.    |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-8  | scan_in is timed on clk_cfg in func mode, and  | medium   | Each chain starts on a clk_cfg flop      | Sign-off setup in func mode  | passed |
|       | the scan input of a flop is timed whatever     |          | beside its scan_in pin and changes to    | at the slow corner on the    |        |
|       | scan_en holds. A chain head on clk_core        |          | clk_core through a lockup latch.         | scan_in paths, and the scan  |        |
|       | captures one core period after the launch and  |          | scan_out is gated by scan_en.            | check of chain heads and     |        |
|       | leaves about 48 ps for the port buffer and     |          |                                          | lockup latches               |        |
|       | wire.                                          |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-9  | Each weight macro input has a 50 ps hold time  | medium   | The placed count after hold repair is    | Cell count after hold repair | passed |
|       | that also binds at FF, against about 30 ps     |          | compared with 48,000. Since release 1.1  | of run r11, with 2 hold      |        |
|       | from the staging flops beside the pins. The    |          | the hold of the wd_in pins is not timed, | buffers at macro inputs; the |        |
|       | resulting 4,100 to 10,200 hold buffers are     |          | because no staging word loads at an edge | assertion                    |        |
|       | missing from a synthesized count, and          |          | where the macros write (specification,   | staging_apart_from_commit in |        |
|       | comparing that count with 48,000 would size    |          | section 5.2.1).                          | every bench run              |        |
|       | the design on the wrong basis.                 |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-10 | A window-end command takes effect in the cycle | medium   | A word accepted in the cycle of the      | test=winend                  | passed |
|       | that accepts the first word of a frame. If the |          | command counts as an open frame, and the |                              |        |
|       | ingress saw no open frame, the window would    |          | window ends after that frame (rule 2 of  |                              |        |
|       | close at once, and that word and the rest of   |          | the window-end command).                 |                              |        |
|       | its frame could fall into different windows.   |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-11 | While a long drain is stalled, software issues | high     | A command has no effect while the        | test=winend, with commands   | passed |
|       | window-end commands on an idle stream. Each    |          | current window's bank is not yet drained | issued while dr_ready is low |        |
|       | would close another empty window. More windows |          | and cleared (rule 1). At most two        |                              |        |
|       | would then be closed than there are banks and  |          | windows are closed and not drained.      |                              |        |
|       | a bank would be reused while it drains.        |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-12 | After rst_cfg_n alone the core still completes | medium   | The core side of the bridge reports      | test=resets, with rst_cfg_n  | passed |
|       | the access in flight and raises its            |          | bridge_busy. The slave raises a request, | during a COMMIT and during a |        |
|       | acknowledge. A new access from the reset slave |          | and its READY signals, only when         | read, and an access in the   |        |
|       | could take that acknowledge for itself and     |          | bridge_busy and bridge_ack are both low. | first cycle after it         |        |
|       | return the old data, or answer a write before  |          |                                          |                              |        |
|       | it is done.                                    |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-13 | rst_core_n interrupts a frame and the fabric   | medium   | No logic fix, because the slice cannot   | test=resets, with a core     | passed |
|       | then sends the rest of it. The slice takes     |          | tell the rest of a frame from a new one. | reset in mid-frame           |        |
|       | that rest as frame 0 and reports its total as  |          | The first word after a core reset starts |                              |        |
|       | a valid frame.                                 |          | a frame, and the fabric must abandon the |                              |        |
|       |                                                |          | interrupted frame and resume at a frame  |                              |        |
|       |                                                |          | boundary.                                |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-14 | Software lowers WINDOW_LEN below the number of | medium   | WINDOW_LEN is taken when the first word  | test=windows, with           | passed |
|       | frames that the current window already holds.  |          | of each window is accepted, and a write  | WINDOW_LEN written during a  |        |
|       | A compare against the live register no longer  |          | applies from the next window to start.   | window, lower, higher and 0  |        |
|       | matches, and the window runs on until its      |          | A value of 0 means 65,535 frames.        |                              |        |
|       | counter wraps.                                 |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-15 | The staging assertion behind the hold          | medium   | The assertion counts only known highs. A | make sim, make check-        | passed |
|       | exception failed five times in every four-     |          | simulator run fails on its exit status.  | staging-bad (in CI)          |        |
|       | state run, before the core reset reached its   |          | The bad-input target first requires the  |                              |        |
|       | inputs, and the simulator runs checked only    |          | run to pass on the RTL as it stands.     |                              |        |
|       | the last line. A real violation would have     |          |                                          |                              |        |
|       | passed, and so did the assertion's bad input.  |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-16 | After a register port reset of one clk_cfg     | medium   | AWREADY, WREADY and ARREADY are low      | make check-reset-pulse and   | passed |
|       | cycle, a write presented in the first cycle    |          | while the sampled port reset is low, as  | its bad input (in CI); the   |        |
|       | after it is taken at edge n + 1 by a ready     |          | the interface specification, section     | bench                        |        |
|       | flop set before the reset was sampled, lost in |          | 7.2, states. The first handshake comes   |                              |        |
|       | the reset, and replayed later from pins with   |          | at n + 3.                                |                              |        |
|       | VALID low, as an unrequested COMMIT.           |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-17 | A scan capture cycle from a state with         | low      | The interface specification, section     | Document change only         | fixed  |
|       | commit_write high writes a weight row, while   |          | 7.3, now says that the rows are          |                              |        |
|       | the interface specification said that the rows |          | undefined after a scan test with capture |                              |        |
|       | survive a scan test.                           |          | cycles.                                  |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-18 | West tog_last into tog_ready and the credit    | high     | The ingress computes the next tog_ready, | Runs r12 and r22 of the fast | passed |
|       | count. At 1.0 GHz the path through the credit  |          | credit count and window state from       | grade (runs/r12-fast-grade.  |        |
|       | add and zero test, the window close, the bank  |          | registers for a cycle with no word, a    | rst); make sim, make sim-    |        |
|       | select and ready_next took about 530 ps after  |          | word and a last word, and tog_valid and  | fast, make check-port-edges  |        |
|       | recovery, where the west inputs have 370 ps at |          | tog_last only select among them (commit  |                              |        |
|       | 800 ps. Registering the inputs drops tog_ready |          | 1316eb3). No cycle is added.             |                              |        |
|       | a cycle late, and a skid stage adds a cycle.   |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-19 | Stage E1 to E2 does not close by the macro     | medium   | The stage is budgeted at its worst start | Runs r12 and r22 of the fast | passed |
|       | lead alone: its worst paths start at the       |          | point against its own capture clock      | grade, sign-off of           |        |
|       | toggle registers, on the register tree, and    |          | (specification, section 9.5.5). The      | pwr_slice_fast_leak          |        |
|       | the E2 registers of a lane may be clocked      |          | placed and routed paths closed without   |                              |        |
|       | ahead of them.                                 |          | copies of the toggle registers, SLVT on  |                              |        |
|       |                                                |          | the first 4:2 level or a moved level,    |                              |        |
|       |                                                |          | so none of these was built (see below).  |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-20 | The chip's grid above the slice carries 1.25   | medium   | The 2% per rail is split once at the     | Sign-off ir of both recovered| passed |
|       | times the current at the fast grade, so the    |          | fast grade's current: 1.06% for the      | levels of r22; make check-   |        |
|       | 1.25% left to it in release 1.1 becomes about  |          | chip's grid (0.85% at the 1.0 GHz        | drop-share on each database  |        |
|       | 1.56%, and with the block's 0.94% the sum      |          | grade's current) and 0.94% for the block |                              |        |
|       | passes 2%.                                     |          | (1.15% at 1.0 GHz), in the integration   |                              |        |
|       |                                                |          | notes of both grades.                    |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-21 | ft_ready and dr_ready have 270 ps at 800 ps    | medium   | In place of a skid stage, the frame-     | Runs r12, r13 and r14 of the | passed |
|       | and reach the frame total queue and the read   |          | total queue and the drain engine compute | fast grade                   |        |
|       | enable of a bin macro clocked ahead of the     |          | their next state from registers for a    |                              |        |
|       | registers. They were the worst paths of run    |          | transfer and a stall, and the ready      |                              |        |
|       | r12, at +6.8 ps (dr_ready) and +10.9 ps        |          | input only selects (commits 1316eb3 and  |                              |        |
|       | (ft_ready) of setup at SS.                     |          | 65ce24c). No cycle and no flop is added. |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-22 | West edge after the change: tog_ready at the   | none     | No fault. Every cycle gives the same     | make check-port-edges        | passed |
|       | acceptance edge of the word that spends the    |          | tog_ready, credits and window state as   | (west_edge at 1.0 and 0.8    |        |
|       | 16th credit, high at P + 1 after a transfer at |          | before the change.                       | ns) and its bad inputs       |        |
|       | P; windows ended by length, by a command with  |          |                                          |                              |        |
|       | a frame open or a word in its cycle, or by a   |          |                                          |                              |        |
|       | close marker, while the other bank drains; a   |          |                                          |                              |        |
|       | COMMIT against a word in every cycle.          |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-23 | East edge after the change: a total at the     | none     | No fault.                                | east_edge and its bad inputs | passed |
|       | edge of a pop with the queue empty, partly     |          |                                          |                              |        |
|       | full or 14 deep; drains stalled at entry 0, in |          |                                          |                              |        |
|       | the middle, at dr_last and at every entry.     |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-24 | South edge: STATUS, FRAME_COUNT and            | none     | No fault.                                | south_edge and its bad input | passed |
|       | WINDOW_COUNT read during streaming, stalled    |          |                                          |                              |        |
|       | drains, WINDOW_LEN writes and window-end       |          |                                          |                              |        |
|       | commands; a MAP write between two words.       |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-25 | Core reset in mid-traffic: three clk_cfg       | none     | No fault.                                | core_reset_traffic and its   | passed |
|       | cycles with words streaming, totals waiting    |          |                                          | bad input                    |        |
|       | and a drain stalled; one cycle with both east  |          |                                          |                              |        |
|       | streams transferring.                          |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-26 | Port reset in mid-traffic: after the handshake | none     | No fault.                                | cfg_reset_traffic and its    | passed |
|       | of a COMMIT, a window-end command and a MAP    |          |                                          | bad input                    |        |
|       | write, during a waiting read and for 12        |          |                                          |                              |        |
|       | clk_cfg cycles, while frames stream.           |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-27 | Without the bridge guard of DR-12 the access   | low      | None in the RTL. No run tells the guard  | cfg_reset_traffic (prints    | open   |
|       | after a COMMIT comes at n + 3 instead of n + 4 |          | from its absence, and section 7.4 of the | the handshake), test=resets  |        |
|       | and nothing else changes.                      |          | interface allows both.                   |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-28 | Scan shift through the changed logic: the      | none     | No fault in shift. Capture through the   | make check-scan-fast on the  | passed |
|       | ingress control registers, the frame-total     |          | new selects was not simulated.           | routed and recovered fast    |        |
|       | counts, slots and output register and the      |          |                                          | databases                    |        |
|       | drain registers are scan flops on the chains.  |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+

The outcomes come from the whole sign-off of run r5 at commit 90ed930, whose
bench runs all pass (runs/r5-signoff.rst), and from the run records named
below.

* DR-4 is met in LVT only. Stage E1 to E2 has 150.7 ps of setup slack at SS
  as built, and misses by 67.8 ps with every lane_sum cell in RVT
  (runs/stage-e2-rvt.rst). The leakage recovery can therefore not move
  lane_sum to RVT whole. The recovery of run r6 swaps by slack and leaves
  8,221 of lane_sum's 9,360 cells in RVT (88%), with stage E1 to E2 at +25.6
  ps in the recovery session and the block at +29.2 ps of setup in sign-off
  (runs/r6-leakage-recovery.rst).
* DR-8 is covered by func-mode setup at SS in sign-off, which passes, and by
  the scan check, which finds each chain head on a clk_cfg flop and one
  lockup latch in each chain.
* DR-9: run r5 has 36,124 placed cells after hold repair, below 48,000. Of its
  7,832 hold buffers, 5,786 stand at macro inputs (runs/r2-macro-hold.rst).
  Release 1.1 takes the hold of the weight macros' wd_in pins off the timing
  and orders the scan chains by clock net. Run r11 has 28,718 placed cells and
  749 hold buffers, 2 of them at macro inputs and 309 at scan inputs
  (runs/r7-write-data-hold.rst).

* DR-18 and DR-21: in run r12, from the RTL of release 1.1, the east ready
  inputs were the worst paths of the fast grade (dr_ready +6.8 ps, ft_ready
  +10.9 ps at SS) and tog_valid followed at +26.4 ps. In run r22, with the
  state computed ahead, ft_ready keeps more than 37 ps and tog_valid 16.5 ps.
  dr_ready into the bin macros' read enable keeps +3.9 ps of setup and +9.4 ps
  of hold, the narrowest window of the grade (runs/r12-fast-grade.rst).
* DR-19: the recovered database of r22 keeps +20.9 ps in stage E1 to E2 from
  the weight macros and +27.6 ps from the toggle registers at SS, so no
  toggle register copy, SLVT on the first 4:2 level or moved level was built.
* DR-20: the block's drop in r22 is 0.752% (VDD) and 0.738% (VSS) in the
  1.0 GHz grade against its share of 1.15%, and 0.937% and 0.920% in the
  1.25 GHz grade against 0.94%, with no margin to speak of in the latter.
* DR-22 to DR-28 were worked by five directed cases beside the bench
  (tests/cases), each run at 1.0 and 0.8 ns on the RTL before and after the
  change, each with a bad input that makes it fail, and by the scan flush of
  the fast grade's databases. A further mutant draw found two survivors that
  the locked bench cannot see, and the port cases catch both
  (runs/bench.rst, section 4).

The review of the write path change got the requirements and the change (RTL,
constraints and specification section 5.2.1), and worked these cases through
the RTL cycle by cycle, with a stress bench of its own for the first two:

* a STAGING write meeting a COMMIT in either order, with the AXI address and
  data channels in either order, while the commit waits for its bubble under
  a stream with tog_valid high in every cycle. 8,843 macro writes and 8,932
  staging loads over four seeds never met at one edge.
* rst_core_n alone and rst_cfg_n alone, asserted before, at and after
  commit_write and during a staging load, each followed by an access in the
  first cycle after the reset. The staging rule held in every case. The
  one-cycle port reset showed DR-16.
* scan shift, where the chip enables are low and no macro writes, and a
  capture cycle, where the shifted-in state can write one row (DR-17). The
  exception hides no hold failure that matters, because a row written in
  capture is undefined in any case.

It also found that the exception covers exactly the 2,048 wd_in pins of the
eight weight macros in the routed constraints, and that a staging word loads
at an edge exactly when staging_write is high there (the clock gate latches
its enable while the clock is low), so the assertion samples the right
signals. Gate-level simulation of capture was not run.

Review of revision 2 (ECO-1)
============================

Revision 2 of the slice (release 1.3) adds the long-frame flag as the
metal-only change ECO-1, built from spare cells (specification, sections 12
and 13). DR-29 to DR-33 are the findings of a review of the plan for the spare
cells, the change and the ECO, worked against the requirements and that plan
alone. DR-34 to DR-42 are cases worked step by step through the patched RTL
against the specification, section 12, and the interface specification,
sections 6.14 and 7. Each case is covered by a case of the bench run
test=longframe on the patched RTL, model and bench, run in four states at 1.0
and 0.8 ns, or by the scan flush of the ECO databases. The cases were worked
on the databases built from commit dd4c92a, and the outcomes below are
those of the databases of release 1.3 (commit 94bcdd0, run r30), where
they differ.

The findings and cases are listed in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| ID    | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                   | Status |
+=======+================================================+==========+==========================================+==============================+========+
| DR-29 | Spare flops inserted after the scan stitch     | medium   | The spare islands are placed fixed after | make check-scan on the six   | passed |
|       | have SE and SI tied and sit on no chain. After |          | the first global placement and before    | databases with spares, which |        |
|       | ECO-1 the nine word count flops and the flag   |          | the stitch, which orders the spare flops | lists the chain and place of |        |
|       | hold live state that no shift reaches, and a   |          | into the chains, with lockup latches     | every spare flop, and on     |        |
|       | scan test of the change fails.                 |          | where a chain changes clock              | both ECO databases shifts    |        |
|       |                                                |          | (specification, section 13.2).           | the ECO flops; make          |        |
|       |                                                |          |                                          | check-scan-spare-bad         |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-30 | A 300-word frame has 270 words accepted when   | medium   | Specified, not changed. The flag is not  | test=longframe, cases "0b11  | passed |
|       | CONTROL is written with 0b11. The clear acts   |          | tied to a window, and software that      | during a long frame" and     |        |
|       | at its pulse, the window end waits for the     |          | reports it per window reads STATUS and   | "STATUS per window", at 1.0  |        |
|       | last word, and words 271 to 300 set the flag   |          | clears it once WINDOW_COUNT has passed   | and 0.8 ns                   |        |
|       | again, so the next window starts with the flag |          | the window (specification, section 12.3, |                              |        |
|       | set.                                           |          | interface specification, section 6.14).  |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-31 | CONTROL is written with 0b10 and rst_cfg_n     | low      | A clear whose request the core has taken | test=longframe, case "clear  | passed |
|       | falls before the response. The core side       |          | at clk_core edge R + 1 is carried out    | against the register port    |        |
|       | completes a write that it has taken, so the    |          | like any other write in flight. The      | reset", with the reset on    |        |
|       | flag clears, while a register port reset alone |          | specification names that edge (section   | each side of that edge, at   |        |
|       | was to change neither the flag nor the count.  |          | 12.4), and the interface specification   | 1.0 and 0.8 ns               |        |
|       |                                                |          | gives the outcome at the ports (section  |                              |        |
|       |                                                |          | 7.2).                                    |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-32 | The ECO netlist keeps the spare_* names of the | medium   | The ECO script writes a map from each    | make equivalence-eco1 at     | passed |
|       | flops that hold the count, the flag and the    |          | used spare flop to its register in the   | both grades; make            |        |
|       | clear pulse, while the patched RTL names them  |          | patched RTL, with the inversion, and the | equivalence-eco1-bad, which  |        |
|       | in tog_ingress and cfg_regs. A match by name   |          | project's equivalence job proves the ECO | fails with the polarity of   |        |
|       | leaves 11 registers unmatched on each side and |          | netlist equal to the patched RTL with    | the first map entry flipped; |        |
|       | the count, the flag and the STATUS[7] read     |          | that map.                                | the sign-off equiv and rtl   |        |
|       | unproven, and the unused spare flops stand as  |          |                                          | checks of pwr_slice_eco1 and |        |
|       | extra registers.                               |          |                                          | pwr_slice_fast_eco1, run by  |        |
|       |                                                |          |                                          | make signoff                 |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-33 | The VDD drop of the 1.25 GHz grade is 0.937%   | low      | Each group of spare flops is clocked     | Sign-off ir of all six       | passed |
|       | against a share of 0.94%. Some 50 spare flops  |          | through a spare clock gate with its      | levels and make              |        |
|       | clocked in every cycle from ungated leaves,    |          | enable low from a hold flop and its test | check-drop-share on each     |        |
|       | about 1% more cells and the ECO logic push it  |          | enable on scan_en, so the spares add     | report, run by make signoff  |        |
|       | over the share, and the two shares then add to |          | only leakage in functional mode. The     |                              |        |
|       | more than 2%.                                  |          | drop is measured on every database with  |                              |        |
|       |                                                |          | spares and after the ECO. The base grid  |                              |        |
|       |                                                |          | is strengthened if the block passes its  |                              |        |
|       |                                                |          | share, and the split is not moved.       |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-34 | A 257-word frame beside a window end. With     | none     | No fault.                                | test=longframe, cases "long  | passed |
|       | WINDOW_LEN 2 and frames of 5 and 257 words,    |          |                                          | last frame of a window" and  |        |
|       | word 257 ends the window. At its acceptance    |          |                                          | "STATUS per window", at 1.0  |        |
|       | edge the count at 0x19F sets the flag, the     |          |                                          | and 0.8 ns                   |        |
|       | count returns to 0 and WINDOW_COUNT moves on,  |          |                                          |                              |        |
|       | so a STATUS read after WINDOW_COUNT has passed |          |                                          |                              |        |
|       | the window shows the flag. Frames of 258 and 3 |          |                                          |                              |        |
|       | words follow, and after a clear a window of    |          |                                          |                              |        |
|       | two 256-word frames leaves the flag 0.         |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-35 | Exactly 256 words. The last word finds the     | none     | No fault. The nine-bit sequence first    | test=longframe, case "frame  | passed |
|       | count at 0x0CF, the state after 255 words, so  |          | reaches 0x19F after 256 steps and        | lengths around 256 words",   |        |
|       | the flag keeps its value and the count returns |          | repeats after 511, and the count stops   | at 1.0 and 0.8 ns            |        |
|       | to 0. Frames of 255, 256, 257, 258, 1, 511,    |          | there until the last word.               |                              |        |
|       | 512 and 600 words; two 256-word frames and a   |          |                                          |                              |        |
|       | one-word frame back to back; 256 words after a |          |                                          |                              |        |
|       | 600-word frame that left the count at 0x19F;   |          |                                          |                              |        |
|       | 256 and 257 words with idle cycles between the |          |                                          |                              |        |
|       | words.                                         |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-36 | A clear during an open long frame. With 270    | none     | No fault.                                | test=longframe, case "clear  | passed |
|       | words accepted the count stays at 0x19F.       |          |                                          | during an open long frame",  |        |
|       | CONTROL = 0b10 pulses the clear in the cycle   |          |                                          | at 1.0 and 0.8 ns            |        |
|       | from edge R + 2, the flag is 0 after R + 3,    |          |                                          |                              |        |
|       | and word 271 sets it again. The same with a    |          |                                          |                              |        |
|       | 400-word frame streaming with idle cycles, the |          |                                          |                              |        |
|       | clear at word 280 and STATUS read until the    |          |                                          |                              |        |
|       | frame ends.                                    |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-37 | CONTROL = 0b11 after word 270 of a 300-word    | none     | No fault. The outcome is the one that    | test=longframe, case "0b11   | passed |
|       | frame. The window-end command and the clear    |          | DR-30 specifies.                         | during a long frame", at 1.0 |        |
|       | share the cycle from edge R + 2. The window    |          |                                          | and 0.8 ns                   |        |
|       | waits for the last word with WIN_END_PENDING   |          |                                          |                              |        |
|       | high, the flag is 0 after R + 3 and set again  |          |                                          |                              |        |
|       | by word 271, the window ends with word 300,    |          |                                          |                              |        |
|       | and the next window starts with the flag set   |          |                                          |                              |        |
|       | until software clears it. The same at word 280 |          |                                          |                              |        |
|       | of a streaming 400-word frame.                 |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-38 | A set and a clear in one cycle. Word 257 is    | none     | No fault. The set has priority over the  | test=longframe, cases "set   | passed |
|       | released against the handshake of a clear so   |          | clear in tog_ingress.                    | and clear in one cycle" and  |        |
|       | that it is accepted 2 to 8 clk_core edges      |          |                                          | "edge of the set", at 1.0    |        |
|       | after it. At +5, edge R + 3, the set and the   |          |                                          | and 0.8 ns                   |        |
|       | clear meet and the flag stays 1. A STATUS read |          |                                          |                              |        |
|       | placed the same way shows word 257 accepted at |          |                                          |                              |        |
|       | +1 to +3, which is cycle R + 1, and not at +4  |          |                                          |                              |        |
|       | to +6.                                         |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-39 | A core reset alone in mid-traffic: rst_core_n  | none     | No fault.                                | test=longframe, case "core   | passed |
|       | low for two clk_cfg cycles at word 280 of a    |          |                                          | reset in mid-traffic", at    |        |
|       | 400-word frame with ft_ready high 70% of the   |          |                                          | 1.0 and 0.8 ns               |        |
|       | time, and for one at word 100 of a 300-word    |          |                                          |                              |        |
|       | frame with the flag clear. The flag, the count |          |                                          |                              |        |
|       | and the clear pulse are 0 from edge s + 4. A   |          |                                          |                              |        |
|       | STATUS read presented in the first cycle after |          |                                          |                              |        |
|       | the reset waits out the hold-off and reads     |          |                                          |                              |        |
|       | LONG_FRAME 0. Then a 256-word frame leaves the |          |                                          |                              |        |
|       | flag 0 and a 257-word frame sets it, and after |          |                                          |                              |        |
|       | the reset at word 100 a 200-word frame leaves  |          |                                          |                              |        |
|       | it 0.                                          |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-40 | A register port reset alone in mid-traffic:    | none     | No fault.                                | test=longframe, case         | passed |
|       | rst_cfg_n low for two clk_cfg cycles at word   |          |                                          | "register port reset in      |        |
|       | 280 of a 400-word frame, for one at word 200   |          |                                          | mid-traffic", at 1.0 and 0.8 |        |
|       | of a 257-word frame and for three at word 200  |          |                                          | ns                           |        |
|       | of a 256-word frame. The core keeps streaming  |          |                                          |                              |        |
|       | and the count runs on. A STATUS read presented |          |                                          |                              |        |
|       | in the first cycle after the first reset reads |          |                                          |                              |        |
|       | LONG_FRAME 1, and the two other frames end     |          |                                          |                              |        |
|       | with the flag 1 (257 words) and 0 (256 words). |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-41 | A clear on each side of the register port      | none     | No fault. The outcome is that of the     | test=longframe, case "clear  | passed |
|       | reset edge. CONTROL = 0b10 with rst_cfg_n      |          | interface specification, section 7.2.    | against the register port    |        |
|       | first sampled low one clk_cfg edge before the  |          |                                          | reset", at 1.0 and 0.8 ns    |        |
|       | handshake h, at h, at R = h + 1 and at h + 2,  |          |                                          |                              |        |
|       | the master holding VALID up to the sampling    |          |                                          |                              |        |
|       | edge. No case gets a response. With the reset  |          |                                          |                              |        |
|       | at h − 1 or h the request is never raised and  |          |                                          |                              |        |
|       | the flag stays 1. With the reset at R or later |          |                                          |                              |        |
|       | the request raised at R is taken at clk_core   |          |                                          |                              |        |
|       | edge R + 1, and the flag is 0.                 |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-42 | A scan shift through the ECO flops: the nine   | none     | No fault in shift. Capture through the   | make check-scan on the       | passed |
|       | count flops, the flag and the clear pulse,     |          | new logic was not simulated.             | databases of pwr_slice_eco1  |        |
|       | held in spare flops of the west and south      |          |                                          | and pwr_slice_fast_eco1      |        |
|       | islands, whose spare clock gates the change    |          |                                          |                              |        |
|       | ties high. At both grades each of them is on a |          |                                          |                              |        |
|       | chain, and every chain shifts.                 |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+

Both runs of test=longframe end in BENCH PASS after 26,427 cycles. They check
15,163 words, 66 frame totals and 17 drains against the model, and 56 clears
and 100 STATUS reads at their cycle. The other ten runs of the patched bench
also pass at both periods, among them the two random runs, whose last phase
adds long frames, clears and STATUS reads (3 long frames with seed 1 and 4
with seed 2).

The sweeps of DR-38 print the values given in the following table, the same at
both periods. Edges are clk_core edges after the handshake of the STATUS read
or of the clear.

=========================  =============================  ==========================
Word 257 accepted at edge  LONG_FRAME in the STATUS read  LONG_FRAME after the clear
=========================  =============================  ==========================
+1                         1                              not run
+2                         1                              0
+3                         1                              0
+4                         0                              0
+5                         0                              1
+6                         0                              1
+7                         not run                        1
+8                         not run                        1
=========================  =============================  ==========================

The four cases of DR-41 give the outcomes listed in the following table, the
same at both periods.

===============================================  ===============  ==================================
rst_cfg_n first sampled low                      Clear            LONG_FRAME in the first read after
===============================================  ===============  ==================================
One clk_cfg edge before the handshake            not carried out  1
At the handshake edge                            not carried out  1
At edge R, one clk_cfg edge after the handshake  carried out      0
Two clk_cfg edges after the handshake            carried out      0
===============================================  ===============  ==================================

To see that the run can fail, copies of the patched RTL with one edit each
were run with test=longframe at 1.0 ns. Every copy fails, first in the case
given in the following table.

===================================================================  =============================================
Edit of the patched RTL                                              First failing case
===================================================================  =============================================
The clear has priority over the set in tog_ingress                   set and clear in one cycle
WORD_COUNT_FULL at 0x0CF, the state after 255 words                  frame lengths around 256 words
The count runs on past 0x19F                                         clear during an open long frame
A last word does not return the count to 0                           frame lengths around 256 words
A last word does not set the flag                                    257-word frame
The core reset leaves the flag as it is                              revision 2 ID, then core reset in mid-traffic
The clear pulse is loaded from CONTROL[0]                            257-word frame
The slave raises no request when rst_cfg_n is sampled low at edge R  clear against the register port reset
===================================================================  =============================================

In the databases of commit dd4c92a, on which the cases were worked, the scan
flush placed the spare flops that the change used as given in the following
table, by chain and place in the chain. Chains 1 to 4, which held them,
passed at both grades, as did the other four. The databases of the release
use other islands for some registers.

=========================  ====================  ============  =======================  ============
Register                   pwr_slice_eco1        Chain, place  pwr_slice_fast_eco1      Chain, place
=========================  ====================  ============  =======================  ============
word_count[0]              spare_west_05_flop0   3, 455        spare_west_05_flop0      3, 409
word_count[1]              spare_west_07_flop0   3, 456        spare_west_07_flop0      3, 406
word_count[2]              spare_west_06_flop0   3, 451        spare_west_06_flop0      3, 404
word_count[3]              spare_west_08_flop0   2, 750        spare_west_08_flop0      2, 737
word_count[4]              spare_west_09_flop0   3, 457        spare_west_09_flop0      3, 410
word_count[5]              spare_west_04_flop0   3, 459        spare_west_10_flop0      3, 417
word_count[6]              spare_west_11_flop0   3, 460        spare_west_11_flop0      3, 413
word_count[7]              spare_west_03_flop0   4, 135        spare_west_04_flop0      3, 412
word_count[8]              spare_west_13_flop0   4, 136        spare_west_03_flop0      4, 158
long_frame                 spare_west_01_flop0   4, 137        spare_west_13_flop0      4, 159
long_frame_clear           spare_south_01_flop0  1, 105        spare_south_11_flop0     1, 314
=========================  ====================  ============  =======================  ============

The outcomes of the findings rest on these runs.

* DR-29: in each of the six databases of release 1.3 the scan flush finds
  every scan flop in a chain, the 76 spare flops of the 38 islands and the 5
  hold flops of the spare gates among them. The five spare clock gates take
  scan_en on their test enable and their enable from their hold flop, and
  the gates of the west and south groups take it from their tie-high net in
  the two ECO databases. make check-scan-spare-bad fails on its bad input.
  The chain and place of each used flop in the databases of the release are
  in the scan flush's output of make signoff (runs/release-1.3.rst).
* DR-32 is met by the project's equivalence job and not by the sign-off
  command alone. make equivalence-eco1 ends EQUIVALENT on the ECO netlists of
  both grades with the spare map as written, and make equivalence-eco1-bad
  fails with the polarity of the first map entry flipped. The sign-off
  command's equiv check matches the renamed registers of the change but
  leaves 6 to 11 unused spare flops undecided on every level with spares;
  that item stands in signoff/pending as a fault of the command (tool), with
  the equivalence job of the routed, recovered and ECO netlists in its place
  (make equivalence-routed, make equivalence-eco1). The rtl check passes,
  with the unused spares resting on its random runs. This was the state of
  release 1.3. From release 1.3.1 the sign-off command's equiv check passes
  on every level as well (DR-43), and the project's job stays as a second
  proof.
* DR-33: the spare gates are enabled from a hold flop that is low from the
  first clock edge, which gives the spare flops no clock in functional mode,
  as the plan's tie did. In the release run the 1.0 GHz databases drop
  0.752% on VDD and 0.738% on VSS against a share of 1.15%, and the 1.25 GHz
  databases 0.937% and 0.920% against 0.94%, the same before and after
  ECO-1 (runs/release-1.3.rst).

Gate-level simulation of test=longframe ran in the gatesim check of the
sign-off command on both ECO levels of release 1.3, on the resynthesized
and the final netlist from four start states, and passed. Capture through
the new logic was not run.

Review of the spare structure (release 1.3.1)
=============================================

Release 1.3.1 moves the spare flops to the tails of the scan chains and
gives the recovery a read margin on the register file's read path
(specification, sections 11.1 and 13.2). DR-43 and DR-44 are the findings
that led to it. DR-45 to DR-55 are cases worked by a reviewer who had no
part in the spare structure, through a metal-only change that uses a spare
flop of each group: its clock, its chain position, its scan shift and the
sign-off equiv check after the change. The changes were made on scratch
copies of the 1.0 GHz databases of runs r31 and r32 (a gate's enable moved
to its tie-high net, a spare flop's D joined to the D net of a nearby
clk_core register, one of that register's loads moved to the spare), left
unrouted, and each was checked by the sign-off command's equiv check alone
and by the project's scan flush. The databases of the release (run r34)
keep the tails of run r32 on the same chains and differ only in where the
function slices are cut (DR-51). The change of each group's first spare was
made again on the release base, one group a run and all five at once, with
the same outcome, and the scan flush of both ECO-1 databases passed with
896 shift cycles.

The findings and cases are listed in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| ID    | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                   | Status |
+=======+================================================+==========+==========================================+==============================+========+
| DR-43 | Release 1.3: the equiv check of the sign-off   | high     | The stitch closes each chain with the    | Sign-off equiv of all six    | passed |
|       | command leaves the next state of 11 spare      |          | spare flops of one group, after every    | levels in the release run of |        |
|       | flops undecided on pwr_slice                   |          | function flop (specification, section    | 1.3.1, and runs r31 to r34   |        |
|       | (spare_east_01_flop0, spare_grid_01_flop0 and  |          | 13.2), so a spare with a closed gate     | (runs/r31-spare-tails.rst)   |        |
|       | 9 more), 11 on each base and recovered level   |          | feeds only spares of its group or the    |                              |        |
|       | and 7 and 6 on the ECO levels, so no level     |          | chain's scan_out gate, and a used spare  |                              |        |
|       | with spares reaches SIGNOFF PASS. Each is an   |          | follows a function flop or a spare whose |                              |        |
|       | unused spare whose gate is closed and whose    |          | gate the change opens.                   |                              |        |
|       | scan output reaches the scan input of a        |          |                                          |                              |        |
|       | register of the synthesized netlist. Every     |          |                                          |                              |        |
|       | spare that fed a spare flop or a scan_out gate |          |                                          |                              |        |
|       | was decided.                                   |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-44 | Release 1.3 keeps the whole fan-in of the      | medium   | The recovery swaps the cone down to a    | Recovery session and make    | passed |
|       | answer register of cfg_regs (about 3,300       |          | read margin of 105 ps at the answer      | eco1-report of both grades   |        |
|       | cells) out of the recovery, and TT leakage     |          | register, the 80 ps that ECO-1 cost      | in the release run of 1.3.1, |        |
|       | after recovery rises from 9.71 to 16.46 uW     |          | these paths plus the 25 ps of the        | make vt-report, and make     |        |
|       | (1.0 GHz) and from 15.13 to 21.40 uW (1.25     |          | recovery session (specification, section | check-read-start of every    |        |
|       | GHz), while a read change needs only a bounded |          | 11.1). From release 1.5.1 the 1.25 GHz   | grade in the build of        |        |
|       | margin at that register.                       |          | layout aims its repairs at the read      | release 1.5.1                |        |
|       |                                                |          | margin (section 9.5.7): its read paths   |                              |        |
|       |                                                |          | start recovery at 137.8 ps and end at    |                              |        |
|       |                                                |          | 105.6 ps, and every grade starts above   |                              |        |
|       |                                                |          | the margin.                              |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-45 | With spares of several groups in one chain     | high     | One group a tail (DR-43). Every first-   | Scratch changes of the run   | passed |
|       | tail (run r31), ECO-1 leaves                   |          | of-tail spare, used alone with only its  | r32 base, equiv check of the |        |
|       | spare_grid_04_flop1 undecided on both ECO      |          | own gate opened, then passes.            | sign-off command on each     |        |
|       | levels: its gate stays closed and its scan     |          |                                          |                              |        |
|       | output feeds spare_west_08_flop0, which the    |          |                                          |                              |        |
|       | change renames to word_count[3]. Any change    |          |                                          |                              |        |
|       | that uses the first spare after a group        |          |                                          |                              |        |
|       | boundary fails the same way.                   |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-46 | West group: a change uses spare_west_08_flop1, | none     | No fault. The used flop keeps its SI and | Scratch changes of the run   | passed |
|       | the first spare of chain 3's tail (after a     |          | SE and shifts with no new scan           | r32 base and of the release  |        |
|       | function flop of inst_map),                    |          | connection, and equiv passes on each     | base (run r34), equiv check  |        |
|       | spare_west_13_flop0, the first of chain 4's    |          | change (6,035 and 6,036 registers).      | and scan flush of each       |        |
|       | tail, or spare_west_01_flop0 in its middle,    |          |                                          |                              |        |
|       | each as a copy of a nearby clk_core register   |          |                                          |                              |        |
|       | with only the west gate tied high. The west    |          |                                          |                              |        |
|       | gate clocks 26 flops on chains 3 and 4, one    |          |                                          |                              |        |
|       | buffer below the gate.                         |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-47 | South group: spare_south_09_flop1 and          | none     | No fault, as DR-46.                      | Scratch changes of the run   | passed |
|       | spare_south_08_flop0 (first of the tails of    |          |                                          | r32 base and of the release  |        |
|       | chains 1 and 2) and spare_south_04_flop0       |          |                                          | base (run r34), equiv check  |        |
|       | (middle of chain 2's tail), with only the      |          |                                          | and scan flush of each       |        |
|       | south gate tied high. The island               |          |                                          |                              |        |
|       | spare_south_01 is split between the two        |          |                                          |                              |        |
|       | chains, under one gate.                        |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-48 | East group: spare_east_04_flop0 (first of      | none     | No fault, as DR-46.                      | Scratch changes of the run   | passed |
|       | chain 7's tail) and spare_east_03_flop1 (its   |          |                                          | r32 base and of the release  |        |
|       | middle, which failed behind a closed grid      |          |                                          | base (run r34), equiv check  |        |
|       | spare in run r31), with only the east gate     |          |                                          | and scan flush of each       |        |
|       | tied high. The east gate clocks 8 flops, all   |          |                                          |                              |        |
|       | on chain 7.                                    |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-49 | Merge group: spare_merge_01_flop0 (first of    | none     | No fault, as DR-46.                      | Scratch changes of the run   | passed |
|       | chain 6's tail) and spare_merge_02_flop1 (its  |          |                                          | r32 base and of the release  |        |
|       | middle), with only the merge gate tied high.   |          |                                          | base (run r34), equiv check  |        |
|       | The merge gate clocks 4 flops, all on chain 6. |          |                                          | and scan flush of each       |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-50 | Grid group: spare_grid_02_flop1 (first of      | none     | No fault in equiv or shift, as DR-46.    | Scratch changes of the run   | passed |
|       | chain 5's tail) and spare_grid_05_flop0 (its   |          | The shift timing of such a change was    | r32 base and of the release  |        |
|       | middle), with only the grid gate tied high.    |          | not run.                                 | base (run r34), equiv check  |        |
|       | The grid gate hangs on the clk_core root and   |          |                                          | and scan flush of each       |        |
|       | clocks 12 flops through five levels of         |          |                                          |                              |        |
|       | buffers, all on chain 5, whose tail crosses    |          |                                          |                              |        |
|       | the core (about 640 um of wire).               |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-51 | With tails of 0 to 13 spares added to function | medium   | The function slices are cut again after  | make check-floorplan on the  | passed |
|       | slices of equal count (run r32), the chains    |          | the tails are placed, so every chain     | databases of the release run |        |
|       | hold 754 to 767 flops, the floorplan check     |          | holds 763 or 764 flops.                  | of 1.3.1                     |        |
|       | fails its chain balance (at most 7.6 flops     |          |                                          |                              |        |
|       | apart), and a load takes 899 shift cycles      |          |                                          |                              |        |
|       | instead of 896.                                |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-52 | A change copies an existing register into a    | low      | Specified for later changes: a copy of   | Scratch change of the run    | open   |
|       | spare flop that stores its complement (D       |          | an existing register takes that          | r32 base, equiv check        |        |
|       | through a spare inverter, QN through another). |          | register's D and uses QN as it is        | (fails), and the same copy   |        |
|       | equiv fails: u_tree_merge.group_sum_e4[9]      |          | (integration notes, section 1.1).        | in its own polarity (passes) |        |
|       | differs. The same copy in the register's own   |          | Complement storage stays for registers   |                              |        |
|       | polarity passes.                               |          | that are new in the patched RTL, which   |                              |        |
|       |                                                |          | the check pairs, as in ECO-1.            |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-53 | A used spare drives a function load with a D   | none     | No fault. equiv fails on the read spare  | Scratch changes of the run   | passed |
|       | that matches no register (D from an inverter   |          | (u_inst_map.candidate_e2[0][5] differs)  | r32 base, equiv check        |        |
|       | of a register's D). equiv must fail, and a     |          | and passes while only the chain reads    |                              |        |
|       | spare read only by its chain must not change   |          | it.                                      |                              |        |
|       | the proof.                                     |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-54 | Chains 1 to 7 end on a spare of their tail     | low      | None needed for the function, since      | Sign-off slack of            | passed |
|       | group. In the 1.25 GHz ECO-1,                  |          | scan_out is gated by scan_en. The shift  | pwr_slice_fast_eco1 in shift |        |
|       | spare_west_10_flop0 and spare_south_11_flop0   |          | paths from the two flops to scan_out[3]  | mode in the release run of   |        |
|       | end chains 3 and 1 and drive function loads as |          | and scan_out[1] are timed by sign-off.   | 1.3.1 (5.79 ns of setup at   |        |
|       | well as the scan_out gate.                     |          |                                          | those ports)                 |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-55 | A change that opens the grid, east or merge    | low      | None. The drop of a change that opens    | Sign-off ir of the ECO       | open   |
|       | gate clocks that group's unused spares with D  |          | another gate is to be measured on that   | levels in the release run of |        |
|       | tied low, which adds clock power. ECO-1 opens  |          | change's level.                          | 1.3.1 (west and south only)  |        |
|       | the west and south gates only, and its drop is |          |                                          |                              |        |
|       | measured.                                      |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+

The changes of DR-45 to DR-53 were not routed, so their timing, the rtl
check, the bench and capture through them were not run. The changes were
made on the 1.0 GHz grade only. The 1.25 GHz grade was checked for its
tails, its chain lengths and the places of the spares that ECO-1 uses.

Review of the compact derivative plan (release 1.4)
===================================================

The plan of the compact derivative (specification, section 14) was reviewed
before its first layout by working its strips, its drop share and its layer
list through concrete figures. DR-56 to DR-58 are those findings, and the
layout runs of runs/r35-compact.rst cover them.

The findings are listed in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| ID    | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                   | Status |
+=======+================================================+==========+==========================================+==============================+========+
| DR-56 | Compact tile: with the weight array centred in | high     | The array stands 57 sites (3.078 um)     | Runs r35 and r36 (first      | passed |
|       | the 239.976 um core, the rows west of the bin  |          | west of centre, which leaves rows of     | placements), the floorplan   |        |
|       | macros would be about 11.1 um wide, under the  |          | 14.148 um there. The plan's 54 sites     | step's row check, the        |        |
|       | 14 um rule, and the floorplan step stops.      |          | left 13.986 um on whole sites, which the | floorplan check in CI and    |        |
|       | Those rows hold inst_bins and the instance     |          | row cutter dropped without an error (run | its bad input                |        |
|       | loop.                                          |          | r35): the floorplan step now stops when  | (dropped_bin_rows.sed)       |        |
|       |                                                |          | the rows are missing, and the floorplan  |                              |        |
|       |                                                |          | check reads them from the DEF.           |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-57 | The drop share of 1.15% assumes the product's  | medium   | The compact block's share is 2% - 0.990% | Sign-off ir (run r38) and    | passed |
|       | tile. The compact tile draws the same current  |          | = 1.01% per rail (specification, section | make check-drop-share-compact|        |
|       | from 45,908 um2, 1.167 times the current per   |          | 14.5), and the integration notes give    | on pwr_slice_compact and     |        |
|       | area, so the chip's grid drops about 0.990%    |          | the chip's grid 0.99% over the tile.     | pwr_slice_compact_leak       |        |
|       | over it. A block at 1.10% would pass a 1.15%   |          |                                          |                              |        |
|       | share and give 2.09% at the cells.             |          |                                          |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-58 | The requirements route signals on M1 to M7,    | low      | No change. The product routes signals on | Floorplan check (routing     | passed |
|       | and the plan of the derivative names M2 to M7. |          | M2 to M7 since the router's M1 wires     | layers) and sign-off routing |        |
|       |                                                |          | broke the kit's rule V0.M1.AUX.3 (run    | of both compact levels       |        |
|       |                                                |          | r9), M7 stays the top layer, and the     |                              |        |
|       |                                                |          | compact keeps the product's layers so    |                              |        |
|       |                                                |          | that its congestion and wire length      |                              |        |
|       |                                                |          | compare directly.                        |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+

Review of the compact clean-up plan (release 1.4.1)
===================================================

The plan to clear the compact's south strip and channel grid, and to measure
the recovery session's timer against sign-off's (specification, sections 8,
11.1 and 14.6), was reviewed before its runs by working the strips, the
grid's pairs, the product's trial record and the timing records of release
1.4 through concrete figures. DR-59 to DR-62 are those findings.

The findings are listed in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| ID    | Failing case                                   | Severity | Fix, or reason for none                  | Covered by                   | Status |
+=======+================================================+==========+==========================================+==============================+========+
| DR-59 | The plan's first rule asked for a core strap   | high     | The rule names the fault itself: every   | Floorplan check (M5 pairs)   | passed |
|       | within half a pitch of every row end. In the   |          | M5 pair of which one strap stands over a | on all three grades, failing |        |
|       | product, channel 2's rows end 2.878 um from    |          | row segment keeps both straps. The grid  | on the release 1.4 DEFs and  |        |
|       | the nearest VDD strap and the rows at the core |          | places its M5 pairs by query at the      | on dropped_channel_vdd_strap |        |
|       | edges 3.8 to 4.4 um, so the check would fail   |          | offset nearest 0.3 um, in whole tracks,  | .sed; sign-off ir and drop   |        |
|       | on all six product levels, and the compact     |          | at which every pair stands 0.248 um or   | share of both compact levels |        |
|       | needed seven new straps.                       |          | more from each halo edge facing rows and | in release 1.4.1             |        |
|       |                                                |          | wholly inside the core. The product      |                              |        |
|       |                                                |          | failed the rule too, at its east core    |                              |        |
|       |                                                |          | edge, so its grid moved (0.156 um) and   |                              |        |
|       |                                                |          | its figures are compared before and      |                              |        |
|       |                                                |          | after.                                   |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-60 | The plan put inst_map back in the west strip,  | high     | Cause found first (run r41): every map   | Runs r41 to r51              | passed |
|       | sized at a third of it. The product's trial of |          | bit loads both the lookup of inst_map    | (runs/r41-south-strip.rst),  |        |
|       | a region holding inst_map and cfg_regs there   |          | and the read mux of cfg_regs, and an     | the floorplan check's guide  |        |
|       | had raised the wire from 198k to 335k um, and  |          | exclusive region pushes the west port    | item and its bad input, the  |        |
|       | inst_map with its gates and select logic takes |          | buffers out. A region for inst_map alone | routed global route of       |        |
|       | about half of the strip's rows at the          |          | (r42) raised the wire to 338k um. The    | release 1.4.1                |        |
|       | placement density.                             |          | guide is a partial blockage at 30 % over |                              |        |
|       |                                                |          | the south strip from the second column   |                              |        |
|       |                                                |          | to the east strip, in global placement   |                              |        |
|       |                                                |          | only.                                    |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-61 | The fallback, density 0.5 for the whole core   | medium   | The guide met the wire target, so the    | Clean make signoff of        | passed |
|       | (r39), ends with no edge over but routes       |          | fallback was not taken. Both compact     | release 1.4.1 with --record  |        |
|       | 247,020 um against the target of 234,950 um,   |          | levels are recorded again in either      |                              |        |
|       | and fails the record item of release 1.4.      |          | case.                                    |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
| DR-62 | The timer gap was given as one figure (14.5    | low      | The 100 worst setup endpoints of each    | Run r40 (make timer-         | passed |
|       | ps), a difference of two worst slacks, while   |          | timer were timed in both on both         | correlation)                 |        |
|       | the session is optimistic on some paths and    |          | recovered databases of release 1.4, and  |                              |        |
|       | pessimistic on others.                         |          | each difference split into extraction,   |                              |        |
|       |                                                |          | libraries and timer. The largest         |                              |        |
|       |                                                |          | optimism, +25.9 ps, is the session's     |                              |        |
|       |                                                |          | extraction on one toggle register's      |                              |        |
|       |                                                |          | output.                                  |                              |        |
+-------+------------------------------------------------+----------+------------------------------------------+------------------------------+--------+
