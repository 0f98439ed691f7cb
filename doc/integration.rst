Integration notes
=================

Espinho-SPI4 is delivered as one hard block, ``espinho``, with its GDS, LEF,
Liberty views at the slow, typical and fast corners, the final netlist, SPEF and
the SDC of both modes. This page lists what you must provide around it.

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

The block divides ``clk_core`` by 2 and 4 inside. ``stat_clk`` and
``rpl_clk`` are the quarter-rate clock forwarded with the data they time. Time
the status and reply receivers against those forwarded clocks, not against
``clk_core``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Reference
   * - ``spi_data``, ``spi_ctl``, ``spi_valid``
     - 2.9 ns input delay
     - ``clk_spi`` at the block's registers
   * - ``map_data``, ``map_valid``, ``map_ready``
     - 2.4 ns input and output delay
     - ``clk_core`` at the block's registers
   * - ``stat_data``, ``rpl_data``, ``rpl_valid``, ``rpl_ready``
     - 12 ns input and output delay
     - ``stat_clk`` and ``rpl_clk`` at the pins
   * - scan and test ports
     - 10 ns at 40 ns
     - ``clk_core`` in shift mode

Every input is driven as by sg13g2_buf_4 and every output loaded with 20 fF in
the block's constraints. Delays count from the mean clock arrival at the
block's port registers, which the block's SDC computes from its own layout.

Resets
------

Both resets are asynchronous at the pins and active low. Hold each for at least
16 ``clk_core`` cycles with both clocks running. ``rst_spi_n`` may be asserted
alone to restart the SPI-4.2 link; the mapper and reply ports keep running.
The forwarded clocks stop low during core reset, with no short pulse.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional operation. In shift mode
``test_mode`` is high, every clock inside the block is ``clk_core``, both
resets are held inactive, and the eight chains run from ``scan_in[i]`` to
``scan_out[i]``.

Floorplan and power
-------------------

The block is a 3:2 rectangle. Its pins are on the sides that face the units
they serve: the PHY on the west, the mapper on the east, status and replies on
the south, the chip clock and reset at the centre of the south edge, and the
test ports on the north. A 200 x 200 um area in the north-east corner is kept
clear of cells, signal routing and the block's power grid for the chip's
process monitor. Signals use Metal1 to Metal5. The block's grid ends in
vertical TopMetal1 stripes; drop the chip's TopMetal2 grid onto them. The
block's limit of 3% static drop on each rail counts from the points where
TopMetal2 crosses its TopMetal1 stripes, so the chip's own drop down to
TopMetal2 comes on top of it.
