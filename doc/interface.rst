Espinho-SPI4 interface
======================

Espinho-SPI4 takes packets from a network processor on a 16-channel SPI-4.2
link, stores each packet whole, and sends it as a GFP-F client frame with a
linear extension header on a 64-bit mapper port. This document gives what you
see at the ports and registers, fully enough to build a testbench from. The
protocol background is in "SPI-4.2 interface protocol analysis" and "GFP
protocol (edited version)"; where this document is stricter, this document
applies.

``NUM_CHANNELS`` (N below) is 16. Channel numbers 0 to N-1 are SPI-4.2 port
addresses 0 to N-1. Address 255 carries configuration commands.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 166.67 MHz. Test clock in scan shift.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_spi``
     - in
     - 1
     -
     - PHY word clock, 155.52 MHz
   * - ``rst_spi_n``
     - in
     - 1
     - async
     - SPI-4.2 link reset, active low
   * - ``spi_data``
     - in
     - 64
     - clk_spi
     - Four 16-bit lanes, the first in time in bits 63:48
   * - ``spi_ctl``
     - in
     - 4
     - clk_spi
     - ``spi_ctl[i]`` marks the lane in bits 16i+15:16i as a control word
   * - ``spi_valid``
     - in
     - 1
     - clk_spi
     - Word strobe; a word is taken in every cycle with ``spi_valid`` high
   * - ``map_data``
     - out
     - 64
     - clk_core
     - GFP-F byte stream, the first byte in bits 63:56
   * - ``map_valid``
     - out
     - 1
     - clk_core
     - A word is offered
   * - ``map_ready``
     - in
     - 1
     - clk_core
     - The mapper takes the word; a transfer is a cycle with both high
   * - ``stat_clk``
     - out
     - 1
     -
     - Status clock, 41.67 MHz, forwarded from the block's quarter-rate clock
   * - ``stat_data``
     - out
     - 2
     - stat_clk
     - SPI-4.2 FIFO status (TSTAT), changes after the rising edge of ``stat_clk``
   * - ``rpl_clk``
     - out
     - 1
     -
     - Reply clock, 41.67 MHz, the same waveform as ``stat_clk``
   * - ``rpl_data``
     - out
     - 32
     - rpl_clk
     - Reply word
   * - ``rpl_valid``
     - out
     - 1
     - rpl_clk
     - A reply word is offered
   * - ``rpl_ready``
     - in
     - 1
     - rpl_clk
     - The receiver takes the word; a transfer is a rising edge with both high
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: every clock is ``clk_core`` and both resets are held off
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk_core
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_core
     - Scan chain outputs, tied low in the RTL until the chains are stitched

Hold ``test_mode`` and ``scan_en`` low in functional operation.

SPI-4.2 input
-------------

Lane format
~~~~~~~~~~~

Every lane carries one SPI-4.2 16-bit word as defined in "SPI-4.2 interface
protocol analysis", section 2.1 (data path). The lanes of one ``spi_data``
word are taken in the order bits 63:48, 47:32, 31:16, 15:0. Within a data lane
bits 15:8 are the earlier byte.

A control word (``spi_ctl`` bit set) has these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 15
     - Type
     - 1: payload control, data follows. 0: idle or training control
   * - 14:13
     - EOPS
     - End of the burst before this word: 00 no EOP, 01 EOP abort, the last
       data lane counted as 2 bytes, 10 EOP with 2 valid bytes in the last data
       lane, 11 EOP with 1 valid byte
   * - 12
     - SOP
     - The data after this word starts a packet
   * - 11:4
     - ADR
     - Port address of the data after this word
   * - 3:0
     - DIP-4
     - Check code

DIP-4
~~~~~

The block checks DIP-4 on every control word that follows a data lane or
another control word, and on the first control word after either reset, whose
code covers no data lane. The code covers every data lane since the previous
control word, then the control word itself with its DIP-4 field set to 1111.
A 16-bit code starts at zero. For each word in turn, the code is rotated left
by one bit and the word is XORed into it. The four check bits are then

