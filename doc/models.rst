Models
======

The data path, the credit loop and the buffer schedulers have models that
were written from the interface and design specifications before the RTL.
The Python reference model gives the expected bytes for the testbench, and
three Murphi models check the credit loop, its credit reset and the buffer
schedulers for ownership, data, order and deadlock.

Reference model
---------------

``model/espinho_model.py`` uses the Python standard library only. It contains
DIP-4 and DIP-2, the GFP core, type and extension headers with their HECs, the
FCS, the x43+1 scrambler and descrambler, idle frames, frame building from
packets, the credit count ``held`` of every address with the status choice,
grants and block charges, and a decoder that turns a stream of ``spi_data``
words back into packets. Run its self-test with::

    python3 model/espinho_model.py --self-test

The self-test checks values that do not come from the model itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - HEC of PLI 0004
     - 4084
   * - FCS of ASCII "123456789"
     - FC891918, and equal to a bitwise CRC over five other inputs
   * - Idle control word after another control word
     - 000F
   * - DIP-4 of the training control word
     - 1111
   * - Payload control word, SOP, address 5, after a control word
     - 9053
   * - Idle control word with EOPS 11 after data lane 4142
     - 600F
   * - x43+1 scrambler, a single 1 bit from zero state
     - repeated 43 and 86 bits later
   * - Descrambler on scrambled data
     - the data

The self-test fails on a wrong FCS generator, on a scrambler delay of 42 and
on a grant sent while a block of the previous grant is still held.

Vectors
-------

``model/make_vectors.py`` writes ``tests/cases/vectors_in.hex`` and
``tests/cases/vectors_out.hex`` for the testbench run ``vectors``. Each file
begins with a ``//`` line that names the generator.

Every line of the input file is one ``clk_spi`` cycle, 18 hex digits: bit 68
is ``spi_valid``, bits 67:64 are ``spi_ctl`` and bits 63:0 are ``spi_data``.
You apply the first line in the first ``clk_spi`` cycle after both resets are
released. The stream contains, in order:

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 40
     - Idle control words and two training patterns, every DIP-4 correct
   * - 467
     - Idle control words (3 us), for the first status pass
   * - 2
     - A packet on address 255 that writes ``CONTROL`` = 0x3 (tag 01)
   * - 156
     - Idle control words (1 us)
   * - 494
     - 24 packets of 1 to 300 bytes on all 16 channels, then idle words

The packets include lengths 1, 2, 15, 16, 17, 31, 32, 33 and 300 bytes, odd
lengths end with EOPS 11, longer packets are sent in bursts of one to three
blocks interleaved with other channels, and a 1-byte and a 2-byte packet share
one word. No channel receives more than 3 blocks in any 78 words (501 ns),
which is the reset credit of one calendar pass, so you can ignore the status
port in this run.

The output file holds one byte per line: the wire bytes of every client frame
in the order in which the packets ended, with no idle frames. Frames carry the
FCS, UPI 01, the channel as CID and a spare byte of 00. The scrambler starts
from zero at the first client frame. To compare, drop the idle frames
(B6AB31E0 on the wire) from ``map_data`` and compare the rest byte by byte.

The generator decodes its own stream with the reference decoder before it
writes the files, and fails on a DIP-4 error, a packet that differs from the
one sent, a breach of the block limit or a stream of 4,000 lines or more. You
can check files that are already written with::

    python3 model/make_vectors.py --check

Message model
-------------

``model/credit.m`` covers two channels with regions of 4 segments, MaxBurst1 of
2 and MaxBurst2 of 1. The source may spend its credit at any moment and ends a
packet after any block. Statuses travel in a queue of 2 and blocks in a queue
of 2. The sink keeps ``held`` for each channel, chooses statuses by the rules
in "Espinho-SPI4 interface", section "Credit, as the block counts it", and
charges every arriving block. The packer allocates segments, applies both cut
rules and writes descriptors. The write queue, the pending-descriptor FIFO,
the descriptor queue of 3 entries, the reader and segment release follow.

