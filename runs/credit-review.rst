Review of the credit reset
==========================

The credit reset proposed in runs/credit-rule.rst was attacked before any
RTL for it exists. Each attack below is a sequence of
events that tries to overflow a queue, leave an address at Satisfied with
credit that nobody holds, give the source more credit than the block counts,
corrupt or merge a packet, or contradict the status channel of "SPI-4.2
interface protocol analysis", section 2.2 (FIFO status channel). Where the
credit model can show a case, a variant of the proposal's model (``model/credit_reset.m``) was built in
the build folder and run with rumur on 4 threads, each within a limit of 10
minutes. The variants themselves are not kept in the repository.

Six cases break the rule as written. Two of them (1 and 2) come from the
model treating a grant, the clearing of ``held`` and the first framing word
as one step, while the block takes several ``clk_core`` cycles between them.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Evidence
   * - 1. Credit reset between a grant's status and its application
     - Break, address stuck at Satisfied
     - ``apply_lag.m``, fails at 12 states
   * - 2. Status sent between the credit reset and the first framing word
     - Break, address stuck at Satisfied
     - ``framing_lag.m``, fails at 17 states
   * - 3. DIP-2 error at the source
     - Break, address stuck at Satisfied
     - ``dip2_loss.m``, fails at 5 states
   * - 4. ``STAT_EN`` cleared
     - Break, configuration lost until core reset
     - Argument
   * - 5. Calendar or MaxBurst change cut by a credit reset
     - Break, stuck address and credit above the count
     - Argument
   * - 6. Address 255 packet sent again after a credit reset
     - Break, commands executed twice
     - Argument
   * - 7. Lanes in the input FIFO at a ``STAT_EN`` credit reset
     - Gap in the rule, spurious ``CREDIT_OVERRUN``
     - Argument
   * - 8. Three framing words in a running sequence
     - Holds
     - Argument from ``stat_gen``
   * - 9. LVDS status training, small ``CAL_LEN`` x ``CAL_M``
     - Holds
     - Argument
   * - 10. The 24 and 32 cycle bounds against the input latency
     - Holds, with 11 ``clk_core`` cycles of margin
     - Arithmetic below
   * - 11. Two events close together, an event during the run
     - Holds, by argument only
     - The model allows one fault
   * - 12. Queue overflow at a credit reset
     - Not found, but the model does not check it
     - ``descriptor_bound.m``, fails at 11,070 states

Breaks
------

1. Grant applied after the credit reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit unit applies a grant two ``clk_core`` cycles after its status word
leaves on ``stat_data`` (``grant_toggle`` is sampled, then decoded to a
one-hot select, then written into ``held``). The interface only orders a
credit reset against a grant applied in the same cycle. When the credit reset
falls in the cycle between, ``held`` is cleared and then set to the grant.
The source takes the status, then the run, and discards the grant, so the
address keeps ``held`` at MaxBurst1 and reads Satisfied until the next credit
reset.

The variant ``apply_lag.m`` lets the grant be applied in a separate rule after
its status is queued, before the source can take that status. The first trace
breaks "nothing is counted through the framing run". With that invariant left
out (``apply_lag_leak.m``), the leak itself is found:

.. code-block:: text

   invariant "credit that nobody holds is not counted" failed
   Rule "send Starving or Hungry", c: Channel_1 fired.
   applying[Channel_1]:2
   Rule "link fault" fired.
   framingRun:true
   Rule "credit unit applies a grant", c: Channel_1 fired.
   held[Channel_1]:2
   Rule "source takes a status" fired.
   sourceCredit[Channel_1]:2
   Rule "source takes a status" fired.
   sourceCredit[Channel_1]:0

2. Status sent before the run starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface says that the status port "then" sends framing, but the status
port runs on ``clk_qtr`` and reads status registered in ``clk_core``. Right
after the credit reset every address has ``held`` at 0, so every address with
room reads Starving. A status word that leaves before the first framing word
grants credit that the block counts. The source takes it, then the run, and
discards it. A credit reset by ``STAT_EN`` also widens the window of case 1,
because the status port sees the register one or two ``clk_core`` cycles
before the credit unit's copy does.

The variant ``framing_lag.m`` starts the run in a separate rule after the
credit reset. ``framing_lag_leak.m`` ends as case 1, with ``held[Channel_0]``
at 2 and no credit at the source (148 states).

Amendment for cases 1 and 2. From the ``clk_core`` cycle of a credit reset
until the last framing word of the run, ``held`` is kept at 0 for every
address. A grant whose status has left but that is not yet applied is
cancelled, and every status word that leaves ``stat_data`` after the credit
reset and before the run is sent as Satisfied ("10"). The row "A credit reset
in the clk_core cycle in which a grant is applied" then covers every grant
whose status left before the run. ``lag_amended.m`` has both lags and this
amendment and passes (table below).

