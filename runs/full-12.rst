Run full 12: the credit reset RTL to GDS
========================================

Run ``full`` 12 is ``make signoff NUM_CORES=11 SIGNOFF_CORES=8`` from a clean
checkout of commit f5614b1, with an empty home folder, an empty build folder
and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set. It is
the first run that takes the RTL with the credit reset through the whole
flow, and the first whose outline is the frozen die rather than one sized
from its own synthesis (``flow/outline.py``). Its flow is that of run
``full`` 11: the removal exception of variant rec (runs/closure.rst,
Recovery into the divided clocks) and antennas left to the repair rounds
after detailed routing.

Synthesis, placement and tree
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 102,899 cells, 23,727 flip-flops; outline script: 52.5% expected
       utilization in the frozen core of 3,821.28 x 2,547.72 um (52% would
       have given 3,840.48 x 2,559.06 um)
   * - Synthesis to the end of the tree stage
     - 28 minutes (21:09 to 21:37)
   * - Tree stage
     - port registers of clk_core within 2.011 to 2.420 ns of arrival,
       clk_spi 1.483 to 2.374 ns (7 early leaves delayed); useful skew
       delayed 38 and then 110 clock branches; 2,345 and then 372 hold
       buffers; 1,754 reset pins of clk_half and clk_qtr left to sign-off for
       removal
   * - Setup after the tree stage, placement parasitics
     - -0.312 ns (TNS -13.4 ns, ``u_spi_pack/short_of[12]``), against
       -0.459 ns for the frozen RTL in variant rec

Global route stage
------------------

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Run ``full`` 11 (frozen RTL)
     - Run ``full`` 12
   * - Worst setup before repair
     - -7.024 ns
     - -4.438 ns
   * - Design repair
     - 1,433 slew and 50 capacitance misses
     - 1,440 and 26; 943 cells resized, 1,311 buffers in 977 nets
   * - Worst setup after repair (TNS)
     - -1.862 ns (-194.6 ns)
     - -1.094 ns (-95.1 ns, ``u_gfp_encap/spare_word[28]``)
   * - Hold after repair
     - -0.131 ns
     - -0.177 ns (6,706 endpoints at the start, 5 buffers;
       ``u_buf_write/even_next[21]``, where a setup path binds)
   * - Incremental route after repair
     - with congestion left (GRT-0115)
     - with congestion left (GRT-0115), 832 s
   * - Stage time
     - 58 minutes on 12 threads
     - 1 h 23 min on 11 threads

The legalization after hold repair moved cells by 2.6 um on average and up
to 183.8 um, and raised the placed wire length by 4%. Detailed routing
started at 1.09 ns from the 0.3 ns that should precede it, for the same
reason as run ``full`` 11: no routed database of the present RTL and flow
exists.

Detailed routing and finishing
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Detailed routing, 11 threads
     - 64,489 violations after the first pass, 12,492 after the second,
       none after the eighth
   * - Antenna rounds
     - 627 diodes and a reroute to no violation; 10 nets then, 17 diodes
       and a reroute to none; the check after it finds 0 net and 0 pin
       violations
   * - Detailed routing in all
     - 52 minutes, peak 10.9 GB
   * - Fill, GDS and the final report
     - 10 minutes; ``6_final.odb`` at 23:53, ``6_final.gds`` at 00:02

Hand-off views
--------------

``make views`` and ``make views-check`` on this database, in the same
checkout, took 6 and 5 minutes. The check passed with 0 faults against a
margin of 20 ps plus 1% of the value:

.. code-block:: text

   views_check: slow: 195 LEF pins against 195 netlist port bits, 202 Liberty ports and buses against 202
   views_check: slow: 443 Liberty values, worst difference -12.2 ps at output scan_out[2] clk_core fall
   views_check: fast: 443 Liberty values, worst difference -14.0 ps at output scan_out[2] clk_core fall
   views_check: func: clocks clk_core clk_half clk_qtr clk_spi rpl_clk stat_clk
   views_check: slow parasitics: 0 drivers without parasitics, 0 partly
   views_check: shift: clocks clk_test
   views_check: fast parasitics: 0 drivers without parasitics, 0 partly
   views_check: 0 faults, margin 20 ps plus 1% of the value
   PASS

