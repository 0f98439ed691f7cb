Espinho-SPI4 specification
==========================

Espinho-SPI4 is the transmit direction of a packet-over-transport line card.
Packets from a network processor arrive on a 16-channel SPI-4.2 interface, are
stored whole in an on-chip packet buffer, and leave as GFP-F frames with a
linear extension header in one OC-192c payload. The block is one flat level,
``espinho``, in IHP SG13G2, implemented with OpenROAD-flow-scripts. Its ports,
registers and protocol behaviour are given in the interface document
(doc/interface.rst); this document gives the design that meets them.

Data flow
---------

A 64-bit SPI-4.2 word (four 16-bit lanes) arrives from the PHY macro in every
``clk_spi`` cycle and crosses into ``clk_core`` through an asynchronous FIFO.
The control decoder checks DIP-4, drops idle and training words and tags every
data lane with its burst address. The packer gathers the lanes of each
channel into 16-byte segments, allocates them in the channel's region of the
packet buffer and hands them to the write scheduler with the descriptor of
every packet that ends. The write scheduler writes segments into the eight
buffer macros and each descriptor into the descriptor queue once every segment
of its packet is in the macros. The read scheduler takes descriptors in order,
reads their segments from both banks, and the encapsulator turns them into
GFP-F frames on the 64-bit mapper port. The credit unit sets each address's
status from its buffer fill and the credit that the source may still hold, and
the status source sends those statuses on TSTAT by the calendar.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Clocks and resets
     - ``clk_rst``
     - clk_core
     - Divider, test clock multiplexers, forwarded clock gates, reset sequencing
   * - Input FIFO
     - ``spi_fifo``
     - clk_spi to clk_core
     - 16 words of 68 bits, Gray-coded pointers
   * - Control decoder
     - ``spi_decode``
     - clk_core
     - Control words, DIP-4, training, sync state
   * - Packer
     - ``spi_pack``
     - clk_core
     - Per-channel packet state, segments, region allocation and fill, cut
       rule, address 255 commands
   * - Write scheduler
     - ``buf_write``
     - clk_core
     - Write queue, pending descriptors, macro port A, phase counter
   * - Packet buffer
     - ``pkt_buffer``
     - clk_half
     - Eight macros in two banks, read-data registers
   * - Descriptor queue
     - ``desc_queue``
     - clk_half, clk_core
     - One macro, head and tail pointers, read-data register
   * - Read scheduler
     - ``buf_read``
     - clk_core
     - Descriptor prefetch, segment reads, prefetch FIFO, segment release,
       phase counter
   * - Credit
     - ``credit``
     - clk_core
     - Per-address credit counts and status
   * - Encapsulator
     - ``gfp_encap``
     - clk_core
     - Headers and HECs, FCS, byte packer, scrambler, idle frames, skid buffer
   * - Status source
     - ``stat_gen``
     - clk_qtr
     - Calendar sequence, framing, DIP-2
   * - Configuration
     - ``cfg_regs``
     - clk_qtr, clk_core
     - Command and reply buffers, registers, calendar, counters

SRAMs, clock gates, synchronizers and clock multiplexers are used only through
the wrappers ``sram_2p_1024x32``, ``sram_2p_512x32``, ``clock_gate``
(sg13g2_slgcp_1), ``sync_cell`` and ``clock_mux`` (sg13g2_mux2_1).

Sizes
-----

The size parameter is ``NUM_CHANNELS`` (N), 16 planned and 8 to 20 accepted.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at N = 16
     - Rule
   * - Region R
     - 128 segments
     - 2 x floor(1024 / N); even, so consecutive segments alternate banks
   * - Largest packet always stored
     - 1,936 bytes
     - (R - MaxBurst2 + 1) x 16, MaxBurst2 of 8
   * - Descriptor length field
     - 13 bits
     - 4,096 bytes at N = 8
   * - Write queue
     - 60 segments
     - the credit held by every address at once (N x MaxBurst1 + 1 = 49)
       plus 8 for the packer's pipeline, three segments to spare
   * - Pending descriptors
     - 60
     - as the write queue
   * - Input FIFO
     - 16 words
     - synchronizer latency and pointer round trip
   * - Prefetch FIFO
     - 8 segments
     - five-cycle read latency at one segment per cycle

Both queue sizes follow from the credit rule. SPI-4.2 allows two packets in
one 64-bit word when two channels alternate (each channel's SOPs stay 8 lanes
apart), so every block of credit that the source holds can arrive as a
one-byte packet faster than the descriptor queue takes them (one per
``clk_half`` cycle). Credit is renewed as blocks arrive, so under a steady
stream of short packets the queues would grow without bound unless the credit
unit counts them. It therefore grants only while the sum of held credit fits
the free entries of both queues less 8. Every channel and address 255 must be
able to hold a full grant at once (49 blocks at MaxBurst1 of 3), which sets
the depth of 60.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - spare, 0
   * - 29
     - error
   * - 28:16
     - length in bytes (for an errored packet, 16 x the segments written)
   * - 15:5
     - start segment
   * - 4:0
     - channel

