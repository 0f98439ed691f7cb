Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan followed the same method.
The table lists each fault that was shown with its failing case, the fix, and
the test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless another source is given.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credit set to MaxBurst1 whenever a status is sent. A channel in every
       second calendar slot gets a status every 48 ns; blocks sent under an
       older grant are charged to the newer one, about 26 blocks reach 12 free
       segments, and the ring pointer overwrites an unread packet that then
       leaves with a valid FCS.
     - serious
     - Every grant is counted until its blocks arrive, and a new grant is
       sent only once the count is zero. The packer never writes a segment
       that is not free, and cuts the packet instead.
     - Murphi message model; ``credit_reset``, first phase (channel in every second slot,
       late spending source)
   * - R2
     - A guard of N x MaxBurst1 free descriptor entries needs 544 of 512
       entries at MaxBurst1 of 34, so nothing is ever granted.
     - serious
     - Descriptor and write-queue entries form one shared pool; a grant is sent
       only while the pool's free entries less all outstanding credit cover it.
     - Murphi message model; ``workload``
   * - R3
     - One-byte packets round robin on 16 channels put two packets in a word:
       311 M segments and descriptors per second against 166.7 M segment and
       83.3 M descriptor writes, so about 119 segments and 188 descriptors wait.
     - serious
     - Total held credit capped by ``GRANT_LIMIT`` (at most 64) and by the
       free entries of the write queue and the pending descriptors, so credit
       renewed under a steady stream of short packets cannot overfill them;
       both queues hold 60 so that every address can hold a full grant; the
       short-packet rate is stated in the interface document.
     - ``short_packets`` (one-byte packets on every channel, accepted rate
       measured)
   * - R4
     - A 2,000-byte packet in an empty 128-segment region stalls when free space
       drops under MaxBurst2 and the channel hangs. At 8 channels a 4,096-byte
       packet stores length 0 in a 12-bit field.
     - serious
     - Cut rule: an errored descriptor at once, the rest discarded up to EOP.
       Length field of 13 bits. Largest packet always stored stated as
       (R - MaxBurst2 + 1) x 16 bytes.
     - ``long_packets``; Murphi message model at the region limit
   * - R5
     - Address 255 has no calendar entry, so a compliant source never sends
       configuration, and one that does loses commands without notice while
       ``rpl_ready`` is low.
     - serious
     - Address 255 has a calendar entry and its own status from the command and
       reply buffers; excess commands are dropped and counted.
     - ``config`` (``rpl_ready`` low for 10 us under a stream of commands)
   * - R6
     - ``frame_cycles`` counted in words spanned gives 193 for back-to-back
       frames with no bubble; ``input_mbps`` counted as payload gives 9,877
       Mb/s at 256 bytes with no fault.
     - serious
     - ``frame_cycles`` is the cycle of the last byte less that of the first;
       ``input_mbps`` is the bus rate times the share of ``clk_spi`` cycles
       whose four lanes all carry a payload control word or a data lane, the
       lowest of eight starts of the full load.
     - ``workload`` (both FIGURE lines, back-to-back 1,518-byte frames, and
       the sign-off goals)
   * - R7
     - The divider at the root as the write scheduler's phase source: either
       the crossing skew misses 0.5 ns or the path from the divider to the
       phase register has 1 ns of skew inside ``clk_core``.
     - serious
     - Divider flip-flops are a clock-generation point outside the ``clk_core``
       skew group; the schedulers keep their own phase counters, asserted equal
       to the divider; a corridor between the macro columns carries the trunk.
     - top-level assertions in every bench run; crossing clock-arrival report
       at both corners (run ``full`` 2, slow corner: arrivals differ by up to
       1.38 ns at crossing flip-flops, so the row is still open)
   * - R8
     - A stock tree from the south-centre root reaches a far flip-flop through
       16 to 17 stages, about 3.0 ns against 2.7 ns.
     - serious
     - Scripted trunk of sg13g2_buf_16 on Metal4 and Metal5 to taps in each
       logic region; the tree tool builds only below the taps.
     - scripts/clock_report.tcl on the design with its clock tree (run
       ``full`` 2, slow corner: 4.37 ns on ``clk_core``, of which the root
       and trunk take 2.3 ns, so the row is still open)
   * - R9
     - The chip's own drop from bump to block adds to the block's 3%.
     - raised as serious
     - No change: the block is one flat level, so the 3% per rail is its own,
       measured from the points where the chip's TopMetal2 meets the block's
       TopMetal1 stripes.
     - sign-off drop check with those sources (not yet run: needs a routed
       design)
   * - R10
     - ``clk_half`` from bit 0 and ``clk_qtr`` from bit 1 of an up counter:
       ``clk_qtr`` rises where ``clk_half`` falls, while the SDC times them as
       rising together.
     - minor
     - ``clk_half`` is the inverse of bit 0; the SDC edges are checked against
       the four-state simulation.
     - four-state simulation of the divided clocks (scripts/fourstate.py)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each status replaced the source's credit in the plan, but Satisfied
       leaves credit usable. A grant that expired after the round trip while
       the source still held it is spent together with a new one: 32 blocks
       meet 16 free segments and a good packet is cut.
     - serious
     - Credit is counted per address as ``held``, the credit granted less the
       blocks arrived. Satisfied changes nothing and nothing expires, so
       credit that the source keeps stays counted until it is spent.
     - Murphi message model (late-spending source); ``credit_reset``, first phase
   * - S2
     - The plan's cut rule also fired when the shared limit or the pool was
       briefly exhausted, so a 1,518-byte packet could be discarded in an empty
       region.
     - serious
     - The cut rule reads only the region's free segments against MaxBurst2,
       and a block that finds no free segment.
     - ``long_packets``; ``workload`` (``CUT_PACKETS`` must stay 0)
   * - S3
     - Idle channels could hold the whole shared limit, each renewing its grant
       just before the round trip expired, so an active channel never got
       credit.
     - serious
     - Grants never expire and are renewed only when spent, and
       ``GRANT_LIMIT`` must be at least N x MaxBurst1 + 1, so every channel
       and address 255 can hold a full grant at once.
     - ``grant_limit`` (held credit never above the limit; traffic completes);
       ``long_packets``; Murphi message model (deadlock check)
   * - S4
     - ``rst_spi_n`` cleared the FIFO read side asynchronously in the middle of
       core traffic, so the decoder could capture a mixed word.
     - serious
     - ``rst_spi_n`` reaches ``clk_core`` through a synchronizer on both edges
       and clears the read side synchronously; the write pointer has a third
       synchronizer stage.
     - ``link_reset``; four-state simulation (scripts/fourstate.py)
   * - S5
     - Core reset cleared the divider asynchronously and could leave a 0.2 ns
       pulse on ``rpl_clk`` and ``stat_clk`` to a receiver that is still
       running.
     - serious
     - The reset request is synchronized first, the forwarded clocks are
       stopped by a latch gate while ``clk_qtr`` is low, and the divider is
       reset five cycles later.
     - ``core_reset`` (pulse widths of both forwarded clocks); four-state
       simulation with resets at every divider phase

Model checking
--------------

The buffer ownership and credit loop, and the two schedulers across the clock
phases, were model-checked before the RTL was written (doc/models.rst). Each
counterexample changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With ``held`` and ``older`` counts, a grant sent while one block of the
       previous grant was unspent reset the source's credit, but the count kept
       the lost block. The count stayed one too high, and a packet holding 3
       of 4 segments left its channel at Satisfied for good.
     - serious
     - A grant is sent only while ``held`` is 0, which makes the count exact;
       ``older``, its timer and ``ROUND_TRIP`` were removed.
     - Murphi message model; ``long_packets`` (a packet of the largest
       always-stored size completes)
   * - M2
     - With ``map_ready`` low the read scheduler kept reading one segment per
       bank in every ``clk_half`` cycle and overflowed the prefetch FIFO.
     - serious
     - A read starts only while the prefetch FIFO has room for it and for every
       read in flight.
     - Murphi cycle model; ``stalls`` (``map_ready`` low for 200 cycles in a
       long frame)