* ``dip4[3] = c[15] ^ c[11] ^ c[7] ^ c[3]``
* ``dip4[2] = c[14] ^ c[10] ^ c[6] ^ c[2]``
* ``dip4[1] = c[13] ^ c[9] ^ c[5] ^ c[1]``
* ``dip4[0] = c[12] ^ c[8] ^ c[4] ^ c[0]``

Training
~~~~~~~~

A training control word is 0FFF and a training data word is F000, both with
the lane's control flag as the pattern gives (control word flagged, data word
not). Training words are dropped. A training data word does not enter the
DIP-4 code. A training sequence follows an idle control word. A training
control word right after data lanes is checked for DIP-4 like any control
word.

Synchronization
~~~~~~~~~~~~~~~

The decoder starts out of sync after either reset. It goes in sync after 8
consecutive control words with a correct DIP-4, and out of sync after 4
consecutive control words with a DIP-4 error. It is in sync 5 or 6
``clk_core`` cycles after the eighth good control word is sampled on
``spi_data``, in a zero-delay simulation; a synchronizer can add one cycle in
the silicon. The framing run then has 32 words more, counted as for a credit
reset that starts 6 or 7 ``clk_core`` cycles after that word is sampled. Loss
of sync, and a single
control word with a DIP-4 error while the decoder is in sync, start a credit
reset (section Credit reset). A DIP-4 error while the decoder is out of sync
is only counted.

The other fields of a control word with a DIP-4 error are not used. The word
closes the packet of the burst that it ends as errored, and the data lanes
that its code covers in the same ``spi_data`` word are dropped. If data lanes
follow it, they belong to a burst whose address is not known: they are
dropped up to the next control word, and every open packet is closed as
errored. If a control word follows it, nothing else is closed.

Packets
~~~~~~~

For channel c (address below N), a payload control word with SOP starts a
packet, and the data lanes that follow it belong to that packet until the next
control word. The packet opens with its first data lane that is taken. A
packet whose data lanes are all dropped is not opened, closed or counted. A
payload control word with SOP that a control word follows directly starts no
packet and closes no packet of its channel; its EOPS field ends the burst
before it as in any control word.
Every burst but the last of a packet must hold a multiple of 8 data lanes (16
bytes). A control word with EOPS 10 or 11 ends the packet with 2 or 1 valid
bytes in its last lane. The packet length is counted in bytes from its data
lanes.

These cases close the packet of channel c as errored, which is not sent:

* EOPS 01 (abort);
* a payload control word with SOP on channel c, with a data lane after it,
  while a packet of c is open;
* a burst without EOP whose data lanes are not a multiple of 8;
* a credit reset;
* the cut rule below.

Data lanes for a channel with no open packet (no SOP seen) are dropped. A
payload control word whose address is N or more and not 255 starts a burst
that is dropped, and the event is counted in ``BAD_ADDRESS``. Their blocks are
not counted in ``CREDIT_OVERRUN``.

Buffering and the cut rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel c owns R = 2 x floor(1024 / N) segments of 16 bytes (128 segments, 2
KB, at N = 16). Segments of a packet are written in order around the region.
The block never writes a segment that holds an unread packet. A packet is cut
(closed as errored and dropped, the rest of it discarded up to its EOP) when
either

* a block of it arrives and the region has no free segment, or
* it holds every used segment of its region, does not end with the block just
  stored, and fewer than MaxBurst2 segments of the region are free.

Blocks of a cut packet are still charged to the channel's credit. The largest
packet that is always stored is (R - MaxBurst2 + 1) x 16 bytes, 1,936 bytes at
N = 16 and MaxBurst2 of 8. A packet from 1 byte to that size is sent once,
whole and in order, with the frames of its channel in the order their packets
ended.

A new packet is also refused (dropped and counted in ``CUT_PACKETS``) while the
pending-descriptor queue has too little room for every open packet to end. A
source that keeps the credit rules never meets this. A source that ignores
credit can meet it with short packets that arrive faster than the block takes
descriptors (one per ``clk_half`` cycle), and each of its packets is then sent
whole or refused. Blocks of a refused packet are charged like those of a cut
packet.