The model has no round-trip time. A status in flight is an entry of the status
queue, and the grant it carries is counted with the source's credit until the
source takes it.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Ownership
     - The packer writes only a free segment, a write finds its segment
       allocated, a release finds it written, and ``fill`` equals the used
       segments
   * - No overrun
     - Source credit plus the blocks and grants in flight never exceed
       ``held``, and a block that finds ``held`` zero is an error
   * - Room
     - ``held`` never exceeds the free segments of the region, and the sum of
       ``held`` with the pending and queued descriptors stays within the
       descriptor queue
   * - Data
     - A descriptor reaches the queue only when every one of its segments is
       written, and the reader reads only written segments
   * - Order
     - Every descriptor carries the number of descriptors ahead of it, which
       must be 0 when it is read
   * - Deadlock
     - No state without an enabled rule, ``held`` is 0 whenever the source
       has no credit and nothing is in flight for the channel, and no channel
       has an open packet, no credit, nothing in flight and a region holding
       only that packet while no status but Satisfied can be chosen

A message that a state does not expect (an SOP while a packet is open, a
block with no open packet) is an error.

The model leaves out address 255, DIP-4 errors and loss of sync (the credit
reset model below has them), the rule that refuses a packet while too few
pending entries are free, the calendar order (a status can be sent for either channel at any
time), Satisfied statuses (they change nothing at the source), and the block
contents. Rumur's ``liveness`` check did not finish within five minutes, so
deadlock is checked by the state predicate in the table instead.

Credit reset model
------------------

``model/credit_reset.m`` is the message model with the credit reset of
"Espinho-SPI4 interface", section "Credit reset", at a region of 3 segments
and 2 descriptor slots. A link fault empties the block queue and closes the
open packets at once, and the credit unit clears ``held`` in a later step, as
the decoder drops lanes two ``clk_core`` cycles before the credit unit acts. A
grant is applied in a step of its own after its status has left, the framing
run starts in a step after the credit reset, and the source can lose one
status to a DIP-2 error and then request a credit reset by a wrong DIP-4. The
run ends only after the source has taken it, which stands for the timing of
the run against the source's last lane.

Beside the checks of the message model, nothing is counted from the credit
reset to the end of the run. The three checks of a stuck address are waived
while a request is owed and between the lane drop and the credit reset. ``make
-C model credit-reset`` also builds the model with each amendment (the
cancelled late grant, no status before the run, the request after a lost
status) taken out, and each of them must fail on its own invariant.

The model has one link fault and one lost status per trace, no ``STAT_EN``,
calendar, MaxBurst registers or address 255, and it does not check the
descriptor bound while the counts are cleared. The time bounds of the run
and of the lane drop are modelled only as an order.

The model drops every lane in flight at the credit reset. The block now takes
the lanes without an error through the run and leaves their blocks uncharged
until the end of the run, and closes the packets still open then. The model
has not been changed to that rule and has not been run on it, because rumur is
not installed on the machine of the later runs.

Cycle model
-----------

``model/schedule.m`` steps one ``clk_core`` edge at a time. It holds the
divider and the schedulers' own phase counter, one region of 4 segments over
both banks (2 rows each), port A and port B input registers of each bank, the
macro output and the ``clk_half`` read-data register, a write queue of 4, 2
pending descriptors, a descriptor ring of 2 entries with its push and pop
ports and read register, the descriptor prefetch, and a prefetch FIFO of 2
segments. In every cycle the packer can give 0, 1 or 2 segments and end a
packet after either, and the encapsulator can take a segment or not.

The schedulers act on their own phase counter and the macros on the divider.
The model checks that both counters agree, that no macro input changes on a
``clk_half`` edge, that a descriptor is written only when its segments are in
the macro, that no read meets a write of the same segment or descriptor entry
on one ``clk_half`` edge, and that the data taken by the core is the data last
written to that segment (each allocation of a segment writes a new generation
bit).