Synthesized size
~~~~~~~~~~~~~~~~

The table gives the size of each unit in the synthesis of run ``full`` 10,
which rebuilt the frozen RTL (commit 57bc7c7) at N = 16 from a clean build
folder (runs/full-10.rst). Synthesis keeps the hierarchy, so every unit is
counted with its own clock gates and synchronizers. Logic cells leave out
buffers and tie cells, as the sign-off size check does. Flip-flops are the
sg13g2_dfrbpq_1 cells that scan replacement later swaps for sg13g2_sdfrbpq_1.
Area is the Liberty area of every standard cell of the unit, buffers
included, and the macros are listed apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - Area (um2)
     - What sets the size
   * - Write scheduler
     - 28,231
     - 11,946
     - 743,012
     - The write queue (60 entries of 139 bits) and the pending-descriptor
       FIFO (60 of 38 bits), 10,620 flip-flops read through 30-entry AND-OR
       multiplexers, at the depth that the credit rule sets (table above)
   * - Packer
     - 24,987
     - 2,662
     - 394,465
     - The state of every channel, read and written back by up to three
       bursts of one word, with the cut-rule flags, and the lane rotation
       that builds two 128-bit segments a cycle
   * - Encapsulator
     - 17,527
     - 3,047
     - 315,120
     - The 128-bit payload path: FCS over 16 bytes a cycle with every
       shorter last segment, a queue of 6 segments, the 16-to-8-byte packer,
       the 64-bit scrambler and header insertion at any byte offset
   * - Read scheduler
     - 4,661
     - 1,773
     - 114,579
     - The prefetch FIFO, 8 segments of 153 bits
   * - Configuration
     - 4,328
     - 1,318
     - 97,411
     - The 64-entry calendar, 8 commands, 4 replies and 8 counters
   * - Credit
     - 3,795
     - 444
     - 53,642
     - The count ``held`` of 17 addresses, the shared-limit sum and the
       status choice of each address
   * - Input FIFO
     - 3,777
     - 1,234
     - 83,034
     - 16 entries of 68 bits and their read multiplexer
   * - Control decoder
     - 954
     - 305
     - 20,735
     -
   * - Packet buffer
     - 292
     - 258
     - 14,972
     - Read-data registers of both banks, beside 8 macros of 2,113,338 um2
   * - Status source
     - 314
     - 37
     - 4,030
     -
   * - Descriptor queue
     - 246
     - 130
     - 7,666
     - Pointers and read-data register, beside one macro of 150,650 um2
   * - Clocks and resets
     - 54
     - 19
     - 1,297
     -
   * - Whole block
     - 89,166
     - 23,173
     - 1,850,027
     - With 2,263,988 um2 of macros, 4,114,015 um2

Synthesis also gives 12,900 buffers (7,723 of them in the packer) and 35 tie
cells, 102,101 standard cells in all. Of the logic, 79% lies in the write
scheduler, the packer and the encapsulator, and of those only the packer's
channel state grows with N. A flat synthesis of an earlier RTL gave 75,107
cells at N = 16 and 68,122 at N = 8, 9% fewer (run ``ci`` 2), so no channel
count from 8 to 20 changes the size much.

The plan counted about 31,000 cells, on the premise that the channel count
moves the size most. The size is set instead by the two 60-entry queues that
the credit rule requires, the packer's update of three bursts a word and the
encapsulator's 128-bit path. At RTL freeze the planned size is corrected to
the frozen RTL's 89,166 logic cells, and the cell ceiling in the
specification's limits is twice that, rounded to 180,000 cells. Run ``full``
10's synthesis stands at half the ceiling. Scan replacement, the clock tree,
scan-enable buffers and repair then bring the placed design to 143,848 cells,
filler cells aside, in run ``full`` 10 (full sign-off run).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Contents
   * - clk_core
     - port ``clk_core``
     - 6.0 ns
     - 0.18 ns
     - front end, schedulers, credit, encapsulator
   * - clk_half
     - divider in ``clk_rst``
     - 12.0 ns
     - 0.36 ns
     - the nine macros and their read-data registers
   * - clk_qtr
     - divider in ``clk_rst``
     - 24.0 ns
     - 0.72 ns
     - status source, configuration, reply port
   * - clk_spi
     - port ``clk_spi``
     - 6.43 ns
     - 0.193 ns
     - FIFO write side
   * - stat_clk, rpl_clk
     - clk_qtr on output ports
     - 24.0 ns
     - 0.72 ns
     - forwarded clocks
   * - clk_test (shift)
     - port ``clk_core``
     - 40.0 ns
     - 1.2 ns
     - every flip-flop, dividers bypassed

Hold uncertainty is 0.05 ns on every clock.

