Integration notes
=================

Espinho-SPI4 is delivered as one hard block, ``espinho``, with its GDS, LEF,
Liberty views at the slow and fast corners, the final netlist, SPEF and
the SDC of both modes. This page describes what is built at the block's edge
and what you must provide around it.

Figures on this page name the run that measured them. Run ``full`` 13 built
the present RTL to GDS from a clean checkout and ran the full sign-off once
(runs/full-13.rst); the views of ``make views`` come from its final
database. Runs ``full`` 12 and 10 were built in the same way
(runs/full-12.rst, runs/full-10.rst). No database is signed off, because
timing is still open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk_core``
     - 166.67 MHz
     - chip clock pin
     - Also the scan test clock (25 MHz) in shift mode
   * - ``clk_spi``
     - 155.52 MHz
     - PHY macro
     - Asynchronous to ``clk_core``

The block divides ``clk_core`` by 2 and by 4 inside and times the three clocks
as one synchronous family. Drive ``clk_core`` with a clean clock from reset
on, because the divided clocks take their phase from it.

Insertion delay
~~~~~~~~~~~~~~~

The ``clk_core`` pin sits at the centre of the south edge and drives one
sg13g2_buf_16 at the pin, which drives everything else. The divider flip-flops
and the ``clk_half`` and ``clk_qtr`` multiplexers are fixed on the lowest row
beside the pin, so the three clocks start from one point. From there trunks of
sg13g2_buf_16 on Metal4 and Metal5, at double width and spacing, run to a tap
in each macro pin channel and in each tile of at most 600 um of the west and
east regions and the south strip. Every trunk of one clock has the same number
of stages, one for each 1,000 um of its longest trunk (``CLOCK_TRUNK_STEP``). The tree tool builds the
trees below the taps, behind every clock gate and on ``clk_spi``, which enters
on the west edge and passes one clock multiplexer first. Since run ``full`` 13 the trees below
the taps use sg13g2_buf_4 and sg13g2_buf_8; the tree tool, left to itself,
had used sg13g2_buf_16 for every one of them.

The port budgets count from the mean clock arrival at the block's port
registers, so that mean is the insertion delay that matters at each clock
port. Run ``full`` 13's sign-off run read, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock at its port registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Widest spread from the mean, slow (ns)
   * - ``clk_core``, from the ``clk_core`` pin
     - 2.83
     - 1.81
     - 1.24
     - 1.09
   * - ``clk_spi``, from the ``clk_spi`` pin
     - 1.84
     - 1.14
     - 0.74
     - 0.15
   * - ``clk_qtr``, from the ``clk_core`` pin (status and reply registers)
     - 2.78
     - 1.74
     - 1.16
     - 0.90
   * - ``clk_test`` in shift, from the ``clk_core`` pin
     - 2.76
     - 1.77
     - 1.21
     - 2.58

Run ``full`` 12 read 2.90, 1.94, 2.71 and 2.82 ns at the slow corner, with
spreads of 1.19, 0.15, 0.84 and 2.64 ns; run ``full`` 10 read 3.06, 1.90,
2.86 and 2.98 ns.

The specification's target is the latest arrival at any sink, 2.7 ns on
``clk_core`` and 3.2 ns through the divider. Run ``full`` 13 read 4.01 ns on
``clk_core``, 3.86 ns on ``clk_half`` and 3.50 ns on ``clk_qtr`` at the slow
corner after routing (``scripts/clock_report.tcl``); run ``full`` 12 read
4.71, 3.67 and 3.35 ns. These misses are open in ``signoff/pending``.

The clock report (``make clocks``) takes the late rising arrival at every
sink, at the slow and the fast corner. ``clk_core``, ``clk_half`` and
``clk_qtr`` count from the ``clk_core`` pin and ``clk_spi`` from its own pin.
Each domain's latest arrival is judged against the specification's insertion
target, and the spread from its earliest to its latest sink against the skew
target within a domain. ``clk_spi`` has no insertion target, so its latest
arrival is printed only.
On the tree stage's database of commit 28ca6f6, with placement estimates,
``clk_spi`` reached its 1,127 sinks by 2.24 ns at the slow corner and 0.97 ns
at the fast one, with a skew of 0.83 ns slow, a miss, and 0.36 ns fast.

.. note::

   The insertion delays of the delivered database come from the final
   database. They are given in the README's target table.

The Liberty views carry the block's clock delays. They are written from the
mode's constraints without their input driving cell (``sg13g2_buf_4``), so
every arc, the clock ports' included, starts at the block's pin and the chip
times its own driver ahead of it once. The mapper budget counts
from the block's mean arrival, not from its ``clk_core`` pin, so balance the
chip's mapper registers to arrive that much later than the pin. Any difference
comes out of the 2.4 ns.

Forwarded clocks
~~~~~~~~~~~~~~~~

