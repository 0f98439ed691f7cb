Unit timing after run full 5
============================

Run ``full`` 5 reached -1.47 ns on clk_core after the clock tree and repair
(``flow/slack.tcl`` on ``4_cts.odb``, slow corner). The worst endpoints were
the packer's verdict and replay registers, the write scheduler's bank source
flag, and the packer's sweep registers behind ``dq_free``. clk_spi missed by
0.39 ns at the FIFO entry gates and clk_qtr by 0.24 ns at the reply entries.
The units were judged as in the earlier unit timing record, by flat unit
synthesis with a 3.6 ns clock (``build/unit/unit.sh``, ``abc -D 3600``).

Cause and fix
-------------

In the packer the decision cycle selected the 9-bit fill and segment count of
piece 0's channel with a 16-way AND-OR and then compared the fill with three
cut thresholds and the count with the fill. The placed path from
``fill[28]`` spent 3.0 ns there before the decision of pieces 0 and 1. Each
channel now keeps three registered cut flags, a flag for a segment count
equal to the fill and a flag for an empty fill, set by the write-back, so the
select carries five flag bits and no compare. The cut flags are formed from
the unstepped fill against the next threshold less each sum of step and
offset, and picked by the step afterwards. A first version compared the
stepped fill and came out at -0.63 ns at its own flags. The assertions
``cut_follows_fill``, ``even_follows_fill`` and ``empty_follows_fill`` tie the
flags to the fill.

Note that the placed verdict and replay paths also carry chains of up to 28
``sg13g2_buf_1`` cells named ``rebuffer``. They come from setup repair after
the tree (RSZ-0040, 332 buffers inserted) and add 1.1 to 2.7 ns. The shortest
path into ``verdict[5]`` has 0.87 ns of hold slack without them, so they do
not serve hold either.

.. code-block:: text

   6.654 v u_spi_pack/rebuffer33344/X (sg13g2_buf_1)
   ...
   9.293 v u_spi_pack/rebuffer33305/X (sg13g2_buf_1)
   9.419 ^ u_spi_pack/_45296_/Y (sg13g2_nor2_1)
  -1.471   slack (VIOLATED)

In the write scheduler the bank bit of each queue entry was picked with the
head slice that also drives 33 data bits. Its select launched 1.0 ns late
from the gated head clock and passed three weak fanout buffers (2.1 ns)
before the 30-way AND-OR. The bank bit now has its own one-hot head copy
(``even_bank_select``, ``odd_bank_select``), and the data bits are picked in
eight slices of at most 18 instead of four of 35. The assertions
``even_bank_head`` and ``odd_bank_head`` tie the copies to the first slice.

In the input FIFO every entry gate enable decoded the 4-bit write pointer
behind ``spi_valid``, through a ``nor3_1`` that took 1.3 ns on its wire. The
write pointer is now also kept one-hot (``write_select``), so each enable is
one AND of ``write``, and ``write_select_decoded`` ties it to the binary
pointer.

Every port of the three units is cycle-identical, so the specification is
unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack before
     - Worst slack after
     - Worst endpoints after
   * - ``spi_pack``
     - -0.45 ns
     - -0.31 ns
     - ``channel`` owed bits, ``sweep_added_stage2``
   * - ``buf_write``
     - not measured
     - not measured
     -
   * - ``spi_fifo``
     - +0.07 ns
     - not measured
     -

The packer's worst endpoints after the change are the sweep's, which start at
``dq_free``. No placed run has been made on the new RTL.

Lock-step comparison
--------------------

``make lockstep`` builds each reworked unit beside its revision at 204a769 in
Verilator and compares every output in every cycle. The units' own assertions
are off there. ``SOURCE`` points the build at another copy of the unit.

The packer is driven with legal bursts of whole blocks on three channels at a
time, mostly packets of 700 to 1,200 lanes that fill a region to its cut
threshold, with idle words between some words of a burst. A channel is
released only while it has no open packet, mostly in full, so a new packet
often holds every used segment when it reaches the threshold. MaxBurst1 and
MaxBurst2 change every 10 to 3,000 cycles, to values from 0 to 127. The first
version of this traffic, with single packets of a few lanes, passed on a copy
without the step pick of the cut flags. Two broken copies were made in the
build folder to show that the new traffic reaches the rule. They are not kept.

