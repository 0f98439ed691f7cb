Hand-off views, crossing arrivals and four-state reset on run full 10
====================================================================

These checks read run ``full`` 10's final database, copied into the flow
variant ``r10`` (``6_final.odb``, ``6_final.v``, ``6_final.spef`` and
``6_final.gds`` of the frozen RTL, routed without repair after the tree and
without the ECO stage). Nothing in the database was changed. The views were
written to ``build/views-r10``.

Hand-off views
--------------

``make views`` writes every view from the final database of the variant
that ``VIEWS_VARIANT`` names (``base`` by default, which is built first).
The run on run ``full`` 10 was::

   make views VIEWS=build/views-r10 VIEWS_VARIANT=r10

It took 8 minutes 40 seconds in three OpenROAD sessions of 4 threads.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Contents
   * - ``espinho.gds``
     - copy of ``6_final.gds``
     - layout with fill, macros merged
   * - ``espinho.lef``
     - ``scripts/write_views.tcl``, slow session
     - abstract, occupied layers blocked
   * - ``espinho.v``
     - ``scripts/write_views.tcl``, slow session
     - final netlist without filler and decap cells, antenna diodes kept
   * - ``espinho_slow.lib``, ``espinho_fast.lib``
     - ``scripts/write_views.tcl``, one session per corner
     - timing model with the functional constraints and that corner's SPEF
   * - ``espinho_slow.spef``, ``espinho_fast.spef``
     - ``6_final.spef`` with its capacitance unit set to 1.12 and 0.88 pF
     - extracted wires at each corner, as the sign-off timing scales them
   * - ``espinho_func.sdc``, ``espinho_shift.sdc``
     - ``scripts/write_views.tcl``, slow session per mode
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as read on the
       database, port budgets resolved to their reference registers

The functional SDC holds ``scan_en`` at 0, as the chip ties it in operation.
Each Liberty view is written with one corner loaded, because with both
loaded the fast view takes the slow corner's delays. Each written view
begins with a line that names ``scripts/write_views.tcl`` and the database.
Note that ``write_sdc`` keeps no comments, so the reason for each exception
is found in ``constraints/``.

View check
----------

``make views-check`` (``scripts/views_check.py``) uses each view once, as a
chip would:

- the GDS top cell must be ``espinho`` and match the LEF size;
- the LEF and each Liberty view are read with the kit's LEF and Liberty
  around a chip netlist that instantiates the block, with no warning. The
  LEF pins and the Liberty ports must be the netlist's ports;
- every setup, hold and clock-to-output value of each Liberty view is
  compared with the final database timed at the same corner in a session of
  its own, with that corner's SPEF and the functional SDC view. The
  reference is timed as the model builder times the block: port delays,
  port loads and derates are set aside, each input arrives at 0 on its
  related clock, and outputs keep the 20 fF load of the constraints. Output
  tables are read at the port's own load plus that 20 fF. The margin is
  20 ps plus 1% of the value;
- each mode's SDC view is read against the netlist view with no warning,
  and each SPEF view is read against the netlist view. Every driver of a
  net with a load must be annotated, and the read must give no warning.

Cause
~~~~~

The first complete check of the views (with the netlist copied from
``6_final.v``) failed on two kinds of fault, while the arc values all
agreed:

.. code-block:: text

   views_check: slow: 447 Liberty values, worst difference -13.5 ps at output scan_out[3] clk_core fall
   views_check: fast: 447 Liberty values, worst difference -16.4 ps at output scan_out[3] clk_core fall
   views_check: FAULT slow load: [WARNING STA-1212] .../espinho_slow.lib line 187, timing group from output port.
   views_check: FAULT slow parasitics: 2378 drivers without parasitics
   views_check: 10 faults, margin 20 ps plus 1% of the value
   FAIL

The model builder times the forwarded clock outputs ``stat_clk`` and
``rpl_clk`` from their own pins, as the generated clocks are defined there.
It writes two arc groups on each, which OpenSTA rejects at every read
(STA-1212, four warnings a view). The flow's ``6_final.v`` leaves out the
621 antenna diodes (sg13g2_antennanp), but the SPEF names their pins, so
reading the SPEF against that netlist gave 1,622 warnings (STA-1648,
STA-1650), which the check did not yet judge. The 2,378 unannotated drivers are outputs with no net or no
load, which have no wire to annotate: the clock tree's dummy loads and the
macros' data outputs that are never read.

Fix
~~~

