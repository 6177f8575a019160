Top: clock tree to GDS
======================

The top's stages after placement are the clock tree (``4_cts``), global
route with repair (``5_1_global_route``), detailed route (``5_route``) and
the final stage with the GDS (``6_final``). Three runs on the way decided
something.

Buffers against crosstalk
-------------------------

The first global route added 6,799 buffers and resized 4,638 cells in its
electrical repair, and cells rose from 24,999 to 32,481:

::

  [INFO RSZ-9972] Found 6385 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 6799 buffers in 6299 nets.

The layout tool buffers every net into or over a hardened block or SRAM
against crosstalk from the block's own wires, which no limit of sign-off
asks for. The same repair on the same clock-tree database, once with these
cures and once without, gave:

============================== =============== ===============
Repair on global routes        cures on        cures off
============================== =============== ===============
nets into or over blocks       6,560           not counted
buffers inserted               10,052          1
============================== =============== ===============

The cures are off from placement on. The setting lives in the tool's make
include and is kept in the database.

Fill
----

Decap alone left gaps that no decap fits, because every decap is an even
number of sites wide::

  [ERROR DPL-0002] Could not fill gap of 155 sites (8.37x0.27 um) at (34.51, 2.16) um

Decap and plain fillers of every threshold flavour now go in together
before the detailed router, so that no cell added after routing can break
spacing to its wires.

Staging SRAM pins
-----------------

With the slice's present 79.5 um outline the die is 8.5 um narrower, the
staging SRAMs moved west with the east edge, and the detailed route ended
with 952 violations, all at their east pin column (x 423.5 um)::

  Violations left: 500 Metal Spacing on M4, 202 Lef58SpacingEndOfLine on M4, 102 Corner Spacing on M4, 97 Lef58EolKeepOut on M4, ...
  28 at ( 423.52 138.34 ) - ( 423.62 139.66 ): pins or wires hemmed in by obstructions or supply wires

Their 24 nm pins sit between the ends of the SRAM's own M4 supply pins. In
the run that routed cleanly the origin lay 0.324 um past a whole period of
the 2.16 um M5 strap pattern from the core edge; in the failing one 0.540
um past it. The floorplan now keeps the 0.324 um place.

============================ ============== ==============
Detailed route               before         after
============================ ============== ==============
staging SRAM x, um           415.260        415.044
router violations            952            0
============================ ============== ==============

Results
-------

Routed with the slice's own views at its 88.02 x 71.01 um outline, six
threads, after the fixes of the sign-off runs:

================================= ===============================
Figure                            Value
================================= ===============================
die                               445.1 x 182.0 um
cells (no fill, decap or taps)    23,038, of which 10,327 buffers
                                  and inverters
cell and tap area                 3,572 um2
global route                      17 gcell edges over the adjusted
                                  capacity, none short of tracks
router violations                 0
setup, slow / fast corner         +89.2 / +226.7 ps
hold, slow / fast corner          +42.4 / +13.5 ps
================================= ===============================

Hold stood at +46.1 ps (slow) and +15.0 ps (fast) on global routes, and
came to +42.4 and +13.5 ps once the detailed routes were extracted. The
stages from floorplan to GDS take about three minutes on six threads.

Not checked
-----------

The GDS was written with the slice's GDS as a child cell and the SRAMs as
empty cells, but its drc and lvs were not run.
