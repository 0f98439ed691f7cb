Run full 17: the RTL of the credit reset that takes good lanes
=============================================================

Three faults of the RTL of run ``full`` 16 were mended at commit 28ca6f6,
together with the release of the core reset:

- The shared limit's pool term kept nothing back for descriptors on their
  way to the descriptor queue, so behind a stalled mapper 900 short packets
  made the write scheduler push the queue at 512 entries (the assertion
  ``push_has_room`` fired). The pool now keeps 2 x 8 + N entries back.
- A credit reset dropped every lane from its start to the end of its run,
  so packets that the source had ended before it saw the third framing word
  were lost without notice, 4 to 7 for each ``STAT_EN`` clear and 2 to 6 for
  each DIP-2 recovery. Lanes without an error are now taken, and the packets
  still open at the end of the run are closed as errored.
- The core reset was released five cycles after the synchronized request,
  so the divided clocks first rose together on edge 11 after ``rst_core_n``.
  The release now follows the request on the next edge (edge 6).

The third fault of that RTL, the full-load input rate below 9,950 Mb/s in
some starts, has no mend (doc/specification.rst, Throughput). The testbench
and the project's checks that go with these changes are recorded in
runs/bench-good-lanes.rst and runs/reset-clock-checks.rst.

How it was run
--------------

A clean clone of commit 28ca6f6 ran ``make signoff NUM_CORES=12
SIGNOFF_CORES=8`` with an empty home folder, from 05:53. The flow files are
those of run ``full`` 16, and the ECO stage ran by default, its reroute of an
open net included, with no step by hand. Before the sign-off run started,
the clone was moved to commit e99ba9c, which changes only the testbench, the
four-state testbench, the clock report and documents, so that the sign-off
run's bench and the project's checks are those of the mended testbench. A
clean checkout of e99ba9c or later rebuilds the same database, since no file
that the flow reads changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
   * - Synthesis to placement
     - 06:05
     -
   * - Clock tree
     - 06:22
     - setup -0.75 ns after the tree stage's repair (estimates)
   * - Global route
     - 06:48
     - setup -2.392 ns before repair, -0.845 ns and hold +0.050 ns after
   * - Detailed route and antennas
     - 07:45
     - 0 violations after 29 min of detailed routing; three antenna rounds
       with 555, 17 and 4 diodes
   * - ECO stage
     - 08:18
     - 3 delay cells before each forwarded clock output, 1 on each of 2 reset
       pins, 13 on shift-mode hold pins, 58 hold buffers, 14 diodes; 237 cells
       and 469 nets changed; its own extraction reads setup -0.717 ns
   * - ECO open-net check and reroute
     - 08:18
     - the stage's route split ``clock_trunk_clk_core_west_2_1_3_net`` again,
       as in runs ``full`` 15 and 16; the check found it, the reroute routed
       it from 45 guides, and the check then passed
   * - Finishing
     - 08:30
     -

The tree stage's line:

.. code-block:: text

   final |      17 |     174 |       96 |      0 |   112 |    +0.0% |   -0.750 |      -32.4 |      -82.3 |    258 | u_gfp_encap/spare_word\[27\]$_DFFE_PP_/D

The ECO stage's open-net check and reroute:

.. code-block:: text

   [ERROR FLW-0105] 3 driver or load pins have no or partial parasitics in 5_route_eco.odb: {partial clock_trunk_clk_core_west_2_1_3/X (clock_trunk_clk_core_west_2_1_3_net)} {load clock_trunk_clk_core_west_2_1_4/A} {load ANTENNA_462/A}
   [INFO FLW-0112] ECO routes clock_trunk_clk_core_west_2_1_3_net again (45 guides)
   [INFO FLW-0108] Every driver with a load in 5_route_eco.odb has whole parasitics

Global routing after repair read -0.845 ns against -0.250 ns in run ``full``
14. The worst paths are again the packer's (``u_spi_pack``) and the
encapsulator's spare word. No closure change was made for this run.

Sign-off
--------

The sign-off command ran whole once, 08:30 to 09:38, with 8 threads:

.. code-block:: text

   SIGNOFF FAIL espinho (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pkt_buffer/gen_bank[0].gen_word[2].u_sram/u_macro/B_DOUT[12] 67.62 fF (at most 64), u_pkt_buffer/gen_bank[1].gen_word[0].u_sram/u_macro/B_DOUT[8] 65.57 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.71861 ns (at least 0), u_spi_pack/piece_select[38]$_DFF_PN0_/Q to u_spi_pack/write_replay[2]$_DFF_PN0_/D; 162 of 47923 endpoints miss, by 34.48 ns in all
   fail slew/func/typ_1p20V_25C: 206.09 ps (at most 150), u_pkt_buffer/gen_bank[1].read_data[69]$_DFF_P_/CLK; 1 of 23677 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``full`` 16
     - Run ``full`` 17
   * - Setup, slow corner
     - -0.567 ns, 91 endpoints
     - -0.719 ns, 162 endpoints
   * - Worst hold
     - +0.013 ns
     - +0.002 ns
   * - Capacitance
     - no pin over
     - 2 SRAM output pins over 64 fF
   * - Clock slew
     - 88.4 ps
     - 206 ps on one clk_half pin
   * - Port register skew, clk_core, slow
     - 1.09 ns
     - 0.82 ns
   * - clk_core insertion and skew, slow
     - 3.96 and 2.55 ns
     - 4.13 and 2.71 ns
   * - clk_spi skew, slow and fast
     - not measured
     - 0.83 and 0.37 ns
   * - Power, IR drop
     - 167.0 mW, 0.142%
     - 168.5 mW, 0.134%
   * - Utilization
     - 52.75%
     - 52.91%

Of the project's checks in ``make signoff``, utilization, latency (4 core
cycles, 2 ``stat_clk`` cycles), the four-state reset (divided clocks in phase
by edge 6 from ``rst_core_n`` over 10 releases, shortest forwarded phase 12.00
ns) and the scan shift (8 of 8 chains) pass, and the clock report fails. The
make line reads 6 passed, 2 failed.

The two capacitance misses and the slew miss are new in this layout and their
cause was not analysed; no ECO was run for them, and the hand-off views were
not written again from this database.
