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
