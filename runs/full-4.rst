Run full 4: chains in placement order
=====================================

Run ``full`` 4 repeats the flow from the floorplan on the synthesized netlist
of run ``full`` 3 (same RTL), with ``NUM_CORES=8`` and the settings of
``flow/config.mk`` at commit 238d5cc.

Cause of the routing overflow
-----------------------------

The global routes of runs 1 to 3 asked for three times as many vertical tracks
as horizontal ones. Summed over every signal net of run 3's placed database,
the bounding boxes were 4,151 mm wide and 22,006 mm high. The chain links
alone were 13,961 mm high: the stitching script sorted each 100 um band by x
before the position along the band, since Tcl's ``lsort`` is stable and the
last sort wins, so a chain ran from the bottom of the die to the top at every
column of flip-flops. The scan enable buffers, grouped in chain order, then
spanned the whole height as well (each of the 2,800 first-level nets about
2.4 mm).

``flow/scan_stitch.tcl`` now sorts by x, then along the band, then by band.
The outline script's allowance for the tree and repair rose from 20% to 35%,
because run 3 grew 44% from the synthesized cells with scan to the repaired
tree, and the core became 3,781 x 2,521 um.

.. list-table::
   :header-rows: 1

   * - Global route, no extra iteration, congestion allowed
     - ``full`` 2, after the tree
     - ``full`` 4, placed
     - ``full`` 4, after the tree
   * - Demand, all layers
     - 3.94 M
     - 1.21 M
     - 1.39 M
   * - Metal2 usage of adjusted tracks
     - 307%
     - 40%
     - 43%
   * - Metal4 usage
     - 101%
     - 24%
     - 29%
   * - Total overflow
     - 1,866,038
     - 13,748
     - 17,105

In the flow's own global route the overflow was gone after the extra
iterations, with 13.7 m of wire and Metal2 at 43% of its adjusted tracks.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - ``full`` 3
     - ``full`` 4
   * - Scan enable buffers
     - 3,196
     - 3,196
   * - Buffers inserted by design repair at placement
     - 12,829 in 4,231 nets
     - 11,198 in 2,926 nets
   * - Setup endpoints failing before repair after the tree
     - 9,199
     - 3,465
   * - Hold endpoints short of 0.05 ns after repair
     - 5,627 (RSZ-0064)
     - 0 (2,592 hold buffers)
   * - clk_core worst setup slack after repair, sign-off view
     - -0.905 ns
     - -1.097 ns (-0.951 ns without the scan input)
   * - clk_half, clk_qtr, clk_spi
     - -0.460, +0.119, -0.350 ns
     - +0.705, +0.073, -0.728 ns
   * - Total negative slack
     - -674 ns
     - -646 ns
   * - Insertion delay clk_core, clk_half, clk_qtr
     - 4.01, 3.98, 3.22 ns
     - 4.09, 4.17, 3.24 ns
   * - Skew clk_core, clk_half, clk_qtr
     - 1.93, 1.17, 0.97 ns
     - 2.02, 1.51, 1.11 ns
   * - Crossing arrival difference, slow and fast
     - 0.79, 0.47 ns
     - 0.93, 0.51 ns
   * - Utilization after the tree
     - 57.4%
     - 53.1%

