Run r1: clock trees for clk_core, clk_cfg and the macros
========================================================

The clock tree stage was rebuilt around two hooks. ``clock_tree_pre.tcl``
sets the clock wire values to those of M5 and takes the twelve macro clock
pins off clk_core before the tree is built. ``clock_tree_post.tcl`` reads the
constraints again with the tree in place, builds a tree of its own for the
macros, brings clk_cfg to the insertion delay of clk_core, and then repairs
setup and hold (the flow's own repair after the tree is skipped). Run r1 was
the first to reach GDS with these hooks.

1 Register trees
----------------

With the macros on the register tree, the stock tree spread from 187 ps to
269 ps (82 ps of skew), because it balanced the macros on a branch of their
own. With them taken off, clk_core spans 245 ps to 259 ps (14 ps) at the
slow corner. clk_cfg has 101 registers and a tree of 108 ps, so six buffers
at its root bring its mean arrival to that of clk_core. Each buffer is kept
only if it brings the two means closer.

2 Macro clock
-------------

Hanging each macro from a register tree net through a buffer of its own was
tried first. It put the macros between 67 ps late and 78 ps early, and the
wires to the macros slowed the upper tree nets, so that the mean register
arrival moved by 12 ps while the nets were chosen. The macros were then given
a tree of their own, rooted beside the clk_core port and built by a second
call of the tree builder on their net. The following table gives the lead of
the macro pins over the mean register arrival for the variants tried.

=========================================  ===========  ===========  ============
Macro tree                                 Latency, SS  Lead, SS     Lead, FF
=========================================  ===========  ===========  ============
Default slew aim, balanced with registers  190 ps       29 to 34 ps  10 to 16 ps
Slew aim 60 ps, not balanced               171 ps       51 to 53 ps  23 to 26 ps
Slew aim 40 ps, not balanced (r2 on)       176 ps       56 to 62 ps  23 to 32 ps
=========================================  ===========  ===========  ============

The slew aim of 40 ps was kept, since it leads further at the fast corner,
where hold at the macro inputs binds (``r2-macro-hold.rst``). Buffers ahead
of the macro root then bring the mean lead to 50 ps where a whole buffer
step (about 22 ps at SS) brings it nearer. The lead at FF is about half that
at SS, because the macro tree is long and its wires scale less with the
corner than the register tree's cells do.

3 Results
---------

The following table gives the clock figures of the last run (r5), from the
flow's estimates after the tree.

==================================  =============  ==============
Figure                              SS             FF
==================================  =============  ==============
clk_core mean register arrival      246.9 ps       152.9 ps
clk_cfg mean register arrival       252.1 ps       150.0 ps
Macro lead over clk_core mean       41.5 to 46.5   16.3 to 25.5
Register tree skew (tree builder)   19.1 ps        --
Macro tree skew (tree builder)      4.8 ps         --
==================================  =============  ==============

Sign-off's clocks check, which holds the registers at ports to 30 ps of the
mean and the clock slew at TT to 60 ps, passed on r1, r2, r4 and r5. The lead
of r5 came out 6 ps under the 50 ps aimed at, because no whole delay buffer
could bring it nearer.