.. list-table::
   :header-rows: 1

   * - Copy of ``spi_pack``
     - Seeds
     - Cycles each
     - Result
   * - flags picked without the step (``reaches[t]``)
     - 1
     - 200,000
     - differs at cycle 1,766
   * - flags formed again only on a write or release, so a change of
       MaxBurst2 leaves them stale
     - 1, 2
     - 200,000
     - seed 1 passes, seed 2 differs at cycle 77,533
   * - ``rtl6`` at 8148559
     - 1 to 8
     - 200,000
     - no difference, 638 to 688 cycles with a cut in each

.. code-block:: text

   lockstep spi_pack seed 2, 200000 cycles
   FAIL: outputs differ at cycle 77533

The stale copy is caught by one seed of two, so a stale flag shows at the
ports only rarely. The flags of every channel are formed again in every
cycle, so they follow a change of MaxBurst1 or MaxBurst2 in the cycle that
the threshold does.

.. list-table::
   :header-rows: 1

   * - Unit
     - Seeds
     - Cycles each
     - Result
   * - ``buf_write``
     - 1 to 8
     - 200,000
     - no difference, a bank write in 199,992 cycles or more
   * - ``spi_fifo``
     - 1 to 8
     - 200,000 clk_core cycles
     - no difference, 127,268 to 134,551 words out

Neither of these two harnesses has been shown to fail on a broken copy.

Cut flag check at power-up
--------------------------

The sign-off run on 5579f74 (``build/so-rtl6b``) stopped every test at the
same point:

.. code-block:: text

   [3000] %Error: spi_pack.sv:1876: Assertion failed in
   espinho_tb.dut.u_spi_pack.g_check[0].cut_follows_fill: 'assert' failed.

Verilator gives that time in picoseconds, so the check failed at the first
clk_core edge, 3 ns into the run and before any reset. The testbench starts
every register at zero, and the packer's reset stays inactive until the
reset request passes ``clk_rst``. At zero the threshold register put a zero
fill at every threshold, while the flags were zero. The earlier failure of
``even_follows_fill`` in ``build/so-rtl6`` was the same case, not a fault at
3,000 ns.

The flags were right in every state reached after a reset. A reset loads the
threshold for a MaxBurst2 of 1 and clears the flags and fills, and from then
on every channel's flags are formed in every cycle from the registered
MaxBurst2 that loads the threshold in the same cycle. The threshold register
is read only by the check, since the decision now takes the flags. It is
stored inverted (``cut_threshold_n``), so that the zero state agrees with
zero flags and fill. This changes no synthesized logic. A power-up state
other than zero can still fail the check before the first reset, as it can
fail ``room_follows_fill``.

With this change the ``vectors``, ``config`` and ``region_fill`` tests pass
in a Verilator build of the testbench made like the sign-off one.

Sign-off
--------

``signoff run signoff/espinho.toml --only lock,design,bench,coverage,mutants
-j 3`` was run on f2fe92c into ``build/so-rtl6c``. Every selected check
passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 966 s
   SIGNOFF PARTIAL espinho (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines covered
     - 98.1% (2,379 of 2,426)
     - 90%
   * - Branches covered
     - 96.2% (792 of 823)
     - 90%
   * - Mutants killed
     - 86.7%
     - 85%
   * - Control mutants killed
     - 95.0%
     - 70%

Five mutants survive: the ``16'hF000`` compare of ``spi_decode`` stuck at 1
(5), an unreset stage of a FIFO pointer synchronizer (12), the clock of a
descriptor entry gate in ``buf_read`` stuck at 1 (15), the ``taken`` branch of
the packer's ``desc_valid_next`` stuck at 0 (29) and bit 0 of the DIP-4 error
count of ``spi_decode`` stuck at 0 (114). None of them is in the reworked
logic. Each needs a better test, and none has been removed.

Not done
--------

The ``dq_free`` paths into the packer's sweep (-1.09 ns placed) are not
changed. Their largest part is the 1.6 ns wire from the write scheduler. The
clk_qtr miss is the ``in_sync`` status bit, which crosses from clk_core into
the four reply entries with a 1.3 ns wire and a 1.1 ns drive of the entry
inputs, and it is not changed either.

The 3.6 ns unit figures in the results table come from the unit synthesis
made before the cut flag change of f2fe92c. That change touches only a
register that synthesis removes, but the units were not synthesized again on
it. The 3.6 ns figures of ``buf_write`` before and after, and of the reworked
``spi_fifo``, have still not been measured. Only the first zero power-up state
has been checked before reset, and no formal proof of the flags has been run.