Credit, as the block counts it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block assumes the source keeps the SPI-4.2 credit rules of "SPI-4.2
interface protocol analysis", section 2.2 (FIFO status channel), applied when
the status arrives: Starving sets the channel's credit to MaxBurst1 blocks,
Hungry raises it to MaxBurst2 blocks if it is lower, and Satisfied leaves it.
Each burst uses one block for every 16 bytes, and one for a shorter last part.
Address 255 is used with MaxBurst1 and MaxBurst2 of 1 block.

For every address the block keeps one count, ``held``: the credit it has
granted less the blocks that have arrived. With a compliant source ``held`` is
never less than the source's credit plus its blocks in flight, and is exactly
that when it reaches zero. A credit reset sets every count to 0, together with
the source's credit.

* Starving is sent when ``held`` is 0, the region's free segments are at least
  MaxBurst1, and the shared limit below allows MaxBurst1 more.
* Hungry is sent when Starving is not, ``held`` is 0, the free segments are at
  least MaxBurst2, and the shared limit allows MaxBurst2 more.
* Otherwise Satisfied is sent.

When Starving or Hungry is sent, ``held`` becomes MaxBurst1 or MaxBurst2. Each
arriving block takes one from ``held``; a block that finds it zero is counted
in ``CREDIT_OVERRUN``. Satisfied changes nothing, so credit that the source
still holds stays counted until its blocks arrive, however long the source
keeps it.

A grant is sent only while ``held`` is 0, because only then does the source's
credit after the status equal the grant exactly. A grant sent while blocks of
the one before were still in flight would reset the source's credit and lose
the unspent part, while the block's count kept it, so the count would stay too
high and could hold the channel at Satisfied for good. One channel alone
therefore receives at most MaxBurst1 blocks per calendar slot of its own.

The shared limit: the sum of ``held`` over every address stays within
``GRANT_LIMIT`` blocks (at most 64), within the free entries of the descriptor
queue less the pending descriptors and less 2 x 8 + N entries (32 at N = 16),
and within the free entries of the write queue and of the pending-descriptor
queue (60 each) less 8. The 8 entries cover descriptors and segments whose
blocks have left ``held`` and that the packer has not yet handed over. The
descriptor queue keeps twice that, for the descriptor that moves from the
pending queue to the descriptor queue, and one errored descriptor for each
channel, which waits in the packer until the pending queue has room. Program
``GRANT_LIMIT`` and MaxBurst1 so that N x MaxBurst1 + 1 is at most
``GRANT_LIMIT`` and at most 52; every channel and address 255 can then hold a
full grant at once, and an idle channel never keeps an active one waiting. At
N = 16 MaxBurst1 can be at most 3. With larger values the block stays safe,
but a channel can wait until idle channels spend their credit. That wait lasts
as long as the source keeps the credit, which can be for good, and it can hold
off address 255 too, so that the register that caused it cannot be written
back. A MaxBurst1 or MaxBurst2 above 52 never fits the limit and is never
granted.

Credit reset
~~~~~~~~~~~~

Lanes that the block drops can carry blocks that the source has already
charged to its credit, and a status word can be lost on its way to the source.
Either would leave ``held`` above what the source holds, and that address at
Satisfied. The block therefore turns every such event into a credit reset, in
which both sides discard every credit. A run of framing words on the status
port tells the source when to do so.

.. list-table::
   :header-rows: 1

   * - Event
     - Start of the credit reset
     - Framing run
   * - Control word with a DIP-4 error while the decoder is in sync
     - 7 or 8 ``clk_core`` cycles after the word is sampled on ``spi_data``
     - 32 words
   * - Loss of sync (the fourth DIP-4 error in a row)
     - As for a DIP-4 error
     - While the decoder is out of sync, then 32 words (section
       Synchronization)
   * - ``rst_spi_n`` asserted
     - 3 or 4 ``clk_core`` cycles after ``rst_spi_n`` falls
     - While the decoder is out of sync, then 32 words (section
       Synchronization)
   * - ``CONTROL.STAT_EN`` cleared
     - 1 ``clk_core`` cycle after the ``clk_qtr`` edge that writes it
     - 32 words, then passes with every channel Satisfied

