Run full 13: the west region's wiring and clock tree
=====================================================

Run ``full`` 12 lost most of its setup slack to nets that the global route
took around the west region (runs/full-12.rst, Wire fit and detours). This
record first traces that to its cause, with variants judged at global route
on run ``full`` 12's own databases, and then gives run ``full`` 13, which
takes the two changes that the variants support from a clean checkout to
sign-off.

Cause: the west region's density after the tree
------------------------------------------------

The west region (x = 14.9 to 1,265.7 um, y = 174.5 to 2,562.8 um) holds the
SPI-4.2 front end, the packer and the write queue beside the buffer
macros. Cell area in it, and in 200 um tiles of it, in run ``full`` 12's
stage databases (``make density``, ``scripts/region_density.py``, an
analysis):

.. list-table::
   :header-rows: 1

   * - Database
     - Cell area in the region
     - Density
     - Upper half, 200 um tiles
   * - Global placement
     - 1.519 mm2
     - 50.8%
     -
   * - Placed, repaired, legalized (``3_place.odb``)
     - 1.587 mm2
     - 53.1%
     - 58 to 66%
   * - After the tree stage (``4_cts.odb``)
     - 2.013 mm2
     - 67.4%
     - 69 to 96%

The tree stage added 0.426 mm2 to the region, 0.365 mm2 of it buffers. The
tree tool, given no buffer list, used ``sg13g2_buf_16`` (about 45 um2) for
every buffer below the trunk's taps: about 6,300 of them in the region, for
the write queue's gated registers at a fanout of 8. The global route then
had 20 tracks a direction in each 7.2 um gcell of the region at the
floorplan's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15): the first route needed 23 extra iterations to clear overflow, all of
it in the region, and cleared it by detours.

Variants at global route
------------------------

Each variant ran the global route stage with its repair skipped
(``SKIP_INCREMENTAL_REPAIR=1``) on 4 threads, from run ``full`` 12's
databases, with a hook that printed the slack on the stage's global-route
estimates. Detours are ``make detours`` with ``DETOUR_GUIDES`` set to the
stage's guides: nets whose guides are over twice their pins' half-perimeter
and 500, 1,000 or 2,000 um longer.

.. list-table::
   :header-rows: 1

   * - Variant
     - g0
     - g1
     - g2
   * - Start
     - run ``full`` 12's ``4_cts.odb``
     - run ``full`` 12's ``4_cts.odb``
     - run ``full`` 12's ``3_place.odb``, tree stage run again
   * - Tree buffers
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - Layer adjustments, Metal2 to Metal5
     - 0.65, 0.5, 0.15, 0.15
     - 0.55, 0.35, 0.05, 0.05
     - 0.55, 0.35, 0.05, 0.05
   * - Overflow iterations, route time
     - 23, 7 min 9 s
     - 7, 1 min 35 s
     - 7, 1 min 39 s
   * - Final overflow
     - 0
     - 0
     - 0
   * - Global-route wire length
     - 15.15 m
     - 14.05 m
     - 13.47 m
   * - Detoured nets (500 / 1,000 / 2,000 um)
     - 818 / 350 / 41
     - 94 / 1 / 0
     - 98 / 1 / 0
   * - Setup before repair, slow corner (TNS)
     - -4.438 ns (-749.5 ns)
     - -1.844 ns (-109.3 ns)
     - -2.477 ns (-111.6 ns)

Run ``full`` 12's stage, for comparison, read 972 detoured nets over 500 um
on its guides after its repair and incremental route (901 on its routed
wires). The detours were in the first route already; the repair then
buffered around them and the incremental route added more.

In g1 and g2 the worst paths are the packer's: ``defer_start[19]`` into
``sweep_start_stage2[12]`` reads -1.739 ns in g1 and -2.378 ns in g2, the
next ones -1.3 to -1.6 ns in both; clk_core TNS -74.6 and -79.1 ns
(``make slack`` on each stage's written estimate).

The tree stage of g2, against run ``full`` 12's on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run ``full`` 12
     - g2
   * - Cell area of the block
     - 3.040 mm2
     - 2.831 mm2
   * - West region
     - 2.013 mm2, 67.4%; tiles up to 96%
     - 1.853 mm2, 62.0%; tiles up to 84%
   * - Hold buffers, two rounds
     - 2,345 and 372
     - 3,518 and 320
   * - Setup after the stage, placement estimates (TNS)
     - -0.467 ns (-26.3 ns)
     - -0.445 ns (-14.8 ns)
   * - clk_core insertion and skew, slow corner, placement estimates
     - 4.107 and 2.675 ns
     - 4.124 and 2.666 ns
   * - Crossing arrivals apart, slow corner
     - up to 1.871 ns
     - up to 1.940 ns

The smaller tree buffers leave the clock figures where they were and take
0.21 mm2 off the block, 0.16 mm2 of it in the west region; they cost about
1,100 more hold buffers. Both changes went into the flow: the stage's layer
adjustments (``GRT_LAYER_ADJUSTMENTS``, ``flow/grt_layers.tcl``) and the tree
buffers (``CTS_TREE_BUFFERS``, ``flow/clock_trunk.tcl``). Run ``full`` 13
also buffers each scan input at its port (``flow/scan_stitch.tcl``).
