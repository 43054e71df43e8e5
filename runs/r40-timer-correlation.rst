Run r40: timer correlation of the leakage recovery
==================================================

The leakage recovery (``make leak``, ``flow/leakage_recovery.tcl``) swaps
cells until its own session reads 25 ps of setup slack at SS. On the
recovered databases of release 1.4 (commit 4d93fed) it ended at +25.9 ps on
both, and sign-off then read pwr_slice_leak at +11.4 ps and
pwr_slice_compact_leak at +34.0 ps. Run r40 times the 100 worst setup
endpoints at SS of each timer in both timers, on both databases, and splits
every difference into its causes. No database was changed and sign-off was
not run again, because the release build and the sign-off outputs of its
clean ``make signoff`` were read as they stand.

1 Method
--------

``scripts/timer_correlation.tcl`` writes the setup slack of every endpoint
at SS and the full paths of a list of endpoints, in one of two set-ups:
``session`` reads the database exactly as the recovery does (the router, the
flow's libraries of both corners, the extraction of the routed layout that
the recovery started from, the functional constraints and propagated
clocks), and ``signoff`` reads it as sign-off's timing of mode func at SS
does (the libraries that the sign-off run lists, SS alone, the sign-off
extraction read before and again after the constraints, OCV). Four steps
lead from the session to sign-off, each changing one thing:

==========  ==========  =======================  ===========================
Step        Timer       Parasitics               Libraries and set-up
==========  ==========  =======================  ===========================
session     router      the flow's extraction    the recovery's
parasitics  router      sign-off's extraction    the recovery's
setup       router      sign-off's extraction    sign-off's
signoff     OpenSTA     sign-off's extraction    sign-off's
==========  ==========  =======================  ===========================

The slack of the last step is sign-off's own, read from the facts file of
its run (``timing/func/SS/sta.tsv``). The ``signoff`` set-up reproduced that
slack on all 14,909 and 14,931 endpoints to 0.000 ps, so its path reports
stand for sign-off's paths. The session set-up reproduced the recovery's
last line, ``End: setup 25.9 ps``, on both databases. The differences
between the steps are named extraction, libraries and timer below.

``scripts/timer_correlation.py`` picks the endpoints and compares them. A
first pass of the four steps writes every endpoint. The list then holds the
100 worst endpoints of the session and the 100 worst of sign-off (120 on
the product, 124 on the compact), and in each class the endpoints with the
largest differences and the largest step. A second pass reports the paths
of the list (188 and 193 endpoints), and the comparison writes the slack of
every step, the parts of each path (clock latencies, pessimism removal,
uncertainty, setup time, cell and wire delays) and a stage-by-stage table
of slew, delay and load. The figures below come from ``make
timer-correlation`` and ``make timer-correlation GRADE=compact``, run on one
thread in a copy of the build that links the release's databases and
sign-off outputs, where not said otherwise. Each level took about 6 minutes.

The classes follow the endpoint and the start point of sign-off's path:
the answer register of cfg_regs, scan inputs (SI pins), paths from input
ports, paths to output ports, macro input pins, paths from macro outputs,
the toggle registers of lane_sum as endpoints (stage E0 to E1) and as start
points (stage E1 to E2), paths from lane_sum or into tree_merge (channel
registers), and all other register paths.

2 Result
--------

On the product the session is between 25.7 ps pessimistic and 25.9 ps
optimistic against sign-off on the 120 endpoints of the two lists. All 26
optimistic endpoints start at one toggle register,
``gen_lane_sum[5].u_lane_sum.toggles_e1[7]``. On the compact the session is
pessimistic on every endpoint of both lists, by 4.7 to 31.6 ps. Each step
moves the slack of the listed endpoints as the following table gives, in
ps, positive where the step makes the session optimistic.

====================  ======================  ======================
Step                  pwr_slice_leak          pwr_slice_compact_leak
====================  ======================  ======================
Extraction            -23.3 to +26.1          -15.4 to -4.2
Libraries and set-up  -0.3 to 0.0             0.0 to 0.0
Timer                 -11.7 to +0.3           -16.3 to +0.1
Total                 -25.7 to +25.9          -31.6 to -4.7
Worst after the step  25.9, 5.7, 5.7, 11.4    25.9, 33.6, 33.6, 34.0
====================  ======================  ======================

Over all endpoints the total spans -40.2 to +31.8 ps on the product and
-33.4 to +8.5 ps on the compact, and the step of the libraries and set-up
stays within -0.5 to +0.7 ps.

