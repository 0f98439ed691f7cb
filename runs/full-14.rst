Run full 14: wire capacitance per corner, and the ECO stage
===========================================================

Run ``full`` 13's global route stage read setup at -0.341 ns on its own
estimate of the slow corner, where sign-off's extraction read -0.896 ns
(runs/full-13.rst, Wire fit). This record gives the cause, the change to
the flow's wire values, run ``full`` 14 with that change, and the ECO stage
in one session, run on the routed databases of runs ``full`` 13 and 14.

Wire values per corner
----------------------

Sign-off extracts the wires once and scales the capacitance for each corner
in its SPEF header: ``*C_UNIT 1.12 PF`` at the slow corner, 0.88 at the
fast one and 1 at the typical one (read in run ``full`` 13's
``parasitics/`` folder). The flow's estimates used one nominal set of
values at both corners, so its slow corner read about 11% less wire
capacitance than sign-off's.

``scripts/calibrate_rc.py`` now writes ``flow/setrc.tcl`` with its values
once for each loaded corner, the capacitance scaled by 1.12 (slow) and 0.88
(fast); a session with one unnamed corner names it in ``RC_CORNER``. The
fit was made again on run ``full`` 13's typical-corner extraction (nominal
capacitance) of its final database, 147,046 nets, mean absolute error
13.7% per net. The placement fit now divides each estimate by the wire
value that made it (``--estimated-with``), since run ``full`` 13's
estimates came from the previous fit, not from the kit.

.. list-table::
   :header-rows: 1

   * - Nominal values, fF/um
     - Run ``full`` 10 fit (before)
     - Run ``full`` 13 fit (now)
   * - Metal2, Metal3, Metal4, Metal5
     - 0.139, 0.159, 0.178, 0.186
     - 0.142, 0.173, 0.181, 0.168
   * - Placement and tree, signal and clock
     - 0.204, 0.160
     - 0.183, 0.149 (0.204, 0.167 at the slow corner)

The flow's own extraction for the ECO stage (``flow/eco_rcx.tcl``) now sets
the cut resistances that sign-off's extraction sets and scales its SPEF the
same way. On run ``full`` 13's routed database it read setup at -0.896 ns
and TNS -43.4 ns at the slow corner with both corners loaded, and the same
29 slew and 4 capacitance pins: sign-off read -0.896 ns and -43.76 ns.

Run full 14
-----------

A clean clone of commit b4a1666 (the per-corner values; no other flow
change since run ``full`` 13's a6e7c34 but the third antenna round of
cc2250b) ran ``make route`` with 10 threads and an empty home folder, from
07:50 to 09:30: synthesis to placement 4 min, the tree stage 15 min, the
global route stage 19 min, detailed routing and antennas 62 min.

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Run ``full`` 13
     - Run ``full`` 14
   * - Tree stage hold buffers (two rounds)
     - 3,518 and 320
     - 6,457 and 335
   * - Global route, setup before repair (slow, estimate)
     - -2.415 ns
     - -2.080 ns
   * - Design repair at global route
     - 797 slew pins, 495 resized, 528 buffers
     - 1,405 slew and 8 capacitance pins, 924 resized, 756 buffers
   * - Setup after repair (both corners loaded, estimate)
     - -0.054 ns
     - -0.250 ns
   * - Hold after repair
     - +0.050 ns (812 buffers)
     - +0.050 ns (662 buffers)
   * - Stage time
     - 58 min
     - 19 min
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - Antenna rounds after routing
     - 616 and 14 diodes, one net left
     - 631, 8 and 1 diodes, none left
   * - Routed database, extracted, slow corner
     - -0.896 ns, TNS -43.4 ns
     - -0.568 ns, TNS -14.2 ns

The last row is the ECO stage's first report, on extracted wires scaled as
sign-off scales them. The tree stage's hold buffers nearly doubled, since
the fast corner now reads 12% less wire capacitance; no other stage figure
was compared cell by cell.

ECO stage
---------