The divider is a 2-bit counter on ``clk_core``. ``clk_qtr`` is its bit 1 and
``clk_half`` the inverse of its bit 0, so both rise on the step from count 1 to
count 2, and ``clk_half`` also on the step from 3 to 0. Every rising edge of
``clk_qtr`` coincides with one of ``clk_half`` and one of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Count after the ``clk_core`` edge
     - 0
     - 1
     - 2
     - 3
   * - ``clk_half``
     - rises
     - falls
     - rises
     - falls
   * - ``clk_qtr``
     - falls
     - low
     - rises
     - high

The write and read schedulers keep their own 2-bit phase counter, released in
the same cycle as the divider, and an assertion in the top level checks that
both equal the divider count in every cycle. A core register that drives macro
inputs loads only on edges to an odd count, so macro inputs change half way
between two ``clk_half`` edges, and the path from ``clk_core`` to ``clk_half``
has one core period. Read data is registered on ``clk_half`` beside the macros
and taken by ``clk_core`` on the following edge to an odd count.

A buffer read takes four core cycles from the core address register to the
core data register: the address loads on the edge to count 1, the macro reads
on the edge to count 2, the read-data register loads on the edge to count 0,
and the core register on the edge to count 1.

The divider flip-flops are a clock-generation point, clocked at the root and
outside the ``clk_core`` skew group. The generated clocks are defined on the
outputs of the ``clock_mux`` cells after the divider.

Clock tree
~~~~~~~~~~

The clock-generation point (the three divider flip-flops and the ``clk_half``
and ``clk_qtr`` multiplexers) is fixed on the lowest row beside the
``clk_core`` pin at the centre of the south edge, behind one sg13g2_buf_16
that the pin drives alone. From there a trunk of
sg13g2_buf_16 cells runs to a tap in each logic area that holds sinks of the
clock: the two pin channels, and every tile of at most 600 um a side of the
west and east regions and the south strip. A tap sits at the centre of its
tile's sinks. A trunk leaves the root along the south edge and turns north to
its tap, except that a trunk to a pin channel climbs the corridor between the
macro columns. The first buffer of
each trunk stands at the root, and the others are spread evenly along the
path. Every trunk of one clock has the same number of stages, one for each
1,000 um of its longest trunk, so that the taps of a clock are reached through
equal buffer counts. At 500 um a stage is mostly the buffer's own delay of
about 0.13 ns, so the far taps of ``clk_core`` sat nine stages out; at
1,000 um the fitted wire values add about 0.13 ns of wire a stage, and four
stages reach the last trunk input 0.18 ns sooner at a slew of 0.25 ns. A root with more than 8 trunks drives them through fan
buffers at the root, 8 trunks at most each. Trunk nets carry a rule of double
width and spacing on Metal4 and Metal5.

The tree tool builds the trees below the taps, behind each clock gate and on
the PHY clock, with clusters of 8 sinks at most. Note that the write
scheduler's queue is bit-sliced, so the registers behind one entry's gate span
most of the west region and the tree behind that gate is deep. The flow can
copy each gate into the tap areas of its registers (``CLOCK_GATE_COPIES``),
but that is off, because it cost about 1 ns of setup slack after repair. The constraints are read
again once the tree is built, so that the port budgets count from the mean
arrival of the registers they reach, and timing is then repaired.

Repair after the tree runs in rounds. The stock repair leaves the fanout
buffers of the design repair at the smallest size and strings chains of
small buffers on side branches, and then stalls on both, so before each
round the data buffers on failing paths are upsized and the chained repair
buffers are removed (``flow/repair_paths.tcl``). Clock branches whose
registers capture failing paths, while the paths they launch have slack,
are delayed by a chain of clock buffers at the branch's driver
(``flow/useful_skew.tcl``): first whole gated subtrees, then single leaf
nets once repair has run. A branch is never delayed past the latest
register arrival of its clock, so this skew stays inside the spread that
the tree already has. Before that, the registers on the ``map_*`` and
``spi_*`` port paths are balanced about the median arrival of their group
(``flow/port_leaves.tcl``): a register more than 0.2 ns from it moves to a
leaf within 200 um behind the same gate or trunk, and early registers that
no leaf can take go behind a short chain of sg13g2_buf_8 fed from their own
leaf. Useful skew leaves these registers alone. Hold is repaired after
legalization. A last round then repairs the design to a slew of 1 ns,
tighter than Liberty's limit, because small cells on long nets otherwise
keep slews above 1.3 ns that setup repair does not buffer, and repairs
setup and hold once more. The tighter limit is lifted before hold repair,
which needs the slow delay cells.

The targets are an insertion delay of 2.7 ns on ``clk_core`` and 3.2 ns
through the divider, 0.6 ns of skew within a domain, and 0.5 ns between
``clk_core`` and a divided clock at the flip-flops of a crossing.

