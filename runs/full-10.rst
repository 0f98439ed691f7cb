Run full 10: the frozen RTL to GDS and the full sign-off run
============================================================

Run ``full`` 10 rebuilds the frozen RTL (commit 57bc7c7) from a clean build
folder: synthesis to the tree with the flow of commit aee2929 on 8 threads,
routing with that of commit a984b36 on 14. Both have the grid placed about
the corridor and the rows kept 4 um clear of the macros (as run ``full``
9); a984b36 adds the global route's estimates written as SPEF.

Global routing ran without its design and timing repair
(``SKIP_INCREMENTAL_REPAIR=1`` on the command line). In run ``full`` 8 that
repair took 1 h 40 min and read -1.47 ns on estimates, where the extracted
wires then read -4.46 ns. Without it, the netlist after global routing is
the netlist of the tree, so the estimates and the extracted wires can be
compared net by net, and the repair falls to the ECO stage, which reads
the extracted wires.

The outline is that of the frozen RTL: die 3,851.04 x 2,577.96 um, core
3,821.28 x 2,547.72 um.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to the tree
     - 25 minutes on 8 threads
   * - Tree and repair after it
     - 2 clock buffers split; setup -1.075 ns (TNS -259 ns), hold -0.050 ns
       after 5,430 hold buffers, placement parasitics

These are the figures of run ``full`` 9, which had the same RTL and flow on
4 threads: placement and tree repeat exactly.

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global routing
     - 28 minutes; no overflow after 22 extra iterations; 14.70 m of wire;
       Metal2 44.5%, Metal3 43.2%, Metal4 29.2%, Metal5 16.1% of their
       tracks; antenna repair from 513 violations to 1
   * - Detailed routing, 14 threads
     - 8,852 violations after the first pass, none after the fifth, about
       40 minutes
   * - Antenna rounds
     - 68 violations after the first route, rerouted to none; 2 in the
       second round, then none
   * - Detailed routing in all
     - 1 h 09 min, peak 11.0 GB, no violation, no antenna violation

Estimated and extracted wires, net by net
-----------------------------------------

With no repair at global routing, the nets of the routed database are those
of the global route. ``flow/post_grt.tcl`` wrote both estimates as SPEF,
and the ECO stage's first step (``flow/eco_rcx.tcl``) extracted the routed
wires before any change. ``scripts/compare_parasitics.py`` sets them side
by side on all 141,510 nets (slow corner; ratios are extracted over
estimated):

.. code-block:: text

   global route: 2,061.5 pF estimated, 1,987.3 pF extracted, ratio 0.964
             band (fF)     nets  sum ratio   median     10%     90%
                   0-5    68391      0.527    0.505   0.229   0.885
                  5-10    24543      0.729    0.704   0.461   0.972
                 10-20    19506      0.855    0.819   0.618   1.091
                 20-50    20419      0.952    0.881   0.686   1.222
                50-100     6732      1.101    1.057   0.805   1.414
               100-200     1467      1.273    1.226   0.803   1.728
               200-500      443      1.263    1.350   0.752   1.716
   placement:   1,765.9 pF estimated, 1,987.3 pF extracted, ratio 1.125

So the global-route estimates read short nets heavy and long nets 25 to
35% light; the long nets are the ones whose small drivers failed the slew
and capacitance limits in runs ``full`` 6b and 8. The placement estimates,
which use one wire value for every layer, read the total within 13%.

``scripts/calibrate_rc.py`` then sums each routed net's wire on every layer
and its vias, and fits per-layer values to the extracted capacitance and
resistance over all nets (mean absolute error 12.8% per net on the
capacitance, 0.2% on the resistance):

.. code-block:: text

        layer  length mm  kit fF/um  fit fF/um  ratio  kit ohm/um  fit ohm/um  ratio
       Metal2     2253.5     0.1691     0.1395   0.82      2.5352      0.4368   0.17
       Metal3     3694.1     0.1828     0.1592   0.87      1.5433      0.4404   0.29
       Metal4     3259.8     0.1665     0.1776   1.07      0.6314      0.4374   0.69
       Metal5     2321.3     0.0857     0.1863   2.17      0.6841      0.4396   0.64
         Via1     456689 vias, fit 20.083 ohm each
         Via2     440962 vias, fit 20.073 ohm each
         Via3     109446 vias, fit 20.068 ohm each
         Via4      60936 vias, fit 20.139 ohm each

The kit's estimate reads Metal5 at less than half the extracted
capacitance, and every via at a tenth of its extracted resistance. The fit
over nets of 100 um or more gives the same values. The script wrote them to
``flow/setrc.tcl``, which global routing reads with ``CALIBRATED_RC=1``.
Both scripts fail on input they cannot read: ``compare_parasitics.py`` on
``tests/cases/parasitics/broken.spef``, and ``calibrate_rc.py`` on a SPEF
of another netlist.

Variant ``cal`` then ran global routing again from this run's tree with the
fitted values (``CALIBRATED_RC=1``, no repair, 8 threads; no overflow). Its
estimates against the same extracted wires:

.. code-block:: text

   calibrated: 2,127.0 pF estimated, 1,987.3 pF extracted, ratio 0.934
             band (fF)     nets  sum ratio   median     10%     90%
                   0-5    75737      0.652    0.622   0.285   1.060
                 20-50    16872      0.964    0.962   0.768   1.138
                50-100     6674      0.983    0.980   0.768   1.156
               100-200     1898      1.012    0.969   0.712   1.248
               200-500      855      0.959    0.949   0.631   1.308

The slack that each set of parasitics gives on these nets, read as SPEF in
one session with the functional constraints (both corners loaded, worst of
them):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - TNS
   * - Global-route estimates, kit values (this run)
     - -4.765 ns
     - -2,022 ns
   * - Global-route estimates, fitted values (variant ``cal``)
     - -8.980 ns
     - -3,342 ns
   * - Extracted wires (this run, before the ECO stage)
     - -8.845 ns
     - -3,426 ns

With the fitted values the estimates read the worst slack within 0.14 ns
and the total within 3% of the extracted wires, where the kit's values
missed by 4.1 ns. The worst extracted path shows why the gap was so large:
a scan flip-flop (sg13g2_sdfrbpq_1) drives 2.1 mm of wire, 1.5 mm of it on
Metal5 (367 fF extracted, 234 fF estimated), and a sg13g2_a22oi_1 drives
516 fF at 6.6 ns of slew. ``CALIBRATED_RC`` is now on by default, so that
repair at global routing sees such nets as they will be routed.

Clock balancing, variant tree
-----------------------------

The tree tool's latency balancing (CTS-0033) runs once for each net that
``flow/clock_trunk.tcl`` hands it. Every such line of this run names no
clock and ends with "inserted 0 delay buffers", after 1,001 CTS-0179
warnings ("No paths found for pin"): given internal tap and gate nets, the
tool finds no clock to balance against. With placement parasitics, the
ungated subtrees below the clk_core taps reach their registers at 1.90 to
2.83 ns, and the gated ones at 2.12 to 3.78 ns.

Variant ``tree`` rebuilt the tree from this run's placement with
``flow/balance_tree.tcl`` (``BALANCE_TREE=1``, 2 threads): a chain of
sg13g2_buf_2 (0.10 ns each, measured) before every early clk_core, clk_half
and clk_qtr subtree, up to the latest clk_core subtree.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Run ``full`` 10
     - Variant ``tree``
   * - Latest register arrival per subtree, clk_core
     - 1.90 to 3.86 ns
     - 3.76 to 3.87 ns
   * - Setup endpoints failing before repair
     - 3,277
     - 6,825
   * - Setup after repair
     - -1.075 ns, TNS -259 ns
     - -1.237 ns, TNS -234 ns
   * - Hold after repair
     - -0.050 ns, 5,430 hold buffers
     - -0.076 ns, 4,066 hold buffers and 1,529 balancing cells

Balancing doubled the failing endpoints and cost 0.16 ns of setup: most
data here runs from ungated registers into the gated queues, so the late
gated trees had been giving those paths time. The step stays in the flow,
off (``BALANCE_TREE=0``), and the clk_core skew stays open. A first try
that handed the tool only the tap nets, so that it would build the gated
trees itself, left the 249 gated nets without a tree (54 clock nets found
against 301) and was stopped.

ECO stage
---------

``make eco`` (14 threads) ran on the routed database. Its steps, with the
wires extracted in sessions of their own:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair, extracted wires, both corners loaded
     - setup -8.845 ns (TNS -3,429 ns), hold -0.233 ns; run ``full`` 8,
       with repair at global routing, read -4.46 ns here
   * - Design repair
     - 206 slew, 147 capacitance and 15 fanout violations; 29 buffers, 120
       cells resized
   * - Setup repair, worst 5% of 2,622 failing endpoints
     - -5.457 ns (TNS -2,342 ns): 522 cells sized up; every buffering
       move failed (RSZ-0075, over 1,000 times, all in the packer), since
       the extracted wires give the resizer no estimate to buffer with
   * - Hold repair
     - +0.023 ns after 737 buffers
   * - Changed
     - 6,627 cells, 10,745 nets unrouted
   * - Shift-mode hold repair
     - -1.283 ns on the ``stat_clk`` output before and after: 262 hold
       buffers elsewhere, but the forwarded clock is not repaired;
       8,043 cells changed and 13,619 nets unrouted in all
   * - Detailed routing of the changes
     - 5,606 violations after the second pass, 5,108 after the third and 76
       at the end of the fourth, then the router's connectivity check
       stopped the stage (DRT-0206): one pin of each of 26 packer nets was
       not reached

So the stage has still not written a routed database. Four of the 26 nets
were looked up: each joins two cells that the functional step did not
change. Whether the shift step's legalizer moved them was not checked,
since the step wrote no database. The same signature (one pin not reached,
DRT-0206, after incremental routing) is a known fault of the router's
incremental mode. Without repair at global routing the
ECO stage also cannot stand in for it: resizing alone took setup from
-8.85 to -5.46 ns, where run ``full`` 8's global-route repair had left
-4.46 ns before its ECO stage. The next run keeps the repair at global
routing, on the calibrated estimates.

