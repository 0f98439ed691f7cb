Runs full 15 and 16: the ECO stage on the release database
==========================================================

Run ``full`` 14's routed database missed sign-off on setup (-0.568 ns),
removal into ``u_cfg_regs/cal_len``, fast-corner hold from ``scan_in[5]``,
the forwarded clocks' shift output hold and the FIFO's shift-mode hold
(runs/full-14.rst). The ECO stage was meant for these misses, but on run
``full`` 13's database its detailed route routed every net again, and on
run ``full`` 14's it stopped after an antenna round (DRT-0352). This record
gives the stage's changes, run ``full`` 15 (the stage with design and setup
repair) and run ``full`` 16 (the stage without them).

Both runs start from run ``full`` 14's routed database: ``5_route.odb`` and
every earlier result, copied with their dates into the build folder of a
clean clone, whose own files were dated before them so that no stage
before the ECO stage ran again (``make -n`` listed no command for synthesis
to routing). The flow files up to routing are those of run ``full`` 14:
commit b4a1666, and ``flow/setrc.tcl`` in its form of b9cf144, with the
same values. Each ran ``make signoff NUM_CORES=10 SIGNOFF_CORES=8`` with an
empty home folder, so the ECO stage ran at the ten threads of run ``full``
14's route.

Changes to the ECO stage
------------------------

- Incremental global route. ``flow/eco.tcl`` opens an incremental global
  route before its first edit and closes it after the wires of the changed
  nets are destroyed, so that only those nets get new guides; in run
  ``full`` 13's ECO a full global route had given every net new guides.
  Unchanged cells are locked while the new and resized cells are
  legalized.
- Shift-mode hold. ``flow/eco_shift.tcl``, a session of its own with the
  shift mode's constraints and the stage's extraction at the slow and fast
  corners, lists the register data pins below 0 ns of hold. On run ``full``
  14's database it listed 28: the five first synchronizer stages of the
  FIFO's write pointer (-0.35 to -0.23 ns slow, -0.19 to -0.15 ns fast) and
  23 scan data or data pins of the write queue and descriptor queue, down
  to -0.037 ns fast. ``flow/eco.tcl`` puts one delay cell before each
  (the functional setup slack at those pins was 2.8 ns and more).
