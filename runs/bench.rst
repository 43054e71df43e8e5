Bench, coverage and mutants
===========================

The bench runs, coverage and mutants were judged by ``signoff run
signoff/pwr_slice.toml --only design,bench``, ``--only coverage`` and ``--only
mutants`` on the RTL of commit 0c32a23, which the frozen RTL of commit 90ed930
equals.

1 Results
---------

The results are given in the following table.

=========================  ===================================================
Check                      Result
=========================  ===================================================
Bench                      10 runs pass, about 5.5 s of simulation together
Nets per cycle             128 (workload run)
Frame latency              6 cycles, worst frame of the workload run
Coverage                   100% of 327 lines, 100% of 149 branches
Mutants, all modules       30 of 30 caught
Mutants, control logic     19 of 20 caught
=========================  ===================================================

2 Window length rule
--------------------

The windows run first timed out after WINDOW_LEN was changed to be taken with
the first word of each window (commit bdb724c). Its section for a length of 0
wrote 0, ended the window and wrote 1 before any word, so under the new rule
every window was one frame long and 65,538 drains were due. The section now
takes the first word while the length is 0, and counts windows itself after
65,534 and 65,535 frames. A copy of the ingress with the old rule fails the
run.

3 Survivors
-----------

Extra draws (``--seed`` 2 to 6) found four weak spots, each now caught by a
new case: the shortest core reset with words in the pipeline, AXI address and
data lines driven while VALID is low, RDATA of 0 with every SLVERR, and sums
up to bit 33 through both the bank read and the forwarded path.

The mutants below survive, and no test can catch them. The prover left each
undecided, so each stays counted as a survivor.

- The ingress register loads in every cycle (default draw 106, seed 6 105 and
  106). Its contents are used only in the cycle after a word is taken, and
  the valid bits drop the rest.
- A weight macro's chip enable stuck at 1 (seed 4 14, seed 6 103). It adds
  reads in cycles without a word, which no valid word uses.
- One bit of the cfg-side write data register inverted at its output (seed 3
  8). The core takes the request at one phase after the handshake, where the
  inverted and true values agree.
- The clock gate of map entry 201 with an inverted clock (seed 5 18). The
  entry is written half a cycle early, inside the window where a word may see
  the old or the new entry.
- The initialization term of the core register error stuck (seed 5 109). The
  register port holds READY low through reset and initialization, so no access
  reaches the core registers then.
- Extra reads of bank 1 while bank 0 drains (seed 6 93). Nothing uses that read
  data.

Bit 31 of the frame total is never set, because 256 full-weight words sum to
0x7FFF8000. Only a frame longer than the 256 words of the specification could
set it, so no test does.

4 RTL of release 1.2
--------------------

The ingress, the frame-total queue and the drain engine now compute their
next state ahead of the port inputs (commits 1316eb3 and 65ce24c). The bench,
coverage and mutants were judged again by ``signoff run
signoff/pwr_slice_fast.toml --only lock,design,bench,coverage,mutants`` and
the same on ``signoff/pwr_slice.toml``, on the RTL of commit 65ce24c. The
results are given in the following table.

=========================  ===================================================
Check                      Result
=========================  ===================================================
Bench                      10 runs pass at 1.0 ns and at 0.8 ns
Coverage                   100% of 374 lines, 100% of 189 branches
Mutants, all modules       30 of 30 caught, in both configurations
Mutants, control logic     19 of 20 caught; the survivor is the ingress
                           register loading in every cycle, now draw 107
=========================  ===================================================

Extra draws (``--seed`` 2 to 6) on the fast configuration all pass their bars.
Two survivors of seed 5 lie in the new logic, and the locked bench cannot see
either of them. Each is caught by a directed port case of tests/cases, and
each is a bad input of ``make check-port-edges-bad``:

- The idle-cycle ready term of the ingress reads a count of two credits as
  none (seed 5 draw 5), so tog_ready falls for one cycle with 14 totals
  outstanding. The west and east edge cases fail on it
  (``ready_low_at_two_credits.sed``).
- The drain output register loads on a stall without a pending read (seed 5
  draw 18), so dr_data and dr_last leave entry 127 while dr_valid is low after
  a drain. The bench stops looking at the stream once dr_valid is low. The
  east edge case fails on it (``stale_drain_output.sed``).

Seed 5 draw 0, bit 2 of the clear address taken from the entry count on a
stall, was counted as proved equivalent and replaced in the draw. The proof
leaves the bin macros out. No case shows the mutant either: a read on a
stall with dr_valid low comes only at the start of a drain, where bit 2 of
the entry count is 0, but that the state is unreachable was reasoned, not
proved.
