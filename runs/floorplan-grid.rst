Floorplan scripts on a stand-in netlist
=======================================

The floorplan, macro, pin, keep-out, row and grid scripts were first run on a
stand-in netlist in the scratch build folder (the top's ports, ``clk_rst``, the
nine macros through their wrappers and about 26,000 cells of register logic,
variant ``stub``). Three faults came out of it.

Grid
----

The first power grid had Metal5 stripes over the whole core as well as over
the macros. pdngen stopped on the rows east of the buffer block:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2172.9600, 1198.0400) - (2895.3600, 1213.6000) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The Metal1 rails and the Metal5 stripes run in the same direction, so the
core stripes fed no rail and only stood in the way of the via stacks from
TopMetal1 down to the rails. The core grid now feeds the rails straight from
TopMetal1, and Metal5 stripes are kept to the macro grid, where they cross the
macros' Metal4 supply pins. The run then passed the grid stage.

Clock cells without supply
--------------------------

Marking the wrappers' clock gates and multiplexers do-not-touch before the
grid left their supply pins open:

.. code-block:: text

   [WARNING ODB-0383] u_clk_rst/u_half_mux/u_cell is marked do not touch and will be skipped in global connections.

A check of the database found 10 open supply pins on those cells. The mark is
now set after the grid stage (``POST_PDN_TCL``), once global_connect has run.

Descriptor macro off the core
-----------------------------

The descriptor macro was snapped to the site grid by rounding and ended
0.13 um beyond the east edge of the core (``2210.000um .. 2895.490um``
against a core edge at 2895.36 um). Its position is now rounded down to a
whole number of sites.

.. list-table::
   :header-rows: 1

   * - Check on ``2_floorplan.odb``
     - Before
     - After
   * - Grid stage
     - PDN-0179
     - passes
   * - Open supply pins
     - 10
     - 0 (full design, run ``base``)
   * - Grid shapes inside the keep-out
     - 0
     - 0

Scan stitching was tried on the stand-in floorplan in a separate session: 4,975
flops in eight chains of 621 or 622, one lockup latch where chain 1 leaves the
clk_spi tree, and no flop left with an open SCD or SCE pin. The stand-in was not
placed.