The slack is from ``flow/slack.tcl`` with placement parasitics and the
functional constraints as sign-off reads them, so with ``scan_en`` held at 0.
Hold repair now completes, since the scan links are short. The worst
clk_core path is new: ``scan_in[0]`` to the scan data input of the chain's
first flip-flop, which lies in the configuration unit at the south-west
corner while the port is on the north edge. The flow's own view cuts setup to
every scan data input and so never repairs it. The next are the write
scheduler's queue read selects as before (-0.95 ns), where a one-drive
``o21ai_1`` and ``nand3_1`` of the AND-OR tree each drive about 0.1 pF of
wire. The clk_spi miss is ``spi_valid`` to a FIFO entry's clock gate, which
sits early on the clk_spi tree (arrival 1.21 ns against 2.33 ns at the
registers that set the port's budget).

Sign-off checks on the tree database
------------------------------------

To find faults of the netlist before the routed run ended, the sign-off
command's logic and gate-level checks were run on the database after the
tree, with a copy of the configuration whose ``odb`` names ``4_cts.odb``
(``build/trial``, not committed).

.. list-table::
   :header-rows: 1

   * - Check
     - First result
     - After the configuration fixes
   * - size
     - pass, 92,676 cells against the ceiling
     - pass
   * - structure
     - fail: four constant reply bits not listed
     - pass
   * - crossings
     - fail: the Gray counts' top bits under the binary names, the reset
       synchronizer renamed, a shift-mode entry that matched nothing
     - pass
   * - equiv
     - pass
     - not rerun
   * - rtl
     - fail: 62 of 22,743 registers' next states differ from the RTL, and 47
       registers of the RTL have no partner
     - not rerun

The rtl miss is open. The registers involved are bits of the read scheduler's
row addresses and of the encapsulator's byte-lane registers
(``carry_quad``, ``insert_low``), with five bits of ``crc_run`` undecided.
Registers that synthesis removed as constant or merged with an equal register
would give this, because the check starts both designs from matching but
otherwise free states. That has not been traced.

Routing and finishing
---------------------

``make route`` ran global routing without timing repair (``SKIP_INCREMENTAL_REPAIR``),
antenna repair, detailed routing and fill. The global route took 27 minutes,
14 of them in pin access, and ended without overflow after its extra
iterations (13.7 m of wire, Metal2 at 43% and Metal4 at 29% of their adjusted
tracks). Antenna repair at global routing inserted 634 diodes and 178 jumpers
and left no violation. Detailed routing took 67 minutes and went from 43,932
violations after its first pass to 8,641 after the second and none after the
fifth. The router's own antenna check then found 73 nets, and two repair
rounds, each with its own pin access and routing, took another 60 minutes and
left none. The whole route stage took 2 hours 40 minutes on 8 threads.

.. code-block:: text

   5_1_grt     1643 s
   5_2_route   7996 s   (detailed routing and two antenna rounds)
   5_3_fill      29 s   Design area 5069347 um^2 53% utilization.

The database was finished and streamed with the platform's own targets
(``do-finish``, ``do-gds``), without the ECO stage, because the ECO stage
failed (below) and the sign-off run could not wait for a second attempt.
``doc/layout.png`` shows ``6_final.odb``.

ECO stage
---------

``flow/eco.tcl`` was run once, in its own variant ``eco`` on a copy of
``5_route.odb``, and stopped with an error. After extraction, in the
functional view (scan enable held at 0), it read a worst setup slack of
+0.300 ns and a worst hold slack of -0.531 ns, both corners loaded. Setup
repair had nothing to do. Hold repair found 3,771 endpoints and stopped with
RSZ-0064 at -0.179 ns on a packet-buffer macro's data input. After 1,210 cells
were changed and 2,099 nets unrouted, ``global_route -end_incremental``
stopped with GRT-0116 (congestion), so nothing was written. Why the
incremental route saw congestion in a design whose full route had none has
not been found.

That first attempt also read the wrong timing: +0.300 ns of setup slack after
``extract_parasitics``, against -6.142 ns with the sign-off run's SPEF read in,
so the extracted values did not reach the timer. The flow's final report
writes and reads a SPEF after extracting, and the script now does the same.
It also reads the sign-off run's SPEF files for each corner when
``ECO_SPEF_DIR`` names them, runs design repair before timing repair, and lets
the incremental global route keep congestion for the detailed router. A second attempt on the same copy,
with the sign-off run's parasitics, read what sign-off reads (setup -6.142 ns,
TNS -4,661 ns, hold -0.330 ns) and then did the following:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Design repair
     - 170 slew, 154 capacitance and 41 fan-out violations found, 115
       buffers inserted, 53 cells resized
   * - Setup repair, worst 5% of 5,562 failing endpoints
     - -6.14 to -3.84 ns, 1,567 cells resized (RSZ-0062)
   * - Hold repair
     - -0.33 to -0.23 ns, 708 buffers (RSZ-0064)
   * - Unrouted for rerouting
     - 11,994 nets of 7,230 changed cells
   * - Incremental global route
     - ended after 38 minutes with congestion left (GRT-0115, allowed now)
   * - Detailed route
     - stopped at once: ``detailed_route`` no longer takes the routing
       layers as options (DRT-0509); the script now sets them with the
       flow's global-route settings. No database was written.

Setup repair on the routed database reached about a third of the miss, so
the next run must repair design limits at global routing, where the cells
can still move freely, and reach the routed database with margin.

Sign-off run
------------