``stat_clk`` and ``rpl_clk`` are ``clk_qtr`` (41.67 MHz, high for 12 ns and
low for 12 ns) forwarded to the south edge, each through its own latch clock
gate (sg13g2_slgcp_1). ``stat_data``, ``rpl_data`` and ``rpl_valid`` are
launched on the rising edge of ``clk_qtr`` and change after the rising edge of
their forwarded clock at the block's pins. ``rpl_ready`` is sampled on the
next rising edge. Time the status and reply receivers against these forwarded
clocks, not against ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Reference
     - Block's guarantee or requirement
   * - ``stat_data``, ``rpl_data``, ``rpl_valid``
     - out
     - rising edge of ``stat_clk`` or ``rpl_clk`` at the block's pin
     - Valid at most 12 ns after that edge, and not changed before it
   * - ``rpl_ready``
     - in
     - rising edge of ``rpl_clk`` at the block's pin
     - Must be valid at most 12 ns after the edge that launches it, and held
       until the next rising edge

Capture the outputs on the next rising edge of the forwarded clock. Your
receiver then has 12 ns for its own setup and for the skew between each
forwarded clock and its data on the chip's wires, and its hold must come from
routing the data no earlier than the clock.

The forwarded clocks stop low while the core is in reset and restart without a
short pulse. Run ``full`` 10's synthesized netlist showed a shortest phase of
12.0 ns over 592 phases in the four-state reset simulation
(``scripts/fourstate.py``). In shift mode both forwarded clocks carry the test
clock through their gates, which ``scan_en`` holds open. Run ``full`` 10 read
-1.21 ns of output hold at the slow corner on ``stat_clk`` against the shift
budget, an open item in ``signoff/pending``. Do not use ``stat_clk`` or
``rpl_clk`` as a timed data output in shift mode.

.. note::

   The delay from ``clk_core`` to each forwarded clock pin in the delivered
   database comes from the final database. It is given in the README's target
   table.

Port budgets
------------

The budgets on ``clk_spi``, ``clk_core`` and ``clk_test`` count from the mean
clock arrival at the block's port registers (table above), which the block's
SDC computes from its own layout. The status and reply budgets count from the
forwarded clocks at the block's pins. Every input is driven as by
sg13g2_buf_4 and every output loaded with 20 fF, and cell and wire delays are
derated by 5% early and late. The last column is what the
budget leaves inside the block after setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Budget outside the block (max, min)
     - Reference
     - Left inside
   * - func
     - ``spi_data``, ``spi_ctl``, ``spi_valid``
     - 2.9 ns, 0 ns input delay
     - ``clk_spi`` (6.43 ns)
     - 3.34 ns
   * - func
     - ``map_data``, ``map_valid``, ``map_ready``
     - 2.4 ns, 0 ns input and output delay
     - ``clk_core`` (6.0 ns)
     - 3.42 ns
   * - func
     - ``stat_data``, ``rpl_data``, ``rpl_valid``, ``rpl_ready``
     - 12 ns, 0 ns input and output delay
     - ``stat_clk`` and ``rpl_clk`` at their pins (24 ns)
     - 11.28 ns
   * - func
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 2.4 ns, 0 ns, setup of ``scan_in`` cut
     - ``clk_core``
     - 3.42 ns on ``scan_out``
   * - func
     - ``rst_core_n``, ``rst_spi_n``
     - at most 6.0 ns from the pin to the reset synchronizers, no hold check
     - none, asynchronous
     -
   * - func
     - ``test_mode``
     - held at 0
     - static
     -
   * - shift
     - every input but the clock, and every output
     - 10 ns, 0 ns input and output delay
     - ``clk_test`` at the ``clk_core`` pin (40 ns)
     - 28.8 ns
   * - shift
     - ``test_mode``
     - held at 1
     - static
     -

In functional sign-off ``scan_en`` is held at 0. The flow itself leaves it
free with the mapper's budget, so that repair also sees the hold of the shift
paths.

Run ``full`` 10's full sign-off run met every output setup budget, with
0.88 ns to spare at the slow corner, and missed output hold on ``map_data`` by
0.05 ns at the fast corner and input hold on ``scan_in[2]`` by 0.04 ns at the
slow corner. ``scan_in[7]`` meets logic with no buffer between.

.. note::

   The port timing of the delivered database comes from the final database.
   It is given in the README's target table.

Resets and test mode
--------------------

Both resets are asynchronous at the pins and active low. Hold each for at least
16 ``clk_core`` cycles with both clocks running. They need no order: either
may be asserted alone, and each is released on its own.

