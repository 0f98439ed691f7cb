Timing-driven placement against the region guides
=================================================

Run ``base`` 2 placed the floorplan with the resized regions, on the same
netlist as run 1 (108,535 cells). The regions now started well below the
target density of 0.62:

.. code-block:: text

   [INFO GPL-0014] Region name: west.
   [INFO GPL-0019] Utilization:                    56.032 %
   [INFO GPL-0014] Region name: south_strip.
   [INFO GPL-0019] Utilization:                    58.975 %
   [INFO GPL-0014] Region name: east.
   [INFO GPL-0019] Utilization:                    27.011 %

At iteration 281 the placer's timing-driven pass ran the resizer for real and
kept its changes. Liberty's fanout limit of 8 made it buffer 2,375 nets:

.. code-block:: text

   [INFO RSZ-0035] Found 1909 fanout violations.
   [INFO GPL-0106] Timing-driven: worst slack -1.1534451e-08
   [INFO GPL-0107] Timing-driven: repair_design delta area: 223548.016 um^2 (+670.13%)
   [INFO GPL-0110] Timing-driven: new target density: 0.80124086

The placer adds those 26,398 buffers to no region, so they belong to the
top level, whose cells are kept out of the regions. The buffers were pushed
into the few areas outside the regions (above the buffer block and in its
pin channels) while their nets stayed inside the west region. The top
level's area grew sevenfold, the first routability pass then saw 37% of the
routing tiles overflowed and inflated the west region's cells by 46%, and
the wire length grew from 1.6 m to 26.6 m by iteration 520. Overflow was
still 0.37 in the west region and 0.44 in the south strip, so the run was
stopped.

Fix
---

Global placement no longer runs its timing-driven pass
(``GPL_TIMING_DRIVEN = 0``). Buffering is left to the repair step after
global placement, which places each buffer beside its net. Before detailed
placement, ``flow/region_members.tcl`` adds every cell that has no group but
lies in a region to that region's group, so that the repair buffers, lockup
latches and their ties are legalized where they stand.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run 2
   * - Buffers added by the placer
     - 26,398 (223,548 um2)
   * - Wire length at iteration 520
     - 26.6 m, from 1.6 m at the start
   * - Overflow at iteration 520 (top, south, west, east)
     - 0.37, 0.44, 0.37, 0.28
   * - Routing tiles overflowed at the first routability pass
     - 36.6%
