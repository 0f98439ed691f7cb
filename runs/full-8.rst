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
     - no overflow after 18 extra iterations; 14.63 m of wire; Metal2 44.5%, Metal3 43.4%, Metal4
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

Detailed routing
----------------

Detailed routing took 2 h 04 min on 10 threads, with two antenna rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - First route
     - 48,250 violations after the first pass, 9,581, 7,907 and 126 after
       the next three, none after the fifth
   * - Antenna round 1
     - 56 antenna violations; diodes and jumpers, then rerouting to none
   * - Antenna round 2
     - 3 antenna violations; rerouting to none
   * - After the rounds
     - 1 antenna violation left, on ``bank_read_data[206]`` at the input of
       a read-scheduler gate (``u_buf_read/_3002_/A``)
   * - Size
     - 11.61 m of wire, 1,079,387 vias; 54% utilization before fill

Finishing
---------

Fill and the final database were written, but the final report stopped
with PSM-0069: the filler cells in the corridor between the two macro
columns had no VDD, so no GDS was streamed. The larger die of the frozen
RTL had moved the macro block 28 um east against the fixed TopMetal1
pattern, and put the one VDD stripe near the corridor on the macro halo at
its west edge, where no via reaches the rows. ``flow/pdn.tcl`` now places
the pattern about the corridor's centre, and ``scripts/check_layout.py``
checks that every row segment crosses a whole VDD and VSS stripe. The check
fails on this run's placement (416 of 1,506 row segments without VDD) and
passes on run ``full`` 6b's and on run ``full`` 9's (the new grid, placed).

Extracted wires and the ECO stage
---------------------------------

The ECO stage of commit ac27fa2 ran on a copy of the routed database
(variant ``eco``, 6 threads), beside the finishing of the base database.
Its functional step reads the wires extracted in a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair, extracted wires, both corners loaded
     - setup -4.46 ns (TNS -2,313 ns), hold -0.13 ns
   * - Design repair
     - 40 slew and 80 capacitance violations; 32 buffers, 19 cells resized
   * - Setup repair, worst 5% of the failing endpoints
     - -3.76 ns, 772 cells sized up (RSZ-0062)
   * - Hold repair
     - +0.05 ns after 263 buffers
   * - Changed
     - 3,482 cells; 6,081 nets unrouted for the routing step
   * - Shift-mode hold repair
     - 207 endpoints from -1.08 ns; 93 buffers; 4,250 cells changed and
       7,622 nets unrouted in all

The routing step then unrouted the changed nets and started detailed
routing on them. It was stopped halfway through the first pass (19,724
violations open, about 45 minutes in) to end the session, so the stage wrote
no routed database.

The estimates of global routing read -1.467 ns after their repair, so the
extracted wires read 3 ns worse, against 1.7 ns in run ``full`` 6b. The
worst paths in ``flow/slack.tcl``'s view of the extracted wires (slow
corner alone) show why: small drivers on long routed nets. On the worst
clk_core path a repair buffer sg13g2_buf_1 drives 356 fF at 2.24 ns of
slew, an o21ai_1 drives 162 fF (2.57 ns of delay) and a nor3_2 drives
313 fF at 3.17 ns of slew; on the recovery path a chain of sg13g2_buf_1
fanout buffers carries the front-end reset at up to 1.49 ns of slew
(-1.885 ns). Design repair at global routing left these, which points to
estimates that read far less capacitance on the same nets. A comparison of
estimated and extracted capacitance per net has not been made; it is the
next step before another routing run.

Sign-off timing of run full 8
-----------------------------

The sign-off command's timing checks ran on run ``full`` 8's final database
(fill, no ECO stage, no GDS) at commit ac27fa2:
``signoff run signoff/espinho.toml -j 4 --only
slack,electrical,clocks,parasitics,corners --record`` (``build/so8-timing``,
48 minutes). parasitics and corners pass. The misses, at the slow corner
unless named:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``full`` 8
     - Run ``full`` 6b
   * - clk_core setup
     - -5.40 ns, 4,601 endpoints, TNS -3,363 ns; -0.69 ns typical
     - -3.21 ns, 3,424 endpoints; +0.57 ns typical
   * - recovery
     - -2.43 ns, 755 endpoints (front-end reset tree)
     - -0.83 ns
   * - hold, functional
     - -0.06 ns slow, -0.09 ns fast (scan data input, FIFO descriptor)
     - -0.05 to -0.10 ns
   * - output hold, functional
     - -0.13 ns on ``scan_out[7]``
     - none
   * - hold, shift
     - -0.34 ns (FIFO Gray count into its synchronizer); -1.04 ns on the
       ``rpl_clk`` output
     - -0.38 and -1.08 ns
   * - slew, capacitance
     - 310 pins over the slew limit (4.85 ns against 2.51 ns), 154 over
       capacitance (714 fF against 300 fF)
     - 181 and 94 pins
   * - port buffers
     - ``scan_in[7]`` meets logic with no buffer between
     - none
   * - clocks
     - port registers up to 1.04 ns from their mean on clk_core, 0.71 ns on
       clk_spi, 2.72 ns on clk_test in shift; clock slew up to 537 ps at the
       typical corner on 11 write-scheduler registers
     - 0.73, 0.73 and 2.74 ns; 175 ps on one register

The setup, slew and capacitance figures repeat what the extracted view of
the ECO stage read: the repair at global routing worked on estimates that
read far less than the routed wires. The figures went to the checkout's
``runs/signoff.csv`` of that run, not to this repository's, which keeps
run ``full`` 6b's as the record of the pass that reached GDS.

Run full 9: the grid and row fixes, to the tree
-----------------------------------------------

Run ``full`` 9 starts from the synthesis of run ``full`` 8's RTL and flow,
with the rows kept 4 um clear of the macros and, from the floorplan on,
the TopMetal1 pattern placed about the corridor (commit d167ab4,
4 threads). The floorplan computed an offset of 61.36 um about the
corridor's centre at 1,985.145 um. ``scripts/check_layout.py`` passes on its
global placement, the new supply check included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair after it
     - 2 clock buffers split; setup -1.075 ns (TNS -259 ns), hold -0.050 ns
       after 5,430 hold buffers, placement parasitics, 17 min 45 s

The tree's figures are the same as those of a first placement of run
``full`` 9 with the old grid, so the grid's offset does not reach the
placement. Run ``full`` 8 read -0.885 ns at the same point on 8 threads;
the rows' clearance and the thread count both differ between the two runs.
Global routing waits for the comparison of estimated and extracted wires.
