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

``make -C tests/lockstep`` builds each reworked unit beside its revision at
204a769 in Verilator and compares every output in every cycle on random
traffic. The units' own assertions are off there, since random inputs break
the protocol that they assume.

.. list-table::
   :header-rows: 1

   * - Unit
     - Seeds
     - Cycles each
     - Result
   * - ``spi_pack``
     - 1, 2, 3
     - 200,000
     - no difference, about 49,000 cycles with a segment or cut
   * - ``spi_pack`` with the step pick of the cut flags removed
     - 1
     - 200,000
     - no difference, so the traffic does not reach the cut rule with a step
   * - ``buf_write``
     - 1, 2, 3
     - 200,000
     - not finished when this record was written
   * - ``spi_fifo``
     - -
     - -
     - not run

Sign-off
--------

``signoff run signoff/espinho.toml --only lock,design,bench,coverage,mutants``
was run into ``build/so-rtl6`` with ``-j 2``. It passed ``lock`` and
``design``. The testbench stopped at 3,000 ns on ``even_follows_fill`` of
channel 0, because that flag was stored as equal and reset to 1, so a state
of all zeros broke it. The flags are now stored as ``segs_differ`` and
``fill_used`` with reset 0, and the assertions are named after them. The
sign-off run has to be repeated on that version.

Not done
--------

The ``dq_free`` paths into the packer's sweep (-1.09 ns placed) are not
changed. Their largest part is the 1.6 ns wire from the write scheduler. The
clk_qtr miss is the ``in_sync`` status bit, which crosses from clk_core into
the four reply entries with a 1.3 ns wire and a 1.1 ns drive of the entry
inputs, and it is not changed either. The lock-step traffic of the packer has not yet been shown to fail on a
broken copy, so its passes do not cover the cut flags. The 3.6 ns figures of
``buf_write`` and
of the reworked ``spi_fifo`` were not measured, and the FIFO was not run in
lock-step.
