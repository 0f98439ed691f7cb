Run full 8: the frozen RTL to routing
=====================================

Run ``full`` 8 takes the frozen RTL (commit 57bc7c7, the RTL of run
``full`` 7) from synthesis through routing with the flow of commit 4881609:
the scan data inputs' setup cut in the functional constraints, and the split
of clock buffers over a fanout of 8 after the tree. Synthesis, placement,
the tree and global routing ran on 8 threads. Global routing was then
stopped as it began detailed routing, and detailed routing started again on
10 threads, so that it would end within the session. The stages after
global routing use the scripts of commit ac27fa2, which change only the ECO
stage and the documents.

The outline is the one of run ``full`` 7, since the synthesis is the same:
die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 54 s
     - as run ``full`` 7
   * - Global placement, scan stitching
     - 7 min 13 s
     - 8 chains
   * - Tree and repair after it
     - 17 min 43 s
     - no clock buffer over a fanout of 8, so none was split; setup
       -0.885 ns (TNS -298 ns) and hold -0.168 ns after 4,654 hold buffers
       (RSZ-0062, RSZ-0064), placement parasitics

Run ``full`` 7, with the same RTL and the scan data inputs still timed for
setup, read -1.12 ns at the same point, and run ``full`` 6b -1.07 ns.

Global routing
--------------

Global routing took 1 h 55 min, 14 min 41 s of it for the first route.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - First route
     - no overflow; 14.63 m of wire; Metal2 44.5%, Metal3 43.4%, Metal4
       29.6%, Metal5 15.6% of their tracks
   * - Design repair on the route's parasitics
     - 129 slew and 105 capacitance violations; 193 buffers, 71 cells
       resized
   * - Setup repair, worst 5% of 3,169 failing endpoints
     - from -2.53 to -1.467 ns, 679 buffers, 1,359 cells sized up
       (RSZ-0062)
   * - Hold repair
     - from -0.446 to -0.109 ns on 2,055 endpoints (RSZ-0064)
   * - Antenna repair
     - 22 violations, then none

Run ``full`` 6b's repair at the same point went from -2.61 to -0.865 ns on
its estimates, and its extracted wires then read -2.60 ns in the same view.