``scripts/write_views.tcl`` now removes the arc groups that start at an
output port (four a view) and writes ``espinho.v`` from the database with
only filler and decap cells removed. The check counts only the drivers of
a net with a load.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - STA-1212 warnings reading each Liberty view
     - 4
     - 0
   * - Warnings reading each SPEF view against the netlist view
     - 1,622
     - 0
   * - Drivers of a net with a load but without parasitics (slow, fast)
     - not counted apart
     - 0, 0
   * - Liberty values compared, worst difference (slow, fast)
     - 447, -13.5 ps; 447, -16.4 ps
     - 447, -13.5 ps; 447, -16.4 ps (``scan_out[3]`` falling)
   * - Verdict
     - FAIL, 10 faults
     - PASS, 0 faults

The views were written again with ``make views`` and checked with
``scripts/views_check.py --threads 2``, beside the bad-input run below
(8 minutes each):

.. code-block:: text

   views_check: GDS espinho 3851.04 x 2577.96 um, LEF 3851.04 x 2577.96 um
   views_check: slow: 195 LEF pins against 195 netlist port bits, 202 Liberty ports and buses against 202
   views_check: func: clocks clk_core clk_half clk_qtr clk_spi rpl_clk stat_clk
   views_check: slow parasitics: 0 drivers without parasitics, 0 partly
   views_check: shift: clocks clk_test
   views_check: fast parasitics: 0 drivers without parasitics, 0 partly
   views_check: 0 faults, margin 20 ps plus 1% of the value
   PASS

The largest differences are on the output tables, which the model builder
evaluates with a lumped load where the database times the extracted net.

Bad input
~~~~~~~~~

With ``--alter map_ready`` the check reads a run-time copy of the slow view
in which the first value of ``map_ready`` (its hold time on the rising edge
of ``clk_core``) is 0.25 ns larger. It failed on that value alone:

.. code-block:: text

   views_check: fault: map_ready in a copy of espinho_slow.lib moved from 1.91767 to 2.16767 ns
   views_check: slow: 447 Liberty values, worst difference +250.0 ps at hold map_ready clk_core rise
   views_check: FAULT slow: hold map_ready clk_core rise reads 2.168 ns in the Liberty and 1.918 ns in the database
   views_check: 1 faults, margin 20 ps plus 1% of the value
   FAIL

What the Liberty views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model builder writes arcs only to clocks that enter at a port. The
status and reply ports (``stat_data``, ``rpl_data``, ``rpl_valid`` and
``rpl_ready``, 36 ports) are timed on clk_qtr inside the block and against
the forwarded clocks at its pins, so the views carry no arc for them, and a
chip's timing of those ports rests on the block's own constraints. With
their own arcs removed, ``stat_clk`` and ``rpl_clk`` carry none either, so
the chip must create them as generated clocks on the block's pins, without
the block's latency from ``clk_core``. ``scan_en`` and ``test_mode`` carry
no arc in the functional views, because both are held there. The check
lists these 40 ports in a note and does not judge them. The Liberty views
also list the supplies ``VDD`` and ``VSS`` as input pins, which the check
notes.

Crossing arrivals
-----------------

``scripts/clock_report.tcl`` now lists every register of the launching
clock in the timed fan-in of each crossing endpoint (``get_fanin``), so
each launch and capture pair is listed once, where it listed only the
launch of the worst path. Its table per corner names the script, the
database, the constraints and the parasitics. ``scripts/crossing_report.py``
joins both corners into ``runs/crossings-r10.txt``, with a summary by clock
pair, the 20 worst pairs at each corner by name, and every pair. The
``clocks`` target runs both (``CLOCK_SPEF_SLOW``, ``CLOCK_SPEF_FAST``,
``CROSSING_REPORT``). On run ``full`` 10 the two corner sessions were run
as that target runs them, with 2 threads, on ``6_final.odb`` with the SPEF
views of each corner, in the functional mode.

.. code-block:: text

   from     to       corner   pairs   over  worst_ns  mean_ns
   clk_core clk_half slow       488     80    -0.911   -0.175
   clk_core clk_half fast       488      0    -0.326    0.015
   clk_core clk_qtr  slow      1645   1479    -1.262   -0.876
   clk_core clk_qtr  fast      1645      0    -0.493   -0.320
   clk_half clk_core slow      2078   2078     1.597    1.292
   clk_half clk_core fast      2078   1024     0.628    0.481
   clk_qtr  clk_core slow       256    169     0.839    0.566
   clk_qtr  clk_core fast       256      0     0.301    0.184

