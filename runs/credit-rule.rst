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

The rule below contains the amendments for cases 1 to 7 of "Review of the
credit reset". The RTL and the interface document (section Credit reset) now
hold it, with the refinements of section "In the RTL" below, which this text
already follows.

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
   * - Control word with a DIP-4 error while the decoder is in sync
     - 32 ``stat_clk`` cycles
   * - Loss of sync, or ``rst_spi_n``
     - While the decoder is out of sync, then 32 ``stat_clk`` cycles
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
   A block that the credit unit sees in this time came from a lane that the
   packer took before the credit reset, and is neither charged nor counted
   in ``CREDIT_OVERRUN``.
#. No status word leaves ``stat_data`` between the credit reset and the first
   framing word of the run (case 2). The first framing word leaves at most one
   ``stat_clk`` cycle after the credit reset, well within the bound of 3 for a
   status change in "FIFO status output".
#. Every open packet is closed as errored.
#. Every lane that has not yet reached the packer is dropped, including the
   lanes in ``spi_fifo`` and ``spi_decode`` (case 7), and the whole
   ``spi_data`` word that holds a control word with a DIP-4 error. The drop
   goes on until 9 ``clk_core`` cycles after the last framing word of the
   run has started, which covers the input latency from ``spi_data`` to the
   packer.
#. The active copies of ``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1``
   and ``MAXBURST2`` are loaded from the registers (case 5), on the
   ``clk_qtr`` edge that sends the first framing word of the run. A write to
   one of them is replied and read back at once, but the status port, the
   credit unit and the cut rule use it only from the next credit reset.
   ``GRANT_LIMIT`` still takes effect at once.
#. If the event was ``STAT_EN`` cleared, the passes after the 32-cycle run
   report every channel as Satisfied and address 255 as usual, so the command
   that sets ``STAT_EN`` again can be granted and taken (case 4). ``STAT_EN``
   is read at the start of every pass.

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

A directed simulation of the RTL (Verilator, zero delay, kept outside the
repository) gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Simulated
   * - Start of the credit reset after the control word with a DIP-4 error
       is sampled on ``spi_data``
     - 42.1 to 48.0 ns, over 26 credit resets
   * - Start after ``rst_spi_n`` falls
     - 22.1 ns
   * - Start after the ``clk_qtr`` edge that clears ``STAT_EN``
     - 6.0 ns
   * - First framing word after the start
     - 0 to 18 ns
   * - Framing words in a run after one DIP-4 error
     - 32. A start on a ``clk_qtr`` edge gave a second start 24 ns later,
       so one word more
   * - Lanes sampled on ``spi_data`` from 10 ns before to 38 ns after the
       last framing word started, in two sweeps of 25
     - dropped up to 17.5 ns, taken from 18.9 ns
   * - Statuses of the first pass after a link reset, with every channel
       holding an unspent grant before it
     - Starving for all 16 channels and address 255
   * - ``held`` of any address above 0 during a run, after the credit reset
       cycle
     - never, over 30 credit resets

The synchronizer from ``spi_data`` into ``clk_core`` can take one cycle more
in the silicon, which moves the first lane taken to as early as 12 ns after
the last framing word starts, still after that word.

Checks
~~~~~~

A testbench can check the rule as follows. The rows of "Requests that meet"
for ``STAT_EN``, loss of sync, link reset and dropped lanes in the interface
document follow these outcomes, and the restriction on asserting ``rst_spi_n``
only after 24 idle cycles is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Cases
   * - ``held`` of every address is 0 from the credit reset to the last
       framing word of the run
     - 1, 2
   * - No status leaves between the credit reset and the first framing word,
       and that word leaves within one ``stat_clk`` cycle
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

In the RTL
----------

The decoder, the credit unit, the status source and the configuration unit
carry the rule. These points are finer than the rule above, or differ from
what its first form assumed:

* The decoder drops lanes in its last stage from the word that holds a
  control word with a DIP-4 error, and from a link reset or an out-of-sync
  state, and turns the first dropped word into one close record for the
  packer. The credit unit registers the credit reset two ``clk_core`` cycles
  later and from then holds the drop itself. In those two cycles a status can
  still leave and a grant can still be applied, and ``held`` still counts
  the dropped lanes. The model had the drop, the close and the clearing of
  ``held`` as one step, so it now has them as two (below).
* An out-of-sync decoder requests a credit reset in every cycle, so the run
  lasts as long as the decoder is out of sync and 32 words more.
* The credit unit keeps its request up until the status source answers with
  a toggle that it has started a run, and the source sends framing on the
  edge that takes the request. No status can leave in between, so the
  amendment for case 2 holds without a Satisfied override. A first form that
  cleared the request by a count of the ``clk_qtr`` phase lost requests in
  simulation, because a zero-delay simulation samples a ``clk_core`` register
  after a shared ``clk_qtr`` edge and the silicon samples it before. With the
  answer, a credit reset that starts on a ``clk_qtr`` edge gives one framing
  word more in simulation than in the silicon, and the run ends on the same
  edge in both.
