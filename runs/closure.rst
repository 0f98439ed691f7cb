Closure runs on the frozen RTL
==============================

These runs start from run ``full`` 10's global placement (``3_3_place_gp.odb``)
on the frozen RTL and outline, and rebuild placement repair, the tree and the
repair after it with the flow of this record, 4 threads each. Slack is from
``make slack`` on the database that the tree stage writes: slow corner alone,
functional constraints with scan enable held, propagated clocks, 5% OCV,
placement parasitics.

Wire estimates
--------------

Until now ``flow/setrc.tcl`` changed only the per-layer values that global
routing reads. Placement and the tree stage estimate every net with one wire
value per unit length (``set_wire_rc``), and those stayed the kit's. The
placement estimates of run ``full`` 10, set against its extracted wires net by
net (``scripts/calibrate_rc.py --placement``, nets of 100 um or more):

.. code-block:: text

       kind    nets  length mm  kit fF/um  fit fF/um  ratio  kit ohm/um  fit ohm/um  ratio
     signal   21592     6174.1     0.1731     0.2044   1.18      2.0726      1.8410   0.89
      clock    7111     1627.5     0.1448     0.1598   1.10      2.4860      1.6719   0.67

The kit's signal value reads long nets 18% light in capacitance and 11% heavy
in resistance. The fitted values are now written into ``flow/setrc.tcl`` with
the per-layer fit, and the flow reads that file at every stage in place of the
kit's (``LAYER_PARASITICS_FILE``), as does ``make slack``. The per-layer fit
is unchanged: the script gives the same values from the same run.

The tree of run ``repair`` h, read again on the fitted values:

.. list-table::
   :header-rows: 1

   * - Wire values
     - clk_core setup
     - TNS
     - Recovery
   * - Kit (run ``repair`` h as recorded)
     - -0.167 ns
     - -2.19 ns
     - not reported
   * - Fitted
     - -0.770 ns
     - -137 ns
     - -0.497 ns

So the figure after the tree was 0.6 ns optimistic, not about 3 ns. The
larger error of the kit's values (Metal5 at 0.086 fF/um against 0.186) is in
the per-layer values that only global routing uses, and those were already
fitted. ``make slack`` now also prints the worst recovery check.

The fit rests on run ``full`` 10 alone. It is to be checked on the next routed
run's extraction, per layer and on the worst paths, and refitted if it is off.

Tree and port registers
-----------------------

Three changes were judged after the tree, each variant on the fitted values
and from the same global placement:

- the trunk's buffer step (``CLOCK_TRUNK_STEP``), from 500 to 1,000 um;
- useful skew bounded so that no branch is delayed past the latest register
  arrival of its clock (``flow/useful_skew.tcl``). Run ``repair`` g's
  unbounded skew had widened the clk_core spread from 1.98 to 2.16 ns;