The starts are those of a zero-delay simulation. A synchronizer can add one
``clk_core`` cycle in the silicon. From the start of a credit reset the block
does the following:

* ``held`` of every address is set to 0 and kept at 0 up to the first status
  word after the run. A grant whose status left before the credit reset is
  cancelled, even if the credit unit has not applied it yet.
* The first framing word of the run leaves ``stat_data`` at most one
  ``stat_clk`` cycle after the start, and no status word leaves in between.
  The run has 32 framing words. A second credit reset during the run starts
  the count of 32 again. In a zero-delay simulation, a credit reset that
  starts on a rising edge of ``stat_clk`` also sends framing on that edge, so
  the run has 33 words. It still ends on the same edge.
* Lanes that carry no error are taken, so a packet that the source ends
  before it takes the third framing word is sent. Lanes are dropped only
  while the decoder is out of sync, at a link reset (every word in the input
  FIFO and the decoder), and after a control word with a DIP-4 error as
  section Synchronization gives. Lanes sampled before that word are taken.
  The first word that an out-of-sync decoder drops closes every open packet
  as errored. Bursts to addresses that are not served are not counted in
  ``BAD_ADDRESS`` while lanes are dropped.
* Every packet that is still open 9 ``clk_core`` cycles after the last
  framing word of the run leaves is closed as errored, because the source has
  dropped it. The one ``spi_data`` word that the decoder takes at that point,
  sampled less than one ``stat_clk`` cycle before the last framing word
  leaves, is dropped, and a compliant source sends no data lane in it. Lanes
  sampled one ``stat_clk`` cycle (24 ns) or more after that word are taken
  and charged to the grants after the run. For a lane sampled in between the
  outcome is free, because no compliant source sends one.
* Blocks of lanes sampled before the last framing word leaves are not charged
  and not counted in ``CREDIT_OVERRUN``.
* ``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1`` and ``MAXBURST2`` are
  copied into the active values that the status port, the credit unit and the
  cut rule use, on the ``clk_qtr`` edge that sends the first framing word of
  the run. While the decoder is out of sync they are copied on every edge.
* The next pass follows the run directly. The status of the first calendar
  entry leaves on the ``stat_clk`` edge after the last framing word.

``STAT_EN`` is read at the start of every pass. While it is 0, every channel
is sent as Satisfied, and address 255 is sent as usual, so the command that
sets ``STAT_EN`` again can be granted and taken. Setting ``STAT_EN`` is not a
credit reset, and normal statuses resume from the next pass.

A compliant source must do the following:

* On the third framing word in a row, it discards its credit for every
  address, drops its open packets, loads its own calendar and MaxBurst values,
  and sends its last data lane within 24 ``stat_clk`` cycles. It ends no
  dropped packet with EOPS 10 or 11: a burst in progress ends with EOPS 01 or
  an idle control word. Three framing words in a row never occur in a running
  sequence.
* It sends a dropped packet again from its SOP. On address 255 it sends again
  only the commands whose replies have not arrived. Every command that
  reached the packer ahead of the credit reset is executed and replied, and
  the tags tell them apart.
* After a pass with a DIP-2 error, it sends one idle control word with a
  wrong DIP-4, directly after another control word, so that the word closes
  no packet. That word starts a credit reset, is counted in ``DIP4_ERRORS``
  and leaves the decoder in sync.

To change the calendar or the MaxBurst values, write the new values and then
clear ``STAT_EN``, so that both sides take them at the same credit reset. Set
``STAT_EN`` again when the source has taken its new values. Keep address 255
in the calendar. Without it no command is granted until a core reset.

FIFO status output
------------------

The status sequence follows "SPI-4.2 interface protocol analysis", section 2.2:
one "11" framing word, ``CAL_LEN`` x ``CAL_M`` statuses from the calendar, then
the DIP-2 word, repeated. One status word leaves per ``stat_clk`` cycle. The
status of calendar entry k is 00 Starving, 01 Hungry or 10 Satisfied as given
above; an entry whose address is N or more and not 255 is Satisfied.