The difference is the launch arrival less the capture arrival, both late
rising arrivals from the ``clk_core`` port. No path crosses between
clk_half and clk_qtr. The worst pairs at both corners are the packet
buffer's read-data registers of bank 1 on clk_half into the read
scheduler's segment registers on clk_core
(``u_pkt_buffer/gen_bank[1].read_data[51]`` to
``u_buf_read/gen_segment[2].odd_entry[51]``, 4.659 against 3.062 ns at the
slow corner). The worst pair into clk_qtr is ``u_cfg_regs/event_count[14]``
(2.033 ns) into ``u_cfg_regs/g_reply[1].stored[14]`` (3.295 ns). 3,806 of
4,467 pairs exceed 0.5 ns at the slow corner and 1,024 at the fast corner,
so run ``full`` 10 misses the crossing target, as its record states. The
worst slow figure is 1.597 ns, where run ``full`` 10's record reads
1.53 ns from the worst path of each endpoint. Two changes can account for
the difference, which was not split between them: the slow SPEF view has
12% more capacitance than the nominal extraction, and every launch is now
listed.

Four-state reset
----------------

``scripts/fourstate.py --netlist`` now simulates the netlist given
(``make fourstate FOURSTATE_NETLIST=...``), and the testbench (``tests/fourstate_tb.sv``) reads a flat final netlist by the
clock and reset unit's escaped names. The testbench gained three checks:

- the divider phase is followed in every core cycle from the first lock
  until the next core reset, so any break in the sequence 11, 01, 10, 00 of
  (``clk_half``, ``clk_qtr``) fails;
- the core reset must be asserted at each of the four divider counts;
- ``rst_spi_n`` is asserted alone and released at each of the four divider
  counts, and the divider phase must run through each of these resets.

Two changes make the final netlist simulate as timed. Icarus switches the
clock tree's buffers in zero time but one event after another, so a
register near the root could update before a leaf register samples it. The
script therefore gives every flip-flop and latch output of a run-time copy
of the kit's cell models a delay of 0.1 ns. The two divider flip-flops are
clocked ahead of the tree in the layout, so they keep no delay (a run-time
copy of the netlist gives them an undelayed copy of their cell). The
divided clocks then rise with ``clk_core`` and each crossing's data one
delay later. The check of each rising divided clock now allows 0.5 ns after
the ``clk_core`` edge. In the stitched netlist ``scan_out`` shows the last
flip-flop of each chain, which holds data without a reset in operation, so
it is not judged there. While the shared failure task was automatic,
Icarus reported the divided clocks unknown in two cycles in which a probe
read them known, each time as another process called the same task. The
task is now a function, and the false report is gone.

.. code-block:: text

   fourstate: mid-operation reset 7: clk_half and clk_qtr rise together in cycle 4 after release
   fourstate: clk_spi reset released at 7201.5 ns, divider count 3
   fourstate: core reset asserted at counts 1111, clk_spi reset released at counts 1111
   fourstate: 856 forwarded clock phases, shortest 12.00 ns
   fourstate: 1240 core cycles, 0 failures
   fourstate: netlist simulation: PASS

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - ``6_final.v`` of run ``full`` 10
     - pass: both divided clocks in phase in cycle 4 after each of 9 core
       resets, core reset asserted at every count, clk_spi reset released
       at every count, shortest forwarded clock phase 12.00 ns over 856,
       49 s
   * - ``1_2_yosys.v`` of run ``full`` 10
     - pass, the same figures, 35 s
   * - ``6_final.v`` with ``u_clk_rst/divider_count[1]`` taken out
       (``--remove``)
     - fail as it must: 2,820 failures, ``stat_clk`` and ``rpl_clk``
       unknown, no forwarded clock phase, divider count never read

Before the waits for a divider count were bounded, the run with the
divider flip-flop taken out never ended and was stopped by the script's
time limit of 1,200 s, which also fails.

What failed or went unchecked
-----------------------------

- The crossing target of 0.5 ns is missed at both corners (above).
- The Liberty views carry no timing for the 36 status and reply ports and
  none for the two forwarded clocks, and they list the supplies as input
  pins.
- The reference timing in the view check runs in the same timer as the
  model builder. It shows that the views match this database at each
  corner, not that the timer's model is right.
- The four-state simulation has no cell or wire delays, so it judges
  values and phases, not timing. The 0.1 ns output delay stands in for the
  balanced tree.
- The views have not been read by any tool other than OpenROAD and KLayout.
