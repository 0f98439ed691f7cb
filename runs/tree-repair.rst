Repair after the tree: stalls, useful skew and slew
===================================================

These runs rebuild the tree stage (``make cts``, 8 threads) from run
``full`` 10's placement, on the frozen RTL and outline, each with a new
version of ``flow/post_cts.tcl``. Slack is from ``make slack``
(``flow/slack.tcl``): slow corner alone, functional constraints with scan
enable held, propagated clocks, 5% OCV, placement parasitics, on the
database that the stage writes (``4_cts.odb``).

Cause
-----

Run ``full`` 10's tree log ends its setup repair at -1.075 ns, but that
figure comes before hold repair and legalization. On the database that the
stage wrote, ``make slack`` reads -1.273 ns on clk_core (TNS -955 ns) and
-0.631 ns on clk_spi. The repair had stalled for its last 1,000
iterations. Its worst paths, read one by one, show three causes:

- fanout buffers of the design repair left at sg13g2_buf_1 on failing
  paths, at 0.4 to 0.7 ns each (gfp_encap ``insert_wait`` to ``map_data``:
  five of them on one path);
- chains of repair buffers on side branches (``writes_replay`` to
  ``segs_differ`` in the packer: eleven sg13g2_buf_1 in a row), which
  ``signoff help closing`` also describes;
- small cells that drive long nets within Liberty's slew limit (a
  sg13g2_a22oi_1 at 1.30 ns of slew into a 0.61 ns setup time), and gated
  trees up to 0.8 ns later than the registers they feed (``even_select``
  at 3.79 ns into ``even_next`` at 2.96 ns in the write scheduler).

A second repair of the same database, with no change, stalled again at
-1.026 ns. Upsizing every data buffer of sg13g2_buf_1 or _2 on failing
paths to sg13g2_buf_4 took TNS from -977 to -153 ns, and repair after it
reached -1.02 ns. Removing the 157 chained repair buffers then gave
-0.86 ns, and repair after that -0.49 ns (TNS -19 ns).

Fix
---

``flow/post_cts.tcl`` now repairs in rounds:

1. useful skew on gated subtrees (``flow/useful_skew.tcl``);
2. upsizing of the data buffers on failing paths, setup repair, removal of
   chained repair buffers and setup repair again (``flow/repair_paths.tcl``);
3. useful skew on gated subtrees and leaf nets for what is left, and setup
   repair;
4. hold repair and legalization, then one more round of upsizing, chain
   removal, design repair to a slew of 1 ns (from run g on), setup repair,
   hold repair and legalization.

Useful skew delays a clock branch by a chain of sg13g2_buf_8 at its
driver, by the capture shortfall at most and by no more than the slack of
the paths that the branch launches less 0.2 ns. The skew is deliberate and
adds to the spread that the clock report measures within a domain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - clk_core
     - TNS
     - clk_spi
     - Hold buffers
   * - ``full`` 10
     - one repair
     - -1.273 ns
     - -955 ns
     - -0.631 ns
     - 5,430
   * - ``repair`` a
     - upsizing, chain removal
     - -0.733 ns
     - -67 ns
     - +0.313 ns
     - 3,122
   * - ``repair`` b
     - as a, with useful skew on gated subtrees and a round after
       legalization
     - -0.411 ns
     - -28.6 ns
     - +0.313 ns
     - 3,249
   * - ``repair`` c
     - as b, with useful skew on leaf nets after repair (72 branches)
     - -0.425 ns
     - -10.9 ns
     - +0.313 ns
     - 3,205
   * - ``repair`` d
     - as c, with design repair to a slew of 1 ns first
     - -0.544 ns
     - -23.4 ns
     - +0.313 ns
     - hold -1.08 ns left
   * - ``repair`` e
     - as d, with the slew limit lifted after the design repair
     - -0.530 ns
     - -23.0 ns
     - +0.313 ns
     - hold -1.08 ns left
   * - ``repair`` g
     - as c, with design repair to 1 ns of slew before the last setup
       repair (``FINAL_SLEW_REPAIR=1``, 4 threads)
     - -0.167 ns
     - -2.19 ns
     - +0.313 ns
     - 3,205 and 115; hold -0.011 ns

In run c, clk_half reads +0.713 ns, clk_qtr +0.583 ns and rpl_clk +1.545 ns.
45 gated subtrees and 72 branches after repair were delayed, by 221 buffers
in all. Only one clk_core path was worse than -0.35 ns:

.. code-block:: text

   -0.425  u_spi_pack/writes_replay[4]$_DFF_PN0_/Q -> u_spi_pack/segs_differ[11]$_DFF_PN0_/D
   -0.345  u_buf_write/wq_free[0]$_DFF_PN0_/Q -> u_spi_pack/writes_replay[2]$_DFF_PN0_/D
   -0.311  u_spi_pack/writes_replay[4]$_DFF_PN0_/Q -> u_spi_pack/write_replay[2]$_DFF_PN0_/D

Its last stage is the sg13g2_a22oi_1 above, 1.04 ns into 0.10 pF. A design
repair of run c's database to a slew of 1 ns inserted 887 buffers in 842
nets and read -0.34 ns, and setup repair after it -0.06 ns (TNS -0.13 ns);
at 0.6 ns it inserted 4,380 buffers and read -0.08 ns. Neither had hold
repair or legalization after it.

Runs d and e put that design repair first in the stage (1,045 buffers in
1,018 nets). Setup repair then reached -0.10 and -0.13 ns, but the last
hold repair and legalization left -0.544 and -0.530 ns, on paths from the
packer's ``writes_replay[4]`` into ``channel``. Hold repair also left one
scan link at -1.08 ns (``u_pkt_buffer/gen_bank[1].read_data[123]``, scan
data input), which run c had repaired from the same -2.62 ns. In run d the
tighter limit had stayed in force during hold repair; run e lifted it and
read the same. The cause was not found within these runs, so the step is
left out of that place. Run f repeated run c's flow from the same placement
on 8 threads and wrote a database identical to run c's, byte for byte, so
the stage repeats exactly.

Run g moves that design repair to the last round, after the first hold
repair and legalization, and lifts the limit at once. It inserted 888
buffers in 842 nets; setup repair then read -0.149 ns, and the last hold
repair and legalization left -0.167 ns (TNS -2.19 ns) on clk_core and
-0.011 ns of hold at the worst corner (a macro enable, RSZ-0064). clk_half
reads +0.749 ns, clk_qtr +0.568 ns and clk_spi +0.313 ns. The worst paths
are spread over the write scheduler's free list into the packer, the
packer and the encapsulator:

.. code-block:: text

   -0.167  u_buf_write/dq_free[4]$_DFF_PN1_/Q -> u_spi_pack/sweep_owed_stage2[7]$_DFF_P_/D
   -0.165  u_buf_write/dq_free[4]$_DFF_PN1_/Q -> u_spi_pack/sweep_start_stage2[0]$_DFF_P_/D
   -0.156  u_spi_pack/writes_replay[4]$_DFF_PN0_/Q -> u_spi_pack/fill_used[6]$_DFF_PN0_/D
   -0.116  u_gfp_encap/word_valid$_DFFE_PN0P_/Q -> u_gfp_encap/map_data[15]$_DFFE_PP_/D

The database holds 144,576 instances at 53.69% utilization (cells and
macros over the core), against 143,236 and 53.32% after run ``full`` 10's
tree. ``FINAL_SLEW_REPAIR`` is now on by default. Run h, the stage with
the default settings on 8 threads (commit 7f563bd), wrote a database
identical to run g's, byte for byte.

Not checked
-----------

These runs end at the tree. A global route from run h's tree (8 threads)
ended with no overflow after 15 extra iterations (14.97 m of wire, against
14.70 m in run ``full`` 10). Its design repair inserted 350 buffers in 330
nets; timing repair then started at -3.348 ns (851 endpoints, TNS -593 ns)
on the fitted wire values, where variant ``cal`` of run ``full`` 10 read
-8.98 ns (TNS -3,342 ns) with no repair. The run was stopped there, in its
first repair iterations, so it has no result after repair. No run has yet
routed a database from this repair in detail, so its effect on the
extracted timing, the electrical limits and the clock report after routing
is not known. The cause of the hold stall
in runs d and e was not found.

The clock report (``make clocks``, placement parasitics) on run g's
database against run ``full`` 10's tree shows what useful skew adds:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - ``full`` 10 tree
     - Run g
   * - clk_core insertion, skew
     - 3.864 ns, 1.977 ns
     - 4.043 ns, 2.157 ns
   * - clk_half insertion, skew
     - 5.224 ns, 2.019 ns
     - 5.224 ns, 2.019 ns
   * - Crossing arrivals, worst difference
     - 2.000 ns (1,991 of 2,369 pairs over 0.5 ns)
     - 2.000 ns (1,991 pairs)
   * - Crossing arrivals, fast corner
     - 0.956 ns (869 pairs)
     - 0.956 ns (1,169 pairs)

Both miss the targets of 2.7 ns insertion and 0.6 ns skew, as before.