3. DIP-2 error at the source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source that finds a DIP-2 error throws the statuses of that pass away. A
grant among them stays in ``held`` and nobody holds it. The record "Credit
reset after lost lanes" lists this leak as outside the rule, but nothing in
the rule ever triggers a credit reset for it, so the address stays at
Satisfied until some unrelated event. ``dip2_loss.m`` shows it in 5 states:

.. code-block:: text

   invariant "credit that nobody holds is not counted" failed
   Rule "send Starving or Hungry", c: Channel_1 fired.
   held[Channel_1]:2
   Rule "source loses a status to a DIP-2 error" fired.

Amendment. After a pass with a DIP-2 error the source must send one control
word with a wrong DIP-4 (an idle control word will do), which is a credit
reset. One wrong word is counted in ``DIP4_ERRORS`` and leaves the decoder in
sync. ``dip2_request.m`` lets the source lose one status and then request the
reset at any later point, and it passes. The two invariants that describe a
stuck address are waived only between the lost status and the request.

4. ``STAT_EN`` cleared
~~~~~~~~~~~~~~~~~~~~~~

``STAT_EN`` is written only by a command on address 255. Once it is cleared,
the run lasts as long as ``STAT_EN`` is 0, no status is sent, the source holds
no credit for address 255, and every lane is dropped anyway. The command that
sets ``STAT_EN`` again can therefore never arrive, and only ``rst_core_n``
restores the block. Before this change the source kept its credit for
address 255 and lanes were taken, so it could re-enable the port. The
procedure for calendar changes loses its natural form as well, since the
block cannot be held quiet and then released.

Amendment. Clearing ``STAT_EN`` starts a credit reset whose run lasts only
the 32 cycles. After the run, while ``STAT_EN`` is 0, passes are sent with
every channel Satisfied and address 255 reported as usual, so the command that
sets ``STAT_EN`` can still be granted and taken.

5. Calendar or MaxBurst change cut by a credit reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface allows a change of ``CALENDAR``, ``CAL_LEN``, ``CAL_M`` or the
MaxBurst values only while every channel holds unspent credit, so every status
is Satisfied whichever table the source reads it by. A credit reset clears
that credit. Take a swap of ``CALENDAR[0]`` and ``CALENDAR[1]`` written at the
block, with a DIP-4 error before the source changes its own table. After the
run, slot 0 sends Starving for channel 1, and the source reads it as a grant
to channel 0. Channel 1 keeps ``held`` at MaxBurst1 with no holder, and the
blocks of channel 0 find ``held`` at 0 and are counted in ``CREDIT_OVERRUN``,
stored outside the shared limit. A MaxBurst change gives the same result
through a grant size that the two sides apply differently.

Amendment. Writes of these five registers take effect at the next credit
reset, and the source takes its new values when it discards its credit on
the third framing word. A change is then made by writing the values and
clearing ``STAT_EN`` (case 4).

6. Address 255 packet sent again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An errored packet on address 255 executes the commands that arrived before
the error, and the rule asks the source to send an open packet again from its
SOP. Take a packet of two blocks (four commands) whose first block arrives
before a DIP-4 error. Commands 0 and 1 are executed and replied. The source
sends the packet again, so commands 0 and 1 run twice and the reply port
carries two replies with each of their tags.

Amendment. For address 255 the source sends again only the commands whose
replies it has not received. The interface states that commands ahead of a
credit reset are executed and replied, and that the tag is how the source
tells them apart.

7. Lanes already in the input FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a DIP-4 error, loss of sync and ``rst_spi_n`` the lanes behind the event
are dropped or lost. A ``STAT_EN`` clear has no position in the lane stream.
Lanes that reached ``spi_data`` before its ``clk_core`` cycle and are still in
``spi_fifo`` or ``spi_decode`` (up to 16 words and about 3 more cycles) are
neither dropped by the rule nor covered by ``held``, which is now 0. A
compliant source then meets ``CREDIT_OVERRUN``, and an SOP among those lanes
opens a packet after every open packet was closed, which stays open through
the run. No merge follows, because the next SOP on that channel closes it as
errored and opens the new packet, but the testbench cannot tell these blocks
from a source fault.

Amendment. A credit reset also drops every lane that has not yet reached the
packer, so the packer sees nothing from the credit reset to the end of the
drop window.

Cases that hold
---------------

8. Three framing words in a running sequence. A pass is one framing word, at
least one status and one DIP-2 word. ``stat_gen`` sends the status of entry 0
before it checks the length, so even a write of ``CAL_LEN`` or ``CAL_M`` during
a pass leaves one status between the framing word and DIP-2. A status of a
served address is 00, 01 or 10, and an unserved entry is 10, so only a DIP-2
word of "11" followed by framing gives two in a row. When a run starts right
after such a pair, the source counts its third word early and stops early,
which is safe. Every other cause of framing in ``stat_gen`` (out of sync,
``STAT_EN`` at 0, the first pass after core reset) is itself a credit reset.

