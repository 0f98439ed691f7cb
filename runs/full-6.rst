Run full 6: repair at global routing
====================================

Run ``full`` 6 takes the RTL and synthesis of run ``full`` 5 through the
flow again, with the changes that run ``full`` 4's sign-off run called for:

* Design and timing repair run on the global-route parasitics
  (``SKIP_INCREMENTAL_REPAIR=0``), with a fifth of the slew and capacitance
  limits kept for extraction (``SLEW_MARGIN``, ``CAP_MARGIN``).
* The flow's view times the scan data inputs, as sign-off does. Only the
  setup of ``scan_en`` itself stays cut.
* One sg13g2_buf_16 stands between the ``clk_core`` pin and all its sinks,
  the divider flip-flops included, and a trunk root with more than 8 trunks
  drives them through fan buffers.
* The sign-off configuration leaves out the kit's extra DRC rules.

Synthesis and placement ran once, on 8 threads, at commit 204a769. The tree
was then built three times from the same placed database, on 4 threads, to
judge two further changes.

Tree and repair after it
------------------------

.. list-table::
   :header-rows: 1

   * - Slow corner, after the tree and repair
     - ``full`` 5
     - ``full`` 6, gate copies, no buffering move
     - ``full`` 6a, gate copies
     - ``full`` 6b
   * - clk_core worst setup slack, sign-off view
     - -1.47 ns
     - -3.56 ns
     - -2.11 ns
     - -1.07 ns
   * - Total negative slack
     - -1,075 ns
     - -5,012 ns
     - -2,662 ns
     - -565 ns
   * - Buffers inserted by setup repair
     - 332
     - 0
     - 172
     - 286
   * - Hold buffers
     - 834 (RSZ-0064)
     - 4,024
     - 4,022
     - 3,762
   * - Insertion delay, clk_core, clk_half, clk_qtr
     - -
     - 3.69, 4.36, 3.04 ns
     - 3.69, 4.36, 3.04 ns
     - 3.90, 4.23, 3.04 ns
   * - Skew, clk_core
     - -
     - 1.88 ns
     - 1.88 ns
     - 2.09 ns

The slack is from ``flow/slack.tcl`` and the clock figures from
``scripts/clock_report.tcl``, both with placement parasitics.

The first change removed setup repair's buffering move. In run ``full`` 5
that move had left chains of up to 26 sg13g2_buf_1 of fanout 1 on the worst
packer path, 2.7 ns of its -1.47 ns:

.. code-block:: text

   0.163    6.654 v u_spi_pack/rebuffer33344/X (sg13g2_buf_1)
   0.113    6.767 v u_spi_pack/rebuffer33333/X (sg13g2_buf_1)
   ...
   0.105    9.293 v u_spi_pack/rebuffer33305/X (sg13g2_buf_1)
   0.166    9.419 ^ u_spi_pack/_45296_/Y (sg13g2_nor2_1)

Without the move, repair could only size up the trees of sg13g2_buf_1 that
design repair builds for the library's fanout limit of 8, and setup read
-3.56 ns. The move is therefore back in the flow, and the chains remain a
known weakness of setup repair.

The second change copied each clock gate into every tap area holding 8 or
more of its registers (307 copies), because a write scheduler gate drives
139 flip-flops spread over 500 x 1,600 um of the bit-sliced queue, and the
tree behind it was about 1 ns later than the ungated registers beside it.
The copies cut the clk_core insertion delay by 0.2 ns and its skew by
0.2 ns, but setup read -2.11 ns with them against -1.07 ns without (run
``full`` 6b), so the flow leaves the gates whole (``CLOCK_GATE_COPIES=0``).
Why the copies cost setup has not been traced.

Routing of run full 6b
----------------------

Run ``full`` 6b continued from its tree to routing and GDS at commit f8de7bd,
on 8 threads. Global routing ended without overflow after 11 extra iterations,
with 14.1 m of wire and Metal2 at 43% of its adjusted tracks. Design repair on
the global-route parasitics then inserted 84 buffers for slew and
capacitance, and timing repair worked for 34 minutes:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 5 -skip_last_gasp -verbose
   [INFO RSZ-0094] Found 2947 endpoints with setup violations.
       final |  145 | 1333 |  597 | ... |  -0.865 |  -119.8 |  -429.2 |  1325 | u_gfp_encap/pack_byte[80]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 527 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.