Every check of ``signoff run signoff/espinho.toml`` was run on ``6_final.odb``
and ``6_final.gds``, as six ``--only`` runs started side by side so that they
ended within the session (``build/so-full4-function``, ``-logic``,
``-layout``, ``-timing``, ``-decks`` and ``-project``), with the configuration
of commit 1cfd85d. The function runs are on the RTL of that commit, which
limits the packer's MaxBurst2 (``verification.rst``), while the netlist of
run 4 was synthesized before that fix. No run used ``--record``.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (16 of 16; 98.04% and 96.22%; 26 of 30 and 19 of 20)
   * - size, structure, equiv, crossings
     - pass (92,676 synthesized cells)
   * - gatesim
     - fail, 22 of 24: ``long_packets`` on both netlists, from every start,
       the fault that the RTL fix removed
   * - rtl
     - fail: 2,762 of 22,546 registers and 6 outputs differ, because the RTL
       is newer than the netlist
   * - placement, antenna, grid, macros, routing
     - pass (136,911 placed cells, 53.2% utilization, 10.8 m of wire, no
       router violation)
   * - power, ir
     - pass: 191.7 mW over the 147.8 us workload run (clock 85.1 mW,
       sequential 75.4 mW, macros 9.0 mW), static drop 0.15% (1.78 mV) from
       the feed points
   * - parasitics, corners, sdc, constrained, exceptions
     - pass (117,460 timed endpoints, 9 exceptions over 172 endpoints)
   * - electrical
     - fail, 2 of 19: at the slow corner 517 pins over the slew limit
       (7.29 ns at a bank register's data input, against 2.51 ns), 169 over
       capacitance (566 fF against 300) and 6 clock buffers over a fanout
       of 8
   * - slack
     - fail, 21 of 36 (below)
   * - clocks
     - fail, 5 of 16: the divider flip-flops on the clock port, port
       register skew, and the divider's clock slew at the typical corner
   * - goals
     - open: input rate 9,949 Mb/s against 9,950
   * - record
     - error: ``runs/signoff.csv`` has no row
   * - rebuilt, levels, faults, frozen
     - not applicable
   * - drc, lvs
     - not finished: the kit's extra rules alone were still running after
       50 minutes, on four tiles at a time, when these records were written

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -6.1417 ns, u_spi_pack/same_replay[2] to
        u_spi_pack/channel[584]/D; 4842 of 45480 endpoints miss
   fail setup/func/typ_1p20V_25C: -0.88252 ns, the same path; 60 endpoints
   fail recovery/func/slow_1p08V_125C: -1.3496 ns, u_clk_rst/front_reset to
        u_spi_pack/short_of[16]/RESET_B; 643 of 3683 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.3223 ns, 18 endpoints (scan data inputs)
   fail hold/func/fast_1p32V_m40C: -0.20004 ns, 154 endpoints
   fail output_hold/func/*: scan_out[5], -0.137 ns at most
   fail hold/shift/slow_1p08V_125C: -0.43561 ns, 25 endpoints
   fail output_hold/shift/slow_1p08V_125C: -1.1355 ns, clk_core to rpl_clk

The setup miss comes from the wires, not from logic depth. On the worst path
a flip-flop drives 333 fF and an ``a22oi_1`` drives 423 fF of routed wire,
which takes 3.95 ns alone, and the recovery path runs through a chain of eight
``buf_1`` fan-out buffers that repair at placement built on the packer's reset.
Timing repair after the tree used placement parasitics, and the route stage
skipped its design repair together with its timing repair, so no step ever
fixed slew or capacitance on the routed wires. The next run must keep design
repair at global routing and reach the ECO stage.

The project's scan shift simulation on ``6_final.odb`` traced 22,365 of
22,365 scan flip-flops and both lockup latches, and shifted all eight chains
intact (291 s).

Run full 5
----------

Run ``full`` 5 began the flow again on the RTL with the MaxBurst2 fix and the
synthesis script that keeps every register (``synth-keep.rst``), with
``NUM_CORES=4`` and otherwise the settings of run 4. It was stopped in the
second pass of detailed routing, to free memory and threads for the sign-off
run of run 4, so it reached no GDS.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - ``full`` 4
     - ``full`` 5
   * - Synthesized cells, flip-flops
     - 92,685, 22,419
     - 95,052, 22,804
   * - Core
     - 3,781 x 2,521 um
     - 3,800 x 2,533 um
   * - Utilization after the tree
     - 53.1%
     - 53.2%
   * - clk_core worst setup slack after the tree and repair
     - -1.097 ns
     - -1.471 ns
   * - clk_qtr, clk_spi
     - +0.073, -0.728 ns
     - -0.261, -0.376 ns
   * - Hold repair after the tree
     - complete, 2,592 buffers
     - stopped (RSZ-0064) after 834 buffers, 7,883 endpoints found
   * - Global route overflow after the extra iterations
     - 0
     - 0
   * - Detailed routing, first pass
     - 43,932 violations
     - 45,127 violations

The worst clk_core path of run 5 is in the packer (``fill`` to
``verdict``, -1.47 ns), followed by the write scheduler's queue selects and
its descriptor count into the packer (-1.09 ns). Why hold repair stopped
short in run 5 and not in run 4 has not been looked into.