9. LVDS status training and small calendars. The status port runs at 41.67
MHz against a 311 MHz data clock, so it is the LVTTL form of the status
channel ("SPI-4.2 interface protocol analysis", section 1.3, interface
signals), which carries no training. The rule that ``CAL_LEN`` x ``CAL_M`` is
at least 16 applies only to the LVDS form (section 2.2, item 7). With
``CAL_LEN`` x ``CAL_M`` of 1 the sequence is still at most two framing words
in a row. If the port is ever used in LVDS form with training, the rule must
be checked again, because the protocol notes do not give the training
pattern.

10. Timing bounds. Count ``stat_clk`` cycles from the first framing word of the
run. The third word is cycle 2, the source's last lane reaches ``spi_data``
by cycle 26, and the last framing word is at cycle 31 or later, a margin of
5 ``stat_clk`` or 20 ``clk_core`` cycles. A lane takes about 9 ``clk_core``
cycles from ``spi_data`` to the packer (one ``clk_spi`` write, three
synchronizer stages, the read register and three decoder registers), one
cycle less or more with the phase of ``clk_spi``. The drop window inside the
block must therefore end about 9 ``clk_core`` cycles after the last framing
word, not with it. A compliant source can send its next lane only after the
first status of the next pass, 4 ``clk_core`` cycles after the last framing
word, so the window end has about 4 cycles to fall in, more than the 2 cycles
of synchronizer uncertainty. The interface should state that the outcome is
free for a lane that reaches ``spi_data`` within one ``stat_clk`` cycle after
the last framing word, because no compliant source sends one.

11. Two events close together and an event during the run. A second credit
reset clears ``held`` again and restarts the count of 32. The source has
either discarded its credit already or does so on the third word, which is
still at least 32 cycles before the run ends. With the amendment to cases 1
and 2 no grant can be counted between the two events. The model allows one
fault per trace, so this rests on argument only.

12. Queue overflow. No sequence was found in which the write queue,
pending-descriptor queue or descriptor queue overflows at a credit reset.
Lanes left in the FIFO at a ``STAT_EN`` clear arrive within about 25
``clk_core`` cycles, well before the first grant of the next pass (at least
128 ``clk_core`` cycles), so the shared limit sees them. Closing every open
packet adds up to N + 1 errored descriptors, for which the packer keeps room
by refusing new packets. The model does not have that refusal. It delays the
errored descriptor of a closed packet until there is room (``owed``), and it
waives "descriptors stay within the queue" whenever ``held`` is 0 everywhere.
With the full bound restored (``descriptor_bound.m``) the check fails after a
fault that closes two packets while two descriptors are pending, so the model
as it stands does not check queue overflow at a credit reset. It should model
the refusal, write the errored descriptors at once as the packer does, and
keep the full bound.

Model runs
----------

Every variant is the proposal's model changed by a short generator script in
the build folder (not kept), built with
``rumur --threads 4`` and ``cc -O2 -mcx16 -std=c11``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - States
     - Time
     - Result
   * - ``apply_lag``
     - Grant applied after its status leaves
     - 12
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - ``apply_lag_leak``
     - As above, without that invariant
     - 42
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``framing_lag``
     - Run starts after the credit reset
     - 17
     - 0 s
     - fail, "nothing is counted through the framing run"
   * - ``framing_lag_leak``
     - As above, without that invariant
     - 148
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``lag_amended``
     - Both lags, amendment to cases 1 and 2
     - 33,697,961
     - 364 s
     - pass
   * - ``dip2_loss``
     - Source loses one status
     - 5
     - 0 s
     - fail, "credit that nobody holds is not counted"
   * - ``dip2_request``
     - Lost status, then a wrong DIP-4 from the source
     - 18,678,461
     - 213 s
     - pass
   * - ``descriptor_bound``
     - Full descriptor bound restored
     - 11,070
     - 0 s
     - fail, "descriptors stay within the queue"

``lag_amended`` runs past the five minutes that ``make model`` allows, so it
belongs beside the model as a one-off check rather than in the make target.
``dip2_request`` has no other fault, so a lost status and a link fault in one
trace are not covered.

Not checked
-----------

Cases 4 to 7 and 9 to 11 rest on argument and on reading ``credit``,
``stat_gen``, ``spi_decode``, ``spi_fifo`` and ``spi_pack``. The input
latency in case 10 is counted from the RTL and has not been simulated. No
model has two faults in one trace, the refusal of new packets, or address
255 with its command buffer. The amendments are proposals and are not yet in
the interface.

The rule of "Credit reset after lost lanes" now contains the amendments of
cases 1 to 7, and its model checks those of cases 1 to 3 on one thread at a
smaller region (3 segments, 2 descriptor slots).
