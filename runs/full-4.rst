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
