Gate-level credit reset run
===========================

Gate-level simulation of the synthesized netlist with the credit reset
(``signoff run signoff/espinho.toml --only gatesim -j 3``) failed the
``credit_reset`` run from two of its four starts:

.. code-block:: text

   fail synth/test=credit_reset: fails from seed2, seed3: BENCH FAIL 89883000 ns: status frame of 17 words, expected 17 statuses and DIP-2
   89835000 ns: source: Starving of channel 15 read as Satisfied

Cause
-----

The fault is in the testbench, not in the netlist. The RTL bench built by the
sign-off command fails in the same way when you give it the same start
(``+seed=2`` and ``+seed=3``), at the same times to the nanosecond, so the
netlist and the RTL behave alike here. The start only changes the random
traffic, and with it which channels read Starving in the pass that the
source misreads in phase ``dip2``.

In both failing starts the DIP-2 code of the pass that the block sent is 11.
The source model takes every 11 as framing, so the pass closes after its 17
statuses with the DIP-2 word read as a framing word. The source then
recomputes DIP-2 over the words as it misread them and gets 10. It expected
a whole pass to have 18 words, or 17 with a DIP-2 of 11, so it reported a
short frame instead of a DIP-2 error. A trace of the status words in a copy
of the testbench kept outside the repository shows that one framing word
follows and the next pass starts, so no credit reset had cut the pass:

.. code-block:: text

   89835000 ns: stat word 00, entry 15 (channel 15, misread as 10)
   89859000 ns: stat word 10, entry 16 (address 255)
   89883000 ns: stat word 11, DIP-2 slot, source computes 10
   89907000 ns: stat word 11
   89931000 ns: stat word 10, first entry of the next pass

The same copy with the failure turned off went on to fail "channel 15
Satisfied for 10 passes with work, no credit and room" from start 3. The
source never sends its wrong DIP-4, so the lost Starving grant is never
cleared by a credit reset, which is the leak that the rule guards against.

A sweep of the RTL run over starts 1 to 12 found a second fault of the same
kind in the credit monitor. From start 7 it failed "run of 31 framing words
after a credit reset (DIP-4 error), expected at least 32". The credit reset
there started on the DIP-2 slot. The status source sends the first run word
in place of the DIP-2 word ("Espinho-SPI4 interface", section Requests that
meet, "The pass ends without its DIP-2 word"), and ``stat_gen`` counts it as
the first of its 32 words, but the monitor took every 11 in the DIP-2 slot
as the DIP-2 word.

Fix
---

Both readers now decide what an 11 in the DIP-2 slot is:

* The source takes a frame of exactly the calendar's statuses that ends on
  an 11 as a whole pass whose DIP-2 word is 11, unless a credit reset event
  is pending and no status was misread. A DIP-2 mismatch there is handled
  like any other, so the misread pass leads to the wrong DIP-4, and a DIP-2
  mismatch with no misread status still fails.
* The monitor keeps the DIP-2 code of each pass. An 11 in the DIP-2 slot
  that disagrees with it is the first word of a run. Where the code is 11 as
  well the word cannot be told apart, so a run that counts 31 words is
  accepted when that word left after the earliest start of the credit
  reset.

The checks still fail on a bad input. A copy of ``stat_gen`` kept outside
the repository sends 11 in place of a DIP-2 word of 00, or ends every run
after 31 words, each behind its own plusarg. With the fixed testbench:

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Result
   * - DIP-2 word of 00 sent as 11
     - ``credit_reset``, start 1
     - RESULT_BAD_DIP2
   * - Run of 31 framing words
     - ``credit_reset``, start 1
     - RESULT_SHORT_RUN
   * - Unchanged
     - ``credit_reset``, starts 1 to 12
     - every start passes

Results
-------

Both rows run ``signoff run signoff/espinho.toml --only bench,gatesim -j 3``.
The RTL sweep is the bench binary of that run with ``+seed=N`` added.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (c4b9058)
     - After (b862fc1)
   * - ``bench``
     - 16 of 16
     - 16 of 16
   * - ``gatesim`` ``synth/test=credit_reset``
     - fails from seed2 and seed3
     - passes from seed1, seed2, seed3 and ones
   * - ``gatesim``, the other eleven ``synth`` runs
     - pass from every start
     - pass from every start
   * - ``gatesim`` ``final/build``
     - error, no routed database
     - error, no routed database
   * - RTL ``credit_reset``, other starts
     - 2, 3 and 7 fail of starts 1 to 8
     - starts 1 to 12 pass

Not checked
-----------

The final netlist was not simulated, because no routed database of this RTL
exists, so ``gatesim`` still reads ERROR. Coverage and mutants were not run
after the change. The source still counts a DIP-2 word of 11 as the first
framing word in a row, so after such a pass it takes a credit reset on the
second framing word of a run instead of the third. That is earlier than the
rule asks and loses nothing, but it is not checked against the block. A run
that really ends after 31 words and follows a pass whose DIP-2 is 11 and
that left after the event can still pass the monitor.
