Run full 13: the west region's wiring and clock tree
=====================================================

Run ``full`` 12 lost most of its setup slack to nets that the global route
took around the west region (runs/full-12.rst, Wire fit and detours). This
record first traces that to its cause, with variants judged at global route
on run ``full`` 12's own databases, and then gives run ``full`` 13, which
takes the two changes that the variants support from a clean checkout to
sign-off.

Cause: the west region's density after the tree
------------------------------------------------

The west region (x = 14.9 to 1,265.7 um, y = 174.5 to 2,562.8 um) holds the
SPI-4.2 front end, the packer and the write queue beside the buffer
macros. Cell area in it, and in 200 um tiles of it, in run ``full`` 12's
stage databases (``make density``, ``scripts/region_density.py``, an
analysis):

.. list-table::
   :header-rows: 1

   * - Database
     - Cell area in the region
     - Density
     - Upper half, 200 um tiles
   * - Global placement
     - 1.519 mm2
     - 50.8%
     -
   * - Placed, repaired, legalized (``3_place.odb``)
     - 1.587 mm2
     - 53.1%
     - 58 to 66%
   * - After the tree stage (``4_cts.odb``)
     - 2.013 mm2
     - 67.4%
     - 69 to 96%

The tree stage added 0.426 mm2 to the region, 0.365 mm2 of it buffers. The
tree tool, given no buffer list, used ``sg13g2_buf_16`` (about 45 um2) for
every buffer below the trunk's taps: about 6,300 of them in the region, for
the write queue's gated registers at a fanout of 8. The global route then
had 20 tracks a direction in each 7.2 um gcell of the region at the
floorplan's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15): the first route needed 23 extra iterations to clear overflow, all of
it in the region, and cleared it by detours.

Variants at global route
------------------------

Each variant ran the global route stage with its repair skipped
(``SKIP_INCREMENTAL_REPAIR=1``) on 4 threads, from run ``full`` 12's
databases, with a hook that printed the slack on the stage's global-route
estimates. Detours are ``make detours`` with ``DETOUR_GUIDES`` set to the
stage's guides: nets whose guides are over twice their pins' half-perimeter
and 500, 1,000 or 2,000 um longer.

.. list-table::
   :header-rows: 1

   * - Variant
     - g0
     - g1
     - g2
   * - Start
     - run ``full`` 12's ``4_cts.odb``
     - run ``full`` 12's ``4_cts.odb``
     - run ``full`` 12's ``3_place.odb``, tree stage run again
   * - Tree buffers
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - Layer adjustments, Metal2 to Metal5
     - 0.65, 0.5, 0.15, 0.15
     - 0.55, 0.35, 0.05, 0.05
     - 0.55, 0.35, 0.05, 0.05
   * - Overflow iterations, route time
     - 23, 7 min 9 s
     - 7, 1 min 35 s
     - 7, 1 min 39 s
   * - Final overflow
     - 0
     - 0
     - 0
   * - Global-route wire length
     - 15.15 m
     - 14.05 m
     - 13.47 m
   * - Detoured nets (500 / 1,000 / 2,000 um)
     - 818 / 350 / 41
     - 94 / 1 / 0
     - 98 / 1 / 0
   * - Setup before repair, slow corner (TNS)
     - -4.438 ns (-749.5 ns)
     - -1.844 ns (-109.3 ns)
     - -2.477 ns (-111.6 ns)

Run ``full`` 12's stage, for comparison, read 972 detoured nets over 500 um
on its guides after its repair and incremental route (901 on its routed
wires). The detours were in the first route already; the repair then
buffered around them and the incremental route added more.