DIP-2 covers the statuses since the framing word. A 2-bit code starts at zero;
for each status in turn it is rotated left by one bit and the status is XORed
into it. The DIP-2 word sent is the code inverted.

The port sends "11" for the run of every credit reset (section Credit reset)
and for the first pass after core reset, so that nothing is granted before the
source has seen a whole calendar. The decoder is out of sync after core
reset, so that pass follows a run. ``CAL_LEN`` x ``CAL_M`` + 2 framing words
follow the 32 of the run. They fill the calendar and DIP-2 slots of that pass
and the framing slot of the next one. A credit reset whose first framing word
leaves before the DIP-2 slot of that pass starts the 32 again, and the pass of
framing after it. A later one starts only the 32.

A status reflects a change of the channel's buffer fill within 3 ``stat_clk``
cycles of the change, at the channel's next calendar slot after that.

Mapper output
-------------

Frames
~~~~~~

Every stored packet that was not closed as errored leaves as one GFP-F client
data frame, as described in "GFP protocol (edited version)", sections 1 and 2:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 2
     - PLI
     - 8 + payload length, + 4 with FCS
   * - 2
     - cHEC
     - CRC-16 of the PLI
   * - 2
     - Type
     - PTI 000, PFI = ``CONTROL.FCS_EN``, EXI 0001 (linear), UPI = ``UPI``
   * - 2
     - tHEC
     - CRC-16 of the type field
   * - 1
     - CID
     - Channel number
   * - 1
     - Spare
     - 00
   * - 2
     - eHEC
     - CRC-16 of CID and spare
   * - n
     - Payload
     - The packet's bytes in order
   * - 4
     - pFCS
     - Only with ``CONTROL.FCS_EN``: CRC-32 of the payload

The four bytes of PLI and cHEC are XORed with B6AB31E0. Every byte after them
up to the end of the frame (the payload area) is scrambled by the
self-synchronous x43+1 scrambler, whose state runs only through payload-area
bytes, most significant bit first. An idle frame is four zero bytes XORed with
B6AB31E0, and does not advance the scrambler. The scrambler state is all zeros
after core reset.

The HECs use the generator x16+x12+x5+1 with a zero initial value, over bits
taken most significant first (the HEC of a PLI of 0004 is 4084). The FCS uses
the CRC-32 generator 04C11DB7 with an all-ones initial value, over bits taken
most significant first, with the result inverted and sent most significant
byte first (the FCS of the ASCII string "123456789" is FC891918).

Timing
~~~~~~

Frames follow each other with no gap and are not aligned to the word. When no
frame is ready at a frame boundary, idle frames are sent until one is.
``map_valid`` rises within 12 cycles after ``rst_core_n`` rises and is then
high in every cycle. It falls inside a frame only if the packet buffer cannot
deliver the frame's next bytes in time, which does not happen at the rates that
the credit loop allows. A 1,518-byte packet
leaves in at most 192 cycles from the cycle that carries its frame's first byte
to the cycle that carries its last byte, while ``map_ready`` is high.
``map_ready`` low holds the word on ``map_data`` until it is taken; the stream
is not changed by a stall.

Frames leave in the order in which their packets ended on the SPI-4.2 link,
over all channels.

Throughput
~~~~~~~~~~

With packets of 256 bytes and more spread over the channels, the block takes
the full SPI-4.2 input rate (64 bits at 155.52 MHz) with ``GRANT_LIMIT`` and
MaxBurst1 set as above. Packets shorter than 16 bytes are held to about 83
million packets per second by the descriptor queue, which the credit loop
enforces.

Configuration
-------------

Commands
~~~~~~~~

A packet on address 255 holds commands of 8 bytes each, in the order of the
table. Bytes after the last whole command are ignored. An errored packet on
address 255 executes the commands that arrived before the error.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Opcode: 01 write, 02 read
   * - 1
     - Tag, returned in the reply
   * - 2, 3
     - Register address, most significant byte first
   * - 4 to 7
     - Write data, most significant byte first (ignored by a read)

