Run full 11 and the second release run
======================================

Second release run
------------------

``make signoff NUM_CORES=14`` ran again from a clean checkout of commit
7c1ef6a, with an empty home folder and an empty build folder, and with the
global route stage's incremental routes after repair allowed to keep small
overflow (commit dd3f940). Synthesis, placement and the tree repeated release
1.0 exactly, and so did the repair at global routing (-5.480 ns before,
-2.266 ns setup and -0.183 ns hold after). The incremental route after the
repair then passed with a warning (GRT-0115) in 138 s, where release 1.0
had stopped.

The stage went on to its antenna repair, which found 457 violations and
inserted 446 diodes. The stock stage runs that repair's incremental route
without ``-allow_congestion``, and after an hour it stopped the stage:

.. code-block:: text

   [INFO GRT-0015] Inserted 446 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232
   Elapsed time: 2:01:20[h:]min:sec.

So again no routed database was made, and the run ended with
``signoff: 1 passed, 7 failed`` (latency passed). The sign-off run was
stopped once the flow had failed. The global route stage now leaves antennas
to the two repair rounds after detailed routing (``MAX_REPAIR_ANTENNAS_ITER_GRT``
empty in ``flow/config.mk``), as run ``full`` 10 did without overflow.

Run full 11
-----------

Run ``full`` 11 takes the release run's placement (identical to commit
7c1ef6a's), rebuilds the tree with the removal exception of variant rec
(runs/closure.rst, Recovery into the divided clocks), and routes it with the
antenna setting above, 12 threads from the global route on. Its flow is that
of commit d49e3aa. Its RTL is the frozen RTL, before the credit reset.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Second release run
     - Run ``full`` 11
   * - Worst setup before repair
     - -5.480 ns (packer, ``defer_start[5]``)
     - -7.024 ns (packer, ``start_stage2[4]``)
   * - Worst recovery before repair
     - -0.209 ns (``u_cfg_regs/g_calendar[39]``)
     - +0.553 ns (``u_spi_pack/channel[395]``)
   * - Design repair
     - 1,418 slew and 37 capacitance misses
     - 1,433 and 50; 909 cells resized, 1,364 buffers in 987 nets
   * - Worst setup after repair (TNS, endpoints)
     - -2.266 ns
     - -1.862 ns (-194.6 ns, 175 endpoints, write scheduler ``odd_next[1]``)
   * - Hold after repair
     - -0.183 ns (2,182 endpoints, 9 buffers)
     - -0.131 ns (3,013 endpoints, 4 buffers)
   * - Stage time
     - 2 h 1 min, stopped
     - 58 min, database written

The packer's worst path before repair reads 1.5 ns worse than in the release
tree. Both trees come from the same placement and differ only by the 26
delay cells and the legalization after them, so the difference is in the
global route of the packer's long nets, which repair then takes back. After
repair the run reads 0.40 ns better than the release run, and is still
1.56 ns from the 0.3 ns at which detailed routing should start. It was
routed regardless, because no routed database of the present flow exists.

Detailed routing of run ``full`` 11 started at about 20:35 and was still in
its first passes when the machine it ran on was shut down. Its build folder
was lost with the machine, so the run made no routed database, and the
figures above are those read from its logs before then. Run ``full`` 12
(runs/full-12.rst) takes the RTL with the credit reset through the whole
flow from a clean checkout instead.