The budget below splits the ``clk_core`` insertion delay by stage, beside
the tree as built in variant c4 (runs/closure.rst: slow corner, fitted
placement estimates, median over the registers of each kind). The divided
clocks add the divider's clock-to-output and the multiplexer, about 0.5 ns,
which their 3.2 ns target allows for.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Built, ungated registers
     - Built, gated registers
   * - Pin, root and fan buffers
     - 0.5 ns
     - 0.51 ns (run ``full`` 10)
     - 0.51 ns (run ``full`` 10)
   * - Trunk to the tap
     - 0.9 ns
     - 0.95 ns (tap output at 1.45 ns)
     - 1.15 ns (1.65 ns)
   * - Tap to the clock gate
     - 0.4 ns
     -
     - 0.38 ns
   * - Clock gate
     - 0.25 ns
     -
     - 0.23 ns
   * - Gate or tap to the register
     - 0.65 ns
     - 0.77 ns
     - 1.16 ns
   * - Insertion delay
     - 2.7 ns
     - 2.24 ns (latest 3.67 ns)
     - 3.40 ns (latest 5.03 ns)

The ungated registers meet the budget at the median. The gated registers,
16,000 of the 23,000 on ``clk_core``, miss it by 0.7 ns, and the whole miss
lies below the gate: a write-queue entry's gate drives 139 registers spread
over the bit-sliced queue, so its subtree takes 1.16 ns where the budget
leaves 0.65 ns. The 1.16 ns between the two medians is also most of the
skew within the domain. Meeting the budget needs the registers of one gate
placed together, which the bit-sliced queue and its read multiplexers work
against (runs/closure.rst).

The trees below the taps were built of sg13g2_buf_16 alone until run ``full``
12, the tree tool's own choice: about 6,300 of them in the west region, which
took its cell density from 53% to 67% at the tree stage and left the global
route 20 tracks a gcell there. Since run ``full`` 13 they use sg13g2_buf_4 and
sg13g2_buf_8 (``CTS_TREE_BUFFERS``), for 0.21 mm2 less cell area and the same
insertion and skew within 0.1 ns on placement estimates (runs/full-13.rst).
Run ``full`` 13 read 4.01 ns of insertion and 2.60 ns of skew on ``clk_core``
at the slow corner after routing, against 4.71 and 3.34 ns in run ``full`` 12.

Resets
~~~~~~

``rst_core_n`` is synchronized on both edges into ``clk_core``. Its request
first closes the latch gates of ``stat_clk`` and ``rpl_clk`` (they can close
only while ``clk_qtr`` is low) and five cycles later asserts the core reset.
The core reset is copied into four registers, one for the front end (input
FIFO read side, decoder, packer, write scheduler), one for the back end
(descriptor queue, read scheduler, encapsulator), one for the control units
(credit, status source, configuration) and one for the divider. Each copy is
placed beside its loads to keep recovery paths short. All copies follow the
core reset one cycle later, so the divider is reset synchronously and every
other register of the ``clk_core``, ``clk_half`` and ``clk_qtr`` family
asynchronously, and all are released in the same cycle. The three clocks are
one synchronous family, so these resets, timed for recovery and removal against
each clock, release the whole family in one known cycle.

Release needs no such delay. The divider restarts from count 0 with
``clk_qtr`` low, so the gates open in a low phase and the forwarded clocks
restart with a full high phase. The core reset clears on the first
``clk_core`` edge after the synchronized request rises, the copies on the
next, and the divider reaches count 2 two edges later, where both divided
clocks rise together. The interface document gives the resulting count from
``rst_core_n`` (section Resets).

``rst_spi_n`` and ``core_rst_n`` together clear the write side of the input
FIFO through a synchronizer on ``clk_spi`` (asserted at once, released
synchronously). ``rst_spi_n`` also reaches ``clk_core`` through a two-stage
synchronizer on both edges as ``link_rst``, which clears the read side of the
FIFO synchronously and puts the decoder out of sync. The write pointer reaches
``clk_core`` through three stages, so the read side is blocked before the
cleared pointer arrives.

In ``shift`` mode ``test_mode`` holds both reset requests inactive, and also
the outputs of the unit reset copies and of the ``clk_spi`` write-reset
synchronizer. Those registers are scan flip-flops themselves, so a pattern
shifted through them would otherwise clear the flip-flops they reset.