In g1 and g2 the worst paths are the packer's: ``defer_start[19]`` into
``sweep_start_stage2[12]`` reads -1.739 ns in g1 and -2.378 ns in g2, the
next ones -1.3 to -1.6 ns in both; clk_core TNS -74.6 and -79.1 ns
(``make slack`` on each stage's written estimate).

The tree stage of g2, against run ``full`` 12's on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run ``full`` 12
     - g2
   * - Cell area of the block
     - 3.040 mm2
     - 2.831 mm2
   * - West region
     - 2.013 mm2, 67.4%; tiles up to 96%
     - 1.853 mm2, 62.0%; tiles up to 84%
   * - Hold buffers, two rounds
     - 2,345 and 372
     - 3,518 and 320
   * - Setup after the stage, placement estimates (TNS)
     - -0.467 ns (-26.3 ns)
     - -0.445 ns (-14.8 ns)
   * - clk_core insertion and skew, slow corner, placement estimates
     - 4.107 and 2.675 ns
     - 4.124 and 2.666 ns
   * - Crossing arrivals apart, slow corner
     - up to 1.871 ns
     - up to 1.940 ns

The smaller tree buffers leave the clock figures where they were and take
0.21 mm2 off the block, 0.16 mm2 of it in the west region; they cost about
1,100 more hold buffers. Both changes went into the flow: the stage's layer
adjustments (``GRT_LAYER_ADJUSTMENTS``, ``flow/grt_layers.tcl``) and the tree
buffers (``CTS_TREE_BUFFERS``, ``flow/clock_trunk.tcl``). Run ``full`` 13
also buffers each scan input at its port (``flow/scan_stitch.tcl``).

Run full 13
-----------

Run ``full`` 13 is ``make signoff NUM_CORES=11 SIGNOFF_CORES=8`` from a clean
checkout of commit a6e7c34, with an empty home folder, an empty build folder
and only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set, started at 03:12. Its flow is that of run ``full`` 12 with the two
changes above and the scan input port buffers.

Synthesis to the end of the tree stage took 23 minutes. The tree stage's
logged figures equal those of variant g2, which started from run ``full``
12's placement without the eight scan input buffers: 3,518 and 320 hold
buffers, useful skew on 42 and then 111 clock branches, clk_core port
registers within 2.053 to 2.482 ns of arrival. The two placements were not
compared cell by cell.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Run ``full`` 12
     - Run ``full`` 13
   * - First route
     - 23 overflow iterations, 7 min 32 s
     - no overflow left, 1 min 54 s
   * - Worst setup before repair
     - -4.438 ns
     - -2.415 ns
   * - Design repair
     - 1,440 slew and 26 capacitance misses; 943 cells resized, 1,311
       buffers in 977 nets
     - 797 slew misses; 495 cells resized, 528 buffers in 450 nets
   * - Timing repair
     - -1.094 ns after it (TNS -95.1 ns)
     - 65 buffers, 64 cells upsized, 52 pin swaps, 24 buffers removed;
       -0.054 ns after it (TNS -0.3 ns, ``u_spi_pack/defer_start[5]``)
   * - Hold repair
     - 6,706 endpoints, 5 buffers, -0.177 ns left
     - 1,086 endpoints, 812 buffers, +0.050 ns
   * - Legalization after repair
     - average 2.6 um, up to 183.8 um, HPWL +4%
     - average 0.1 um, up to 52.8 um, HPWL +0%
   * - Incremental route after repair
     - 832 s, congestion left (GRT-0115)
     - 16 s, no congestion
   * - Detoured nets on the stage's guides (500 / 1,000 / 2,000 um)
     - 972 / 504 / 189
     - 59 / 3 / 0
   * - Stage time, 11 threads
     - 1 h 23 min
     - 58 min

The stage times both corners in one session. ``make slack`` on the
estimate that it writes, with the slow corner alone, reads clk_core at
-0.341 ns (TNS -2.88 ns), every other clock positive, and recovery at
+0.973 ns. The worst paths start at ``u_spi_pack/select_replay[34]``, the
most detoured net left (1,454 um of guide for a half-perimeter of 237 um).
Detailed routing started at 04:33.

.. list-table::
   :header-rows: 1

   * - Step
     - Run ``full`` 12
     - Run ``full`` 13
   * - Detailed routing, 11 threads
     - 64,489 violations after the first pass, none after the eighth
     - 51,538 after the first pass, 12,498 after the third, none after the
       eighth
   * - Antenna rounds after detailed routing (at most two)
     - 627 and 17 diodes; no violation left
     - 616 and 14 diodes; one net left, ``scan_enable_2_2_out``
   * - Detailed routing in all
     - 52 minutes
     - 52 minutes, peak 10.1 GB
   * - Fill, GDS and final report; ``6_final.gds``
     - 10 minutes; 00:02
     - 12 minutes; 05:38 (2 h 26 min after the start)
   * - Routed wire (``make detours``)
     - 13.58 m; 901 / 484 / 181 nets detoured by 500 / 1,000 / 2,000 um
     - 10.64 m; 58 / 3 / 0

Hand-off views
--------------

``make views`` and ``make views-check`` in the same checkout, from 05:44 to
05:56, while the sign-off run went on. The check passed with 0 faults
against a margin of 20 ps plus 1% of the value: 195 LEF pins against 195
port bits, 443 Liberty values a corner, worst -10.3 ps slow and -12.4 ps fast
(``scan_out[7]``), both SDC views read with every driver annotated. The same
42 ports as before have no arc (runs/full-12.rst, Hand-off views).

Sign-off run
------------

The sign-off command ran once, whole, on ``6_final.odb`` with 8 jobs, from
05:39 to 06:46, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL espinho (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=192 bench_input_mbps=9953 bench_short_packets_per_us=83 synth_cells=1.0289e+05 die_area_um2=9.9278e+06 core_area_um2=9.7356e+06 cell_area_um2=2.8595e+06 wire_length_um=1.057e+07 power_mw=166.39 period_ns=6 setup_slack_ns=-0.89587 hold_slack_ns=-1.1776 timed_endpoints=1.247e+05 exceptions=10 excepted_endpoints=180 max_delays_ns=6

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``full`` 12
     - Run ``full`` 13
   * - antenna
     - pass
     - FAIL: ``scan_enable_2_2_out`` on Metal2 at ``scan_enable_1_17/A``,
       ratio 418.5 against 200; the flow stops after two repair rounds
       (``MAX_REPAIR_ANTENNAS_ITER_DRT``) and this net was left
   * - setup, func
     - -22.51 ns slow (4,477 endpoints), -11.17 typical, -5.30 fast
     - -0.896 ns slow (201 of 47,910 endpoints, TNS -43.8 ns), all from
       ``u_spi_pack/select_replay[34]`` and its neighbours into the packer's
       start registers; typical +1.23 ns, fast +1.96 ns
   * - recovery, removal
     - recovery -3.91 ns slow; removal -0.08 ns fast
     - recovery passes at every corner (+0.97 ns slow); removal -0.13 ns at
       every corner (3, 10 and 28 endpoints), ``u_clk_rst/control_reset``
       into ``u_cfg_regs/cal_len``
   * - hold, func
     - -0.60 ns slow, -0.50 ns fast
     - -0.06 ns slow, -0.07 typical, -0.10 fast (7, 25 and 105 endpoints,
       packer into the write queue); output hold -0.06 to -0.08 ns on
       ``map_data`` and ``scan_out`` (6 to 11 ports)
   * - shift
     - output hold -1.19 ns slow on ``rpl_clk``
     - output hold -1.18 ns slow, -0.77 typical, -0.55 fast on ``rpl_clk``;
       hold -0.11 ns slow (FIFO Gray count into its synchronizer) and
       -0.10 ns fast; shift setup passes
   * - clocks
     - port registers 1.19 ns from their mean on clk_core; clock slew
       1,060 ps on 39 pins
     - port registers 1.09 ns from their mean on clk_core slow (134 of 136
       over 0.5 ns), 0.70 ns typical, 0.48 ns fast (passes); clk_qtr
       0.90 ns slow against 0.72; clk_test in shift 2.58 ns slow and
       1.66 ns typical against 1.2 (``u_clk_rst/divider_reset``); clock slew
       passes, 87.7 ps against 150
   * - electrical
     - 762 slew and 170 capacitance pins over (slow); ``scan_in[7]``
       without a port buffer
     - 29 slew pins over at the slow corner (worst 3.34 ns against 2.51 on
       ``u_clk_rst/_31_/A``), 4 capacitance pins (384.9 fF against 300 on
       ``u_credit/rebuffer43335/X``), 1 at the typical and fast corners;
       every scan input buffered
   * - power
     - 203.1 mW
     - 166.4 mW over the workload run at the typical corner
   * - routing, DRC, LVS, grid, IR, gatesim, bench, coverage, mutants, goals
       and the rest
     - pass
     - pass

Project checks in ``make signoff``
----------------------------------

The make target's last line read ``signoff: 6 passed, 2 failed``: the
sign-off step (its SIGNOFF line is FAIL) and the clock report. The run ended
at 07:09, 3 h 57 min after it started.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Flow to GDS, supply feed points
     - pass; ``signoff/power_sources.toml`` written again, unchanged
   * - Utilization
     - pass: 52.59% against 52% +/- 3 (148,562 cells of 2.856 mm2 and 9
       macros of 2.264 mm2 in 9.736 mm2); run ``full`` 12 read 55.48%
   * - Clock trees and crossings
     - FAIL: insertion 4.009 ns clk_core, 3.863 ns clk_half, 3.499 ns
       clk_qtr at the slow corner (1.857, 1.728 and 1.519 ns fast); skew
       2.600, 1.580 and 1.618 ns slow (1.225, 0.741 and 0.700 ns fast);
       crossing arrivals apart by up to 1.895 ns slow and 0.805 ns fast over
       5,228 register pairs, 4,465 and 770 of them over 0.5 ns
       (written by ``scripts/crossing_report.py`` as ``runs/crossings-r13.txt``, replaced by run ``full`` 14's table in ``runs/crossings-r14.txt``)
   * - Latency bounds
     - pass: buffer read 4 core cycles (limit 6), fill to status 2 clk_qtr
       cycles (limit 3)
   * - Four-state reset
     - pass on ``6_final.v``: clk_half and clk_qtr rise together in cycle 4
       after the power-up reset and after each of 8 core resets, released at
       every divider count; 856 forwarded clock phases, shortest 12.00 ns;
       1,240 core cycles, 0 failures
   * - Scan shift
     - pass: 8 chains of 2,958 or 2,959 flip-flops, 23,669 in all, and 2
       lockup latches, traced and shifted intact

Wire fit
--------

``make fit-check`` on this database, the stage's written estimate against
the sign-off extraction at the slow corner:

.. code-block:: text

   fit-check: worst slack -0.341 ns estimated, -0.896 ns extracted
   fit-check: change on the 100 endpoints: mean -0.344, median -0.336, least -0.826, most 0.112 ns; 99 worse when extracted

``scripts/calibrate_rc.py`` on this database and the sign-off's typical
extraction (nominal capacitance) fits Metal2 to Metal5 at 0.142, 0.173,
0.181 and 0.168 fF/um and 0.44 ohm/um, and each via at 20.1 ohm, over 147,046
nets; ``flow/setrc.tcl`` holds 0.139, 0.159, 0.178 and 0.186 fF/um, 0.44
ohm/um and 20.1 ohm, fitted on run ``full`` 10. The layers differ by 2% on
Metal2 and Metal4, +9% on Metal3 and -10% on Metal5. The larger part of the
100 endpoints' change is the corner: the sign-off extraction is written with
``*C_UNIT 1.12 PF`` at the slow corner and 0.88 at the fast one, while the
flow estimates both corners with the nominal values. A per-corner scaling of
the flow's capacitance, and a refit on this run, are not made: no run has
used them.

What run full 13 leaves
-----------------------

- Setup: 201 endpoints at the slow corner, all fed from
  ``u_spi_pack/select_replay[34]``, whose net is the most detoured one left
  (1,332 um routed for a half-perimeter of 237 um). The flow's estimate
  reads it 0.55 ns better than sign-off does.
- Antenna: one net after the two repair rounds; a third round costs time only
  while a violation is left.
- Removal into ``u_cfg_regs/cal_len`` from the control reset, hold of a few
  packer-to-queue paths, and ``map_data`` output hold, each under 0.15 ns.
- The forwarded clock ``rpl_clk`` in shift, 1.18 ns ahead of the registers'
  mean arrival, and the clk_test spread at the divider's reset register.
- The clock tree's insertion and skew, and the crossing arrivals, which the
  smaller tree buffers did not change.