``flow/eco.tcl`` repairs the routed database in one session: it reads the
extracted wires, puts three ``sg13g2_dlygate4sd3_1`` before each forwarded
clock's output buffer (shift-mode output hold), a delay cell on each reset
pin within 0.3 ns of removal at the slow corner (if its recovery slack is
0.8 ns or more), runs design, setup and hold repair with placement
estimates for the changed nets, legalizes, destroys the wires of every
changed net, routes globally and in detail, repairs antennas in up to three
rounds, stops on any net without wires, and fills. Two designs of the
session stopped before it: an incremental global route opened on the
database read from disk stopped setup repair with GRT-0703 (a pin that no
segment reached), and estimates from the global route stopped design repair
with RSZ-0074 on a packer net. The detailed router read the new guides of
every net and routed the whole block again, not only the changed nets.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - On run ``full`` 13's routed database (4 threads)
     - On run ``full`` 14's routed database (11 threads)
   * - Before repair, slow corner
     - -0.896 ns, TNS -43.4 ns
     - -0.568 ns, TNS -14.2 ns
   * - Reset pins given a removal delay cell
     - 57 (cal_len at -0.147 ns, the rest up to +0.287 ns)
     - 51 (cal_len at -0.136 ns)
   * - Design repair
     - 30 buffers in 26 nets (21 fanout, 5 capacitance, 1 slew)
     - 42 buffers in 28 nets
   * - Setup repair
     - 280 endpoints; 276 resized, 118 buffers, 12 removed
     - 250 endpoints; 218 resized, 106 buffers, 6 removed
   * - After repair, changed nets estimated
     - setup 0.000 ns, hold +0.050 ns (41 hold buffers)
     - setup -0.105 ns (TNS -0.2 ns), hold +0.050 ns (42 hold buffers)
   * - Changed cells, unrouted nets
     - 2,598, 5,220
     - 2,093, 4,195
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - Antenna rounds
     - 22 nets, 50 diodes; 3 nets, 4 diodes; none left
     - 18 nets, 43 diodes; the next detailed route stopped with DRT-0352
       (input route guides congested)
   * - Result
     - routed database written, 1 h 28 min
     - no database

Run ``full`` 13's ECO database was finished (``make do-finish do-gds``,
4 threads) and judged by ``signoff run signoff/espinho.toml --only
slack,electrical,antenna,routing,clocks`` with its own output folder:

.. list-table::
   :header-rows: 1

   * - Sign-off, run ``full`` 13
     - Without the ECO stage (full sign-off run)
     - With the ECO stage (``--only``)
   * - Antenna
     - one net (ratio 418.5)
     - none (the check fails only because the pending row has nothing left
       to cover)
   * - Setup, slow corner
     - -0.896 ns, 201 endpoints, TNS -43.8 ns
     - -3.668 ns, 409 endpoints, TNS -345 ns (``select_replay[28]`` into
       ``defer_start[2]``)
   * - Hold, functional
     - -0.06, -0.07, -0.10 ns (slow, typical, fast)
     - passes at every corner
   * - Removal
     - -0.13 ns at every corner
     - -0.002 ns at the fast corner on one endpoint, passes at the others
   * - Forwarded clock output hold, shift
     - -1.18 ns slow, -0.55 ns fast (``rpl_clk``)
     - passes
   * - Left in both
     - ``map_data`` output hold -0.06 to -0.08 ns; shift hold -0.11 ns on the
       FIFO Gray count into its synchronizer
     - ``map_data`` output hold -0.06 to -0.08 ns; shift hold -0.15 ns slow
       on the same path
   * - Slew and capacitance, slow corner
     - 29 and 4 pins
     - 102 and 28 pins, all in the packer (worst 4.43 ns, 532 fF)

The stage's own repair closed what it aimed at (hold, removal, the
forwarded clocks, antennas), but its detailed route, which routed every net
again from the new guides, took the packer's select nets around once more,
and setup and slew came out far worse than before the stage. The stage
must keep the stored wires of the nets it does not change; how to have the
router do that on this kit was not found in this run.

So the stage is off by default (``ECO=1`` runs it), and run ``full`` 14 was
finished without it. Why the antenna round's incremental route left
congested guides on run ``full`` 14's database and not on run ``full``
13's was not found. The delay cells' output nets were named like their
cells on run ``full`` 13's database, which the final report's SPEF reading
could not resolve (STA-1652 on those pins); they now have names of their
own, and that change has not run.

