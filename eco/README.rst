Metal-only changes
==================

A change to a frozen release is made as an ECO on its routed database, and
the RTL, model and testbench of the release stay as they are in rtl/, model/
and tb/, so that make can still rebuild the base. What the change does to the
function is kept here as patches against those folders.

ECO-1 is revision 2 of the slice (release 1.3). It adds the long-frame flag,
STATUS[7] LONG_FRAME with its clear CONTROL[1] LONG_FRAME_CLEAR, and raises
the version in ID to 0x02. It is built from spare cells on the recovered
database of each speed grade, which gives the levels pwr_slice_eco1 and
pwr_slice_fast_eco1. The pwr_slice Specification, section 12, describes the
change, and the pwr_slice Interface Specification, section 6.14, gives its
rules at the ports.

The patches are listed in the following table.

=================  ==============================================================
Patch              Content
=================  ==============================================================
eco1_rtl.patch     tog_ingress (word count and flag), cfg_regs (clear pulse, ID,
                   eight-bit STATUS) and pwr_slice (wiring)
eco1_bench.patch   Reference model and testbench of revision 2, with the
                   LONG_FRAME cases
=================  ==============================================================

Each patch is a unified diff with paths from the project root. make copies
rtl/, model/ and tb/ into the build folder of the ECO level and applies the
patches there with ``patch -p1``, never in the checkout. The synthesis,
equivalence and bench runs of the ECO levels read that copy. A patch that no
longer applies to the release files stops the build, so a change to rtl/ after
the freeze cannot pass unseen.

To look at revision 2 by hand, apply the patch to a scratch copy::

    mkdir -p build/rev2 && cp -r rtl build/rev2/
    cd build/rev2 && patch -p1 < ../../eco/eco1_rtl.patch