Commands are executed in order, one at a time. A command that arrives while the
command buffer (8 commands) is full is dropped and counted in ``CFG_DROPPED``.
The status of address 255 is Satisfied while the command buffer lacks room for
2 commands or the reply buffer lacks room for 2 replies.

Replies
~~~~~~~

Every executed command gives one reply of two words on ``rpl_data``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - Result: 00 done, 01 unknown opcode, 02 unknown address
   * - 0
     - 23:16
     - Tag
   * - 0
     - 15:0
     - Register address
   * - 1
     - 31:0
     - Read data. For a write, the register's value after the write, and 0
       for results 01 and 02

The reply buffer holds 4 replies. A reply keeps its place in the reply buffer
until its second word is taken. A command waits in the command buffer until
the reply buffer has room for its reply. Replies leave in command order.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Bits not named read as 0 and
ignore writes. A write to a read-only register is executed and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45535034
     -
   * - 0x004
     - ``STATUS``
     - RO
     -
     - 0: decoder in sync
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x00000001
     - 0: ``STAT_EN``; 1: ``FCS_EN``
   * - 0x00C
     - ``UPI``
     - RW
     - 0x00000001
     - 7:0: user payload identifier
   * - 0x010
     - ``MAXBURST1``
     - RW
     - 3
     - 6:0: MaxBurst1 in blocks, 1 to 64
   * - 0x014
     - ``MAXBURST2``
     - RW
     - 2
     - 6:0: MaxBurst2 in blocks, 1 to MaxBurst1
   * - 0x018
     - ``GRANT_LIMIT``
     - RW
     - 64
     - 6:0: shared limit in blocks, at most 64. With 0 nothing is granted,
       address 255 neither, until a core reset
   * - 0x020
     - ``CAL_LEN``
     - RW
     - N + 1
     - 6:0: calendar length, 1 to 64
   * - 0x024
     - ``CAL_M``
     - RW
     - 1
     - 3:0: calendar repetitions, 1 to 15
   * - 0x100 + 4k
     - ``CALENDAR[k]``
     - RW
     - k for k < N, 255 for k = N, else 0
     - 7:0: port address of entry k, k from 0 to 63. Keep address 255 in the
       calendar
   * - 0x200
     - ``DIP4_ERRORS``
     - RO
     - 0
     - 15:0: control words with a DIP-4 error
   * - 0x204
     - ``SYNC_LOSSES``
     - RO
     - 0
     - 15:0: changes from in sync to out of sync
   * - 0x208
     - ``BAD_ADDRESS``
     - RO
     - 0
     - 15:0: bursts to an address that is not served
   * - 0x20C
     - ``CUT_PACKETS``
     - RO
     - 0
     - 15:0: packets cut for want of room
   * - 0x210
     - ``ERRORED_PACKETS``
     - RO
     - 0
     - 15:0: packets closed as errored for any other reason, address 255
       packets included
   * - 0x214
     - ``CREDIT_OVERRUN``
     - RO
     - 0
     - 15:0: blocks that arrived with no credit counted
   * - 0x218
     - ``CFG_DROPPED``
     - RO
     - 0
     - 15:0: commands dropped for a full command buffer
   * - 0x21C
     - ``FRAMES_SENT``
     - RO
     - 0
     - 15:0: client frames started on the mapper port

Counters wrap. A read or write of any other address, unaligned ones included,
is answered with result 02 and data 0. A value outside a field's range is stored as written; the block then
behaves as for the nearest value in range.

Resets
------

Both resets are active low, asynchronous at the pins, and must be held for at
least 16 ``clk_core`` cycles with ``clk_core`` and ``clk_spi`` running.