* Bursts to unserved addresses are not counted in ``BAD_ADDRESS`` while lanes
  are dropped.

Model runs on the RTL
---------------------

The model was first run unchanged on the implemented RTL, then with the lane
drop and the credit reset as two steps (``credit unit starts the credit
reset``). In between, the source's lanes are already dropped, and the checks
of a stuck address and of the descriptor bound are waived, as they are while
the counts are cleared. Every run used one thread and a limit of 10 minutes,
with ``make -C model credit-reset`` for the model and its three amendment
copies and the same sed by hand for the other two.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Unchanged, all amendments
     - 3,166,086
     - 97 s
     - pass
   * - Unchanged, without each of the three amendments
     - 9, 14 and 7
     - 0 s
     - fail as listed above
   * - Drop before the credit reset, all amendments
     - 4,572,627
     - 129 s
     - pass
   * - As above, ``CancelLateGrant`` false
     - 17
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - As above, ``SatisfiedBeforeRun`` false
     - 22
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - As above, ``RequestAfterLoss`` false
     - 8
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - As above, ``CreditReset`` false
     - 18
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - As above, ``SourceStopsInTime`` false
     - 36
     - 0 s
     - fail, "source never holds more than the sink counts"

``make model`` now checks ``model/credit_reset.m`` beside ``model/credit.m``
and ``model/schedule.m``.

Testbench on the RTL
--------------------

The testbench was written for the interface before the credit reset, and its
source model does not yet take its part of the rule. ``signoff run
signoff/espinho.toml --only bench`` on the RTL with the credit reset:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause
   * - ``workload``
     - fail, "status frame of 18 words, expected 68 statuses and DIP-2"
     - ``CAL_M`` of 4 is written and waits for a credit reset
   * - ``stalls``
     - pass
     -
   * - ``core_reset``
     - pass
     -
   * - ``link_reset``
     - fail, "Starving for queue 1 while the source still holds 3 blocks"
     - The source keeps its credit through the run
   * - ``errors``
     - fail, "status frame of 13 words, expected 17 statuses and DIP-2"
     - The run after a DIP-4 error cuts a pass short
   * - ``config``
     - fail, "status frame of 18 words, expected 9 statuses and DIP-2"
     - ``CAL_LEN`` of 9 is written and waits for a credit reset
   * - ``late_credit``
     - fail, "Starving for queue 1 while the source still holds 2 blocks"
     - The calendar is written and waits for a credit reset
   * - ``short_packets``
     - fail, "CREDIT_OVERRUN 320, expected 289 to 289"
     - Clearing ``STAT_EN`` clears ``held``, and the source keeps its credit
   * - ``long_packets``
     - fail, "status 00 for unserved address 18"
     - The calendar is written and waits for a credit reset
   * - ``region_fill``
     - pass
     -
   * - ``grant_limit``
     - fail, "Starving for queue 2 while the source still holds 3 blocks"
     - The calendar and MaxBurst values are written and wait for a credit
       reset
   * - ``vectors``
     - pass
     -

Each failure is at the first point where the run writes a calendar or MaxBurst
register, clears ``STAT_EN``, sends a wrong DIP-4 or resets the link.

To test the cause column, a copy of the testbench outside the repository had
its source set every credit to 0 and drop its pending statuses on the third
framing word in a row, and nothing else. In that copy ``link_reset`` passes
whole, including the mid-burst phase that failed before, so every channel is
granted again after the link reset:

.. code-block:: text

   link reset in mid-burst: 100 bytes on every channel
   link reset in mid-burst: 0 packets closed by the reset were not sent
   counters checked, 16 frames
   BENCH PASS

``short_packets`` passes in that copy too. ``workload``, ``config``,
``late_credit``, ``long_packets`` and ``grant_limit`` fail as in the table,
because their source still takes a new calendar or MaxBurst value at once,
and ``errors`` fails on its check of whole status frames at the run. The
copy does not resend dropped packets, load new values on the run or request a
credit reset after a DIP-2 error, so it is a check of the cause and not of the
rule.

Not checked
-----------

The time bounds of 24, 32 and 9 cycles are modelled only as an order. The
directed simulation above measured the RTL side of them in zero delay, one
source pattern and one ``clk_spi`` phase drift, and it is not part of the
repository or of any sign-off run. The model has one link fault and one lost
status per trace, so two faults close together and a loss of a whole pass
with several grants are not covered. It has no ``STAT_EN``, calendar or
MaxBurst registers and no address 255 command buffer, so cases 4, 5 and 6
rest on argument and on the directed simulation, and so does case 7, since
the model drops every lane in flight at a fault. Queue overflow at a credit
reset is not checked, because the model waives "descriptors stay within the
queue" while the counts are cleared. The testbench's source does not follow
the rule, so 8 of its 12 runs fail, coverage and mutants have no result, and
no netlist has been simulated with the testbench. The four-state reset
simulation passes on the synthesized netlist of the changed RTL.
