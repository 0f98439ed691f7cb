Credit reset after lost lanes
=============================

The ``link_reset`` run fails in its mid-burst phase (see "Testbench and mutant
runs", section "Link reset in mid-burst fails"):

.. code-block:: text

   BENCH FAIL 64509000 ns: channels not granted 20 us after the link reset, queue:credit last status: 6:0 satisfied 9:0 satisfied 10:0 satisfied

Cause
-----

The link reset empties the input FIFO, and with it blocks that channels 6, 9
and 10 had sent under their grants. ``held`` still counts those blocks. A grant
is sent only while ``held`` is 0, so the three channels read Satisfied until
core reset, while the source holds no credit for them. Lanes that the decoder
drops after a DIP-4 error and lanes while out of sync leave ``held`` high in
the same way. After a DIP-4 error the address of the lost lanes is not known,
so no rule that charges them to one address can close the leak.

Rule
----

The rule below is a proposal. Neither the RTL nor the interface document
holds it yet. It contains the amendments for cases 1 to 7 of "Review of the
credit reset".

Every event that can lose lanes, or lose a grant on its way to the source,
becomes a credit reset. Both sides then discard every credit, and a run of
framing on the status channel tells the source when to do so.

Events
~~~~~~

A credit reset starts in the ``clk_core`` cycle in which the block sees one of
these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Framing run
   * - Control word with a DIP-4 error
     - 32 ``stat_clk`` cycles
   * - Loss of sync, or ``rst_spi_n``
     - While the decoder is out of sync, and at least 32 ``stat_clk`` cycles
   * - ``CONTROL.STAT_EN`` cleared
     - 32 ``stat_clk`` cycles, then passes with every channel Satisfied
       while ``STAT_EN`` is 0

Setting ``STAT_EN`` again is not a credit reset. Normal statuses resume from
the next pass, and ``held`` of every channel is still 0 at that point.

What the block does
~~~~~~~~~~~~~~~~~~~

From the ``clk_core`` cycle of the credit reset:

#. ``held`` is set to 0 for every address and kept at 0 until the last framing
   word of the run has left ``stat_data``. A grant whose status has already
   left but that the credit unit has not yet applied is cancelled (case 1).
#. Every status word that leaves ``stat_data`` before the first framing word
   of the run is Satisfied ("10") (case 2). The first framing word must leave
   within 3 ``stat_clk`` cycles of the credit reset, the bound of a status
   change in "FIFO status output".
#. Every open packet is closed as errored.
#. Every lane that has not yet reached the packer is dropped, including the
   lanes in ``spi_fifo`` and ``spi_decode`` (case 7). The drop goes on for
   every lane that reaches ``spi_data`` until 9 ``clk_core`` cycles after
   the last framing word of the run, which covers the input latency from
   ``spi_data`` to the packer.
#. The active copies of ``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1``
   and ``MAXBURST2`` are loaded from the registers (case 5). A write to one
   of them is replied and read back at once, but the status port and the
   credit unit use it only from the next credit reset. ``GRANT_LIMIT`` still
   takes effect at once.
#. If the event was ``STAT_EN`` cleared, the passes after the 32-cycle run
   report every channel as Satisfied and address 255 as usual, so the command
   that sets ``STAT_EN`` again can be granted and taken (case 4).

A second credit reset during a run clears ``held`` again and restarts the
count of 32 cycles.

What the source must do
~~~~~~~~~~~~~~~~~~~~~~~

On the third framing word in a row, the source discards its credit for every
address, drops its open packets, loads its own calendar and MaxBurst values,
and sends its last data lane within 24 ``stat_clk`` cycles. Three framing
words in a row never occur in a running status sequence. A dropped packet is
sent again from its SOP, except on address 255, where only the commands whose
replies have not arrived are sent again (case 6). Every command that reached
the block ahead of the credit reset is executed and replied, and the source
tells them apart by their tags.

After a pass with a DIP-2 error, the source sends one control word with a wrong
DIP-4 (an idle control word will do), which is a credit reset (case 3). It is
counted in ``DIP4_ERRORS``, and one wrong word leaves the decoder in sync.

To change the calendar or the MaxBurst values, write the new values and then
clear ``STAT_EN``, so both sides take them at the same credit reset.

Timing
~~~~~~

Count ``stat_clk`` cycles from the first framing word of the run. The source
takes the third word at cycle 2, and its last lane reaches ``spi_data`` by
cycle 26. The last framing word leaves at cycle 31 or later, 5 ``stat_clk``
cycles (20 ``clk_core`` cycles) later. The next pass cannot grant before its
first status, 4 ``clk_core`` cycles after the last framing word, so the end of
the drop window has room for the 2 cycles by which the synchronizer can move
it. For a lane that reaches ``spi_data`` within one ``stat_clk`` cycle after
the last framing word, the outcome is free, because no compliant source sends
one.

Checks
~~~~~~

A testbench can check the rule as follows. The rows of "Requests that meet"
for ``STAT_EN``, loss of sync, link reset and dropped lanes would follow these
outcomes, and the restriction on asserting ``rst_spi_n`` only after 24 idle
cycles would be removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Cases
   * - ``held`` of every address is 0 from the credit reset to the last
       framing word of the run
     - 1, 2
   * - Every status between the credit reset and the first framing word is
       Satisfied, and that word leaves within 3 ``stat_clk`` cycles
     - 2
   * - No lane reaches the packer from the credit reset until 9 ``clk_core``
       cycles after the last framing word
     - 7
   * - After one control word with a wrong DIP-4, every address that the
       source holds no credit for is granted again within one pass of the run
       end, and ``STATUS`` still reads in sync
     - 3
   * - After ``STAT_EN`` is cleared, 32 framing words, then passes with every
       channel Satisfied, and a command on address 255 that sets ``STAT_EN``
       is executed
     - 4
   * - A ``CALENDAR`` or MaxBurst write changes no status and no grant size
       until the next credit reset
     - 5
   * - Commands on address 255 are executed and replied once each across a
       credit reset
     - 6
   * - No ``CREDIT_OVERRUN`` and no channel left at Satisfied with room in its
       region, after any of the events above, with a compliant source
     - all

Cases 1 to 3 are checked by the credit model below, with the rest of the rule
in it. Cases 4 to 7 rest on argument and on reading the RTL in "Review of the
credit reset", and the model assumes the amendment for case 7, since its
fault empties the link.

Model runs
----------

``model/credit_reset.m`` is ``model/credit.m`` with a credit reset. It now
holds three lags and losses of the block that the first form left out:

* A grant is applied in a separate step after its status has left
  (``credit unit applies a grant``). The source cannot take the status before
  that step, but a link fault can fall in between.
* The framing run starts in a separate step after the credit reset
  (``status port starts the framing run``). A status can leave in between.
* The source can lose one status to a DIP-2 error, and must then request a
  credit reset (``source requests a credit reset``) at any later point. The
  request is a second credit reset in the same trace, independent of the one
  link fault.

Three constants select the amendments (``CancelLateGrant``,
``SatisfiedBeforeRun`` and ``RequestAfterLoss``), beside the two of the first
form (``CreditReset`` and ``SourceStopsInTime``). The invariant "nothing is
counted through the framing run" covers the whole span from the credit reset
to the end of the run. The two invariants that describe a stuck address are
waived only while a request is owed.

On one thread the first form of the model, with a region of 4 segments and 3
descriptor slots, did not end within 10 minutes (17.2 million states explored
at 600 s). With the lags added, a region of 3 and 3 descriptor slots still had
0.4 million states queued at 5.8 million explored when it was stopped at
200 s. The model therefore has a region of 3 segments and 2 descriptor
slots. The shared limit
then allows one Starving grant or two Hungry grants at a time, so a full grant
on both channels at once is no longer covered.

Every run used one thread, with a limit of 10 minutes and ``BUILD`` set to a
folder outside the checkout:

.. code-block:: sh

   make -C model credit-reset BUILD=$BUILD THREADS=1 TIME_LIMIT=600

The target checks the model and then builds a copy without each amendment, in
which the amendment's own invariant must fail. The runs with
``CreditReset`` or ``SourceStopsInTime`` false, and the two leak runs, used
the same sed on a copy, the leak runs also replacing the invariant "nothing is
counted through the framing run" by ``true``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - All amendments
     - 3,166,086
     - 100 s
     - pass
   * - ``CancelLateGrant`` false (case 1)
     - 9
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - As above, without that invariant
     - 54
     - 1 s
     - fail, "credit that nobody holds is not counted"
   * - ``SatisfiedBeforeRun`` false (case 2)
     - 14
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - As above, without that invariant
     - 105
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``RequestAfterLoss`` false (case 3)
     - 7
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``CreditReset`` false
     - 18
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``SourceStopsInTime`` false
     - 21
     - 0 s
     - fail, "source never holds more than the sink counts"

Without the cancelled grant, a grant whose status left before the link fault
is applied after it, inside the run:

.. code-block:: text

   invariant "nothing is counted through the framing run" failed
   Rule "send Starving or Hungry", c: Channel_1 fired.
   applying[Channel_1]:2
   Rule "link fault" fired.
   runDue:true
   Rule "credit unit applies a grant", c: Channel_1 fired.
   held[Channel_1]:2

With that invariant replaced, the same trace goes on to the leak. The source
takes the grant and spends it, its two blocks are dropped in the run, and
channel 1 keeps ``held`` at 2 with no credit anywhere. Without
``SatisfiedBeforeRun`` a grant is sent after the fault and before the run, and
the trace ends the same way on channel 0. Without ``RequestAfterLoss`` the
source loses the status of a Starving grant that has been applied, and the
check fails at once.

``make model`` still checks ``model/credit.m`` alone, the rule that the RTL
implements.

Not checked
-----------

The time bounds of 3, 24, 32 and 9 cycles are modelled only as an order and
rest on the review's count of the RTL latency, which has not been simulated.
The model has one link fault and one lost status per trace, so two faults
close together and a loss of a whole pass with several grants are not
covered. It has no ``STAT_EN``, calendar or MaxBurst registers and no address
255 command buffer, so cases 4, 5 and 6 rest on argument, and so does case 7,
since the model drops every lane in flight at a fault. Queue overflow at a
credit reset is not checked, because the model still waives "descriptors
stay within the queue" when nothing is counted. The RTL and the testbench
source are not changed, so the ``link_reset`` run still fails.
