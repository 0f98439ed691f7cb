Testbench for the good-lane credit reset
========================================

Commit 28ca6f6 changed the RTL in three places. The credit reset now takes
the lanes through its drop window, a control word with a DIP-4 error aborts
the burst that it ends (and closes every open packet when data lanes follow
it), and the word after the drop window closes every packet still open. The
shared limit's pool keeps 2 x 8 + N descriptor-queue entries back. The core
reset releases the divided clocks on ``clk_core`` edge 6 instead of 11. With
the testbench of d77cf7c, 10 of the 12 sign-off runs passed on that RTL:

.. code-block:: text

   errors: BENCH FAIL 82257000 ns: reply to address 0210 has data 00000023, expected 00000020
   credit_reset: BENCH FAIL 68043000 ns: reply to address 0210 has data 00000061, expected 0000005e

Cause
-----

The testbench still modelled the old drop. Its source kept driving the lanes
that it had queued after it took the third framing word, including EOPs of
packets that it then sent again, and it counted ``ERRORED_PACKETS`` from the
lane positions of the old drop. In ``errors`` the source also started new
packets with the credit that it still held between the DIP-4 error and its
cut. The new RTL takes those lanes, so each new SOP closed a packet that the
test had left open, and the drop end closed the new packets: three closes
more than the test expected.

Fix
---

The source now stops at its cut. It drops every lane not yet driven, ends a
burst in progress with an abort (or with an idle word when none of its data
lanes has left), and sends every open packet, and every packet whose EOP was
still queued, again from its SOP. After a pass with a DIP-2 error it sends its
idle word with a wrong DIP-4 directly after another control word.

Which packets leave, which are closed as errored and which are lost now comes
from a model of the decoder that follows the driven lanes: sync, the abort and
close of a word with a DIP-4 error, the data lanes that it covers in its own
word, the close at the end of the drop window and the FIFO window of a link
reset. Lanes that fall within about three ``stat_clk`` cycles of the drop end,
and within 24 words of a link reset, give a range instead of a count. A packet
that the source ended before its cut must leave once. A loss is allowed only
after a DIP-4 error, a loss of sync or a link reset, and each one is printed:

.. code-block:: text

   39414000 ns: packet 20 on channel 4, ended after the DIP-4 error closed it, is lost

The probe packets that ``credit_reset`` sends into a run are now expected as
frames, with no charge to ``CREDIT_OVERRUN``.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Run, phase
     - What it does
   * - ``short_packets``, last phase
     - ``map_ready`` low from reset, 300 bytes on one channel, and 2 us later
       900 packets of 1 to 15 bytes on random channels from a source that keeps
       the credit rules. After 10 us ``map_ready`` rises, and all 901 frames
       must leave once, in the order their packets ended.
   * - ``credit_reset``, ``short_stat_en`` and ``short_dip2``
     - Three rounds each of full-rate packets of 16 to 79 bytes on all 16
       channels, then ``STAT_EN`` cleared by a command on address 255, or a
       misread status that the source answers as a DIP-2 error. Every packet
       that ended before the source's cut must leave once.
   * - ``core_reset``, last phase
     - The core reset asserted in each ``clk_core`` cycle of a ``stat_clk``
       period. ``map_valid`` must fall 8 to 10 cycles after ``rst_core_n``
       (about 9 in the interface document). It reads 9 in every phase.
   * - ``input_rate``, by hand
     - The workload's traffic from eight starts, each after a core reset with
       its own packet mix and calendar phase. A cycle counts when its four
       lanes are payload control words or data lanes, over 40 us after 10 us
       of warm-up. The run fails when the lowest start is below 9,950 Mb/s.

Before and after
----------------

Each run was built with the sign-off command's Verilator options, from the
RTL of d77cf7c or 28ca6f6 and the testbench of 16e8e98:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of d77cf7c
     - RTL of 28ca6f6
   * - ``short_packets``
     - fails, ``push_has_room`` 6.5 us after the short packets start
     - passes, grants stop with 505 frames stored, 901 frames in order
   * - ``credit_reset +phase=short_stat_en``
     - fails on a lost packet
     - passes, 11 packets ended in the span of the old drop
   * - ``credit_reset +phase=short_dip2``
     - fails on a lost packet
     - passes, 6 packets ended in the span of the old drop
   * - ``input_rate``
     - passes, lowest 9,950 Mb/s; fails with ``+seed`` 2 to 4 (9,918, 9,938,
       9,942)
     - fails, lowest 9,938 Mb/s; 9,918, 9,940, 9,940 with ``+seed`` 2 to 4

.. code-block:: text

   [47901000] %Error: desc_queue.sv:150: Assertion failed in espinho_tb.dut.u_desc_queue.push_has_room: 'assert' failed.
   BENCH FAIL 6915000 ns: frame on channel 3 of 47 bytes, expected packet 32 on channel 4 of 45 bytes; it matches packet 53, 3 places later, whose EOP was 1494 lanes after the expected one; the expected packet ended after a credit reset started and before the source's cut
   BENCH FAIL 5823000 ns: frame on channel 3 of 18 bytes, expected packet 40 on channel 13 of 60 bytes; it matches packet 31, 1 places later, whose EOP was 949 lanes after the expected one; the expected packet ended after a credit reset started and before the source's cut

Every non-full cycle of ``input_rate`` is a wait for credit. The figure
depends on the start, and with the default start the run passes on d77cf7c at
exactly 9,950 Mb/s.

Sign-off checks
---------------

``signoff run signoff/espinho.toml --only bench,coverage,mutants -j 4`` on the
testbench of 0d40752 and the RTL of 28ca6f6:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 385 s
           note: survivor 11 (all): rtl/sync_cell.sv:14: u_spi_fifo.g_sync[2].u_write_sync.stage is never reset
           note: survivor 15 (all): rtl/clock_mux.sv:10: u_buf_read.gen_descriptor[0].u_entry_gate.clk stuck at 1 at pin A1 of u_clk_rst.u_spi_mux.u_cell

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of 16e8e98
     - Testbench of 0d40752
   * - Lines covered
     - 98.82% (2,502 of 2,532)
     - 98.82%
   * - Branches covered
     - 97.66% (834 of 854)
     - 97.66%
   * - Mutants caught, all
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
   * - Bench CPU, twelve runs
     - 13.5 s
     - 12.9 s

Mutant 12 of the first draw held the core reset's assertion delay off
(``clk_rst.sv`` line 50). The forwarded clocks still stop without a short
phase, but the units enter reset 5 cycles early, and ``map_valid`` falls 4
cycles after ``rst_core_n``. The new ``core_reset`` phase catches it.
Survivors 11 and 15 are the unreset synchronizer stage and the ``clk_spi``
multiplexer's test input, which no port-level test can show ("Testbench and
mutant runs", section Survivors).

Not checked
-----------

With the testbench of 0d40752 the twelve runs passed with
``+verilator+seed`` 1 to 4, alone and with the same ``+seed``, on the RTL of
28ca6f6, built with the sign-off command's options. Gate-level runs were not
made. The
testbench of d77cf7c was not run on the old RTL again. The known loss after a
real DIP-4 error (a packet that the error closed and that the source ended
before its cut) is modelled and printed, and no run counts it against a
bound. ``input_rate`` fails on both RTL versions and stays outside the
sign-off runs.