``rst_core_n`` resets every register of the core, the half-rate and
quarter-rate logic, every counter and configuration register, and the clock
divider. The block first stops ``stat_clk`` and ``rpl_clk`` low at the end of a
high phase, then resets the divider, so neither forwarded clock has a short
pulse. While the core is in reset, ``map_valid`` and ``rpl_valid`` are low,
``map_ready`` and ``rpl_ready`` are ignored, every SPI-4.2 word is dropped, and
``stat_clk`` and ``rpl_clk`` are stopped low. After release the forwarded
clocks start again, and the status port sends framing until the decoder is in
sync, through the 32 words of the framing run after that, and through
``CAL_LEN`` x ``CAL_M`` + 2 words more (section FIFO status output). Every
stored packet and every credit count is lost.

Counted in rising edges of ``clk_core`` after ``rst_core_n`` rises,
``clk_half`` and ``clk_qtr`` first rise together on edge 6, or on edge 7 when
the first synchronizer stage resolves late. From that edge on, ``clk_half``
rises on every second ``clk_core`` edge and ``clk_qtr`` on every fourth, both
high for half their period, until the next core reset. They must reach that
phase by edge 8.

``rst_spi_n`` resets the write side of the input FIFO. Both its edges are
synchronized into ``clk_core``, where it empties the read side of the FIFO and
puts the decoder out of sync. That is a credit reset (section Credit reset),
so every open packet is closed as errored and the status port sends framing.
Packets whose end has reached the packer are sent as usual, the mapper and
reply ports keep running, and configuration is kept. After release the
decoder needs 8 good control words to go in sync, and the framing run lasts
32 words more.

The words on ``spi_data`` in the first two ``clk_spi`` cycles after
``rst_spi_n`` rises are lost. After core reset a word is taken when it is
sampled on the third ``clk_spi`` edge after the third ``clk_core`` edge that
follows the rise of ``rst_core_n``, or later. A synchronizer can add one cycle
of either clock in the silicon. Send idle or training words first. A
transfer on the mapper port in the first cycle after core reset ends is a
normal transfer.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address,
register or resource. Where it says that the order is free, a testbench must
accept either result.

Input and packet buffer
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Bursts of two or three addresses in one ``spi_data`` word
     - Taken in lane order, bits 63:48 first. A word can end one burst, carry
       a whole short burst and open a third.
   * - Two packets that end in one word
     - Their frames leave in the lane order of the control words that end them.
   * - Two segments for one bank in one ``clk_half`` cycle, of one channel or
       of two
     - The older segment is written first and the other one ``clk_half``
       cycle later. Segments are written in arrival order, two in one cycle
       only when the two oldest are for different banks. Nothing changes at
       the ports.
   * - A write and a read of one buffer segment
     - They never meet. A packet's descriptor enters the descriptor queue only
       after every segment queued before it has been written, and a segment is
       written again only after it has been read and released. A write and a read of different rows of one bank in one
       cycle both proceed.
   * - A segment released and a segment stored on one channel in one
       ``clk_core`` cycle
     - Both change the channel's fill in that cycle.
   * - A push and a pop of the descriptor queue in one cycle
     - Both proceed. An entry counts as present only from the ``clk_half``
       edge that writes it, so a pop never reads an entry on its write edge.
   * - A word that finds the input FIFO full
     - The word is dropped. At the specified clock rates the FIFO never fills.