Modes
~~~~~

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` selects
``clk_core`` at every clock multiplexer (``clk_spi`` and both divider outputs),
so one test clock at 25 MHz reaches every flip-flop and macro. ``scan_en``
opens every clock gate through its test enable and forces every macro enable
low.

Units
-----

Input FIFO
~~~~~~~~~~

Sixteen entries of 68 bits (data and lane control flags), written in every
``clk_spi`` cycle with ``spi_valid`` high. Pointers are 5-bit Gray counts. Each
entry is a register bank behind its own clock gate. The core reads one word in
every cycle in which the FIFO is not empty; the core is 7% faster than the
input, so the FIFO never fills in operation. A write that finds the FIFO full
is dropped.

Control decoder
~~~~~~~~~~~~~~~

The decoder takes one word per cycle and never stalls. It gives, for each lane
in the port's lane order, a record to the packer:

.. list-table::
   :header-rows: 1

   * - ``lane_kind``
     - Meaning
     - Fields used
   * - 00
     - nothing
     -
   * - 01
     - data lane of the burst to ``lane_addr``
     - ``lane_data``, ``lane_addr``, ``lane_sop`` (first lane of a packet)
   * - 10
     - end of the burst to ``lane_addr``
     - ``lane_addr``, ``lane_eops``
   * - 11
     - close every open packet as errored
     -

A record of kind 10 is given for every control word that ends a burst,
including EOPS 00. Bursts to an address that is not served give no records.
A link reset and an out-of-sync decoder drop the whole word in the last
decoder stage, and every word after it while they last. So does the word in
that stage on the cycle after the credit unit's ``drop_hold`` falls at the end
of a credit reset. The first dropped word becomes one record of kind 11.

A control word with a DIP-4 error in sync gives a record of kind 10 with EOPS
01 if a burst is open, and the data lanes that its code covers in the same
word give none. Data lanes after it, up to the next control word, give none
either, and the first of them gives a record of kind 11 in its place.

Packer
~~~~~~

For each channel the packer holds the open packet's state (start segment,
segments written, byte count, error), its region's write pointer and its fill,
in one register array. Every burst but the last of a packet holds whole
segments, so only the burst in progress needs a partial segment of up to 7
lanes. A word can end one burst, carry a whole short burst and open a third,
so the packer reads the state of at most three channels, updates them in
shared logic and writes them back. Fill counts the segments that are
allocated and not yet released by the read scheduler. The packer gives at most
two segments and two descriptors per cycle, in order, together with one credit
block for each 16-byte block or shorter last block that arrives. It applies the
cut rule of the interface document and refuses a new packet (dropping it and
counting it as cut) while the free pending-descriptor entries, less the
descriptors its own pipeline may still give, are fewer than the packets open
now plus 2, so that every open packet can still end. With a compliant source
the credit rule keeps the queue clear of that bound. Lanes to address 255 are gathered into
8-byte commands for the configuration unit.

Write scheduler
~~~~~~~~~~~~~~~

The write queue holds 60 segments in arrival order. On each edge to an odd
count it issues the oldest segment, and the next one too when it is for the
other bank, to port A of its bank. Each descriptor waits in the
pending-descriptor FIFO until every segment queued before it has been issued,
then is pushed to the descriptor queue, one per ``clk_half`` cycle.

Descriptor queue
~~~~~~~~~~~~~~~~

A ring of 512 entries in the 512x32 macro. A push writes at the tail on the
next ``clk_half`` edge. An entry counts as present once it is in the macro, so
a read never meets the write of the same entry. A pop reads the head; its data
is in the core four cycles later.

Read scheduler
~~~~~~~~~~~~~~

The read scheduler prefetches descriptors. An errored descriptor releases its
segments without reading them. For every other descriptor it reads the
segments in order, one on each bank per ``clk_half`` cycle, into an 8-segment
prefetch FIFO, and releases each segment once its data has reached the core
register. A read starts only while the prefetch FIFO has room for it and for
every read already in flight, so a long ``map_ready`` stall stops the reads
and never overflows the FIFO. Errored descriptors keep their place in order,
so a segment is never released ahead of an unread segment of an earlier packet
of the same channel. The encapsulator takes one segment per cycle with the frame's
channel and length on the first.

Encapsulator
~~~~~~~~~~~~

The payload path ahead of the byte packer is 128 bits wide. The packer takes
up to 16 bytes a cycle and gives 8. Headers and their HECs are formed from the
descriptor. The FCS is computed on the segments, 16 bytes a cycle, with the
last segment's bytes finished over two cycles. The x43+1 scrambler works on
the packed payload-area stream, 64 bits a cycle, and the core header (XORed
with B6AB31E0) or an idle frame is inserted after it, four bytes at a time.
``map_ready`` drives only a two-entry skid buffer.

A 1,518-byte frame is 1,534 bytes on the line with FCS (core header 4, type
header 4, extension header 4, payload, FCS 4), or 191.75 words, so the bound of
192 cycles allows no bubble. Back-to-back frames of that size start at byte
offsets 0, 6, 4 and 2 of the word and span 192 or 193 words, always 192
cycles or less from first to last byte. At the full input rate a 256-byte
packet takes 32.25 ``clk_spi`` cycles (207.4 ns) to arrive and 34 core cycles
(204 ns) to leave, so the encapsulator never idles between frames while a
descriptor is waiting.

Credit
~~~~~~

The credit unit keeps the count ``held`` for each of the N + 1 addresses
(index N is address 255) and chooses a status for each in every cycle by the
rules of the interface document. Address 255 uses grants of one block and its
room is the configuration unit's command and reply buffers. The status source
samples the status of the next calendar entry on ``clk_qtr`` and reports each
Starving or Hungry that it sends by toggling ``grant_toggle`` with the address
index; the credit unit then sets that address's count to the grant. One status
leaves per ``clk_qtr`` cycle, four core cycles, so every grant is counted
before the next status is sampled. The sum of the counts that the shared limit
reads lags by four cycles; grants in those cycles are subtracted from the
headroom directly, and arriving blocks are not, which errs on the safe side.

Fill reaches the encoded status within 3 ``clk_qtr`` cycles: fill changes in
core cycle t, the status register follows in t + 1, ``clk_qtr`` samples it at
most 4 cycles later and the status word leaves on the next ``clk_qtr`` edge.

The credit unit also runs the credit reset of the interface document. It
registers the credit reset one cycle after the decoder reports a DIP-4 error
in sync, a link reset or an out-of-sync state, or after it sees ``STAT_EN``
fall. From then until the status source ends its framing run, every count is
held at 0 and grants are not applied. The credit unit holds ``drop_hold``
until 5 cycles after the run, to cover the input latency, and the decoder
closes every open packet on the word after it falls. A block reaches the count
3 cycles after its word leaves the decoder, so blocks are left uncharged, and
are not reported as overruns, until 4 cycles after ``drop_hold`` falls. The request to the status source stays up until the source answers
with a toggle that a run has started. A phase count cannot stand in for that
answer, because a zero-delay simulation samples a ``clk_core`` register after
a shared ``clk_qtr`` edge, and the silicon samples it before.

Status source and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status source runs on ``clk_qtr``. It starts its run of 32 framing words
again on every edge that finds a credit reset request, with framing on
``stat_data`` from that edge, and releases its sequencer two edges before the
run ends, so the next pass follows without a gap. It reads ``STAT_EN`` at the
start of each pass. The configuration unit's registers are on ``clk_qtr``;
every ``clk_core`` unit copies the fields it uses into its own registers.
``CALENDAR``, ``CAL_LEN``, ``CAL_M``, ``MAXBURST1`` and ``MAXBURST2`` also
have active copies behind one clock gate, loaded on the edge that takes a
credit reset request, and the status source, the credit unit and the packer
read only those. The event counters run on ``clk_core`` and are read from
``clk_qtr`` as synchronous paths. The command buffer is written from
``clk_core`` and read on ``clk_qtr``.

Throughput
----------

The input rate is measured at the SPI-4.2 port with packets of 256 to 1,518
bytes. A ``clk_spi`` cycle counts only when all four lanes of its word carry a
payload control word or a data lane, and the rate is the share of such cycles
times 64 bits at 155.52 MHz. The source sends one burst at a time, round robin
among the channels that hold credit, spends all of a channel's credit in the
burst (or the rest of the packet) and applies a status 8 ``clk_spi`` cycles
after it leaves ``stat_data``. MaxBurst1, MaxBurst2 and ``GRANT_LIMIT`` keep
their reset values of 3, 2 and 64.

The full load runs every channel with the 17 calendar entries of reset and
``CAL_M`` 4. Each start follows a core reset, has its own packet mix, waits a
random part of a calendar pass before its traffic and is measured over 40 us
after 10 us of warm-up. The ``workload`` run takes eight starts and prints the
lowest as the figure that the sign-off command judges as a goal. The
``input_rate`` run takes eight starts a seed and fails below its least rate.
``input_rate``, ``rate_one`` and ``rate_four`` are run by hand, because the
sign-off command takes twelve runs at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels with traffic
     - Calendar
     - Input rate
     - Least rate
   * - ``workload``
     - 0 to 15
     - the 17 entries of reset, ``CAL_M`` 4
     - 9,938 Mb/s, the lowest of eight starts (9,938 to 9,953)
     - 9,950 Mb/s (goal in the limits)
   * - ``input_rate``
     - 0 to 15
     - as ``workload``
     - 9,918 Mb/s, the lowest of 32 starts (the default seed and ``+seed`` 2
       to 4), which range up to 9,953 Mb/s
     - 9,950 Mb/s
   * - ``rate_one``
     - 5
     - ``CAL_LEN`` 1, ``CAL_M`` 15
     - 2,163 Mb/s
     - 2,120 Mb/s
   * - ``rate_four``
     - 3, 6, 9 and 12
     - ``CAL_LEN`` 4, ``CAL_M`` 15
     - 7,712 Mb/s
     - 7,200 Mb/s

The figures are those of the testbench of commit c114ae2 on the RTL of
28ca6f6 (runs/input-rate.rst). Every cycle short of full is a wait for credit,
so the requirement that input holds 9.95 Gb/s for frames of 256 bytes and up
is not met at every phase of the full load.

A channel is granted only at its own calendar slots and only while its
``held`` count is 0, so it receives at most MaxBurst1 blocks (48 bytes) per
round trip of a grant. At full load the status port serves 17 addresses, one
status word each in turn, so a channel's slots are about 16.75 words (410 ns)
apart at ``CAL_M`` 4, whatever the order or length of the calendar. From the
source's last lane of a channel, its grant takes about 90 ns to reach a status
sample and 48 ns more to the source. A channel needs 48 bytes about every
640 ns, so it can miss no slot. At some phases of the source's round robin a
slot falls while the channel's last blocks are still on their way to the
count, and the input rate then drops by up to 35 Mb/s.

In the ``rate_one`` run the round trip is 177 ns: 48 ns from the status to the
burst in the source, 38 ns for the burst of 25 lanes, and 91 ns from its last
lane to the next grant on ``stat_data``. That gives 48 bytes every 177 ns, or
2.17 Gb/s. One channel would need grants of about 14 blocks to hold
9.95 Gb/s, and four channels about 4.

Grants of MaxBurst1 4 hold the full load in every start, because a channel then
needs 64 bytes about every 850 ns and can miss one slot. The shared limit
allows them only with write and pending-descriptor queues of 76 entries, so
that every address can hold a full grant at once, and those queues take the
placed design past its utilization target in the fixed outline
(runs/input-rate.rst).

Memories
--------

The packet buffer is eight RM_IHPSG13_2P_1024x32_c2_bm_bist macros, 32 KB as
2,048 segments of 128 bits. Segment address bit 0 selects the bank and bits
10:1 the row. Bank b holds macros 4b to 4b+3, and macro k of a bank holds
bytes 4k to 4k+3 of the segment (macro 0 the first bytes). Port A writes and
port B reads, both on ``clk_half``. Byte masks are tied high, BIST inputs tied
off, and A_DLY and B_DLY tied to 1.

The descriptor queue is one RM_IHPSG13_2P_512x32_c2_bm_bist.

Floorplan
---------

The die is a 3:2 rectangle sized for 52% utilization, counted as standard-cell
area plus macro area over core area. The plan put about 0.8 mm2 of cells
beside the 2.26 mm2 of macros, for a core of about 2,970 x 1,980 um. That
figure followed the first estimate of 31,000 cells and was replaced at RTL
freeze, when the outline was fixed from the frozen RTL's synthesis
(section Synthesized size).

``flow/outline.py`` derives the outline from the synthesis report. It takes
the cell area without buffers, which the flow removes, adds the area that scan
replacement adds to every flip-flop, allows 35% for scan-enable buffers, the
clock tree and repair, and sizes a 3:2 core on the row and site grid for 52%.
With the synthesis of run ``full`` 10 it gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells without buffers
     - 1.737 mm2
   * - Scan replacement (23,173 flip-flops, 14.5 um2 each)
     - 0.336 mm2
   * - Cells with the 35% allowance
     - 2.798 mm2
   * - Macros
     - 2.264 mm2
   * - Core at 52%
     - 3,821.28 x 2,547.72 um (9.736 mm2)
   * - Die, with a margin of 14.88 um east and west and 15.12 um north and south
     - 3,851.04 x 2,577.96 um (9,927,827 um2)

The core starts at (14.88, 15.12) um. The specification's limits hold the
outline as a goal of at most 9,927,828 um2 of die area, which the frozen
outline meets. Run ``full`` 10 placed 2.930 mm2 of cells, 4.7% more than the
allowance, and read 53.35% utilization (full sign-off run).

The eight buffer macros form a block of two columns and four rows in the
middle of the die, with a vertical corridor of about 60 um between the columns
for the clock trunk. The top row is unflipped, its pins facing down, and the
second row is mirrored (MX), its pins facing up, so that bank 0 faces a
horizontal pin channel of about 120 um. Rows three and four repeat this for
bank 1. Each channel holds its bank's read-data registers and input hold
buffers, with write data arriving from the west and read data leaving to the
east. The PHY front end lies in the west region, the read scheduler and
encapsulator in the east region with the descriptor macro below the keep-out,
and the status and configuration logic in a strip along the south edge. A
200 x 200 um keep-out in the north-east corner has placement and routing
blockages on every layer, and the power grid is cut around it.

Signals route on Metal1 to Metal5. The grid is Metal1 rails and vertical
TopMetal1 stripes, joined by via stacks where they cross, and horizontal
Metal5 stripes over the macros that cross their Metal4 supply pins. TopMetal2
is left to the chip. The logic area has no Metal5 stripes, which leaves Metal5
to signals there.

The static drop is measured from the points where the chip's TopMetal2 straps
cross the block's TopMetal1 stripes. The chip's straps are taken to run east
to west, VDD and VSS alternating at a pitch of 200 um per net, VDD at 50 um
from the south edge and VSS at 150 um. The feed points of each net are listed
in ``signoff/power_sources.toml``, which ``make power-sources`` writes from
the routed database.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
   * - PHY (``clk_spi``, ``rst_spi_n``, ``spi_*``)
     - west
   * - Mapper (``map_*``)
     - east
   * - Status and replies (``stat_*``, ``rpl_*``)
     - south
   * - Chip clock (``clk_core``, ``rst_core_n``)
     - south, centre
   * - Test (``test_mode``, ``scan_*``)
     - north, west of the keep-out

Test
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq) on eight balanced chains,
stitched by location after global placement, in the order of a serpentine
through vertical bands 100 um wide. No chain ends on a synchronizer's
first stage. Every chain starts on a ``clk_core`` flip-flop, since ``scan_in``
is budgeted against ``clk_core``. A chain that changes between the ``clk_spi``
and ``clk_core`` trees gets a lockup latch (sg13g2_dllrq_1) at each change.

RTL freeze
----------

The RTL is frozen at commit 57bc7c7 (2026-12-20), the last commit that
changes ``rtl/``. Its last changes were the timing rework of the packer's cut
flags, the write scheduler's bank head copy and sliced read select, and the
input FIFO's one-hot write pointer, each cycle-identical at the unit's ports.
The bench, coverage and mutant checks pass on it. From the freeze on, a change
to the RTL is a functional change: it needs a failing test or a review row as
its reason, a new full pass, and a note here.

The outline and the size are frozen with it. Runs ``full`` 7, 8 and 10 built
the frozen RTL, and each derived the outline of the section Floorplan from its
synthesis. The die area and the corrected cell ceiling of 180,000 cells joined
the specification's limits at the freeze (section Synthesized size). Timing,
the clock tree and the electrical limits are still open after the freeze
(``signoff/pending``). They are to be closed in the physical flow, without RTL
changes.

Credit reset after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was changed after the freeze for the credit rule. Its reason is the
failing ``link_reset`` run of the testbench. A link reset in mid-burst left
channels 6, 9 and 10 at Satisfied 20 us later, with no credit at the source:

.. code-block:: text

   BENCH FAIL 64509000 ns: channels not granted 20 us after the link reset, queue:credit last status: 6:0 satisfied 9:0 satisfied 10:0 satisfied

The link reset emptied the input FIFO, and with it blocks that the source had
already charged to its credit. ``held`` still counted them, and a grant is
sent only while ``held`` is 0, so those channels could be granted again only
after a core reset. Lanes dropped after a DIP-4 error or while out of sync,
and a status lost to a DIP-2 error, leave ``held`` too high in the same way.

The block now follows the credit reset of the interface document (section
Credit reset). Each of those events clears every ``held`` count and cancels
grants not yet applied, and the status port sends a run of 32 framing words
on which the source discards its own credit and drops its open packets. Lanes
without an error are taken through the run, and 9 ``clk_core`` cycles after
its last framing word every packet still open is closed as errored. Clearing ``STAT_EN`` is a credit reset too, and
is followed by passes with every channel Satisfied, so that address 255 can
still take the command that sets it again. Writes to the calendar and MaxBurst
registers take effect at the next credit reset, so that both sides of the link
change at the same point. The rule was model-checked before this change
(``make -C model credit-reset``: 3,166,086 states, pass). The model then
took the RTL's order of steps, in which the decoder drops lanes one step
before the credit unit clears ``held``, and passes in 4,572,627 states. The control decoder, credit unit, status source,
configuration unit and top level changed.

Synthesis of the changed RTL gives 89,863 logic cells and 23,727 flip-flops,
697 cells and 554 flip-flops more than the frozen RTL. The configuration unit
grows by 501 cells and 537 flip-flops for the active copies of the calendar
and the other four registers, the credit unit by 98 cells, the status source
by 34 and the decoder by 4. The units that did not change differ from run
``full`` 10 by up to 103 cells. The outline of the freeze is kept
(``flow/outline.py``): run ``full`` 12 placed the credit reset RTL in it at
55.48% utilization after fill, above the 52% +/- 3 of the target; with the
smaller tree buffers, run ``full`` 13 placed it at 52.59%.

The testbench follows the source's part of the credit reset and checks the
block's part in a run of its own (``credit_reset``, which replaces
``late_credit`` and keeps its test as the first phase). Every bench run
passes on this RTL, with coverage at 98.72% of lines and 97.53% of branches
and 28 of 30 mutants caught (20 of 20 in control logic), the same figures
in CI at commit f5614b1, after the testbench change below. On the synthesized
netlist the ``credit_reset`` run failed with seeds 2 and 3, and in RTL with
seeds 2, 3 and 7, where the testbench took an 11 in the status DIP-2 slot for
a framing word. With that fixed in the testbench, every start passes on the
synthesized netlist and starts 1 to 12 pass in RTL (runs/gate-credit-reset.rst).
Runs ``full`` 12 and 13 take the changed RTL through the whole flow
(runs/full-12.rst, runs/full-13.rst).

