Runs r41 to r51: the compact's south strip
==========================================

The compact's south strip is 13.3 µm high. In release 1.4 (r36 to r38) the
global placement spread inst_map and cfg_regs along its whole width, and the
routed layout's global route ended with three gcell edges one track over
their adjusted capacity at y = 7.4 to 10.3 µm, below the middle columns.
These runs find why the product's west-strip region failed, try placement
guides for the compact at global placement, and take two of them through
the whole layout. Every run was made in a scratch clone with its own build
folder, at three threads for a placement and four for a layout, from the
synthesized netlists of release 1.4. Wire lengths by connection come from
``scripts/net_classes.tcl`` on the global placement's database, which sums
the half-perimeter length of each signal net under its driving unit and the
units that it loads.

1 Cause of the product's region trial (r41)
-------------------------------------------

The specification records a region that held inst_map and cfg_regs in the
product's west strip, which raised the wire length from 198k to 335k µm. Its
script was not kept, so r41 placed the product again with one exclusive
region over the whole west strip (2.16 to 33.424 µm, the core's height)
holding both units, 4,890 cells. The following lines compare the classes of
nets that grew most with the product's release placement (nets, length in µm
before and after).

::

   driver > loads                   nets  before  after
   inst_map > cfg_regs+inst_map     1796    9382  20729
   port > other                      215    3932  13957
   other > inst_map                  121    4698  11651
   inst_map > inst_map              1665    6619  12555
   cfg_regs > cfg_regs              1218    5858  11068
   total half-perimeter length            203799 255986

Two causes stand out. First, every one of the 1,792 map bits loads both the
lookup mux of inst_map and the read mux of cfg_regs, and both units spread
over the 200 µm of the strip's height, so these nets and the units' own
nets doubled. Second, an exclusive region keeps every other cell out, so the
input buffers of the west pins and tog_ingress left the strip, and the port
nets grew from 3.9k to 14.0k µm. The worst setup path went from +117.5 to
-15.2 ps. The recorded 335k µm was not reproduced; this trial gave 256k µm.

2 Placement trials of the compact (r42 to r49)
----------------------------------------------

Each trial was judged by ``make place-report-compact``, to which a line for
the read path into the answer register was added, against r36 (HPWL
211,843 µm, one estimated gcell edge over, read path +54.8 ps, instance loop
+114.4 ps). The placement of r36 was first reproduced exactly at four
threads. The trials ran in the order of the table below, and each was chosen
from the result of the one before.

==== ================================================ ========== ============ ========== ======= =========
Run  Guide                                            HPWL µm    Edges over   Top 1 %    Read ps Loop ps
==== ================================================ ========== ============ ========== ======= =========
r36  none (release 1.4)                               211,843    1            0.892      +54.8   +114.4
r42  exclusive region, inst_map alone, west strip     337,747    4            1.712      --      +136.7
r43  partial blockage 30 %, x 90 to core edge         211,036    0            0.807      +128.5  +108.9
r44  inclusive region, both units, south-west L       230,878    0            2.632      +52.2   +101.7
r45  partial blockage 30 %, x 120 to core edge        207,441    0            0.833      +154.7  +106.1
r46  partial blockage 40 %, x 60 to core edge         215,537    0            0.811      +127.3  +103.4
r47  partial blockage 30 %, x 120 to east strip       210,409    0            0.844      +110.5  +94.3
r48  partial blockage 30 %, x 90 to east strip        210,470    0            0.810      +132.4  +108.2
r49  partial blockage 50 %, whole strip to east strip 239,056    0            0.799      +21.4   +105.7
==== ================================================ ========== ============ ========== ======= =========

Edges over is the scratch global route of the placement report (r42 and r36
print the count; the others print no such line and write no congestion
report). Top 1 % is the placer's own routing estimate at its last
iteration. The read line was not yet in the report when r42 ran.