The following table gives the largest optimism and pessimism of each class
on pwr_slice_leak, in ps, in the two worst lists and over all endpoints of
the class. The parts in brackets are the steps, E for extraction and T for
the timer. A negative figure under optimism means that the session is
pessimistic on every endpoint of that class.

=================  =====  =============  ==================  ======  =============  ==================
Class              Lists  Optimism       Pessimism           All     Optimism       Pessimism
=================  =====  =============  ==================  ======  =============  ==================
answer register    0                                         64      -0.4           -32.0 (T -16.6,
                                                                                    E -15.5)
scan inputs        0                                         6,076   +31.8 (E)      -12.4 (E)
port inputs        2      -1.8           -3.6 (E)            302     +5.9 (E +4.2,  -12.6 (T -9.2,
                                                                     T +1.7)        E -3.0)
port outputs       0                                         155     +1.6 (E +3.6,  -40.2 (T -32.3,
                                                                     T -1.9)        E -8.1)
macro inputs       13     -9.7           -14.3 (E -9.8,      2,286   +6.4 (E)       -17.3 (E)
                                         T -4.5)
macro outputs      0                                         50      +3.2 (E)       -19.4 (E -13.1,
                                                                                    T -6.4)
toggle inputs      0                                         128     +12.3 (E)      -33.2 (E)
toggle registers   94     +25.9 (E)      -19.3 (T -10.1,     285     +25.9 (E)      -19.3 (T -10.1,
                                         E -9.2)                                    E -9.2)
channel registers  5      -13.6          -25.7 (E -14.0,     65      -0.8           -25.7 (E -14.0,
                                         T -11.7)                                   T -11.7)
other registers    6      -7.5           -13.7 (E -12.6,     5,498   +4.9 (E)       -29.2 (E -17.9,
                                         T -1.1)                                    T -11.3)
=================  =====  =============  ==================  ======  =============  ==================

The same figures for pwr_slice_compact_leak are given in the following
table.

=================  =====  =============  ==================  ======  =============  ==================
Class              Lists  Optimism       Pessimism           All     Optimism       Pessimism
=================  =====  =============  ==================  ======  =============  ==================
answer register    0                                         64      -0.4           -26.9 (E -15.4,
                                                                                    T -11.5)
scan inputs        0                                         6,087   +8.5 (E)       -25.7 (E)
port inputs        0                                         342     +6.2 (E +3.3,  -14.9 (E -13.4,
                                                                     T +2.1)        T -1.4)
port outputs       0                                         155     -4.8           -33.4 (T -31.6,
                                                                                    E -1.6)
macro inputs       28     -10.0          -23.9 (T -12.1,     2,286   +3.1 (E)       -30.8 (T -16.5,
                                         E -11.9)                                   E -14.3)
macro outputs      0                                         51      +1.6 (E)       -5.1 (T -5.4,
                                                                                    E +0.4)
toggle inputs      0                                         128     +5.7 (E)       -19.0 (E)
toggle registers   53     -4.7           -15.2 (E -11.2,     285     -3.9           -16.7 (E -12.9,
                                         T -4.0)                                    T -3.8)
channel registers  9      -5.1           -16.9 (E -10.3,     65      -0.7           -27.1 (E -16.1,
                                         T -6.6)                                    T -11.0)
other registers    34     -4.9           -31.6 (T -16.2,     5,468   +3.1 (E)       -31.6 (T -16.2,
                                         E -15.4)                                   E -15.4)
=================  =====  =============  ==================  ======  =============  ==================

3 Causes
--------

Extraction. The session reads the extraction that the router's final report
made of the routed layout before recovery. Sign-off extracts the recovered
layout afresh with the platform's rules and via resistances of its own. The
wires are the same, and the router's extraction of the recovered layout
equals that of the start layout on every net compared. The two extractions
differ by net. A comparison of the two SPEF files by a scratch script,
outside the generator, found sign-off's total capacitance at 0.70 to 1.03
times the session's (1st to 99th percentile, median 0.89) and its
resistance at 1.003 to 1.029 times on the product's 11,259 nets matched by
name, and 0.69 to 1.04 and 1.003 to 1.029 times on the compact's 11,418.
Most paths are therefore slower in the session. The product's optimistic paths all start at the toggle register
whose output net also carries the scan connection to
``gen_lane_sum[4].u_lane_sum.toggles_e1[2]``, 61 um on M4 along the lower
edge of weight macros 2 and 4, 0.18 um from their M4 obstruction. The
session puts 11.8 fF on that output and sign-off 15.1 fF, so the output
edge takes 242 ps instead of 189 ps and the register 18.1 ps longer:

::

  session                 2   11.7853  188.9732  163.7123  422.2952 ^ gen_lane_sum[5].u_lane_sum.toggles_e1[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  sign-off                2   15.0902  241.7533  181.8327  443.4258 ^ gen_lane_sum[5].u_lane_sum.toggles_e1[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

On ``gen_lane_sum[5].u_lane_sum.sum_e2_bits[13]`` this stage gives 18.1 ps
of the 25.9 ps, the later launch through the extracted clock tree 3.0 ps,
and the slower edge in the next stages the rest. The same net gives the
scan input of that neighbour +31.8 ps.

Timer. With the same libraries, extraction and constraints, the router's
timer reads some paths slower than sign-off's and none more than 2.1 ps
faster. The largest parts are:

- Gates that take one signal on several inputs: the router times these
  inputs as switching together, sign-off one by one. A diagnostic run of
  the router with one-by-one timing, made outside the generator, matched
  sign-off within -1.8 to +0.8 ps (compact -2.1 to +0.5 ps) on every
  endpoint at a register or macro pin, and moved the session's worst from
  25.9 to 26.7 ps (compact 26.3 ps). On the answer register this part is
  16.6 ps.
- Output delays counted from a reference pin: the router takes the early
  clock arrival at that pin with pessimism removal, sign-off the late one
  without. In the one-by-one run this part is 1.7 to 32.3 ps on every
  output port (compact 2.6 to 31.6 ps), always pessimistic. The steps of
  ``ft_total[16]`` show it in the capture clock:

  ::

                                 session  parasitics       setup     signoff
    capture clock latency          219.2       220.2       220.0       260.8
    pessimism removal                8.7         8.6         8.6         0.0
    slack                          215.7       223.8       223.7       256.0

- Setup of the eight scan lockup latches, 4.4 to 6.6 ps pessimistic
  (compact 5.7 to 5.9 ps).

The reference pins of the port budgets also differ. On the product the
session counts clk_core ports from
``u_weight_store.gen_macro[3].gen_word[0].staging_word[31]``, one of the
two reference flops that the recovery keeps in their flavour, and sign-off
from ``u_weight_store.gen_macro[4].gen_word[2].staging_word[22]``. On the
port input paths reported, the session's reference clock arrives 1.1 to
1.2 ps earlier than sign-off's (compact 0.2 to 4.0 ps), which makes those
paths slightly optimistic in the session.

Libraries, corners, order and constraints. The session reads the flow's
libraries of both corners, and sign-off reads SS alone. Sign-off's own
copies of the three SEQ libraries drop the state condition of the clock
gates' falling clock arc, and sign-off reads the extraction again after the
constraints. Together these moved no endpoint by more than 0.7 ps. Both
timers take the derates (5% on cells and nets, 10% on the macros),
uncertainty (30 ps) and pessimism removal from the same constraints. On
register paths the clock credit (capture less launch latency, with
pessimism removal) differs by at most 4.2 ps on the product and 2.2 ps on
the compact, all from the extraction of the clock nets.

4 Checks on bad inputs
----------------------

The comparison stopped with status 1 on each of three bad inputs: sign-off
facts of the other level ("22 endpoints known to one timer only"), a path
report with one number broken ("unparsed row"), and a sign-off set-up whose
slack was moved by 1 ps on one endpoint ("the sign-off set-up does not
reproduce sign-off's facts (1.000 ps)"). The timer script stopped with
status 1 on a list that names an endpoint of no timer ("Endpoint
no_such_register/D is not known to this timer").

5 Not checked
-------------

- Hold, the FF and TT corners and mode shift were not compared.
- Each timer reports its own worst path to an endpoint. Where the two
  differ in start point or edges, as on ``u_tree_merge.sum_e3[2]`` (a
  falling data edge in the session, a rising one at sign-off), the stages
  are not compared and only the slack difference is given.
- The extra load on the toggle register's net was not traced to the macro
  obstruction or any other feature of the extraction. The extractions were
  compared by each net's total capacitance and resistance only, not by
  layer, and nets whose names differ in escaping between the two files
  were left out.
- The one-by-one run was made in a scratch copy, outside
  ``make timer-correlation``, and its figures are not reproduced by the
  target.
- Why the router and sign-off choose different reference pins was not
  traced.