``rst_core_n`` passes a two-stage synchronizer on ``clk_core``. The reset then
proceeds in this order, counted in ``clk_core`` cycles from the edge on which
the synchronized request changes. That is the second edge after the pin
changes, or the third when the first stage resolves late.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Assertion
     - Release
   * - 1
     - The forwarded-clock enables fall. The latch gates close in the next low
       phase of ``clk_qtr``, so ``stat_clk`` and ``rpl_clk`` finish their high
       phase and stay low.
     - The core reset register clears, and the ``clk_spi`` write side of the
       input FIFO starts its own release.
   * - 2
     -
     - All four copies release in the same cycle, the divider starts from
       count 0, and the forwarded-clock enables rise.
   * - 4
     -
     - The divider steps to count 2, so ``clk_half`` and ``clk_qtr`` rise
       together, and ``stat_clk`` and ``rpl_clk`` restart with a full high
       phase.
   * - 6
     - The core reset register sets and clears the ``clk_spi`` write side of
       the input FIFO.
     -
   * - 7
     - Four copies of it, for the front end, the back end, the control units
       and the divider, reset their logic. The divider resets synchronously
       to count 0 (``clk_half`` high, ``clk_qtr`` low), every other register
       asynchronously.
     -

Outputs on the core clocks therefore change about 9 ``clk_core`` cycles after
``rst_core_n`` falls, right after a ``clk_core`` edge, and the logic is
released on the fourth edge after it rises. A frame in progress on the mapper
port is cut off there. The interface document (section Resets) gives the
edge from which the divided clocks run in fixed phase to ``clk_core``. The
synthesized netlist of the present RTL reached that phase on edge 6 after
both power-up releases and after each of 8 core resets, asserted at every
divider count, in the four-state reset simulation (``scripts/fourstate.py``).

``rst_spi_n`` clears the ``clk_spi`` write side of the input FIFO at once,
through the clear of a two-stage synchronizer on ``clk_spi``, which releases
two ``clk_spi`` cycles after the pin rises. It also reaches ``clk_core``
through a two-stage synchronizer, where it holds the read side of the FIFO
empty and the decoder out of sync. That starts a credit reset (interface
document, section Credit reset), so the network processor must discard its
credit on the framing run that follows. The mapper and reply ports keep
running.

Tie ``test_mode`` and ``scan_en`` low in functional operation. With
``test_mode`` high every clock multiplexer selects ``clk_core``, so one test
clock reaches every flip-flop and macro, and both reset requests, the four
unit reset copies and the ``clk_spi`` write-side reset are held inactive.
``scan_en`` high opens every clock gate through its test enable and holds every
macro enable low. When ``test_mode`` returns to 0 the registers hold whatever
was shifted in, so assert both resets before functional use.

Scan
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). The chains are
stitched after global placement in the order of a serpentine through vertical
bands 100 um wide, so the chain membership is that of each run's placement.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its last flip-flop
drives ``scan_out[i]`` directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``test_mode``
     - 1
     - Static scan test mode
   * - ``scan_en``
     - 1
     - Shift enable, 1 to shift
   * - ``scan_in``
     - 8
     - Chain inputs
   * - ``scan_out``
     - 8
     - Chain outputs

The chains start on a ``clk_core`` flip-flop, since ``scan_in`` is budgeted
against ``clk_core``, and none ends on the first stage of a synchronizer. The
``clk_spi`` flip-flops are ordered first, so only one chain changes between the
``clk_spi`` and ``clk_core`` trees, and a lockup latch (sg13g2_dllrq_1) stands
at each change. Runs ``full`` 12 and 13 stitched 23,669 flip-flops into 8
chains of 2,958 or 2,959 with 2 lockup latches, and ``scripts/scan_shift.py``
shifted through all 8 of each one's routed chains intact. Since run ``full``
13 each ``scan_in`` port drives a port buffer (sg13g2_buf_1) before its chain. Run ``full`` 10 stitched 23,115
flip-flops into 8 chains of 2,889 or 2,890 with 2 lockup latches, and buffered ``scan_en`` with 3,304
buffers in 4 levels. A load therefore takes 2,890 shift cycles, 115.6 us at
25 MHz. The shift simulation (``scripts/scan_shift.py``) moved a pattern
through all 8 chains of run ``full`` 10's routed database intact.

.. note::

   The chain lengths and the chain order of the delivered database come from
   the final database. They are given in the README's target table, and the
   order is in the final netlist.

Floorplan and pins
------------------

The die is 3,851.04 x 2,577.96 um, with the core from (14.88, 15.12) um to
(3,836.16, 2,562.84) um. Pins are 0.4 x 1.0 um at a pitch of 10 um, on Metal3
on the west and east edges and on Metal2 on the south and north edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - PHY (``clk_spi``, ``rst_spi_n``, ``spi_valid``, ``spi_ctl``, ``spi_data``)
     - west
     - centred on the middle of the edge
   * - Mapper (``map_ready``, ``map_valid``, ``map_data``)
     - east
     - centred at 30% of the height, below the descriptor macro
   * - Chip clock (``clk_core``, ``rst_core_n``)
     - south
     - centred on the middle of the edge
   * - Status and replies (``stat_*``, ``rpl_*``)
     - south
     - centred at 30% of the width
   * - Test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - north
     - ending 100 um west of the keep-out