The figures are in the flow's view, with the scan enable free and
global-route parasitics. Antenna repair at global routing inserted 560
diodes and 169 jumpers and left no violation. Detailed routing went from
46,276 violations after its first pass to none after the fifth. The router's
own antenna check found 63 nets, and two repair rounds left none.

.. code-block:: text

   4_1_cts        16 min 44 s   (4 threads)
   5_1_grt      1 h 04 min 45 s  (pin access 13 min, repair 40 min)
   5_2_route    2 h 34 min 27 s  (detailed routing and two antenna rounds)
   6_report        19 min 22 s   Design area 5148948 um^2 54% utilization.

The database was finished and streamed with the platform's targets, without
the ECO stage, so that the sign-off run could start within the session. The
ECO stage ran afterwards on a copy (below).

Run full 7: the reworked RTL to the tree
----------------------------------------

Run ``full`` 7 takes the RTL with the packer's cut flags, the write
scheduler's sliced read select and the FIFO's one-hot write pointer
(``unit-timing-2.rst``) through synthesis, placement and the tree on 4
threads, at commit 57bc7c7, with the settings of run ``full`` 6b. Its first
attempt stopped in synthesis: the sliced select looped over 30 entries of
138 bits, past the elaboration's unroll limit of 4,000, which the unit
simulations had not met. The select now loops over entries and slices.

.. list-table::
   :header-rows: 1

   * - Slow corner, after the tree and repair
     - ``full`` 6b
     - ``full`` 7
   * - clk_core worst setup slack, sign-off view
     - -1.07 ns
     - -1.12 ns
   * - clk_spi, clk_half, clk_qtr
     - -0.39, +0.70, -0.13 ns
     - -0.45, +0.24, -0.15 ns
   * - Total negative slack
     - -565 ns
     - -916 ns
   * - Hold buffers
     - 3,762
     - 4,990 (RSZ-0064)

The reworked paths are gone from the top of the list, but the worst slack
did not move. The ten worst clk_core paths now lie in several units at -0.97
to -1.12 ns: the packer's segment data, the descriptor hand-off to the write
scheduler, the queue read select and the encapsulator's byte lanes, with the
chain input from ``scan_in[0]`` among them. In run ``full`` 6b the launch and
capture clocks of such paths differ by up to 0.6 ns, and the clk_core skew
is 2.1 ns against 0.6 ns, so the tree is now the larger lever. No RTL
change of this run brought clk_core to the -0.3 ns that placement should
reach.

Run ``full`` 7 then went on to global routing on 4 threads. Timing repair
there read -2.17 ns in the flow's view (run ``full`` 6b read -0.87 ns at the
same step), and the incremental route after it stopped with GRT-0183, a heap
underflow in the router's 3D maze search on a packer net. No database was
written.

ECO stage on run full 6b
------------------------

``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit 702f086 ran once on a
copy of run ``full`` 6b's routed database (variant ``eco``, 4 threads). The
functional step extracted the routed wires and repaired them in the sign-off
view:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair, extracted wires
     - setup -2.60 ns, TNS -898 ns, hold -0.20 ns
   * - Design repair
     - 17 slew, 22 fanout and 36 capacitance violations, 26 buffers
   * - Setup repair, worst 5% of 2,204 failing endpoints
     - -1.52 ns, TNS -430 ns, 740 cells sized up (RSZ-0062)
   * - Hold repair
     - -0.05 ns after 517 buffers (RSZ-0064)
   * - Shift-mode hold repair
     - 33 buffers; ``rpl_clk`` stays at -1.08 ns, since the miss is on the
       forwarded clock itself
   * - Incremental routing of 9,299 nets on 5,569 changed cells
     - global route ended; the detailed router stopped at once with
       DRT-1010 (a non-orthogonal Metal2 wire on the port net ``rpl_data[0]``)

Why the port net carried a diagonal wire has not been traced. No database
was written, so the stage has still not completed on a run.

The cause was found afterwards by reading the stored wire of ``rpl_data[0]``
in both databases. In the routed database its path runs from the port pin
at (1023.84, 0.84) um up to the output buffer. In the functional step's
database, the same wire is stored from the buffer's pin back to the port:
the extraction inside the step had ordered every net's wire from its
driver, and the step then wrote those wires back. The detailed router
joined the reordered path's last point to a point two segments before it,
which is the diagonal of DRT-1010.