Sign-off of run full 14
-----------------------

The routed database of run ``full`` 14 was finished in the same build after
fast-forwarding to commit 2618290, whose flow files differ from b4a1666's
only in the ECO stage, left off there: ``make signoff NUM_CORES=8
SIGNOFF_CORES=8`` (finishing 8 min). Its first sign-off attempt was
stopped by the machine running out of memory (47 GB) while the ``--only``
run above shared it; ``signoff run signoff/espinho.toml -j 8 --record --out
build/signoff-full`` then ran whole, alone, in 50 min.

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``full`` 13
     - Run ``full`` 14
   * - Verdict
     - ``SIGNOFF FAIL``, 25 passed
     - ``SIGNOFF FAIL``, 25 passed; antenna and electrical fail only because
       their pending rows found nothing to cover (rows removed since)
   * - Setup, slow corner
     - -0.896 ns, 201 endpoints, TNS -43.8 ns
     - -0.568 ns, 90 endpoints, TNS -11.2 ns (``select_replay[34]`` into
       ``defer_start[3]``); typical and fast pass
   * - Recovery, removal
     - passes; -0.13 ns at every corner
     - passes; -0.12 ns slow, -0.13 ns typical and fast (``cal_len``)
   * - Hold, functional
     - -0.06, -0.07, -0.10 ns (packer into the write queue)
     - -0.0001, -0.04, -0.05 ns (``scan_in[5]`` into a write-queue scan
       input)
   * - Output hold, functional
     - -0.06 to -0.08 ns on ``map_data``
     - passes
   * - Shift
     - output hold -1.18 ns on ``rpl_clk``, hold -0.11 ns slow
     - output hold -1.17 ns on ``rpl_clk``, hold -0.35 ns slow (FIFO Gray
       count into its synchronizer)
   * - Slew, capacitance
     - 29 and 4 pins over
     - none
   * - Antenna
     - one net
     - none
   * - Port-register skew, slow
     - 1.09 ns clk_core, 0.90 ns clk_qtr, 2.58 ns clk_test
     - 1.09 ns clk_core, 0.93 ns clk_qtr, 2.55 ns clk_test
   * - Clock slew
     - 87.7 ps
     - 88.5 ps
   * - Power, IR drop
     - 166.4 mW; 0.135% VDD, 0.142% VSS
     - 167.0 mW; 0.133% VDD, 0.143% VSS
   * - DRC, LVS, routing
     - clean
     - clean (1,408,117 instances compared; 0 opens of 147,562 nets)

Project checks of the same database (``make signoff``'s steps): utilization
52.70% passes, latency (4 and 2 cycles), four-state (cycle 4, shortest
forwarded phase 12.00 ns) and scan shift (8 chains, 23,669 flip-flops) pass.
The clock report step of ``make signoff`` ran its slow session as the fast
one: ``flow/setrc.tcl``, sourced at the report's top level, overwrote its
corner variable, so no slow crossing table was written. The file now picks
its scale inside a procedure (commit b9cf144, values unchanged), and ``make
clocks`` at that commit on run ``full`` 14's database reads:

.. list-table::
   :header-rows: 1

   * - Clock report
     - Slow
     - Fast
   * - Insertion clk_core, clk_half, clk_qtr
     - 3.976, 3.820, 3.491 ns
     - 1.821, 1.694, 1.515 ns
   * - Skew
     - 2.560, 1.486, 1.620 ns
     - 1.186, 0.686, 0.697 ns
   * - Crossing arrivals, 5,228 pairs
     - up to 1.880 ns apart, 4,130 over 0.5 ns
     - up to 0.800 ns apart, 757 over 0.5 ns

The crossing table is ``runs/crossings-r14.txt``, written by
``scripts/crossing_report.py``. The hand-off views were not written from
run ``full`` 14 (``make views`` and ``make views-check`` stand on run
``full`` 13). The layout picture ``doc/layout.png`` is run ``full`` 14's
final database.
