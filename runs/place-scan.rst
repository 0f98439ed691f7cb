Placement with the chains stitched
==================================

Run ``base`` 3 placed the floorplan of run 2 again, on the same netlist,
without the placer's timing-driven pass. Global placement converged in every
region, and the routability pass found little to do:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 850
   [INFO GPL-1016] Region 'east' placement finished at iteration 867
   [INFO GPL-1016] Region 'south_strip' placement finished at iteration 898
   [INFO GPL-1016] Region 'west' placement finished at iteration 902
   [INFO GPL-1005] Routability final weighted congestion: 1.1609
   [INFO GPL-1012] Total routability artificial inflation: 40325.22 (+1.94%)

The stitching hook then built eight chains of 2,259 flip-flops with one
lockup latch, where chain 0 leaves the clk_spi tree:

.. code-block:: text

   [INFO FLW-0063] 1109 flops on the clk_spi tree, 16963 on the clk_core trees, 3 synchronizer first stages
   [INFO FLW-0066] Stitched 18072 flops into 8 chains with 1 lockup latches

Faults found on the placed database
-----------------------------------

Open supplies. The placed-database check found 348 supply pins on no net:
the 172 port buffers that global placement adds, the lockup latch and its
tie. The flow connected supplies only at the final report, so the stitching
hook now runs ``global_connect``, and so does the new hook ahead of detailed
placement, for the cells that repair adds.

.. code-block:: text

   check_placed: supply pins
     MISS scan_lockup_0_tie/VDD (sg13g2_tiehi) is not on a POWER net
     MISS output17316/VDD (sg13g2_buf_1) is not on a POWER net
     348 supply pins or nets open

Scan enable. With every SCE pin on one net, ``scan_en`` had 18,073 loads,
and repair stopped making progress on it: after 51,000 of 110,000 pins the
resizer printed nothing for over 10 minutes, and the run was stopped. The
stitching hook now buffers the enable in chain order
(``flow/scan_enable_tree.tcl``), eight loads a buffer, which gave 2,583
sg13g2_buf_4 in four levels. It was applied to the stopped run's global
placement, and repair then finished in 382 s.

.. code-block:: text

   [INFO FLW-0069] Buffered scan_en with 2583 buffers in 4 levels
   [INFO RSZ-0035] Found 2024 fanout violations.
   [INFO RSZ-0038] Inserted 13127 buffers in 3975 nets.

Unconstrained endpoints. ``check_setup`` lists the first stages of the two
reset-request synchronizers, whose D comes from ``rst_core_n`` and
``rst_spi_n``. Those ports have no input delay, only the SDC's
``set_max_delay 6.0``, and ``report_checks`` times both paths against it
(5.43 ns of slack at global placement). The check therefore counts an
endpoint as unconstrained only where no constrained path reaches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run 2
     - Run 3
   * - Final overflow
     - stopped at 0.37 (west)
     - 0.10
   * - Wire length
     - 26.6 m at iteration 520
     - 4.94 m
   * - Routing tiles overflowed, routability pass
     - 36.6%
     - 22.5%
   * - Cells after stitching
     - -
     - 112,333 (2,755 buffers)
   * - Utilization (``check_layout.py``)
     - -
     - 49.5%

``check_layout.py`` passed on the stitched database: all 195 ports on their
sides, both buffer columns R0 MX R0 MX from the top, the descriptor macro R0
under the keep-out, and 18,072 flip-flops on eight chains of 2,259.

The placed picture (``make picture``, shaded by cell density and coloured by
region) shows that the pin channels between the buffer macros hold
almost no cells. The read-data registers and hold buffers that the floorplan
puts there belong to ``buf_read`` and ``buf_write``, whose cells are guided
into the east and west regions, so they are placed away from the macro pins.
They need a region of their own in each channel.

Not checked
-----------

Detailed placement was not reached. The second repair attempt finished
(382 s), but the flow's own metric report after it ran for over 5 minutes
and the run was stopped to leave the machine to the CI run. Setup slack was
measured at global placement only, before repair, where the unbuffered nets
dominate (``flow/slack.tcl``, slow corner, scan enable held at 0):

.. code-block:: text

   clk_core   -297.299 ns
   u_buf_write/odd_head[0]$_DFFE_PN0P_/Q -> u_buf_write/gen_bank[1].held[49]$_DFF_P_/D

``odd_head[0]`` and ``even_head[0]`` in ``buf_write`` drive 868 and 857
loads, and eleven more nets there drive 750 to 840.
