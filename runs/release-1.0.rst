Release 1.0
===========

The release run was ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` from a
clean checkout of commit a03636b, with an empty home folder and an empty
build folder. It did not produce a routed database. The flow stopped in the
global route stage, so the sign-off run and every check of the project's own
that reads the final database failed for want of it. The block is not
signed off.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - flow to GDS
     - failed in global routing with GRT-0232, after 2 h 12 min in the stage
   * - supply feed points
     - failed, no ``6_final.odb``
   * - sign-off run
     - ``SIGNOFF FAIL``, see below
   * - utilization, clock trees and crossings, four-state reset, scan shift
     - failed, no final database or netlist
   * - latency bounds
     - passed: buffer read 4 core cycles (limit 6), fill to status 2
       ``stat_clk`` cycles (limit 3)

The last line of the run read ``signoff: 1 passed, 7 failed``.

Flow to the global route
------------------------

Synthesis, floorplan and placement ran as in run ``full`` 10, with the
chains stitched (8 chains of 2,889 or 2,890 flip-flops, 23,115 in all). The
tree stage gave these figures on the fitted wire values:

.. code-block:: text

   [INFO FLW-0081] clk_core port registers: 130, arrivals 1.961 to 2.461 ns, median 2.447 ns
   [INFO FLW-0081] clk_spi port registers: 1114, arrivals 1.461 to 2.322 ns, median 2.223 ns
   [INFO FLW-0068] Upsized 125 buffers on failing paths, round 3, worst setup slack -5.533 ns
   [INFO FLW-0069] Removed 40 chained repair buffers, worst setup slack -1.543 ns
   final |  32 | 202 | 130 | 0 | 107 | +0.0% | -0.395 | -39.5 | -16.0 | 109 | u_spi_pack/write_replay[2]/D
   [INFO RSZ-0032] Inserted 93 hold buffers.

The global route had no overflow after its extra iterations (14.995 m of
wire, Metal2 at 45% and Metal3 at 44% of their resources).

.. list-table::
   :header-rows: 1

   * - Point in the global route stage
     - Setup (ns)
     - Hold (ns)
   * - Before repair
     - -5.480
     - -
   * - After the design repair to a 1 ns slew (1,418 slew and 37
       capacitance violations, 897 cells resized, 1,318 buffers)
     - -
     - -
   * - After timing repair (473 endpoints, 300 iterations) and hold repair
       (2,182 endpoints, 9 buffers)
     - -2.266
     - -0.183

The timing repair finished without the EST-0104 stop of variant ``closure``
c4, so the bounded repair of commit 83fab94 mends that fault. The
incremental route after the hold repair then stopped the stage:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report lists five gcells, each with an overflow of one track
(capacity 21, usage 22), in the write scheduler near (864, 1613) um and in the
packer near (749, 620 to 691) um. The stock stage gives its incremental
routes no way to keep overflow, so a single track ends the run.

Fix and what was not run
------------------------

Commit dd3f940 has the timing repair hand ``-allow_congestion`` to the
stage's later incremental routes, so detailed routing clears overflow of
that size. It is not yet run. Two runs from the release run's tree database
were started, one with the fix and one without repair at global routing,
and both were stopped in their global route when the time for this release
ran out. No database of the present flow is routed.

Sign-off run
------------

The sign-off run found no final database. Its summary line:

.. code-block:: text

   SIGNOFF FAIL espinho (not signed off): 2 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals; open: bench, coverage, mutants, slack, clocks, electrical

Design and size passed. Bench passed 15 of 16 items, with ``link_reset`` the
listed miss, and coverage and mutants are pending on it. Gate-level runs
passed 11 of 13 items, ``link_reset`` on the synthesized netlist and the
final netlist being the two misses. The goal ``bench_input_mbps`` read
9,949 Mb/s against 9,950, as in run ``full`` 10. The lock check was not
applicable, because the checkout was made in a cache folder where the command
finds no locked limits. The run wrote 4 figures to ``runs/signoff.csv``
(``bench_frame_cycles`` 192, ``bench_input_mbps`` 9,949,
``bench_short_packets_per_us`` 83, ``synth_cells`` 102,101), which replace
those of run ``full`` 10 there.

``signoff run signoff/espinho.toml --release`` was not run, since the run
did not end ``SIGNOFF PASS``.

Best routed database
--------------------

The best routed database remains that of run ``full`` 10 (runs/full-10.rst),
whose full sign-off run gave the figures that stand in ``signoff/pending``
and in the README. It was built by the flow of its own commit and is not on
this machine. The hand-off views and the project's checks of the final
database were last run on it (runs/views.rst).