- port registers moved to leaves near the median arrival of their group, or
  behind a short chain of sg13g2_buf_8 when they are early
  (``flow/port_leaves.tcl``, ``PORT_LEAVES``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Trunk step
     - Useful skew
     - Port leaves
     - clk_core
     - TNS
     - clk_spi
     - Recovery
   * - c3
     - 500 um
     - bounded
     - no
     - -1.051 ns
     - -106 ns
     - +0.142 ns
     - -0.130 ns
   * - c1
     - 1,000 um
     - bounded
     - no
     - -0.459 ns
     - -20.4 ns
     - +0.142 ns
     - -0.310 ns
   * - c2
     - 1,000 um
     - none
     - no
     - -0.533 ns
     - -38.2 ns
     - +0.142 ns
     - -0.310 ns
   * - c4
     - 1,000 um
     - bounded
     - yes
     - -0.459 ns
     - -20.7 ns
     - +0.249 ns
     - -0.311 ns

The trunk step is the largest lever. With the clock wire value fitted above
(1.67 ohm/um, 0.160 fF/um), a 1,000 um stage of sg13g2_buf_16 adds about
0.13 ns of wire delay to the buffer's own 0.13 ns, where a 500 um stage adds
0.03 ns, so four long stages reach the far taps sooner than nine short ones:
the last trunk input of clk_core arrives at 1.85 against 2.03 ns, at a slew
of 0.25 ns (estimates from the trunk alone, before the tree). The routed trunk
runs on Metal4 and Metal5 at double width, so these estimates are
pessimistic for it.

Useful skew, once bounded, gains 0.07 ns on clk_core and halves the TNS (c1
against c2). It is kept, because the bound holds it inside the spread that
the tree already has.

Port registers. The port leaves step found 130 registers on the ``map_*``
paths and 1,114 on the ``spi_*`` paths (the input FIFO's entries capture
``spi_data`` directly). On c4's tree the clk_core group spreads from 1.961 to
2.461 ns about a median of 2.447 ns before any move, and no register was
moved. The clk_spi group spread from 1.461 to 2.322 ns; seven leaves of early
registers went behind chains, and clk_spi setup rose from +0.142 to
+0.249 ns. On run ``repair`` h's tree the same step took the clk_core group
from 2.290 to 2.948 ns down to 2.290 to 2.773 ns, and the clk_spi group from
1.461 to 2.322 ns to 2.060 to 2.322 ns, with no register more than 0.5 ns from
the mean (placement estimates, read by an analysis script that is not in
the repository).

The recovery checks are now within 0.32 ns after the tree, on the
descriptor queue's head pointer. Run ``full`` 10 read -2.48 ns at sign-off,
on a chain of sg13g2_buf_1 fanout buffers that no repair had touched, since
that run had no repair after global routing.

Clock report after the tree
---------------------------

``make clocks`` on variant c4's tree (placement estimates with the fitted
values, functional constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - c4, slow
     - c4, fast
     - Run ``repair`` h, slow (kit values)
   * - clk_core insertion
     - 2.7 ns
     - 3.762 ns
     - 1.943 ns
     - 4.043 ns
   * - clk_core skew
     - 0.6 ns
     - 2.248 ns
     - 1.244 ns
     - 2.157 ns
   * - clk_half insertion
     - 3.2 ns
     - 5.029 ns
     - 2.493 ns
     - 5.224 ns
   * - clk_qtr insertion
     - 3.2 ns
     - 3.298 ns
     - 1.557 ns
     -
   * - Crossing arrivals
     - 0.5 ns
     - 2.116 ns
     - 0.993 ns
     - 2.000 ns

The crossing figure now counts every launching register of each crossing
endpoint, the buffer macros' clock pins included, where the earlier report
took the launch of the worst path alone, so the two columns differ in
what they count as well as in the tree.

A script outside the flow split each register's clock arrival at the tap
and at its clock gate (c4, medians). Ungated clk_core registers reach the
tap at 1.45 ns and their register at 2.24 ns. Gated registers, 16,000 of
23,000, reach their gate at 2.02 ns, leave it at 2.25 ns and reach the
register at 3.40 ns, 1.16 ns below the gate. The insertion budget in the
specification (Clock tree) leaves 0.65 ns below a gate, so the deep gated
subtrees of the write queue set both the insertion delay and most of the
skew. The queue is bit-sliced: the 139 registers of one entry's gate lie
across the whole west region.

Global routing of c4
--------------------

c4's tree was routed globally with repair on the global-route estimates
(8 threads). The route ends with no overflow after 27 extra iterations,
14.99 m of wire, Metal2 to Metal5 at 45.0, 43.6, 29.5 and 17.0% of their
tracks. Before repair the fitted global-route estimates read -5.45 ns:

.. code-block:: text

   u_spi_pack/channel[222]/Q (sg13g2_sdfrbpq_2)  8 loads  0.673 pF  slew 1.717  delay 1.146
   u_spi_pack/_30650_/Y      (sg13g2_nor4_2)     1 load   0.174 pF  slew 2.274  delay 1.803
   u_spi_pack/_31064_/X      (sg13g2_xor2_1)     1 load   0.177 pF  slew 2.254  delay 1.819
   u_spi_pack/defer_start[5]/D                                       slack -5.450

The packer's worst path after the tree crosses three nets that the placement
estimate read light. They are long on the global route, which needed 27
extra iterations to clear the west region's overflow, so small drivers see
0.17 to 0.67 pF. The recovery paths of the configuration registers carry
hold buffers from the tree stage's hold repair and read -0.21 ns.

The repair rounds of the tree stage were first run from the stage's last
hook, after the antenna repair. There ``repair_design`` stopped twice with
EST-0104 (inconsistent parasitics state). The rounds now replace the stage's
own repair procedures (``flow/grt_repair.tcl``). The design repair to a slew
of 1 ns then inserted 1,318 buffers in 966 nets and resized 897 cells, and
upsizing took the worst path to -3.357 ns. The incremental route of that
repair took 16 minutes. Chain removal inside an incremental route stopped
the stage with EST-0104 a third time. Run once more without chain removal,
the stage stopped a fourth time in the first timing repair after upsizing,
again with EST-0104, 1 h 17 min in. Upsizing by ``replace_cell`` with the
incremental route around it leaves the estimates in a state that the
resizer rejects. ``flow/grt_repair.tcl`` now keeps only the design repair
to 1 ns and bounded timing repair, the sequence of the stock repair that run
``full`` 8 completed; that version has not run. So c4 has no global route
after timing repair, and no detailed route.

.. list-table::
   :header-rows: 1

   * - Global route of c4
     - Worst setup slack
   * - Before repair
     - -5.45 ns (-5.48 ns in the later runs, without the antenna repair
       ahead of it)
   * - After the design repair to 1 ns (1,318 buffers, 897 cells resized)
       and upsizing (227 and 30 buffers)
     - -3.357 ns, 389 endpoints failing

ECO stage on run ``full`` 10 (variant e10)
------------------------------------------

On run ``full`` 10 the ECO stage had stopped in its rerouting with DRT-0206:
one pin of each of 26 packer nets was not reached. Two faults caused it.
The functional step destroyed the wires of the nets on changed cells, but a
net that a removed buffer merged kept its old wire and guides although its
loads had changed. And the routing step opened its incremental route only
after the functional step had unrouted its nets, so the global router never
saw those nets change and kept their old guides. The functional step now
also compares every net's pins before and after repair and lists each
changed net (``5_eco_nets.txt``); the routing step destroys those wires
and disconnects and reconnects one pin of each net once its incremental
route is open, which marks the net for rerouting.

Variant e10 ran the stage on run ``full`` 10's routed database (4 threads,
2 h 24 min), then finished it to GDS:

.. code-block:: text

   [INFO FLW-0081] ECO repair in the functional view changed 6759 cells
   [INFO FLW-0082] ECO unrouted 11960 nets of the changed cells and changed pins
   [INFO FLW-0080] ECO changed 8185 cells and unrouted 14081 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

Sign-off checks on the finished database (``--only``, configuration pointed
at e10), against run ``full`` 10 before the stage:

.. list-table::
   :header-rows: 1

   * - Check, slow corner unless named
     - Run ``full`` 10
     - e10, after the ECO stage
   * - Setup, func
     - -10.42 ns, 3,647 endpoints, TNS -4,753 ns
     - -7.42 ns, 7,365 endpoints, TNS -6,730 ns
   * - Setup, func, typical
     - -3.03 ns
     - -1.58 ns
   * - Recovery
     - -2.48 ns
     - -2.44 ns, 312 endpoints
   * - Hold, func, every corner
     - -0.04 ns slow, -0.13 ns fast
     - passes
   * - Output hold, shift, ``stat_clk``
     - -1.21 ns
     - -1.21 ns (no delay cells, ``ECO_CLOCK_DELAY_CELLS=0``)
   * - Pins over the slew limit
     - 1,131
     - 462 (worst 9.00 ns against 2.51)
   * - Pins over the capacitance limit
     - 326
     - 200 (worst 771 fF against 300)
   * - Port register skew, clk_core and clk_spi
     - 1.12 and 0.72 ns
     - 1.11 and 0.72 ns (run ``full`` 10's tree, without port leaves)
   * - Antenna
     - passes
     - 1 net, ``dq_push_data[27]`` at a ratio of 207.7 against 200
   * - Routing (opens, shorts, router rules)
     - passes
     - fails: 740 open nets, 21,748 Metal2 and 4,173 Metal3 minimum-area
       markers, 8 Metal2 spacing markers

The stage now completes and its database reaches GDS, but that database is
not sound. The routing step extracted the wires before it wrote the
database, and extraction drops the detailed router's patches, which
explains the minimum-area markers; ``flow/eco_route.tcl`` now writes the
database first. The open nets lie between buffers that the stage added
(``u_buf_write/fanout30107/A`` does not reach ``fanout30108/A``), and their
cause is not found.

Read again in e10's final database, five of the open nets (``net39575``,
``net39576``, ``u_buf_write/net39555``, ``net39966``, ``net39558``) have
neither a wire nor a route guide. Each is driven by a buffer that the stage
added (``fanout39584``, ``fanout39585``, ``fanout39564``, ``fanout39567``,
``hold39975``), and each is in ``5_eco_nets.txt``, so the routing step marked
it like the 14,081 nets that were routed, and the incremental global route
still gave it no guide. The database holds 739 signal nets of two or more
pins without any wire, and run ``full`` 10's final database holds none
(``flow/unrouted.tcl``, read on both). The routing step now counts such nets
after detailed routing, marks them in a second incremental route, and stops
with FLW-0085 if any is still open, so that the stage can no longer write a
database with open nets. This has not run inside the stage. The stage was not run again. Sign-off's LVS check of e10 finds the same
740 open nets (``net39562`` in three pieces, the smallest at
``u_buf_read/_3207_/A``) and passes its other ten items, so the GDS matches
the database apart from those opens. It takes the worst
setup path up by 3 ns, but TNS grows: the repair treats the worst 5% of
endpoints (``TNS_END_PERCENT``), and 14,081 rerouted nets move others. The
buffering moves still fail on the extracted wires (RSZ-0075), as in run
``full`` 10, so the long packer nets keep their small drivers, and one
antenna round leaves one net. The recovery paths are untouched, because the
reset release tree is repaired only as design repair sees it.

