First full-size placement
=========================

Synthesis of the full RTL gave 108,535 cells, of which 15,837 are buffers
that the flow removes, and 18,158 flops. That is three times the planned cell
count. ``spi_pack`` (47,887 cells) and ``buf_write`` (25,435) hold two thirds of
it. The outline script therefore sized the core at 3,587 x 2,393 um instead of
about 2,970 x 1,980 um:

.. code-block:: text

   outline: 108535 cells, 18158 flops, 1566887 um2 of cells without buffers, 2263988 um2 of macros
   outline: scan adds 263567 um2, expected cell area after repair 2196544 um2
   outline: core 3587.04 x 2392.74 um, 52.0% expected utilization

Global placement did not converge
---------------------------------

The buffer block was centred across the die and placed 45 um below the north
edge of the core, and the south strip took all the height under it. The
placer's own figures show that the west region could not hold its units:

.. code-block:: text

   [INFO GPL-0014] Region name: west.
   [INFO GPL-0015] Region area:                1952939.867 um^2
   [INFO GPL-0018] Movable instances area:     1457885.916 um^2
   [INFO GPL-0019] Utilization:                    80.794 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

The south strip was at 13% and the east region at 29%. Overflow in the west
region stayed between 0.33 and 0.42 from iteration 580 to 1,170 while the
wire length grew 25 times, so the run was stopped. Scan stitching, repair and
detailed placement were not reached, and no slack was measured.

Fix
---

The regions are now sized from their own cells (``flow/units.tcl``). The south
strip is as tall as its cells need at a density of 0.5, the west and east
regions reach down to it, and the buffer block is centred vertically and moved
east until the west region can hold its units at the same density. The second
floorplan placed the block at (1265.8, 317.5) with a south strip of 152 um
and a west region 1,251 um wide. It was not placed.

.. list-table::
   :header-rows: 1

   * - Region
     - Run 1 area (mm2)
     - Run 1 utilization
     - Run 2 area (mm2)
   * - West
     - 1.95
     - 81%
     - 2.75
   * - South strip
     - 1.94
     - 13%
     - 0.55
   * - East
     - 1.49
     - 29%
     - 1.59