A region for inst_map alone (r42) is what the plan asked first, and it is
the worst. The map bit nets grew from 10.5k to 100.7k µm, since cfg_regs and
its read mux stayed in the south strip and the channel, 50 µm from the map
on average. An inclusive region (r44) was placed as a fence by the global
placer: tog_ingress left the south-west corner for the first channel, and
the estimate rose to 2.6 times the target in the top 1 %. The layout tool
honours a partial placement blockage (odb ``setMaxDensity``) in global
placement, which r43 showed by moving 1,455 inst_map cells out of the strip.
Its detailed placement takes the same blockage as a full one, so the first
layouts of r45 and r48 stopped in legalization (DPL-0033) over the taps and
the spare islands beneath it. The blockage is therefore removed right after
the global placement, before the spare islands are fixed.

The instance loop lies wholly in the east strip, outside every guide. Its
placed slack changed between +94.3 and +136.7 ps with the cells' flavours
that the placer's timing-driven repair chose (r36 has two more SLVT cells on
the path than r47), not with the south strip.

3 Layouts (r50 to r52)
----------------------

The guide went into the flow as ``flow/south_strip.tcl``, the compact's hook
before global placement: a partial blockage at 30 % from the halo of a
weight column to the east strip, up to the top of the south strip. r50
starts it at the halo of column 2 (83.768 µm), which takes in the three
edges of release 1.4, and r51 at that of column 3 (117.018 µm). Both were
taken by ``make levels-compact`` to GDS and through recovery at four
threads. r52 is r50 with the new core grid of release 1.4.1, whose M5 pairs
stand clear of the halos (specification, section 8), and the recovery's
read path round. The following table compares them with r38, in µm and ps.
Wire is the router's after the routed hold repair, and setup the flow's own
worst at the end of the routed level.

====================================  ==============  ==============  ==============  ==============
Figure                                r38             r50             r51             r52
====================================  ==============  ==============  ==============  ==============
Guide from                            none            column 2        column 3        column 2
HPWL at global placement              211,843         211,595         209,068         211,595
Read path, placed                     +54.8           +121.5          +137.2          +121.4
Instance loop, placed                 +114.4          +106.5          +111.5          +106.9
Global route, edges over              3               0               0               0
Tightest global route area            95 %            94 %            94 %            94 %
Routed wire                           234,949         234,232         235,552         234,814
Setup at SS, routed (flow)            +140.4          +102.7          +122.4          +125.2
Hold buffers, routed level            942             1,093           957             1,133
Read path after recovery              +108.2          +106.5          +105.7          +113.5
====================================  ==============  ==============  ==============  ==============

r51 routed 0.2 % more wire than release 1.4 and was not taken. r50 and r52
meet the wire target of 234,950 µm, by 0.3 % and 0.06 %. The worst routed
path of r50 is the instance loop, from e4_inst to the write data of bin
bank 0: its launch clock arrives 33.5 ps later than in r38 (288.5 against
255.0 ps) and its data path is 26.6 ps longer. r50 and r52 have 151 and
191 more hold buffers than r38; where they stand was not read. Sign-off of r50 at four threads a level passed every item of
pwr_slice_compact but record, whose setup (+115.4 ps) lay outside the
tolerance of release 1.4's row (+150.8 ± 20 ps), and gave SIGNOFF PASS on
pwr_slice_compact_leak (setup +33.0 ps, hold +10.1 ps, drop 0.796 % on the
worse rail).

In r52 the recovery stopped with FLW-0975. Its step at 35 ps took the read
path from 105.5 to 104.7 ps, and returning that step's cells on the path,
and then their loads, left it at 104.7 ps. The mechanism was not traced.
The recovery now ends with a round that returns every cell on a read path
under the margin, and its loads, to its first flavour (91 cells, 113.5 ps).

4 Not checked
-------------

- The product's region trial (r41) was placed only, and the recorded 335k
  µm of the original trial was not reproduced.
- The trials r42 to r49 used a scratch script of the same blockage and
  region commands, not ``flow/south_strip.tcl``, and were not routed.
- r51 and r52 were not signed off; the release build signs off r52's
  configuration.