Second and third trials
~~~~~~~~~~~~~~~~~~~~~~~

At commit 2e20efa the stage extracts in a session of its own
(``flow/eco_rcx.tcl``), which never writes the database, and the functional
step unroutes the nets of every cell that it changes before it writes.
Without the second change, the extraction of the functional step's database
wrote 386 nets with no connections, because their stored wires still ended
on pins of cells that the repair had replaced, and timing stopped at the
first of them (STA-1670). Both trials ran on fresh copies of the routed
database (variants ``eco2`` and ``eco3``).

.. list-table::
   :header-rows: 1

   * - Step, variant ``eco2`` (4 threads)
     - Result
   * - Functional repair
     - as in the first trial: setup -2.60 to -1.52 ns, hold -0.20 to
       +0.05 ns after 518 buffers; 5,497 cells changed, 8,851 nets unrouted
   * - Shift-mode hold repair
     - 341 endpoints, from -1.07 ns; 183 buffers
   * - Incremental routing of 11,210 nets on 6,704 changed cells
     - global route ended; the detailed router read every wire and its
       first pass reached 50% with 7,034 violations

The ``eco2`` trial was stopped there, after 56 minutes, to free memory for
the DRC and LVS run of run ``full`` 6b, so the stage has still not written
a routed database.

The ``eco3`` trial added three sg13g2_dlygate4sd3_1 cells before the output
buffer of each forwarded clock, since the shift-mode hold repair does not
buffer clock nets. Timed afterwards in OpenSTA with the shift constraints
on the extracted wires of the functional step's database (the new nets
unrouted):

.. list-table::
   :header-rows: 1

   * - Output
     - Shift hold, slow
     - Shift hold, fast
   * - ``rpl_clk``, ``stat_clk``, run ``full`` 6b
     - -1.08 ns
     - -0.53 ns
   * - ``rpl_clk``, ``stat_clk``, with three delay cells
     - +0.47 ns
     - +0.12 ns

In the functional step, though, the hold repair then read -1.76 ns on the
``rpl_data`` outputs and could not close it (-1.55 ns after some 900
iterations, RSZ-0064). Its fast-corner report shows why: the capture path of
the generated clock ``rpl_clk`` carries slow-corner cell delays (0.58 ns per
delay cell, 0.30 ns in the clock multiplexer) while the launch path carries
fast ones (0.11 ns in the same multiplexer), so the session, which loads
both corners, times the generated clock's latency with the slow delays. The
delay cells are therefore off (``ECO_CLOCK_DELAY_CELLS`` = 0 in
``flow/config.mk``), and the shift-mode miss on the forwarded clocks stays
open. A session with the fast corner alone has not been run on this case.

Sign-off run of run full 6b
---------------------------

``signoff run signoff/espinho.toml -j 8 --record`` started on run ``full``
6b's ``6_final.odb`` and ``6_final.gds`` at commit f8de7bd, with
``signoff/power_sources.toml`` written again for its die
(``build/signoff-full6b``). The function checks ran on the RTL and bench of
that commit. The run was stopped after 66 minutes by the machine's
out-of-memory killer, when the run itself (14.7 GB), the ECO copy (8 GB), two
tiled DRC jobs and the main DRC deck in KLayout and the Magic extraction were
all running, so it printed no verdict and recorded nothing. The checks that
had printed by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, structure, equiv
     - pass (bench 16 of 16)
   * - gatesim
     - pass on both netlists; the stale pending row failed
   * - grid, placement, antenna, crossings, macros
     - pass
   * - mutants
     - pass, 5 survivors with the bench of f8de7bd

Its timing tool had written its reports before it stopped, at every corner
in both modes:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - slow
     - typical
     - fast
   * - clk_core setup
     - -3.21 ns
     - +0.57 ns
     - +1.85 ns
   * - recovery
     - -0.83 ns
     - +1.90 ns
     - +3.45 ns
   * - clk_spi setup
     - -0.41 ns
     - +1.11 ns
     - +1.95 ns
   * - clk_core hold
     - -0.05 ns
     - -0.08 ns
     - -0.10 ns
   * - shift hold (``rpl_clk`` output)
     - -1.08 ns
     - -0.73 ns
     - -0.53 ns