As on run ``full`` 10, 42 ports have no arc in either Liberty view: the
forwarded clock outputs and the reply and status ports that they time
(runs/views.rst), and the scan enable, test mode, ``scan_in[6]`` and
``scan_out[5]``, which the functional mode holds.

``doc/layout.png`` is drawn from this database (``make picture
PICTURE_ODB=.../6_final.odb``).

Wire fit and detours
--------------------

``make fit-check`` timed the 100 worst setup endpoints of the global route
stage's own estimate (written at the end of the stage) again on the sign-off
extraction of the routed database, at the slow corner:

.. code-block:: text

   fit-check: worst slack -19.852 ns estimated, -22.514 ns extracted
   fit-check: change on the 100 endpoints: mean -0.972, median -0.737, least -4.658, most -0.453 ns; 100 worse when extracted

The stage had read -1.094 ns after its repair, before the incremental route
that follows the repair. The stage's estimate at its end already reads
-19.85 ns, so the loss came in that incremental route and not in detailed
routing. The worst path ends at ``u_buf_write/odd_next[105]``: a
``sg13g2_nand3_1`` drives 1.100 pF on ``u_buf_write/odd_oldest[105]``, a net of
two pins 184 um apart whose routed length is 5,693 um, and its input
buffers drive nets of 1.0 and 1.4 pF routed in the same way.

``make detours`` (``scripts/detours.py``, an analysis that passes nothing)
compares each net's routed length with its pins' half-perimeter:

.. code-block:: text

   detours: 13580523 um routed on 151462 nets
   detours: 901 nets over twice their half-perimeter and 500 um longer, 1400528 um extra
   detours: 484 nets over twice their half-perimeter and 1000 um longer, 1106134 um extra
   detours: 181 nets over twice their half-perimeter and 2000 um longer, 683998 um extra
   detours: nets over 1,000 um longer by 400 um tile (x, y, count): 800 1600 162, 400 1600 81, 800 1200 70, 800 400 43, 400 400 39, ...

The global route's congestion report after the repair lists about 500 gcells,
each one track over its horizontal capacity (20 or 22 tracks), all among the
write queue's storage and multiplexers between x = 600 and 1,000 um and
y = 1,500 and 2,000 um. The repair's 1,466 buffers and the legalization after
it (2.6 um on average over 152,973 cells, up to 183.8 um) filled that region
further, and the incremental route, allowed to end with congestion, took
901 nets around it, by up to 7.7 mm. This is the write queue's placement of
the closure findings (storage and multiplexers spread over about
500 x 1,600 um), now the largest single cause of setup loss. Its fix, the
queue's slices placed with their bank ports at a lower density, needs a new
placement and was not run.

Sign-off run
------------