The model leaves out errored descriptors, credit and the channel count. The
packer never allocates more than the free segments, and the descriptor ring
and pending FIFO share one pool, which stands for the shared credit limit.

Findings
--------

Each model found one fault in the specification as first written, and the
specification has taken the change shown.

.. list-table::
   :header-rows: 1

   * - Model
     - Counterexample
     - Change taken
   * - Message
     - The sink kept a second count, ``older``, for the credit of the grant
       before the latest one, cleared by a timer of ``ROUND_TRIP`` cycles, and
       could grant whenever ``held`` was below the grant. Starving grants 2
       blocks and one arrives, so ``held`` is 1. A second Starving sets
       ``older`` to 1 and ``held`` to 2, and the source sets its credit to 2,
       dropping the block it had not spent. Its next two blocks are charged
       to ``older`` and then ``held``, which leaves ``held`` at 1 while the
       source holds nothing. The open packet holds 3 of 4 segments, so
       neither status can be granted and the cut rule does not apply. The
       channel waits for ever (14 steps).
     - Starving or Hungry is sent only while ``held`` is 0, and sets ``held``
       to the grant. The source then never holds unspent credit when a grant
       arrives, and the count is exact. ``older``, the timer and the
       ``ROUND_TRIP`` register were removed. One channel alone receives at
       most MaxBurst1 blocks per calendar slot of its own.
   * - Cycle
     - The encapsulator stops taking segments (``map_ready`` low) while a
       4-segment frame is read. Reads go on at one per bank per ``clk_half``
       cycle and the prefetch FIFO overflows (23 steps).
     - The read scheduler starts a segment read only while the prefetch FIFO
       has room for it and for every read in flight.

At full size the first case needs only a packet that fills its region to
within MaxBurst2 segments. With MaxBurst2 of 8, a packet of 120 stored
segments leaves 8 free, and one block of unspent credit dropped by a Starving
holds the channel at Satisfied, although packets of up to 1,936 bytes are
specified as always stored.

A cut of a stuck packet without an arriving block was also tried as a fix. It
makes a descriptor that no block paid for, and the model then breaks the
descriptor limit, so it was not taken.

To show that the checks still catch the old behaviour, each model was also run
from a copy with the old rule put back. In the message model the grant
condition became ``held`` below the grant, without ``older``. It fails after
five rules: Starving grants 2, the source takes it and sends one block, the
sink charges that block, and a second Starving is sent while the source still
holds 1 block. The source can spend that block before the status arrives and
2 more after it, 3 blocks against a count of 2, so the invariant "source never
holds more than the sink counts" fails. In the
cycle model the room condition was taken out of the read scheduler, and the
prefetch FIFO overflows again.

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States explored
     - Result
   * - Message
     - grant while ``held`` is below the grant
     - 29
     - no-overrun invariant fails
   * - Message
     - as specified
     - 4,019,622
     - passes, 50 s on 4 threads
   * - Cycle
     - read without the room condition
     - 1,720
     - prefetch FIFO overflows
   * - Cycle
     - as specified
     - 247,198
     - passes, 2 s

A failing run stops at the first counterexample, so its state count varies
from run to run with four threads.

Decisions
---------

The specification left these points open, and the models settle them as
follows:

* A block carries its EOP. The packer decides the second cut rule only after
  the control word that ends the burst, because a 16-byte block can be the
  last one of its packet.
* A packet's errored descriptor keeps its place in the order of packet ends,
  and its segments are released when the reader reaches it.
* A descriptor entry and a segment are freed when their read data reaches the
  core register.
* The read scheduler prefetches one descriptor.
* Only the write queue is sized by the free segments in the message model.
  Queue sizes that follow from rates are not checked by either model.

Running the models
------------------

Install Rumur (Debian package ``rumur``) and run::

    make -C model model

The generated C is compiled with ``-O2 -mcx16`` and every run is limited to
five minutes and four threads. Output goes to ``build/model/``, and a failing
run leaves its counterexample in a ``.failed`` log. Both models pass.
