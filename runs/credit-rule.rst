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
holds it yet, and its review found six cases that break it
(runs/credit-review.rst), so it needs the amendments listed there before the
RTL is written.

Every event that can lose lanes becomes a credit reset. The block sets ``held`` to 0 for every
address, closes every open packet, and sends framing for at least 32
``stat_clk`` cycles (the DISABLE state of the status channel). It drops every
lane that reaches ``spi_data`` until the run ends. The source, on the third
framing word in a row, discards its credit for every address, drops its open
packets and sends its last data lane within 24 ``stat_clk`` cycles. Three
framing words in a row never occur in a running status sequence. The rows of
"Requests that meet" for ``STAT_EN``, loss of sync, link reset and dropped
lanes would follow the rule, and the restriction on asserting ``rst_spi_n``
only after 24 idle cycles would be removed.

Model runs
----------

``model/credit_reset.m`` is ``model/credit.m`` with a link fault (link reset, loss of sync, DIP-4 error
or ``STAT_EN`` cleared), at most one per trace, which loses the blocks in
flight and closes the open packets. The status channel carries the framing
run in order with the grants, and the source acts on it. Two constants select
the rule (``CreditReset``) and the source's stop within the run
(``SourceStopsInTime``). Every run built
the model as ``make -C model model`` does, with 4 threads. ``make model``
checks ``model/credit.m`` alone, the rule that the RTL implements.

Without the rule the checker finds the leak at once:

.. code-block:: text

   invariant "credit that nobody holds is not counted" failed
   Rule "send Starving or Hungry", c: Channel_1 fired.
   held[Channel_1]:2
   Rule "send Starving or Hungry", c: Channel_0 fired.
   held[Channel_0]:1
   Rule "source takes a status" fired.
   sourceCredit[Channel_1]:2
   Rule "source sends a block", c: Channel_1, eop: false fired.
   Rule "source sends a block", c: Channel_1, eop: false fired.
   linkCount:2
   Rule "link fault" fired.
   linkCount:0

Channel 1 is left with ``held`` at 2 while the source holds nothing and the
link is empty.

With the rule but a run that may end before the source has seen it, the source
keeps credit that the block no longer counts:

.. code-block:: text

   invariant "source never holds more than the sink counts" failed
   Rule "send Starving or Hungry", c: Channel_1 fired.
   Rule "link fault" fired.
   Rule "status port ends the framing run" fired.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Before the change, no fault
     - 4,019,622
     - 36 s
     - pass
   * - Fault, no credit reset
     - 65
     - 0 s
     - fail, leak above
   * - Fault, credit reset, run may end early
     - 13
     - 0 s
     - fail, source above the count
   * - Fault, credit reset
     - 23,441,986
     - 246 s
     - pass

The passing model checks, besides the earlier invariants, that ``held`` and the
link are empty through a run, and that an address for which nobody holds
credit is granted as soon as its region and the shared pool have room.

Not checked
-----------

The time bound is modelled only as an order: the run ends after the source has
taken it, and a lane that the source sends during the run never reaches the
packer. The figures of 24 and 32 cycles rest on the source's stated stop and
on the block's input latency, which the RTL still has to meet. The model
allows one fault per trace, so two faults close together are not covered.
Rumur's own liveness check was tried on an earlier, larger form of this model
and was stopped, because its second pass would have taken far longer than five
minutes. Recovery is therefore checked as the invariant above. Lost or errored
status frames at the source (a DIP-2 error) can still leave a grant counted
that the source never received. That leak is outside this rule. The RTL and
the testbench source are not changed, so the ``link_reset`` run still
fails.