Credit and status
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A block of an address in the ``clk_core`` cycle in which a grant to it
       is applied
     - The grant replaces ``held``, and the block is counted in
       ``CREDIT_OVERRUN`` and not charged. A compliant source never sends it,
       because a grant is sent only while ``held`` is 0.
   * - Two blocks of one address in one word
     - The earlier block is charged first. With ``held`` at 1 the later one is
       counted in ``CREDIT_OVERRUN``.
   * - A change of fill in the cycle in which the status is sampled
     - The order is free. The status follows the fill before or after the
       change, within the bound of 3 ``stat_clk`` cycles.
   * - A write to ``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1`` or
       ``MAXBURST2`` during traffic
     - The write is replied and reads back at once. No status, grant size or
       cut limit changes until the next credit reset. For a write whose
       execution ends less than one ``stat_clk`` cycle after a credit reset
       starts, the order is free: the new value is used from that credit
       reset or from the next one.
   * - A write to ``GRANT_LIMIT`` below the credit now held
     - Held credit is kept. No grant is sent until the sum of ``held`` leaves
       room for one under the new limit.
   * - ``CONTROL.STAT_EN`` cleared during a pass
     - A credit reset. The pass ends without its DIP-2 word, and the run
       starts on the ``stat_clk`` edge after the write at the latest. After
       the run, passes are sent with every channel Satisfied while
       ``STAT_EN`` is 0.
   * - Loss of sync, or ``rst_spi_n``, while the source holds credit
     - A credit reset. ``held`` is 0 until the run ends, and the source
       discards its credit on the third framing word of the run.
   * - Blocks in data lanes that the decoder drops
     - Lanes covered by or following a control word with a DIP-4 error,
       lanes while out of sync and words still in the input FIFO at a link
       reset are dropped and are not charged. The credit reset clears
       ``held`` and the source's credit, so every address with room is
       granted again after the run.
   * - A credit reset while a grant's status has left and the grant is not
       yet applied, or in the ``clk_core`` cycle in which it is applied
     - The grant is cancelled and ``held`` stays 0. The source discards the
       grant on the third framing word.
   * - A second credit reset during a run
     - ``held`` is cleared again and the count of 32 framing words starts
       again. Open packets are closed at the end of the later run.
   * - A block that reaches the credit count between the start of a credit
       reset and the end of its run
     - It is not charged and not counted in ``CREDIT_OVERRUN``. It comes from
       a lane sampled before the last framing word of the run.

A new calendar or new MaxBurst values take effect on both sides at a credit
reset, so you change them by writing the values and then clearing
``STAT_EN`` (section Credit reset). ``rst_spi_n`` can be asserted at any
time, in mid-burst too.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A command writes its register on the ``clk_qtr`` edge that ends its
execution, and the ``clk_core`` units use a copy one or two ``clk_core``
cycles later. ``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1`` and
``MAXBURST2`` are used only from the next credit reset.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write and a read of one register in one packet
     - Executed in packet order, one command at a time.
   * - A read of a counter, or of ``STATUS``, in the cycle in which it changes
     - The order is free. The read returns the value before or after the
       change. A counter shows an event one ``clk_core`` cycle after it.
   * - Several events for one counter in one ``clk_core`` cycle
     - Every event is counted. ``DIP4_ERRORS`` and ``BAD_ADDRESS`` take up to
       4 a cycle. Packets closed at once are counted two a cycle, so after
       a close of every channel ``ERRORED_PACKETS`` takes about N / 2
       cycles more to reach its value.
   * - A write to ``CONTROL.FCS_EN`` or ``UPI`` while frames are sent
     - Every frame uses one value for its type field, tHEC and FCS. Frames
       of packets that end on the SPI-4.2 link after the write's reply has
       been taken use the new value. For frames stored before that, the
       order is free.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``rst_core_n`` during a frame on the mapper port
     - ``map_valid`` falls right after a ``clk_core`` edge about 9 cycles
       after ``rst_core_n`` falls, and the frame is cut there. After release
       the stream starts with a new frame and a cleared scrambler.
   * - ``rst_core_n`` during a reply
     - Every reply not yet taken whole is lost, including one whose first
       word was taken. ``rpl_clk`` stops first, so the receiver sees no
       further edge.
   * - ``rst_core_n`` during a packet on address 255
     - The packet and every command not yet executed are lost, and every
       register returns to its reset value.
   * - ``rst_spi_n`` during packets
     - A credit reset. Every open packet is closed as errored and the words
       in the input FIFO and the decoder are lost. Packets whose end reached
       the packer are sent.
   * - ``rst_core_n`` held low for fewer than 16 ``clk_core`` cycles
     - Outside these rules. A pulse that the synchronizer sees for fewer than
       6 cycles resets nothing, but ``stat_clk`` and ``rpl_clk`` can miss one
       or two edges while the logic behind them moves on, which can lose a
       status word or a reply word.
   * - Both resets at once
     - The order of their edges is free. Either reset clears the ``clk_spi``
       write side, and the core reset clears the rest.