Finishing and the full sign-off run
-----------------------------------

Since the ECO stage wrote no database, the routed database was finished as
it was: ``make signoff ECO=0 SIGNOFF_CORES=13`` with the flow of commit
29cdd17, whose calibrated estimates are off by default and so do not reach
this run (fill, final report, GDS, then the supply feed points, the
sign-off run and the project's checks). The final report found every VDD shape connected,
so the grid placed about the corridor mends run ``full`` 8's PSM-0069, and
the GDS was written.

``signoff run signoff/espinho.toml -j 13 --record --out build/signoff-full``
then ran every check in one run, alone on the machine, in 1 h 52 min,
with up to 38 GB of the machine's memory in use. It ended ``SIGNOFF FAIL``: 24 checks passed; drc failed
only because its pending row had nothing left to hold; slack, clocks,
electrical and goals are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, equiv, gatesim,
       mutants, rtl, crossings, placement, power, antenna, lvs, grid,
       parasitics, macros, corners, exceptions, constrained, sdc, routing,
       ir
     - pass
   * - drc
     - no violation of the main deck; the item that fails asks for the
       NW.b1 pending row to be removed, since rows 4 um clear of the macros
       mend it. Density was not checked, because the configuration did not
       ask for it (now ``density = true``)
   * - slack
     - setup -10.42 ns slow (3,647 endpoints, TNS -4,753 ns), -3.03 ns
       typical, +0.79 ns fast; recovery -2.48 ns; hold -0.04, -0.08 and
       -0.13 ns; shift output hold -1.21 ns on ``stat_clk``
   * - electrical
     - 1,131 pins over the slew limit (11.36 ns), 326 over capacitance
       (790 fF) at the slow corner; ``scan_in[7]`` has no port buffer
   * - clocks
     - port registers up to 1.12 ns from their mean on clk_core, 0.72 ns
       on clk_spi, 2.79 ns on clk_test in shift; clock slew 161 ps typical
   * - goals
     - input_mbps 9,949 against 9,950
   * - levels, faults, frozen, rebuilt, record
     - N/A: no hardened macro, no fault list, nothing frozen or rebuilt;
       16 figures written to ``runs/signoff.csv``

Figures of the run: 143,848 placed cells, 53.35% utilization, 11.53 m of
wire and 1,068,033 vias, no router violation, power 199.2 mW over the
workload (internal 150.6, switching 48.6, leakage 0.05 mW), IR drop 0.137%
(1.64 mV).

The setup and slew figures are those of a database that had no design or
timing repair after the tree: run ``full`` 8, with repair at global routing,
read -5.40 ns and 310 slew pins in the same checks. The ECO stage, which was
to stand in for that repair, did not complete. This run's purpose was the
one full sign-off run of the frozen RTL on the mended grid and rows, and
the net-by-net data above; the timing is for the next run, with repair at
global routing on the calibrated estimates.

The project's checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization (``scripts/utilization.py``)
     - pass, 53.32%
   * - Clock trees and crossings (``scripts/clock_report.tcl``, extracted
       wires)
     - fail: insertion 4.05, 4.55 and 3.22 ns and skew 2.17, 1.65 and
       0.88 ns on clk_core, clk_half and clk_qtr at the slow corner;
       crossing arrivals differ by up to 1.53 ns slow and 0.66 ns fast
   * - Latency bounds (``scripts/latency.py``, RTL on ``workload``)
     - pass: buffer read 4 core cycles (limit 6), fill to status 2 clk_qtr
       cycles (limit 3)
   * - Four-state reset (``scripts/fourstate.py``, this run's synthesized
       netlist)
     - pass: both divided clocks in phase in cycle 4 after every release,
       shortest forwarded clock phase 12.0 ns over 592 phases
   * - Scan shift (``scripts/scan_shift.py`` on ``6_final.odb``)
     - pass: 8 of 8 chains shift intact (2,889 or 2,890 flip-flops each)

``make signoff`` ended "6 passed, 2 failed": the sign-off run and the clock
report.

Density rules
-------------

With ``density = true`` in the configuration, ``signoff run
signoff/espinho.toml -j 6 --only drc --out build/so10-drc`` ran the main
deck and the kit's density rules on this run's GDS. The main deck again
found no violation. The density rules worked through the whole-chip
checks (AFil, GFil and the Metal1 to Metal5 j and k rules) in 18 minutes,
and then about 25 minutes for each minimum-coverage rule over 800 x 800 um
windows (M1Fil.h, M2Fil.h) and 3 to 10 minutes for each maximum-coverage
rule. It was stopped at the end of the session, 80 minutes in, while
checking M3Fil.h; the deck writes its report only at the end, so there is
no density result. At that pace the whole deck needs about 2.5 hours on
this block. The pending row ``density_rules`` holds this.


What the next run changes
-------------------------

The next full run keeps repair at global routing (the default) and repairs
on the fitted estimates, which are now on by default, so that design repair
sees the long Metal4 and Metal5 nets at their routed load. It finishes
without the ECO stage (now the default) until the stage's rerouting is
mended, and its full sign-off run needs about 2.5 hours more for the
density rules.