The worst setup path shows what global routing did not see: an
``a22oi_1`` in the packer drives 367 fF of routed wire at 4.7 ns of slew.

.. code-block:: text

   2  367.4439    4.7008    3.5987    8.8271 ^ u_spi_pack/_44454_/Y (sg13g2_a22oi_1)
   8   45.1643    0.3279    1.2292   10.0563 ^ u_spi_pack/fanout22706/X (sg13g2_buf_1)
                                    -3.2131   slack (VIOLATED)

The same timing reports put pins over the slew limit up to 4.72 ns against
2.51 ns, and over the capacitance limit up to 573 fF against 300 fF, all on
long routed nets. Global routing's estimates read -0.87 ns in the flow's view
where the extracted wires read -2.60 ns in the same view, so repair at
global routing needs either a calibrated estimate or a margin, and the ECO
stage must complete.

The checks that the stopped run had not printed were then run again as two
``--only`` runs side by side on the same database, with no other large job
running: the timing checks with ``--record``
(``build/so6b-timing``) and the remaining logic and layout checks
(``build/so6b-rest``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - pass on run ``full`` 6b's netlist; the stale pending row failed
   * - size, bench, power
     - pass
   * - parasitics, corners
     - pass
   * - slack
     - open: setup -3.21 ns slow on 3,424 endpoints (TNS -1,909 ns),
       recovery -0.83 ns on 293, hold -0.05 to -0.10 ns on scan data
       inputs; shift hold -0.38 ns (FIFO Gray count into its synchronizer)
       and -1.08 ns on the ``rpl_clk`` output
   * - electrical
     - open: 181 pins over the slew limit and 94 over capacitance at the
       slow corner, 2 tree buffers with 16 sinks
   * - clocks
     - open: port registers up to 0.73 ns from their mean on clk_core and
       clk_spi, 2.74 ns on clk_test in shift; 175 ps of clock slew on one
       packet-buffer register; the divider now has a tree
   * - sdc, constrained, exceptions, routing
     - pass
   * - record
     - 7 figures written to ``runs/signoff.csv``; the stale pending row failed

DRC and LVS were not run again within the session, so neither has a result.
The ir, goals, levels and faults checks of ``so6b-rest`` were still running
when the session ended and were stopped, so they have no result on this run.

Second sign-off run of run full 6b
----------------------------------

The full run was started again on the same database at commit f8de7bd,
with the pending list of commit 4881609 (``build/signoff-full6b``,
``-j 6 --record``). It ran beside run ``full`` 8's global routing and the
ECO trials, and after 74 minutes the out-of-memory killer stopped it again
(the run itself at 13.7 GB). It had printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, equiv, placement
     - pass (bench 16 of 16)
   * - gatesim, rtl
     - pass (24 of 24 and 6 of 6 items)
   * - mutants, antenna, crossings
     - pass

The checks that no run of run ``full`` 6b had finished were then run as
``--only`` runs, with the ECO trial stopped, so that nothing else large was
running beside the DRC and LVS run:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - ``so6b-drclvs``
     - drc
     - open, 3 of 4 items: 439 violations of NW.b1, the minimum P-well
       width of 1.8 um between N-wells of different nets, along the west
       edges of all nine macros (205 on each column of buffer macros, 29 on
       the descriptor macro); the check took 80 minutes
   * - ``so6b-drclvs``
     - lvs
     - pass: 0 opens, 0 shorts, 0 port faults; 1,366,121 instances,
       141,560 nets and 197 ports compared; the macros are black boxes; the
       check took 103 minutes, and failed only on the stale pending row
   * - ``so6b-gli``
     - ir
     - pass: 0.168% (2.01 mV) on VDD and 0.136% (1.64 mV) on VSS, against 3%
   * - ``so6b-gli``
     - levels
     - not applicable: no macro is a hardened block of the project
   * - ``so6b-goals``
     - bench, goals, faults
     - bench 16 of 16; frame_cycles 192 passes, input_mbps 9,949 stays
       open; faults not applicable (none listed)

The NW.b1 markers lie between the last cell of each row and the macro: the
rows stopped 2.0 um short of the macro's west edge, and the cell's N-well
reaches 0.24 um past the cell, which leaves 1.76 um of P-well. The rows now
stop 4.0 um short (``flow/rows.tcl``); no run has been built with that yet.
