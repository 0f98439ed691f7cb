Runs
====

Every run uses ``flow/config.mk`` with ``NUM_CORES=8`` in ``build/flow``. Slack
is at the slow corner with ``constraints/func.sdc``. A dash means that the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area
   * - ``stub``, stand-in netlist
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 2,880 x 1,920 um core
   * - ``base`` 1
     - global placement, stopped
     - -
     - -
     - -
     - 0.35 in the west region, not falling
     - -
     - 3,587 x 2,393 um core, 1.95 mm2 of cells
   * - ``base`` 2
     - global placement, stopped
     - -
     - -
     - -
     - 0.37 in the west region at iteration 520, wire length 16 times its start
     - -
     - 3,587 x 2,393 um core
   * - ``base`` 3
     - repair after global placement, stopped before detailed placement
     - -
     - -
     - -
     - 0.10
     - -
     - 112,333 cells and 49.5% utilization at global placement
   * - ``ci`` 1, packer shared
     - repair after global placement, ``ci-flow`` failed on the early run (sdc), detailed placement stopped
     - -20.30 (clk_core, after repair)
     - -32,421
     - -
     - 0.10
     - -
     - 3,469 x 2,313 um core, 88,792 cells and 49.9% utilization at global placement

   * - ``ci`` 2, pipelined units
     - repair after global placement; ``ci-flow`` passed
     - -7.58 (clk_core, after repair)
     - -11,477
     - -
     - 0.099
     - -
     - 3,635 x 2,423 um core, 116,480 cells and 51.2% utilization after repair

   * - ``ci`` 3, largest-packet fix
     - repair after global placement; ``ci-flow`` passed
     - -7.02 (clk_core, after repair)
     - -9,580
     - -
     - 0.100
     - -
     - 3,636 x 2,423 um core, 51.2% utilization after repair

   * - ``full`` 1, unit resets held in test mode
     - global routing, stopped at extra iteration 10 of 30
     - -2.86 (clk_core, after the tree and repair)
     - -7,088
     - 3,662 endpoints short of 0.05 ns
     - not converged
     - -
     - 56.9% utilization after the tree
   * - ``full`` 2, reworked units, trunk tapped per tile
     - clock tree and repair; global routing not run in the flow
     - -1.27 (clk_core, after the tree and repair)
     - -879
     - 8,345 endpoints short of 0.05 ns
     - -
     - -
     - 3,665 x 2,442 um core, 57.8% utilization after the tree
   * - ``full`` 3, chains start on clk_core, trunk root buffers
     - clock tree and repair
     - -0.91 (clk_core, after the tree and repair)
     - -674
     - 5,627 endpoints short of 0.05 ns
     - -
     - -
     - 57.4% utilization after the tree
   * - ``full`` 4, chains in placement order, core for 35% growth
     - GDS and every sign-off check; ECO stage failed
     - -1.10 (clk_core, after the tree and repair); -6.14 at sign-off
     - -646 after the tree; -4,369 at sign-off
     - -0.32 at sign-off (18 endpoints, slow), -0.20 (154, fast)
     - 0 after the extra iterations
     - 0 routing violations, 0 antenna violations; DRC deck not finished
     - 3,781 x 2,521 um core, 136,155 cells, 53.1% utilization after the tree
   * - ``full`` 5, MaxBurst2 fix, registers kept (``NUM_CORES=4``)
     - detailed routing, stopped in its second pass
     - -1.47 (clk_core, after the tree and repair)
     - -1,075
     - RSZ-0064 after 834 hold buffers
     - 0 after the extra iterations
     - 45,127 after the first pass
     - 3,800 x 2,533 um core, 53.2% utilization after the tree
   * - ``keep``, synthesis with don't-care bits kept (``NUM_CORES=3``)
     - synthesis; sign-off ``rtl`` and ``equiv`` passed
     - -
     - -
     - -
     - -
     - -
     - 94,983 cells, 22,804 flip-flops, 4.03 mm2 with macros
   * - ``unit`` 2, packer cut flags, bank head copy, one-hot FIFO pointer
     - unit synthesis at 3.6 ns of ``spi_pack``; sign-off ``lock``, ``design``, ``bench`` (16 of 16), ``coverage`` (98.1% lines, 96.2% branches) and ``mutants`` (86.7%, 95.0%) passed; lock-step of the three units, 8 seeds each
     - -0.31 (``spi_pack`` at 3.6 ns, was -0.45; ``buf_write`` and ``spi_fifo`` not measured)
     - -
     - -
     - -
     - -
     - -
   * - ``bench6``, testbench checks (``-j 3``)
     - sign-off lock, design, bench, coverage and mutants; bench 15 of 16, ``stalls`` fails on an idle frame after errored packets; 16 of 16, 98.21% of lines, 96.71% of branches and mutants 28 of 30 and 20 of 20 without that check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``bench7``, backlog idle count fixed (``-j 3``)
     - sign-off lock, design, bench, coverage and mutants; bench 16 of 16, 98.23% of lines, 96.72% of branches, mutants 28 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``full`` 6, repair at global routing, gate copies, no buffering move
     - tree and repair, stopped at global routing
     - -3.56 (clk_core, after the tree and repair)
     - -5,012
     - 4,024 hold buffers
     - -
     - -
     - 3,800 x 2,533 um core
   * - ``full`` 6a, as 6 with the buffering move (``NUM_CORES=4``)
     - tree and repair
     - -2.11
     - -2,662
     - 4,022 hold buffers
     - -
     - -
     - as ``full`` 6
   * - ``full`` 6b, as 6a without gate copies (tree on ``NUM_CORES=4``, routing on 8)
     - GDS; sign-off checks in parts (the full run ran out of memory)
     - -3.21 (clk_core, sign-off, slow corner; -1.07 after the tree)
     - -1,909
     - -0.05 slow, -0.10 fast; shift -0.38 and -1.08 (``rpl_clk`` output)
     - 0 after 11 extra iterations
     - 0 router violations, 0 antenna violations; DRC deck: 439 (NW.b1 at the macros' west edges); LVS clean
     - 3,800 x 2,533 um core, 53.5% utilization after fill
   * - ``full`` 7, reworked RTL, settings of 6b (``NUM_CORES=4``)
     - global routing, stopped by GRT-0183 (heap underflow) during timing repair at -2.17 ns
     - -1.12
     - -916
     - RSZ-0064 after 4,990 hold buffers
     - -
     - -
     - 3,821 x 2,548 um core
   * - ``full`` 8, frozen RTL, flow of 4881609 (``NUM_CORES=8``, detailed routing on 10)
     - detailed routing and fill; the final report stopped with PSM-0069 (corridor rows without VDD), so no GDS; ECO stage on a copy
     - -0.885 after the tree (TNS -298); -1.467 after repair on global-route parasitics; -4.46 on the extracted wires, -3.76 after the ECO stage's repair
     - -2,313 on the extracted wires (both corners loaded)
     - -0.168 after the tree (4,654 hold buffers); -0.109 at global routing
     - 0 after 18 extra iterations
     - 0 router violations; 1 antenna violation left; no GDS for the DRC deck
     - 3,821 x 2,548 um core (frozen outline)
   * - ``full`` 9, rows 4 um clear of the macros, grid about the corridor (``NUM_CORES=4``)
     - tree
     - -1.075 after the tree
     - -259 after the tree
     - -0.050 after the tree (5,430 hold buffers)
     - -
     - -
     - 3,821 x 2,548 um core
   * - ``full`` 10, frozen RTL, flows of aee2929 and a984b36, no repair at global routing (``NUM_CORES=8``, routing on 14)
     - GDS and the full sign-off run (``signoff-full``); the ECO stage stopped in rerouting (DRT-0206)
     - -1.075 after the tree (the repair's last figure; ``make slack`` reads -1.273 on the stage's database, after hold repair and legalization); -10.42 at sign-off (slow corner, extracted wires)
     - -259 after the tree; -4,753 at sign-off
     - -0.050 after the tree; -0.13 functional and -1.21 on the ``stat_clk`` output in shift at sign-off
     - none, after 22 extra iterations
     - 0 (main deck; density not run)
     - 3,821 x 2,548 um core, 143,848 placed cells, 53.35%
   * - ``cal``, variant of ``full`` 10: global routing on the fitted wire values (``CALIBRATED_RC=1``, no repair, ``NUM_CORES=8``)
     - global routing
     - -8.98 on its estimates (-8.85 extracted, -4.77 on the kit's estimates, same nets)
     - -3,342 on its estimates
     - -
     - none
     - -
     - as ``full`` 10
   * - ``tree``, variant of ``full`` 10: balanced clock subtrees (``BALANCE_TREE=1``, ``NUM_CORES=2``)
     - tree
     - -1.237 after the tree
     - -234 after the tree
     - -0.076 after the tree (4,066 hold buffers, 1,529 balancing cells)
     - -
     - -
     - as ``full`` 10

   * - ``repair`` a to e, variants of ``full`` 10: the tree stage again on its placement with rounds of repair (``NUM_CORES=8``)
     - tree
     - -0.733 (a, upsizing and chain removal), -0.411 (b, with useful skew on gated subtrees), -0.425 (c, and on leaf nets), -0.544 and -0.530 (d and e, design repair to 1 ns of slew first); ``make slack``
     - -67, -28.6, -10.9, -23.4, -23.0
     - 3,122, 3,249 and 3,205 hold buffers (a to c); -1.08 on one scan link (d, e)
     - -
     - -
     - as ``full`` 10; 53.50% with run c's tree and repair

   * - ``repair`` f and g, variants of ``full`` 10: run c's flow again (f, ``NUM_CORES=8``), and with design repair to 1 ns of slew in the last round (g, ``FINAL_SLEW_REPAIR=1``, ``NUM_CORES=4``)
     - tree
     - -0.425 (f, the database of run c byte for byte); -0.167 (g); ``make slack``
     - -10.9 (f), -2.19 (g)
     - -0.011 at the worst corner (g, 115 buffers in the last round)
     - -
     - -
     - g: 144,576 instances, 53.69%

   * - ``repair`` h, variant of ``full`` 10: the tree stage with the default settings of commit 7f563bd (``NUM_CORES=8``)
     - tree; global routing stopped in its timing repair
     - -0.167, the database of run g byte for byte; ``make slack``; -3.348 at global routing before timing repair (fitted wire values)
     - -2.19; -593 at global routing
     - -0.011 at the worst corner
     - none after 15 extra iterations
     - -
     - as g

   * - ``closure`` c1 to c4, variants of ``full`` 10 from its global placement, fitted wire values at every stage (``NUM_CORES=4``): trunk step 1,000 um with bounded useful skew (c1), without useful skew (c2), trunk step 500 um (c3), and c1 with the port leaves (c4)
     - tree
     - clk_core -0.459 (c1), -0.533 (c2), -1.051 (c3), -0.459 (c4); clk_spi +0.249 (c4); recovery -0.311 (c4); ``make slack``
     - -20.4 (c1), -38.2 (c2), -106 (c3), -20.7 (c4)
     - -
     - -
     - -
     - -

   * - ``closure`` c4, global routing with repair in the tree stage's rounds (``NUM_CORES=8``)
     - global routing; timing repair stopped with EST-0104 in four tries
     - -5.450 before repair; -3.357 after the design repair to a 1 ns slew and upsizing (fitted global-route estimates)
     - -
     - -
     - none after 27 extra iterations; 14.99 m of wire
     - -
     - -

   * - ``e10``, run ``full`` 10 through the ECO stage (``NUM_CORES=4``) and to GDS
     - GDS; sign-off's slack, electrical, clocks, routing, antenna and LVS checks
     - -7.42 slow, -1.58 typical (sign-off)
     - -6,730 (sign-off, slow)
     - passes in func at every corner; shift output hold -1.21 on ``stat_clk``
     - -
     - routing check: 740 open nets, 21,748 Metal2 minimum-area markers; LVS: the same 740 opens; 1 antenna net
     - 462 slew pins, 200 capacitance pins

   * - release 1.0, ``make signoff`` from a clean checkout of a03636b (``NUM_CORES=14``)
     - global route, stopped with GRT-0232 on the incremental route after repair
     - -5.480 before repair, -2.266 after timing and hold repair (fitted global-route estimates)
     - -
     - -0.183 after repair
     - none after the full route; five gcells of one track each on the incremental route
     - -
     - -

   * - ``rec``, variant of release 1.0: the tree stage again on its placement with removal into the divided clocks left to sign-off (``NUM_CORES=4``)
     - tree
     - -0.459 (TNS -18.07); recovery +0.419 slow; ``make slack``
     - -18.07
     - -0.023 fast
     - -
     - -
     - 5,943 delay cells

   * - second release run, ``make signoff`` from a clean checkout of 7c1ef6a (``NUM_CORES=14``)
     - global route, stopped with GRT-0232 in the stage's antenna repair (446 diodes)
     - -5.480 before repair, -2.266 after (fitted global-route estimates)
     - -
     - -0.183 after repair
     - small overflow left by the incremental route after repair (GRT-0115)
     - -
     - -

   * - ``full`` 11, release placement, tree of ``rec``, antennas left to detailed routing (``NUM_CORES=12``)
     - detailed routing, lost with its machine
     - -7.024 before repair, -1.862 after (fitted global-route estimates)
     - -194.6 after repair
     - -0.131 after repair
     - small overflow left by the incremental route after repair (GRT-0115)
     - -
     - -

   * - ``full`` 12, ``make signoff`` from a clean checkout of f5614b1, RTL with the credit reset (``NUM_CORES=11``, sign-off on 8)
     - GDS; the sign-off command whole: ``SIGNOFF OPEN``, 26 passed, slack, clocks and electrical open
     - -4.438 before repair and -1.094 after at global routing; -22.51 slow at sign-off (detoured write-queue nets)
     - -95.1 after repair at global routing; -7,872 at sign-off (slow)
     - -0.177 after repair at global routing; -0.60 slow, -0.50 fast at sign-off; shift output hold -1.19 on ``rpl_clk``
     - small overflow left by the incremental route after repair (GRT-0115); 901 nets routed over twice their half-perimeter
     - none; routing, antenna, DRC and LVS checks pass
     - 55.48% utilization; 762 slew and 170 capacitance pins over (slow)
   * - ``g0``, ``g1``, ``g2``: global route stage without repair on run ``full`` 12's databases (``NUM_CORES=4``)
     - global routing
     - -4.438 (g0, floorplan layer adjustments), -1.844 (g1, stage's own adjustments), -2.477 (g2, g1 with smaller tree buffers), before repair
     - -749.5, -109.3, -111.6
     - -
     - none left; 23, 7 and 7 overflow iterations; 818, 94 and 98 nets detoured by over 500 um
     - -
     - g2: 0.209 mm2 less cell area after the tree; west region 62.0% against 67.4%
   * - ``full`` 13, ``make signoff`` from a clean checkout of a6e7c34, stage layer adjustments and smaller tree buffers (``NUM_CORES=11``, sign-off on 8)
     - GDS; the sign-off command whole: ``SIGNOFF FAIL``, 25 passed, antenna failed (one net), slack, clocks and electrical open
     - -2.415 before repair and -0.054 after at global routing; -0.896 slow at sign-off, typical and fast pass
     - -0.3 after repair at global routing; -43.8 at sign-off (slow, 201 endpoints)
     - +0.050 after repair at global routing; -0.06 slow, -0.10 fast at sign-off; shift output hold -1.18 on ``rpl_clk``
     - none; 58 nets routed over twice their half-perimeter and 500 um longer
     - none; routing, DRC and LVS checks pass; one antenna net left after two repair rounds
     - 52.59% utilization; 29 slew and 4 capacitance pins over (slow)
   * - ``full`` 14, ``make route`` from a clean checkout of b4a1666, wire capacitance per corner (``NUM_CORES=10``), finished at 2618290 without the ECO stage (sign-off on 8)
     - GDS; the sign-off command whole: ``SIGNOFF FAIL``, 25 passed, antenna and electrical failed only on stale pending rows, slack and clocks open
     - -2.080 before repair and -0.250 after at global routing; -0.568 slow at sign-off, typical and fast pass
     - -11.2 at sign-off (slow, 90 endpoints)
     - +0.050 after repair at global routing; -0.0001 slow, -0.05 fast at sign-off; shift output hold -1.17 on ``rpl_clk``
     - none
     - none; routing, DRC, LVS and antenna checks pass
     - 52.70% utilization; no slew or capacitance pin over
   * - ``full`` 15, run ``full`` 14's routed database through the ECO stage of 6513849 and f2cad52, with design and setup repair (``NUM_CORES=10``, sign-off on 8)
     - GDS; the sign-off command whole: ``SIGNOFF FAIL``, 23 passed, routing, LVS, parasitics and electrical failed (one open trunk net, 19 slew and 4 capacitance pins), slack and clocks open
     - -0.568 before the ECO and -0.105 after its repair (estimates); -1.812 slow at sign-off
     - -142.5 at sign-off (slow, 253 endpoints)
     - removal and shift hold pass; -0.033 fast on 10 scan data pins
     - -
     - one open net (``clock_trunk_clk_core_west_2_1_3_net``) and two Metal4 minimum-area markers on it
     - 52.77% utilization
   * - ``full`` 16, run ``full`` 14's routed database through the ECO stage of f4957b2, hold repair and delay cells only (``NUM_CORES=10``, sign-off on 8)
     - GDS; the sign-off command whole: ``SIGNOFF OPEN``, 27 passed, slack (setup only) and clocks open
     - -0.568 before and after the ECO (extracted, then estimates); -0.567 slow at sign-off, typical and fast pass
     - -11.1 at sign-off (slow, 91 endpoints)
     - every hold, removal and recovery check passes in both modes at every corner (worst +0.013, shift, fast)
     - -
     - none; routing, DRC, LVS and antenna checks pass (the stage's open-net check found and rerouted one trunk net)
     - 52.75% utilization; no slew or capacitance pin over
   * - ``full`` 17, the RTL of 28ca6f6 from a clean checkout through the ECO stage by default (``NUM_CORES=12``, sign-off on 8 with the testbench of e99ba9c)
     - GDS; the sign-off command whole: ``SIGNOFF FAIL``, 26 passed, slack (setup only) and clocks open, electrical failed
     - -0.845 after repair at global routing; -0.717 in the ECO stage's extraction; -0.719 slow at sign-off, typical and fast pass
     - -34.5 at sign-off (slow, 162 endpoints)
     - every hold, removal and recovery check passes in both modes at every corner (worst +0.002, fast)
     - -
     - none; routing, DRC, LVS and antenna checks pass (the stage's open-net check found the trunk net split again and the stage rerouted it)
     - 52.91% utilization; two SRAM output pins over the capacitance limit
   * - ``full`` 18, commit 969a2a4 (MaxBurst1 4, queues of 76) from a clean checkout (``NUM_CORES=12``), stopped in detailed routing
     - global route
     - -0.954 after repair at global routing
     - -
     - +0.050 at global routing
     - none
     - -
     - 55.91% utilization at global routing, against 52 +/- 3; the RTL was reverted (runs/input-rate.rst)

Records: ``floorplan-grid.rst`` (stand-in netlist), ``base-place.rst`` (first
full-size placement), ``place-regions.rst`` (timing-driven placement against
the region guides), ``place-scan.rst`` (placement with the chains stitched),
``ci-flow.rst`` (the CI part of the flow on the shared packer),
``ci-2.rst`` (the pipelined units and the channel count, with run ``ci`` 3),
``verification.rst`` (the testbench, coverage, mutant and scan shift runs),
``unit-timing.rst`` (the reworked packer, encapsulator, write scheduler and
credit unit), ``full-1.rst`` (runs ``full`` 1 to 3: placement, clock tree,
timing after the tree and global routing), ``full-4.rst`` (run ``full`` 4:
the chain-order fault, routing, GDS and the sign-off run), ``synth-keep.rst``
(synthesis that keeps every register for the comparison with the RTL),
``unit-timing-2.rst`` (the packer, write scheduler and FIFO after run ``full`` 5),
``full-6.rst`` (runs ``full`` 6 and 7: repair at global routing, the tree with
and without gate copies, the reworked RTL, the ECO trials and the sign-off
runs of run ``full`` 6b), ``full-8.rst`` (run ``full`` 8: the frozen RTL), ``full-10.rst`` (run
``full`` 10: the full sign-off run, estimated against extracted wires, the
calibrated wire values, the ECO stage and the balanced tree),
``tree-repair.rst`` (variants ``repair``: the stalls of repair after the
tree, upsizing, chain removal and useful skew), ``closure.rst`` (variants
``closure``: wire values at every stage, the trunk step, bounded useful skew,
port leaves, the clock budget and the routed run), ``views.rst`` (hand-off
views, crossing arrivals and the four-state simulation of the final
netlist), ``credit-rule.rst`` and ``credit-review.rst`` (the proposed credit
reset and its review), ``release-1.0.rst`` (the release run),
``gate-credit-reset.rst`` (the credit reset run on the synthesized netlist and
the DIP-2 slot in the testbench), ``full-11.rst`` (the second release run and
run ``full`` 11), ``full-12.rst`` (run ``full`` 12, the credit reset RTL to GDS
and its sign-off run), ``full-13.rst`` (the west region's density and wiring,
variants ``g0`` to ``g2``, and run ``full`` 13 to GDS with its sign-off run),
``full-14.rst`` (wire values per corner, run ``full`` 14 and its sign-off
run, the ECO stage on runs ``full`` 13 and 14), ``full-15.rst`` (runs
``full`` 15 and 16: the ECO stage routed incrementally on run ``full``
14's database, with and without setup repair, and their sign-off runs),
``full-17.rst`` (run ``full`` 17: the RTL of the credit reset that takes
good lanes through the whole flow and sign-off),
``full-19.rst`` (run ``full`` 19: ``make signoff`` from a clean checkout
with the input-rate goal on the pending list, ``SIGNOFF OPEN``),
``reset-clock-checks.rst`` (the divided clocks counted from ``rst_core_n``
and the skew of ``clk_spi`` in the clock report),
``bench-good-lanes.rst`` (the testbench for the credit reset that takes good
lanes, the stalled-mapper and short-packet credit reset tests, and the
``input_rate`` run),
``input-rate.rst`` (three changes tried for the full-load input rate, run
``full`` 18 to global routing, and the workload's lowest-of-eight figure).
