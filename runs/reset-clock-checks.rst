Reset phase and clk_spi skew checks
===================================

Divided clocks from the reset pin
---------------------------------

The four-state reset simulation counted the divided clocks from the rise of
the internal core reset, and the interface document (section Resets) counts
them from the release of ``rst_core_n``. It read cycle 4 on every release,
both on the RTL of d77cf7c, whose core reset cleared five cycles after the
synchronized request, and on that of 28ca6f6, where it clears on the next
edge:

.. code-block:: text

   fourstate: mid-operation reset 7: clk_half and clk_qtr rise together in cycle 4 after release
   fourstate: testbench PASS

``tests/fourstate_tb.sv`` now counts ``clk_core`` rising edges from the rise of
``rst_core_n``, which it places between two edges, to the first edge on which
``clk_half`` and ``clk_qtr`` rise together from low and after which they keep
their phase to the end of a 48-edge window. It does so after both power-up
releases and after each of the 8 core resets, which are asserted at every
divider count, and it fails when the edge is later than 8. The check on the
forwarded clocks' phases is unchanged.

Both commits were synthesized with ``make synth`` in clones of their own, and
``scripts/fourstate.py`` ran on each synthesized netlist:

.. code-block:: text

   fourstate: mid-operation reset 7: clk_half and clk_qtr rise together on clk_core edge 11 after rst_core_n rises
   fourstate: ERROR at 6048.0 ns: mid-operation reset 7: divided clocks in phase on edge 11, later than edge 8
   fourstate: 1276 core cycles, 10 failures

   fourstate: divided clocks in phase by clk_core edge 6 after rst_core_n rises, over 10 releases (limit 8)
   fourstate: 896 forwarded clock phases, shortest 12.00 ns
   fourstate: 1275 core cycles, 0 failures

The flat netlist written from the tree stage's database of 28ca6f6 also reads
edge 6 on all 10 releases and passes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Count from the internal reset
     - Count from ``rst_core_n``
   * - d77cf7c, synthesized
     - cycle 4, pass
     - edge 11, fail
   * - 28ca6f6, synthesized
     - cycle 4, pass
     - edge 6, pass
   * - 28ca6f6, tree stage, flat
     -
     - edge 6, pass

Icarus resolves every synchronizer in one cycle, so the late case (edge 7)
is derived from the RTL and was not simulated.

Skew of clk_spi
---------------

The clock report measured insertion and skew for ``clk_core``, ``clk_half``
and ``clk_qtr`` only, and the skew target within a domain applies to
``clk_spi`` too. ``scripts/clock_report.tcl`` now takes ``clk_spi`` from its
own port in functional mode, judges its skew like the other domains and prints
its insertion without a target. ``make clocks`` on a copy of the tree stage's
database of 28ca6f6 (placement estimates) read:

.. code-block:: text

   clock_report: clk_spi    1127 sinks, insertion 2.240 ns (no limit) at u_spi_fifo/entry[174]$_DFF_P_/CLK, skew 0.833 ns (limit 0.6), earliest u_spi_fifo/g_sync[4].u_read_sync/stage[0]$_DFF_PN0_/CLK
   clock_report: MISS clk_spi skew 0.833 ns
   clock_report: clk_spi    1127 sinks, insertion 0.965 ns (no limit) at u_spi_fifo/entry[174]$_DFF_P_/CLK, skew 0.359 ns (limit 0.6), earliest u_spi_fifo/g_sync[4].u_read_sync/stage[0]$_DFF_PN0_/CLK

To see the fast corner fail, the latest sink, ``u_spi_fifo/entry[174]``, was
moved 3.4 mm east in a second copy of the database. Its skew then read
2.036 ns fast and 3.172 ns slow, each with its ``MISS clk_spi skew`` line, and
the fast corner counted 1,124 misses against 1,123.

.. list-table::
   :header-rows: 1

   * - Database
     - Insertion, slow / fast (ns)
     - Skew, slow / fast (ns)
   * - 28ca6f6, tree stage
     - 2.240 / 0.965
     - 0.833 (miss) / 0.359
   * - same, one sink moved 3.4 mm
     - 4.579 / 2.642
     - 3.172 (miss) / 2.036 (miss)

The slow corner misses by 0.23 ns on placement estimates. No routed or
extracted figure for ``clk_spi`` has been taken yet.
