The CI part of the flow
=======================

``make ci-flow`` runs synthesis, the outline, the floorplan and global
placement with the chains stitched, in a variant of its own (``ci``). Global
placement runs without its routability pass, and the flow's metric reports
are skipped. It then checks the placed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Fails on
   * - ``flow/check_placed.tcl``, once with each mode's SDC
     - an object query in the SDC that matches nothing, an unconstrained
       endpoint, a macro that is not fixed, lies outside the core, off the
       manufacturing grid or over another macro or a hard blockage, a supply
       pin on no supply net, a supply net without grid
   * - ``scripts/check_layout.py``
     - utilization, outline, keep-out, pin sides, macro orientation,
       ``MAX_ROUTING_LAYER`` and the eight chains
   * - ``signoff run --early`` on the stitched database
     - whatever the early sign-off run fails

Every check runs even when an earlier one fails, and the target fails at the
end if any did.

First run
---------

Run ``ci`` 1 was made from a clean export of the repository after the packer
was rewritten to share its channel update logic, with 8 cores. Synthesis gave
75,997 cells, of which 6,621 are buffers that the flow removes, and 17,490
flip-flops, so the outline script sized the core at 3,469 x 2,313 um. Global
placement converged at iteration 462 (overflow 0.099 in the west region), and
the chains came out as 8 of 2,173 or 2,174 flip-flops with one lockup latch.
Both placed-database checks and ``check_layout.py`` passed, and the target
failed on the early sign-off run, as described below.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis
     - 3 min 56 s
   * - Floorplan, with scan replacement, macros, rows and grid
     - 50 s
   * - Global placement, stitching and the scan enable tree
     - 5 min 36 s
   * - Placed-database checks, both modes
     - 1 min 5 s
   * - ``check_layout.py``
     - 10 s
   * - Early sign-off run
     - 3 min 45 s
   * - Whole target
     - 15 min 13 s

Repair and slack
----------------

Repair (``3_4_place_resized``) was run after the target on the same
database, with the flow's metric reports skipped. It took 3 min 19 s, of
which 174 s were ``repair_design``. Setup slack at the slow corner, with
``constraints/func.sdc`` (5% derates, scan enable held at 0) and placement
parasitics (``flow/slack.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
   * - clk_core
     - -20.303
   * - clk_half
     - 2.245
   * - clk_qtr
     - -4.046
   * - clk_spi
     - 0.559
   * - rpl_clk
     - 4.030
   * - stat_clk
     - 9.531

The picture in ``doc/layout.png`` is this repaired database of run ``ci`` 1
(``make picture PICTURE_ODB=...``). Total negative slack is -32,421 ns. The ten worst clk_core paths all start at
``u_spi_pack/piece[53]`` and end on the packer's shared channel state, which
is the channel update stage that the packer's rewrite leaves over the clock
period:

.. code-block:: text

   -20.303  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[151]$_DFFE_PN0P_/D
   -20.302  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[347]$_DFFE_PN0P_/D
   -20.262  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[4]$_DFFE_PN0P_/D
   -20.232  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[298]$_DFFE_PN0P_/D
   -20.229  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[445]$_DFFE_PN0P_/D
   -20.224  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[554]$_DFF_PN0_/D
   -20.131  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[245]$_DFFE_PN0P_/D
   -20.128  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[0]$_DFFE_PN0P_/D
   -20.123  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[49]$_DFFE_PN0P_/D
   -20.121  u_spi_pack/piece[53]$_DFF_PN0_/Q -> u_spi_pack/channel[343]$_DFFE_PN0P_/D

Each check seen to fail
-----------------------

The supply check failed on the first stitched database of run ``base`` 3
(``place-scan.rst``). The other three were made to fail on a copy of that
database with one macro moved by 0.5 um and left unfixed, one flip-flop's
VDD pin disconnected, and a copy of ``constraints/func.sdc`` with
``map_ready`` misspelt and the ``scan_out`` delays removed:

.. code-block:: text

   [WARNING STA-0366] port 'map_redy' not found.
     MISS constraint matches nothing: get_ports map_redy
     MISS unconstrained endpoint scan_out[0]
     8 unconstrained endpoints
   check_placed: macros
     MISS u_desc_queue/u_sram/u_macro at (2917.083, 1984.5): not fixed (PLACED), outside the core, off the manufacturing grid
   check_placed: supply pins
     MISS u_buf_read/bank_read\[1\]$_DFFE_PN0N_/VDD (sg13g2_sdfrbpq_1) is not on a POWER net
   check_placed: FAIL, 4 checks

Early sign-off run
------------------

On the stitched database of run ``base`` 3 the early run passed lock,
exceptions and constrained, and failed sdc:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 219 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_spi_n
   FAIL  sdc          19 of 21 items passed, 220 s
           fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.4] ns as written at slow_1p08V_125C)
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 2.4] ns as written at slow_1p08V_125C)

The functional SDC budgets the scan ports against clk_core, but the
specification's limits give scan ports a budget only in shift mode. Once the
chains drive the ports, the early run judges them, which it cannot do on an
unstitched database. This is a fault of the constraints or the limits, not of
the flow, and ``ci-flow`` fails on it until one of them changes.

Not checked
-----------

Detailed placement of run ``ci`` 1 was started after repair, with the new
hook adding 13,045 ungrouped cells to their regions, but legalization printed
nothing for over 6 minutes and was stopped, so no legal placement, hold slack
or routing figure exists yet. The slack above is therefore at global
placement after repair. The early run's sdc failure also stops ``ci-flow``
from passing, and the CI time above counts that failing run.