The sign-off command ran once, whole, on ``6_final.odb`` with 8 jobs, from
00:05 to 01:10, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN espinho (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=192 bench_input_mbps=9953 bench_short_packets_per_us=83 synth_cells=1.0289e+05 die_area_um2=9.9278e+06 core_area_um2=9.7356e+06 cell_area_um2=3.1406e+06 wire_length_um=1.3489e+07 power_mw=203.12 period_ns=6 setup_slack_ns=-22.514 hold_slack_ns=-1.1895 timed_endpoints=1.247e+05 exceptions=10 excepted_endpoints=180 max_delays_ns=6

The block is not signed off: slack, clocks and electrical fail, and each
stands open only because ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, equiv, rtl, coverage, mutants
     - pass; 89,863 logic cells of the 180,000 planned; bench 16 of 16;
       coverage 98.72% of lines and 97.53% of branches; mutants 28 of 30
       and 20 of 20
   * - gatesim
     - 24 of 24: every run passes from every start on the synthesized and
       the final netlist, ``credit_reset`` among them
   * - placement, macros, grid, crossings, sdc, constrained, exceptions,
       corners, parasitics
     - pass
   * - routing, antenna, drc, lvs
     - pass: 0 opens and 0 shorts of 151,464 signal nets; 0 antenna nets;
       590 rules of the main deck with no marker; LVS compared 1,335,120
       instances, 153,641 nets and 197 ports with no fault
   * - power, ir
     - 203.1 mW over the workload run at the typical corner, 100% of
       476,917 pins annotated from simulation; static drop 0.133% (1.59 mV)
       on VDD and 0.189% (2.27 mV) on VSS
   * - goals
     - frame 192 cycles, input rate 9,953 Mb/s, die 9,927,827 um2: pass
   * - slack (open)
     - setup -22.51 ns slow (4,477 endpoints, TNS -7,872 ns), -11.17 ns
       typical, -5.30 ns fast; recovery -3.91 ns slow, -0.58 ns typical;
       removal -0.08 ns fast; hold -0.60 ns slow, -0.55 ns typical, -0.50 ns
       fast; shift output hold -1.19 ns slow on ``rpl_clk``; shift setup
       passes
   * - clocks (open)
     - port registers 1.19 ns from their mean on clk_core (slow), 0.84 ns on
       clk_qtr, 2.64 ns on clk_test in shift; clock slew 1,060 ps on 39
       write-queue clock pins at the typical corner
   * - electrical (open)
     - 762 slew and 170 capacitance pins over at the slow corner, worst
       15.54 ns and 1,268 fF; ``scan_in[7]`` with no port buffer

The worst setup, slew and capacitance figures all lie on the nets of the
section before.

Project checks in ``make signoff``
----------------------------------

The make target's last line read ``signoff: 5 passed, 3 failed``. Its step
"sign-off run" counted as passed because the command ends with status 0 on
``SIGNOFF OPEN``; the step now says that its SIGNOFF line is the verdict.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Flow to GDS, supply feed points
     - pass; ``signoff/power_sources.toml`` written again from this grid
   * - Utilization
     - FAIL: 55.48% against 52% +/- 3 (152,978 cells of 3.137 mm2 and 9
       macros of 2.264 mm2 in 9.736 mm2)
   * - Clock trees and crossings
     - FAIL: insertion 4.714 ns clk_core, 3.666 ns clk_half, 3.350 ns clk_qtr
       at the slow corner (2.688, 1.666 and 1.507 ns fast); skew 3.340, 1.395
       and 1.507 ns slow (2.070, 0.673, 0.698 fast); crossing arrivals apart
       by up to 1.768 ns slow and 1.063 ns fast over 5,228 register pairs,
       4,471 and 1,469 of them over 0.5 ns (runs/crossings-r12.txt, written by
       scripts/crossing_report.py)
   * - Latency bounds
     - FAIL: the probe named ``u_stat_gen.enabled``, which the credit reset
       removed, so Verilator stopped. With the probe fixed (commit 54fbbbf),
       ``make latency`` passes at the RTL of this run: buffer read 4 core
       cycles (limit 6), fill to status 2 clk_qtr cycles (limit 3)
   * - Four-state reset
     - pass on ``6_final.v``: clk_half and clk_qtr rise together in cycle 4
       after the power-up reset and after each of 8 core resets, released at
       every divider count; 856 forwarded clock phases, shortest 12.00 ns;
       1,240 core cycles, 0 failures
   * - Scan shift
     - pass: 8 chains of 2,958 or 2,959 flip-flops, 23,669 in all, and 2
       lockup latches, traced and shifted intact

The clock tree misses its budget on this database by more than on run
``full`` 10 (4.05 ns and 2.17 ns of skew there): the write queue's gated
registers carry the latest clock arrivals (``gen_segment[29].odd_entry[7]``)
and the slowest clock edges, in the same congested region.