- The last antenna check decides: ``check_antennas -report_file`` stopped
  the stage with STA-0564 after its rounds had left no net (in a trial on
  run ``full`` 14's database outside a run), so the stage now stops on the
  check's count instead.

Run full 15
-----------

Commit 6513849 with f2cad52 (the antenna check). The ECO stage, 15:55 to
16:33: extraction 1 min, shift-mode listing 2 min, the repair session
29 min.

.. list-table::
   :header-rows: 1

   * - ECO session
     - Figure
   * - Before, extracted wires, both corners loaded
     - setup -0.568 ns, TNS -14.2 ns (sign-off's figure of run ``full`` 14: -0.568 ns)
   * - Delay cells
     - 3 before each forwarded clock output, 51 on reset pins that missed removal at the slow corner, 28 on shift-mode hold pins
   * - Design repair
     - 42 buffers on 28 nets (fanout)
   * - Setup repair
     - 106 buffers inserted, 6 removed, 218 cells upsized, 91 pin swaps; ``Unable to repair all setup violations``
   * - Hold repair
     - 42 hold buffers
   * - After repair, changed nets estimated from placement
     - setup -0.105 ns, hold +0.050 ns, TNS -0.2 ns
   * - Legalization
     - 656 cells changed, 149,518 locked; 1,424 nets unrouted
   * - Detailed route
     - no violation; one antenna round (5 nets, 7 diodes), rerouted to no violation; no net left over the rule

The sign-off command ran whole once on 8 threads: ``SIGNOFF FAIL``, 23
passed; failed: routing, lvs, parasitics, electrical; open: slack,
clocks.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run ``full`` 14
     - Run ``full`` 15
   * - Setup, slow
     - -0.568 ns, 90 endpoints
     - -1.812 ns, 253 endpoints, 142.5 ns in all (``u_spi_pack/select_replay[32]`` into ``defer_segs[4]``)
   * - Removal
     - -0.12 to -0.13 ns (``cal_len``)
     - passes
   * - Functional hold
     - -0.0001 slow, -0.05 ns fast (``scan_in[5]``)
     - slow and typical pass; -0.033 ns fast on 10 endpoints (write-queue scan data pins)
   * - Shift hold
     - -1.17 ns slow (``rpl_clk`` output), -0.35 ns (FIFO synchronizer)
     - slow and typical pass; -0.033 ns fast on 11 endpoints (the same scan data pins)
   * - Slew and capacitance pins, slow
     - none
     - 19 and 4 (the packer, around the new fanout buffers ``fanout44693`` and ``u_spi_pack/fanout44688``, 413 and 371 fF)
   * - Routing, LVS, parasitics
     - pass
     - one open net, ``clock_trunk_clk_core_west_2_1_3_net``, which the stage did not change, and two Metal4 minimum-area markers on it
   * - Port-register skew
     - 1.09 ns clk_core, 0.93 clk_qtr, 2.55 clk_test (slow)
     - 1.06, 0.93 and 2.51 ns
   * - Power, IR drop
     - 167.0 mW; 0.133% and 0.143%
     - 167.1 mW; 0.142%

Project checks: utilization 52.77%, latency, four-state reset and scan
shift (every chain, through the new delay cells on the scan data pins)
pass; the clock report fails: insertion 3.845, 3.814 and 3.486 ns slow,
skew 2.430, 1.487 and 1.619 ns slow, crossing arrivals 1.876 ns slow and
0.798 ns fast over 5,228 pairs.

What it shows:

- The incremental route gave new guides to the changed nets only: the
  whole repair session, two detailed routes included, took 29 minutes,
  where run ``full`` 13's ECO, which routed every net again, took 88 on
  4 threads.
- The delay cells did what they were placed for: removal, the forwarded
  clocks' shift output hold and the FIFO's shift-mode hold pass at every
  corner.
- The repair on estimates did not: its estimate of -0.105 ns came out at
  -1.812 ns on routed wires, with capacitance pins over on its own fanout
  buffers. The new buffers sit in the packer's crowded area, and their
  routed nets are longer than the placement estimate of their pins. The
  stage now leaves design and setup repair out (``ECO_REPAIR_SETUP=0``).
- The detailed route left an unchanged clock trunk net in two pieces and
  reported no violation. ``flow/eco_check.tcl`` now extracts the stage's
  database in a session of its own and stops if any driver with a load has
  no or partial parasitics: on run ``full`` 15's final database it failed
  on that net and its load, and on run ``full`` 14's it passed.

Run full 16
-----------

Commit 18050ed: the ECO stage without design and setup repair, with the
open-net check. ``make signoff`` ran the stage from 17:48; its repair
session took 24 minutes.

.. list-table::
   :header-rows: 1

   * - ECO session
     - Figure
   * - Before, extracted wires
     - setup -0.568 ns, TNS -14.2 ns
   * - Delay cells
     - as in run ``full`` 15: 3 before each forwarded clock output, 51 on reset pins, 28 on shift-mode hold pins
   * - Hold repair
     - 41 hold buffers; hold +0.050 ns after it, setup unchanged (-0.568 ns)
   * - Legalization
     - 310 cells changed, 149,717 locked; 588 nets unrouted
   * - Detailed route
     - no violation; one antenna round (1 net, 1 diode), no net left over the rule
   * - Open-net check
     - failed: ``clock_trunk_clk_core_west_2_1_3_net`` in two pieces again, near its load ``clock_trunk_clk_core_west_2_1_4/A``; no cell within 40 um of the break had changed

The same net broke with half the changes, so the break is the router's
handling of that stored non-default-rule wire, not a neighbour's new wire.
``flow/eco_reroute.tcl`` (commit f4957b2) destroys the wires of the nets
that the check lists and routes them again from their stored guides, once;
the check then runs again and must pass. Its steps were run by hand in
the recipe's order on run ``full`` 16's stage database: the check wrote the
net, the reroute routed it (4 violations in the first pass, none after),
and the check then passed (``FLW-0108``). The recipe's last steps (the
routed database kept as ``5_route_before_eco.odb``, the new one in its
place, ``5_eco.done``) were also run by hand, and ``make signoff`` went on
from finishing at 18:37.

The sign-off command ran whole once on 8 threads: ``SIGNOFF OPEN``, 27
passed; open: slack, clocks.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run ``full`` 14
     - Run ``full`` 16
   * - Setup, slow
     - -0.568 ns, 90 endpoints, TNS -11.2 ns
     - -0.567 ns, 91 endpoints, TNS -11.1 ns (``u_spi_pack/select_replay[34]`` into ``defer_start[3]``)
   * - Removal, recovery
     - removal -0.12 to -0.13 ns (``cal_len``)
     - pass
   * - Functional hold
     - -0.0001 slow, -0.05 ns fast
     - pass; worst +0.019 ns fast
   * - Shift hold
     - -1.17 ns slow (``rpl_clk`` output), -0.35 ns (FIFO synchronizer)
     - pass; worst +0.013 ns fast
   * - Slew, capacitance, antenna, routing, LVS, DRC, parasitics
     - pass
     - pass
   * - Port-register skew, slow
     - 1.09 ns clk_core, 0.93 clk_qtr, 2.55 clk_test
     - 1.09, 0.93 and 2.54 ns
   * - Clock slew, power, IR drop
     - 88.5 ps; 167.0 mW; 0.143%
     - 88.4 ps; 167.0 mW; 0.142%

Project checks in the same ``make signoff``: utilization 52.75%, latency,
four-state reset and scan shift pass; the clock report fails (insertion
3.958, 3.814 and 3.488 ns slow; skew 2.545, 1.485 and 1.621 ns slow;
crossing arrivals 1.879 ns slow and 0.799 ns fast, runs/crossings-r16.txt).
``make views`` and ``make views-check`` on its final database pass: 443
Liberty values a corner within 20 ps plus 1% of the block's own timing
(worst -10.3 ps slow, -12.4 ps fast), both without the input driving
cell, and both SDC views read clean.

What is left: setup on the packer's select fan-out, which the stage no
longer repairs, and the clock tree's budget and port registers, which the
stage does not change. Both need a run from placement. The cause of the
router's split of a stored non-default-rule wire is not known; the stage
finds and routes such nets again.