Signals route on Metal2 to Metal5, and the block has no signal above Metal5 and
no supply shape above TopMetal1 (routing check of run ``full`` 10).

Keep-out
~~~~~~~~

The 200 x 200 um corner from (3,651.04, 2,377.96) um to (3,851.04,
2,577.96) um is kept for the chip's process monitor. The block places a hard
placement blockage over it and obstructions on all 14 routing and via layers
of the kit, TopMetal2 included, shortens the 49 rows that would run into it,
and cuts its power grid around it. The floorplan of run ``full`` 10 logged
"Keep-out at (3651.04, 2377.96) blocks placement and 14 layers". The descriptor
macro stands 20 um below it. A check in CI (``scripts/check_layout.py``) fails
if a cell lies in it or a routing layer is left open. Place the monitor and its wiring
there from the chip's side.

Power grid
----------

The block has two supply nets, VDD and VSS, and its supply pins are its
TopMetal1 stripes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Connects
   * - Metal1
     - Rails along every row, 0.44 um wide
     - Standard cells, via stacks straight up to TopMetal1
   * - Metal5
     - Horizontal stripes over the macros only, 2.2 um wide at a pitch of
       22.68 um
     - The macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and TopMetal1
   * - TopMetal1
     - Vertical stripes, 4.0 um wide, a VSS and a VDD stripe 37.8 um apart
       in every 75.6 um
     - Rails and macro stripes below, the chip's TopMetal2 above

The stripe pattern is placed about the corridor between the two macro
columns, with a VSS stripe 18.9 um west of the corridor's centre and a VDD
stripe 18.9 um east of it, so that the rows in the corridor reach both nets.
Run ``full`` 10 placed the pattern at an offset of 61.36 um, with 50 stripes of
each net. The logic area has no Metal5 stripes, which leaves Metal5 to
signals there.

Feed points and the IR-drop share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's static drop is measured from feed points, where the chip's
TopMetal2 straps cross the block's TopMetal1 stripes of the same net, with
ideal supplies at those points. ``make power-sources`` writes them to
``signoff/power_sources.toml`` from the routed database
(``scripts/power_sources.tcl``). Runs ``full`` 10 and 12 each gave 647 VDD
and 648 VSS feed points.

The specification's limit of 3% static drop on each rail is the block's own
share, since the block is one flat level. The chip's drop from its bumps down
to the TopMetal2 straps at these points comes on top of it, so budget your
grid for the total that a cell in the block sees. Run ``full`` 13's sign-off
run read 0.135% (1.61 mV) on VDD and 0.142% (1.71 mV) on VSS (run ``full`` 12:
0.133% and 0.189%; run ``full`` 10: 0.136% and 0.137%), so the block used
less than a fifteenth of its share.

.. note::

   The drop of the delivered database comes from the final database. It is
   given in the README's target table.

TopMetal2
~~~~~~~~~

TopMetal2 is the chip's. The block draws nothing on it, and expects the chip
to provide:

* Straps running east to west across the block, VDD and VSS alternating, at
  a pitch of 200 um for each net. VDD straps lie at 50 um plus a multiple of
  200 um from the block's south edge, VSS straps at 150 um plus a multiple of
  200 um.
* A TopVia2 connection wherever a strap crosses a TopMetal1 stripe of its own
  net, since the block has none.
* Straps wide enough that their own drop stays within the chip's share.

The keep-out has no stripe of the block, and the block's obstruction there
covers TopMetal2, so stop the straps that would cross it at its west edge
(x = 3,651.04 um). If your straps run at another pitch or offset, the feed points and the
drop no longer match the block's sign-off. Change ``strap_pitch`` and
``strap_offset`` in ``scripts/power_sources.tcl``, rerun
``make power-sources`` and the sign-off drop check.

Fill and density
----------------

The rows are filled with filler cells (sg13g2_fill_1 and sg13g2_fill_2, no
decap cells, because decaps placed after routing break the Metal1 spacing
rules). Run ``full`` 10 placed 1,240,329 of them.

The block is not filled with metal fill. The fill stage of the flow passes the
routed database through unchanged, so the GDS holds only the block's own
shapes. Fill the block after assembly, with the rest of the chip, and check the
kit's density rules there. They are not run in the block's sign-off, because
each windowed coverage rule takes about 25 minutes on this block and the deck
about 2.5 hours. The one run of them, on run ``full`` 10's GDS, was stopped
after 80 minutes in the third windowed rule without a result
(runs/full-10.rst). The kit's main DRC deck found no violation in that run.