Recovery into the divided clocks (variant rec)
----------------------------------------------

The worst path of the release tree before repair at global routing is a
recovery path from ``u_clk_rst/control_reset`` (clk_core) to the reset pin of
``u_cfg_regs/g_calendar[39].stored[5]`` (clk_qtr). It carries four
``sg13g2_dlygate4sd3_1`` cells from the tree stage's hold repair, 3.1 ns at
the slow corner. The tree's database holds 26 such cells on reset paths.

The cause is the flow's session, which loads both corners. Its fast-corner
removal check on that pin takes the slow corner's delay through the divider
and its mux into the clk_qtr latency. The same check, with the fast corner
alone loaded:

.. list-table::
   :header-rows: 1

   * - Capture clock path at the fast corner
     - Both corners loaded
     - Fast corner alone
   * - ``clock_trunk_clk_core_port``
     - 0.169 ns
     - 0.069 ns
   * - ``divider_count[1]`` clock to output
     - 0.649 ns
     - 0.264 ns
   * - ``u_qtr_mux``
     - 0.375 ns
     - 0.151 ns
   * - Removal slack on the pin
     - 0.658 ns
     - 1.395 ns

So hold repair pays 0.73 ns for a latency that no corner has. With those 26
cells taken out of the release tree's database, recovery at the slow corner
went from -0.311 to +0.416 ns, and the worst removal check at the fast corner
alone from +0.119 to -0.012 ns.

The tree stage and the global route stage now leave removal from clk_core to
the 1,210 reset pins of clk_half and clk_qtr out of their hold repair
(``flow/divided_removal.tcl``, FLW-0093). The exception is the flow's alone.
Sign-off times removal one corner at a time from ``constraints/func.sdc``.
Variant rec reran the tree stage from the release run's placement, 4 threads,
and was judged in one-corner sessions on the fitted wire values:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Release tree
     - Variant rec
   * - Delay cells
     - 5,969
     - 5,943
   * - Recovery, slow corner
     - -0.311 ns
     - +0.419 ns
   * - Removal, fast corner
     - +0.119 ns
     - +0.085 ns
   * - Setup, slow corner (TNS)
     - -0.459 ns (-20.69 ns)
     - -0.459 ns (-18.07 ns)
   * - Hold, fast corner (TNS)
     - -0.023 ns (-0.05 ns)
     - -0.023 ns (-0.05 ns)

Hold checks from clk_core into clk_half and clk_qtr data pins carry the same
0.73 ns in the flow's session, where the fast corner's hold TNS reads
-1.36 ns against -0.05 ns with that corner alone. They are still repaired as
the flow sees them, so the delay cells that this adds on those paths remain.
