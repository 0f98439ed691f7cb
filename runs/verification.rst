Testbench and mutant runs
=========================

The sign-off command's bench and mutant checks were run on each RTL snapshot
with ``signoff run signoff/espinho.toml --only lock,design,bench,mutants``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Mutants, all modules
     - Mutants, control logic
     - Figures
   * - ``mut2``
     - 14 of 14
     - 23 of 30
     - passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``mut4``
     - 15 of 15
     - 24 of 30
     - passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``mut5``
     - 16 of 16
     - 26 of 30
     - 19 of 20, passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``mut6``
     - 15 of 16, ``long_packets`` fails
     - not judged, a run fails
     - not judged, a run fails
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``mut7``, packer limits MaxBurst2 to MaxBurst1
     - 16 of 16
     - 26 of 30
     - 19 of 20, passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``bench6-clean``, testbench of commit 89cc9a2
     - 16 of 16
     - 28 of 30
     - 20 of 20, passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``bench6``, commit 7d5527e
     - 15 of 16, ``stalls`` fails
     - not judged, a run fails
     - not judged, a run fails
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83
   * - ``bench7``, backlog idle count, commit 513d066
     - 16 of 16
     - 28 of 30
     - 20 of 20, passed
     - frame_cycles 192, input_mbps 9,949, short_packets_per_us 83

Netlist reading
---------------

The mutant check first runs every test on the RTL as Yosys reads it. That
baseline failed in the workload, errors and link-reset runs while the RTL as
written passed: a credit block was charged to channel 0 and errored packets
left as empty frames. Swapping in the Yosys-read version of one module at a
time pinned it to three variable part-select writes in the packer
(``block_index_next[5*cross0+:5]`` and two more). Yosys writes them back as
part-selects with a negative base, which Verilator reads as zero. The packer
now writes both slots by constant selects, and both readings agree.

Largest packet cut
------------------

The ``grant_limit`` run sends 1,936-byte packets, the largest always-stored
size at MaxBurst2 of 8, on four channels. On the RTL of run ``mut2`` one of
them was cut (``CUT_PACKETS`` 1, ``ERRORED_PACKETS`` 0): its last block filled
the last lane of a 64-bit word, so the packer judged the cut rule before it
saw the EOP in the next word. The cut of a block that ends a word now waits
for the burst's next record, and the run passes in ``mut4``.

Survivors
---------

Run ``mut5`` caught 26 of 30 mutants over all modules and 19 of 20 in control
logic, after two tests were added for survivors of ``mut4``: the
``long_packets`` run now ends with a 1,936-byte packet that must be kept and a
1,952-byte packet that must be cut, each with every block ending a 64-bit
word, and the ``region_fill`` run fills every channel's region with
``map_ready`` held low and checks that each channel takes 127 or 128 blocks and
loses nothing. Of the survivors, three have no effect that a port-level test
can show within the specification: a synchronizer stage in the FIFO's write
pointer that is not reset (a reset held 16 cycles with the clocks running
clears it anyway), the clk_spi multiplexer's test input (it acts only with
``test_mode`` high, where the specification defines no function), and the
decoder's training-data compare outside a burst (such lanes are dropped
either way). The packer's second descriptor slot (``spi_pack.sv`` line 1657)
and the read scheduler's second read in a ``clk_half`` cycle
(``buf_read.sv`` line 154, stuck at 0, which only halves the read rate) are
not caught, and no test was written for them.

Checks added in ``mut6``
------------------------

Run ``mut6`` adds checks to five of the twelve runs and adds no run:

* ``errors``: channel 6 spends exactly the credit it holds, then sends a
  55-byte packet (four blocks) against a grant of three. ``CREDIT_OVERRUN``
  must read 0 after the first packet and exactly 1 after the second, the
  second packet must still be stored and sent whole, and a later packet that
  needs new grants must pass.
* ``short_packets``: 128 packets of 17, 33 and 49 bytes are stored with
  ``map_ready`` low, and no idle frame may come between them once the mapper
  resumes. Each packet takes one byte of its last segment, so one read per
  ``clk_half`` cycle falls behind the mapper port, while two reads keep ahead
  of it.
* ``config``: ``CAL_LEN`` is written as 9 with address 255 moved to entry 4,
  then as 0 and 127, which must act as 1 and 64, then as 17. Each length
  carries traffic, and every status frame must hold that many statuses.
  ``MAXBURST1`` and ``MAXBURST2`` are then written as 0, which must give
  grants of 1 block, and ``MAXBURST1`` as 66 with ``MAXBURST2`` of 3. 66 acts
  as 64, which the shared limit never allows, so only Hungry grants of 3
  blocks may arrive.
* ``grant_limit``: ``GRANT_LIMIT`` is raised with 100, which must act as 64.
  The queues hold the sum of credit to 52 blocks, so the run shows only that
  100 does not act as less than 44.
* ``long_packets``: MaxBurst1 is 8 and ``MAXBURST2`` is written as 100, which
  must act as 8, so the 1,936-byte packets must be kept and the 1,952-byte
  packet cut.

The bench check then reads:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 60 s
           fail run/test=long_packets: BENCH FAIL 40041000 ns: 0 packets not sent, 1 frames missing, next expected on channel 0

The 1,936-byte packet on channel 0 is sent from 10.0 us and never leaves. A
read of the counters once it had been sent (core cycle 3,327) gave
``CUT_PACKETS`` 1, ``CREDIT_OVERRUN`` 0 and ``MAXBURST2`` 100, so the packet
was cut. This breaks "Espinho-SPI4 interface", section "Registers" (a value
out of range acts as the nearest value in range, here 8) together with section
"Buffering and the cut rule" (packets of up to (R - MaxBurst2 + 1) x 16 bytes
are always stored). The credit unit limits MaxBurst2 to MaxBurst1
(``credit.sv`` line 60), but the packer limits its own copy only to 1 to 64
(``spi_pack.sv`` line 378), so its cut rule acts with MaxBurst2 of 64. The fix
belongs in the packer.

The packer now takes ``MAXBURST1`` as well and limits its copy of MaxBurst2
to the range of 1 to MaxBurst1, as the credit unit does. In run ``mut7`` on
that RTL the bench passes 16 of 16 items (72 s), coverage reads 98.04% of
lines and 96.22% of branches, and the mutants are caught 26 of 30 and 19 of
20. The survivors are the four named below and the decoder's bad-word count.
Run ``full`` 4 was synthesized before this change, so its netlist still
holds the fault.

Because a run fails, the sign-off coverage and mutant checks end in ERROR on
``mut6``. They were also run on commit a578074, which holds every other
check of this section:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - a578074
   * - Lines
     - 97.96% (2,348 of 2,397)
     - 98.04% (2,350 of 2,397)
   * - Branches
     - 95.47% (780 of 817)
     - 96.08% (785 of 817)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20
   * - Simulation time of the twelve runs
     - 11.0 s
     - 18.5 s

The range limits in ``credit.sv`` and ``stat_gen.sv`` and the ``CAL_LEN``
write in ``cfg_regs.sv`` are now reached. The read scheduler's second read
(``buf_read.sv`` line 154, stuck at 0) is caught: with ``issue_two`` held at
0 the 128 stored frames show 58 idle frames, and the RTL sends their 5,744
bytes in 717 cycles with none.

These remain unanswered:

* The packer's second descriptor slot (``spi_pack.sv`` line 1741, mutant 25).
  A build in which the second descriptor of a cycle replaced the first failed
  ``short_packets`` within 2.2 us, so two good descriptors in one cycle are
  already checked. Which path the drawn mutant sits on was not worked out, and
  no test was written for it.
* The start segment of an errored packet's descriptor. The read scheduler
  releases an errored packet's segments by count and never reads its start,
  and no descriptor field reaches a port, so no port-level test can see it.
* The packer's refusal of a new packet for want of pending-descriptor entries
  ("Espinho-SPI4 specification", section "Packer"). A source that keeps the
  credit rules never reaches it. A source that ignores credit can, but the
  exact bound then depends on how many descriptors the read side holds while
  ``map_ready`` is low, which the specification does not give. No run
  exercises it.
* The decoder's training-data compare, the FIFO synchronizer stage without
  reset, the ``clk_spi`` multiplexer's test input and the decoder's bad-word
  count (``spi_decode.sv`` line 142), as before.

Checks added in ``bench6``
--------------------------

Run ``bench6`` answers two gaps of ``mut7`` that no run reached and the
survivors of its mutant draw. It adds checks to four of the twelve runs and
adds no run.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Closes
   * - ``short_packets``
     - 320 packets of 1 to 8 bytes on every channel, sent with no regard to
       credit while ``CONTROL.STAT_EN`` is 0
     - refusal for want of descriptor room
   * - ``errors``
     - counters read between the covered and the uncovered stray data lanes
     - ``spi_decode.sv`` line 62, training-data compare
   * - ``errors``
     - three DIP-4 errors in a row, then two runs of four starting in the
       first and second lane of a word
     - ``spi_decode.sv`` line 142, count of DIP-4 errors
   * - ``errors``
     - four aborts of 48 bytes on channel 0 among 6-byte packets of every
       other channel, then a 2,032-byte packet on channel 0
     - ``spi_pack.sv`` line 1746, second descriptor of a cycle
   * - ``stalls``
     - 32 frames held behind ``map_ready`` with an aborted or odd-burst packet
       after each
     - errored descriptors between stored frames, fails

Refusal for want of descriptor room. The packer refuses a new packet, drops it
and counts it as cut while the pending-descriptor queue lacks room ("Espinho-SPI4
specification", section "Packer"). With statuses stopped, no grant can arrive
during the burst, so the source's credit and the block's ``held`` count fall
together and ``CREDIT_OVERRUN`` must equal the blocks sent beyond credit
exactly. Every packet must leave whole and in order or be refused, and
``CUT_PACKETS`` must equal the refused packets. The mapper checker now tells
the packets of one channel and length apart by payload, since a refused packet
can be followed by a kept one of the same size. Descriptors leave the pending
queue at one per ``clk_half`` cycle, so the packets kept must be at least half
the core cycles of the burst. On the current RTL the run reads:

.. code-block:: text

   short packets: 320 packets offered in 300 cycles
   short packets: 113 of 320 packets refused, 286 blocks beyond credit

The 207 packets kept are the 60 entries of the queue plus about one per
``clk_half`` cycle. The interface document gave the refusal only through the
specification, and its section "Buffering and the cut rule" now states it. The
source model now takes blocks sent without credit off its credit instead of
clearing it, because the block keeps credit that a source still holds.

Errored descriptors at the mapper port. An errored packet is not sent ("Espinho-SPI4
interface", section "Frames"), and the encapsulator never idles between frames
while a descriptor waits ("Espinho-SPI4 specification", section
"Encapsulator"). The ``stalls`` run stores 32 good frames with an errored
packet after each, releases ``map_ready`` and counts idle frames between the
first and last of them. It fails:

.. code-block:: text

   stalls: errored packets between frames held behind map_ready
   32 stored frames in 1072 cycles with 1 idle frames
   BENCH FAIL 84009000 ns: 1 idle frames between stored frames

Every frame arrived whole and in order before the failure. Stored frames with
no errored packet between them leave without idle frames (the backlog of 128
frames in the ``short_packets`` run), so the idle frame comes from the errored
descriptors. The read scheduler handles an errored descriptor in a
``clk_half`` slot of its own (``buf_read.sv`` lines 182 and 224). The cause
was not worked out further and the RTL was not changed. This is a miss, and
the check stays in.

Training-data compare. Stray data lanes after an idle control word enter DIP-4
("Espinho-SPI4 interface", section "DIP-4"). The run sent four covered and four
uncovered lanes and compared only the total, and a decoder that drops every
data lane after an idle word gives the same total of four errors. The counters
are now read after each group, which must give 0 and then 4.

Count of DIP-4 errors. The decoder loses sync after exactly four consecutive
errors ("Espinho-SPI4 interface", section "Synchronization"). The mutant stops
the count in one lane position, so it shows only when that lane takes the first
or third error of a run. Three errors must leave ``SYNC_LOSSES`` unchanged with
no framing on the status port, and each run of four must add one.

Second descriptor of a cycle. A first form sent 16 aborts paced by grants.
Each abort closed on an idle control word, because the other channels had
spent their credit, and the form did not catch a copy of the mutant made by
hand. The four rounds now wait until every channel holds a whole grant, so each
abort is closed by the next channel's payload control word inside a stream
that ends a packet in every word. The mutant then loses a frame in the first
round:

.. code-block:: text

   BENCH FAIL 156795000 ns: frame on channel 3 of 6 bytes, expected packet 175 on channel 2 of 6 bytes; it matches packet 178, 1 places later, whose EOP was 4 lanes after the expected one

The other two survivors cannot be seen at the ports in functional operation:

* ``sync_cell.sv`` line 14, the third write-pointer synchronizer (bit 2) that
  loses its reset. The internal core reset lasts at least five ``clk_core``
  cycles and clears the FIFO's write pointer a cycle before the read side's
  reset, so the three stages hold zeros before the read side is released. A
  link reset alone clears these stages in neither version.
* ``clock_mux.sv`` line 10, pin A1 of the ``clk_spi`` multiplexer stuck at 1.
  A1 carries ``clk_core`` only while ``test_mode`` is high, which the bench
  must hold low. The chains are stitched after placement, so the shift that
  would show it is checked by ``make scan-shift`` on the stitched database.

Sign-off runs
~~~~~~~~~~~~~

``signoff run signoff/espinho.toml --only lock,design,bench,coverage,mutants
-j 3`` was run on the testbench of commit 89cc9a2, the last one in which every
run passes, in ``build/so-bench6-clean``. An earlier run, ``build/so-bench6-pass``,
took the errors run of commit 294b973 for its bench and coverage and that of
89cc9a2 for its mutants, because the file changed while it ran. It gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``bench6-clean``
   * - Bench
     - 16 of 16
     - 16 of 16, 168 s
   * - Simulation time of the twelve runs
     - 15.1 s
     - 18.2 s
   * - Lines
     - 98.04%
     - 98.21% (2,355 of 2,398)
   * - Branches
     - 96.22%
     - 96.71% (794 of 821)
   * - Mutants, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20

The figures before are those of run ``mut7``, with the simulation time of the
unchanged bench on commit 204a769. The three mutants answered above were
caught in the errors run, and the survivors are the two that the ports cannot
show:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 709 s
           note: survivor 12 (all): rtl/sync_cell.sv:14: u_spi_fifo.g_sync[2].u_write_sync.stage is never reset
           note: survivor 15 (all): rtl/clock_mux.sv:10: u_buf_read.gen_descriptor[0].u_entry_gate.clk stuck at 1 at pin A1 of u_clk_rst.u_spi_mux.u_cell

Run ``build/so-bench6`` is the same command on commit 7d5527e, which adds the
``stalls`` check. The bench fails there, so coverage and mutants are not
judged:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 204 s
           fail run/test=stalls: BENCH FAIL 84009000 ns: 1 idle frames between stored frames
   ERROR coverage     1 of 2 items passed, 209 s
   ERROR mutants      0 of 1 items passed, 215 s
   SIGNOFF FAIL espinho (not signed off): 2 passed; failed: bench, coverage, mutants

Not checked: no run resets the link in mid-burst, with packet ends still in
the FIFO. The link reset run stops the source first, because the documents do
not say whether a packet whose end is in the FIFO is sent or closed as
errored.

Backlog check in ``bench7``
---------------------------

The ``stalls`` failure of run ``bench6`` comes from the check, not from the
RTL. A trace of the mapper port, taken apart from the testbench, shows the 32
stored frames leaving back to back at full line rate (8,576 bytes in 1,072
words). The idle frame that the check counted starts in the word that carries
the last byte of frame 32, which reads as that byte, a whole idle header and
the start of another:

.. code-block:: text

   69 b6ab31e0 b6ab31

The packet after frame 32 was errored and is dropped, so idle fill is correct
there ("Espinho-SPI4 interface", section "Timing"). The mapper checker takes
all eight bytes of a word in one clock edge. In that edge the count of ended
frames reached the end of the backlog and the idle count rose as well, and
``check_backlog`` read the idle count only after its loop.

The checker now keeps the idle count at the start of each client frame
(``idle_frames_at_start``), and ``check_backlog`` takes the difference between
the starts of the first and the last stored frame. Only idle frames that lie
between two stored frames are counted. The backlog of 128 short frames in the
``short_packets`` run had the same fault and now uses the same task.

To show that the check still fails when an idle frame falls between stored
frames, you can build the bench on a copy of the RTL in the build folder. In
the copy used here, ``gfp_encap`` holds the first item of the channel 5 frame
with a PLI of 288 for four cycles, once after reset. That frame is the sixth
of the backlog, so the encapsulator runs dry after the channel 4 frame. The
``stalls`` run was run once on it:

.. code-block:: text

   60549000 ns: stalls: errored packets between frames held behind map_ready
   84015000 ns: 32 stored frames in 1073 cycles with 3 idle frames between them
   BENCH FAIL 84015000 ns: 3 idle frames between stored frames

The copy is not part of the repository. Both benches were built by hand with
the sign-off command's Verilator options, outside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``stalls``
     - FAIL, 1 idle frame counted after the backlog
     - PASS, 0 idle frames in 1,072 cycles
   * - ``stalls``, held frame in the copy
     - not run
     - FAIL, 3 idle frames in 1,073 cycles
   * - ``short_packets``
     - PASS
     - PASS, 0 idle frames in 717 cycles

``signoff run signoff/espinho.toml --only lock,design,bench,coverage,mutants
-j 3`` was then run on commit 513d066 in ``build/so-bench7``. Every check
passed, and the survivors are the two that the ports cannot show (see
``bench6`` above):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 744 s
           note: survivor 12 (all): rtl/sync_cell.sv:14: u_spi_fifo.g_sync[2].u_write_sync.stage is never reset
           note: survivor 15 (all): rtl/clock_mux.sv:10: u_buf_read.gen_descriptor[0].u_entry_gate.clk stuck at 1 at pin A1 of u_clk_rst.u_spi_mux.u_cell
   SIGNOFF PARTIAL espinho (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench6``
     - ``bench7``
   * - Bench
     - 15 of 16, ``stalls`` fails
     - 16 of 16
   * - Simulation time of the twelve runs
     - not judged
     - 13.2 s
   * - Lines
     - not judged
     - 98.23%
   * - Branches
     - not judged
     - 96.72%
   * - Mutants, all modules
     - not judged
     - 28 of 30
   * - Mutants, control logic
     - not judged
     - 20 of 20

Not checked: the read scheduler spends one ``clk_half`` slot on each errored
descriptor, and the descriptor queue delivers one descriptor per ``clk_half``
cycle. A backlog of very short good frames alternating with errored packets,
well below the 256-byte frames that the rate argument of the specification
covers, could therefore show idle fill while descriptors wait. No run covers
that case.

Rate, reset and short backlog checks in ``tb-rates``
----------------------------------------------------

Run ``tb-rates`` adds two runs, ``rate_one`` and ``rate_four``, and new checks
in the ``core_reset``, ``link_reset`` and ``stalls`` runs. The design already
lists twelve runs, the most that the sign-off command takes, so the two rate
runs are not among the sign-off runs. They were built and run by hand with the
sign-off command's Verilator options in the build folder, like every broken
copy below.

Input rate on one and four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rate run programs the calendar for its own channels alone (``CAL_LEN`` 1
or 4, ``CAL_M`` 15) with a packet sent without credit, spends the credit of the
channels that left the calendar, and then offers packets of 256 to 1,518
bytes on its channels. The rate is measured over 20 us as in the workload
run. The source also times each grant at the ports: from the status on
``stat_data`` to the burst's payload control word, the burst itself, and from
its last data lane to the next Starving or Hungry for that channel.

.. code-block:: text

   rate one: input window 3110 cycles, 2436 waiting for credit
   rate one: grant round trip 177.0 ns: status to burst 47.9 ns, burst 37.7 ns, last lane to next grant 91.4 ns (2.8 Satisfied slots)
   FIGURE input_mbps_1_channels 2157
   rate four: input window 3110 cycles, 822 waiting for credit
   rate four: grant round trip 210.0 ns: status to burst 58.8 ns, burst 37.5 ns, last lane to next grant 113.7 ns (0.7 Satisfied slots)
   FIGURE input_mbps_4_channels 7322

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Input rate
     - Goal
   * - ``workload``
     - 16
     - 9,949 Mb/s
     - 9,950 Mb/s
   * - ``rate_four``
     - 4
     - 7,322 Mb/s
     - 9,950 Mb/s
   * - ``rate_one``
     - 1
     - 2,157 Mb/s
     - 9,950 Mb/s

Both are a weakness against the requirement that input holds 9.95 Gb/s for
frames of 256 bytes and up. Every wait is a wait for credit. A grant is
renewed only when ``held`` is 0 ("Espinho-SPI4 interface", section "Credit, as
the block counts it"), and MaxBurst1 is at most 3 at 16 channels, so a channel
gets 48 bytes per round trip. Of the 177 ns round trip on one channel, 48 ns
are the source model's status latency, 38 ns the burst and 91 ns pass between
the last lane and the next grant, while the channel's slots read Satisfied
until its blocks are counted. Four channels cover more of the round trip with
each other's bursts, but not all of it. The block stays safe, and the cause is
the credit rule itself, so the RTL was not changed. The figures and the least
rates that the runs accept (2,120 and 7,200 Mb/s) stand in "Espinho-SPI4
specification", section "Throughput".

Reset tests
~~~~~~~~~~~

The block has two reset ports, ``rst_core_n`` and ``rst_spi_n``. The ports
that accept transfers are the SPI-4.2 input (every word with ``spi_valid``
high), the mapper port (``map_ready``) and the reply port (``rpl_ready``). The
status port has no handshake.

.. list-table::
   :header-rows: 1

   * - Test
     - Reset
     - Checks
   * - ``core_reset``, mid-traffic
     - ``rst_core_n`` alone
     - Asserted while packets are open on the link and a frame is open on
       the mapper port (14 packets, a 240-byte frame at byte 9). Idle words
       with a wrong DIP-4 and a burst to address 200 are sent until one
       ``clk_spi`` cycle before release, and ``DIP4_ERRORS`` and
       ``BAD_ADDRESS`` must read 0 afterwards. ``map_valid``, ``rpl_valid``
       and ``stat_clk`` must stay low from 10 cycles into the reset with
       ``map_ready`` high. ``map_ready`` and ``rpl_ready`` are high in the
       first cycle after release, ``map_valid`` must rise within 12 cycles
       and no reply may come before a command. Configuration and counters
       must read their reset values, and traffic must pass afterwards.
       Existing run, with the dropped words and the first-cycle checks added.
   * - ``link_reset``, source stopped
     - ``rst_spi_n`` alone
     - The source is stopped first, with 16 packets open. The status port
       must send framing, words with a wrong DIP-4 sent during the reset must
       not be counted, and two replies held behind ``rpl_ready`` must go in
       the first ``rpl_clk`` cycle after release. Existing run, with the
       dropped words and the first-cycle reply added.
   * - ``link_reset``, mid-burst
     - ``rst_spi_n`` alone
     - New. Asserted with traffic on every channel (16 packets open). The
       mapper port runs on through the reset and must make a transfer in the
       first ``clk_core`` cycle after release, and a held reply must go in the
       first ``rpl_clk`` cycle. Packets that ended more than 96 lanes before
       the reset must be sent, open ones must not, and every channel must be
       granted again. Fails, see below.
   * - every run, start
     - both together
     - Both resets pulsed twice as each run starts; not a test of one reset
       alone.

Link reset in mid-burst fails:

.. code-block:: text

   link reset in mid-burst: asserted, 16 packets open, 0 more may close
   link reset in mid-burst: released, map_ready and rpl_ready high
   link reset in mid-burst: 100 bytes on every channel
   BENCH FAIL 64509000 ns: channels not granted 20 us after the link reset, queue:credit last status: 6:0 satisfied 9:0 satisfied 10:0 satisfied

The reset drops the words in the input FIFO, and with them blocks that
channels 6, 9 and 10 had sent under their grants. ``held`` still counts those
blocks, so the three channels read Satisfied for good while the source holds
no credit for them, and only a core reset frees them. The source model takes
back the credit of a burst that had not left when the reset asserted, so only
blocks that reached the port are lost. "Espinho-SPI4 interface", section
"Resets", says what a link reset does to open packets but not to ``held``,
and a compliant source cannot recover. The fix belongs in the RTL and the
interface document (for example, clearing ``held`` for every address on a
link reset, with a source that drops its credit on framing). The RTL was not
changed, and the check stays in as a miss.

What is still not checked: the word in the first ``clk_spi`` cycle after either
reset is always an idle word of the training sequence, since the interface
document lets that word be lost, and the checks for outputs in core reset
start 10 cycles after ``rst_core_n`` falls, which leaves room for the reset
synchronizer. The outcome of packets whose end was within 96 lanes of the link
reset, and the range of ``ERRORED_PACKETS`` after it, were not reached, because
the run stops at the miss.

Very short frames among errored packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``stalls`` run now ends with 96 frames of 1 to 16 bytes on the even
channels, each behind an abort or an odd burst on the next odd channel,
stored behind ``map_ready`` and then released. Every descriptor takes one
``clk_half`` cycle, so each frame after the first may take its own bytes or
two core cycles per descriptor since the frame before, whichever is longer,
plus one idle frame. The run fails when the backlog takes longer. It passes
with no idle frame at all:

.. code-block:: text

   96 stored frames in 246 cycles with 0 idle frames between them
   stalls: 96 frames after 154 descriptors allow 392 cycles

So the idle fill named as not checked under ``bench7`` does not appear, at
least for a backlog of this length.

Broken inputs
~~~~~~~~~~~~~

Every new check was run once on a broken copy of the stimulus in the build
folder, which is not part of the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - Dropped words in core reset
     - Bad words go on for 12 ``clk_spi`` cycles after release
     - FAIL, ``DIP4_ERRORS`` reads 9
   * - Mapper transfer after link reset
     - ``map_ready`` stays low at release
     - FAIL, no transfer in the first cycle
   * - Reply after reset
     - ``rpl_ready`` rises one ``rpl_clk`` cycle late
     - FAIL, no reply in the first cycle
   * - Short backlog
     - ``map_ready`` low for 200 cycles while the backlog leaves
     - FAIL, 74 of 96 frames in 392 cycles
   * - ``rate_one`` and ``rate_four``
     - Source applies statuses 4 ``clk_spi`` cycles later
     - FAIL, 1,875 and 5,968 Mb/s
   * - Link reset liveness
     - none needed
     - FAIL on the RTL as it is

Sign-off runs
~~~~~~~~~~~~~

``signoff run signoff/espinho.toml --only lock,design,bench,coverage`` on the
working tree:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   FAIL  bench        15 of 16 items passed, 144 s
           fail run/test=link_reset: BENCH FAIL 64509000 ns: channels not granted 20 us after the link reset, ...
   ERROR coverage     1 of 2 items passed, 146 s

``signoff run signoff/espinho.toml --only bench,coverage,mutants`` then gave
the same bench failure, and coverage and mutants end in ERROR because a run
fails with no mutant on. To see whether the other changes keep both checks, the
same command was run on a copy of the tree in the build folder whose
mid-burst link reset phase ends, without failing, where the miss is found.
The copy is not part of the repository, and its figures do not stand for the
working tree, whose bench fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench7``
     - ``tb-rates``, copy
   * - Bench
     - 16 of 16
     - 16 of 16, 305 s
   * - Lines
     - 98.23%
     - 98.23% (2,386 of 2,429)
   * - Branches
     - 96.72%
     - 96.84% (797 of 823)
   * - Mutants, all modules
     - 28 of 30
     - 28 of 30, 958 s
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20

The two survivors are those of ``bench6`` that the ports cannot show.

Coverage
--------

CI runs the sign-off command's coverage check with the bench, on all twelve
runs. On the RTL of commit a94bc36 it passed with 97.8% of lines and 95.3% of
branches (735 of 771), against 90% for each, in 74 s. It leaves out 12 points
in constant functions or in code that constants switch off (the FCS and HEC
matrices of the encapsulator).

The missed points show behaviour that no run reaches:

* The range limits of ``MAXBURST1``, ``MAXBURST2``, ``GRANT_LIMIT`` and
  ``CAL_LEN`` (``credit.sv`` lines 59, 60 and 72, ``spi_pack.sv`` line 375,
  ``stat_gen.sv`` line 47). No run writes a value outside a field's range, so
  the rule that the block behaves as for the nearest value in range is not
  tested.
* The ``CAL_LEN`` write (``cfg_regs.sv`` lines 398 to 401). No run writes
  ``CAL_LEN``.
* In the packer, cuts for want of room (lines 232, 296 to 311, 333 and 1314
  to 1321), closes and errors in the replay stage (lines 1288 to 1312, 1396,
  1397 and 1411 to 1420), the hold of an address 255 command (lines 1389 to
  1391, 1405 to 1407, 1599, 1600 and 1710), and the limits of the cut and
  errored-packet backlogs (lines 1701 to 1703).
* In the encapsulator, the arms at ``gfp_encap.sv`` lines 761 and 764.

Toggle coverage is not judged, and coverage of the netlists was not measured.

Scan shift
----------

``make scan-shift`` shifts a pseudo-random pattern through the eight chains of
a stitched database and checks that each chain gives it back intact at
``scan_out``. It reads ``6_final.odb`` unless you set ``SCAN_ODB``. OpenROAD
writes the netlist and traces each chain from ``scan_in[i]`` through the scan
inputs (SCD), buffers, inverters and lockup latches to ``scan_out[i]``.
Verilator then simulates the netlist with ``test_mode``, ``scan_en``,
``rst_core_n`` and ``rst_spi_n`` high and ``clk_core`` at 25 MHz, for the
longest chain plus 128 cycles, so that at least 128 pattern bits pass through
every flop and latch. Every file goes to ``build/scan_shift``.

The cell models are written at run time from the functions in the kit's
Liberty, with the two clock gates modelled by hand, and the SRAMs use the
kit's functional models. The kit's Verilog cell models were tried first, with
their specify blocks removed because Verilator otherwise leaves the cells'
delayed inputs undriven. They gave the same errors on every chain but took 24
minutes to build, against about 5 minutes for the Liberty models.

A chain passes when its output after the flush is the pattern delayed by its
traced flop count (inverted when the trace passes an odd number of
inverters), when the delay found in the simulation equals that count, and
when the output is the same from two power-up states (all ones and random).
Verilator has no unknown value, so the last condition stands in for an
unknown at ``scan_out``. The script also fails when there are not exactly
eight chains, when a scan flop or lockup latch is on no chain, and when a tool
is missing, stops with an error or runs for more than an hour.

Result on run ``ci`` 3
~~~~~~~~~~~~~~~~~~~~~~

The script was run on ``build/flow/results/ihp-sg13g2/espinho/ci/3_3_place_gp.odb``
(SHA-1 7466940e), the placed database with the chains stitched, before the
clock tree. It traced 22,195 of 22,195 scan flops and the one lockup latch,
and every chain failed:

.. code-block:: text

   chain  flops latches  delay compared errors unknown  result
       0   2775       1      -      128     71       0  FAIL first error in cycle 2776, no delay fits the output
       1   2775       0      -      128     64       1  FAIL first error in cycle 2775, output depends on the power-up state, no delay fits the output
       ...
       7   2774       0      -      129     72       0  FAIL first error in cycle 2774, no delay fits the output
   scan_shift: 0 of 8 chains shift intact, 386 s in all
   FAIL

The trace lists where each flop's reset comes from:

.. code-block:: text

   [INFO FLW-0086] Reset of 1912 flops from flop u_clk_rst/front_reset$_DFF_P_
   [INFO FLW-0086] Reset of 1186 flops from flop u_clk_rst/control_reset$_DFF_P_
   [INFO FLW-0086] Reset of 416 flops from flop u_clk_rst/back_reset$_DFF_P_
   [INFO FLW-0086] Reset of 19 flops from flop u_clk_rst/u_spi_reset/stage\[1\]$_DFF_PN0_
   [INFO FLW-0087] 3533 flops take their reset from a scan flop

The three reset copies and the last stage of the ``clk_spi`` write reset
synchronizer are scan flops. While the chains shift they carry pattern bits,
and each bit that asserts a reset clears up to 1,912 flops on the chains in
mid-shift. ``test_mode`` holds the reset requests inactive but not the
outputs of these registers. To confirm the cause, the run was repeated with
``--hold-resets``, which ties the 3,533 reset pins high in the simulated copy
of the netlist. Every chain then shifted intact, with its simulated delay
equal to its traced length, so the stitching, the lockup latch and the clock
gates work in shift mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains intact
     - Delay equals traced length
   * - as built
     - 0 of 8
     - 0 of 8
   * - ``--hold-resets``
     - 8 of 8
     - 8 of 8 (2,775, 2,775, 2,775 and five of 2,774)

The fix belongs in ``clk_rst``: ``front_rst_n``, ``back_rst_n``,
``control_rst_n`` and ``spi_wr_rst_n`` must be held inactive while
``test_mode`` is high, for example by an OR with ``test_mode`` after each
register. It has not been made, and the check stays failed until it is.

Broken chains
~~~~~~~~~~~~~

``--break-chain N`` changes the netlist copy before simulation at the flop in
the middle of chain N, inverting its scan input or, with ``--break-mode cut``,
tying it low. Because the design as built fails on every chain, the faults
were shown together with ``--hold-resets``, so that only the broken chain can
fail. A run with ``--hold-resets`` always exits with FAIL.

.. code-block:: text

   python3 scripts/scan_shift.py build/flow/results/ihp-sg13g2/espinho/ci/3_3_place_gp.odb \
       --hold-resets --break-chain 3 --work build/scan_shift/break
   scan_shift: fault: invert the scan input of u_buf_write/gen_segment\[24\].even_entry\[127\]$_DFF_P_, flop 1387 of chain 3
       3   2774       0  2774~      129    129       0  FAIL first error in cycle 2774, simulated delay 2774 inverted, traced 2774
   scan_shift: 7 of 8 chains shift intact, 458 s in all

   python3 scripts/scan_shift.py build/flow/results/ihp-sg13g2/espinho/ci/3_3_place_gp.odb \
       --hold-resets --break-chain 6 --break-mode cut --work build/scan_shift/break
   scan_shift: fault: cut the scan input of u_buf_read/seg_data\[83\]$_DFF_P_, flop 1387 of chain 6
       6   2774       0      -      129     64       0  FAIL first error in cycle 2774, no delay fits the output
   scan_shift: 7 of 8 chains shift intact, 452 s in all

The script was also run on a hand-written netlist of 22 flops in eight chains,
with a lockup latch, a clock gate, clock buffers of different depths, an
inverted link and an SRAM, turned into a database by OpenROAD. It passed as
written and failed in each of these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - as written
     - PASS, 8 of 8
   * - ``--break-chain 4``, inverted and cut
     - FAIL on chain 4
   * - one flop with a stopped clock
     - FAIL on its chain, output depends on the power-up state
   * - three flops reset from a chain flop
     - FAIL on their chain
   * - one link left open in the database
     - FAIL before simulation, 21 of 22 flops traced

Not checked
~~~~~~~~~~~

The simulation has no delays, so it cannot show a hold race between the
``clk_spi`` and ``clk_core`` trees or across the lockup latch, which belongs
to timing analysis in the ``shift`` mode. Capture is not simulated. The routed
database does not exist yet, so the check has not run on ``6_final.odb``,
where the clock tree and hold buffers are placed on the scan paths. The trace
follows only buffers, delay cells and inverters between chain elements, so
any other cell on a scan path is reported as a broken chain.

Result on run ``full`` 2
~~~~~~~~~~~~~~~~~~~~~~~~

With the unit resets held inactive in test mode (commit 3445310), the script
was run on run ``full`` 2's database after the clock tree and its repair
(``4_cts.odb``). The first attempt stopped in the trace at the hold buffers
that repair had put into scan links (sg13g2_dlygate4sd3_1), which the trace
did not pass. With that fixed, every chain shifted intact:

.. code-block:: text

   chain  flops latches  delay compared errors unknown  result
       0   2796       1   2796      128      0       0  pass
       1   2796       0   2796      128      0       0  pass
       ...
       7   2795       0   2795      129      0       0  pass
   scan_shift: 8 of 8 chains shift intact, 314 s in all
   PASS

The unit resets now come from the test-mode gates in ``clk_rst`` (2,039,
1,189, 434 and 19 flip-flops), and the other 18,682 flip-flops have their
reset tied off.

Four-state reset and latency on the reworked units
--------------------------------------------------

The reworked write scheduler has flip-flops without a reset (``steer_odd``,
``desc_steer_odd`` and two bank-source copies), so the four-state simulation
was run again on run ``full`` 2's synthesized netlist (``scripts/fourstate.py
--netlist``). It passed: in the power-up reset and in eight resets during
operation, ``clk_half`` and ``clk_qtr`` rise together in cycle 4 after
release, and the shortest forwarded clock phase over 592 phases is 12.00 ns,
with 0 failures in 984 core cycles. ``make latency`` on the same RTL reads a
buffer read of 4 core cycles and fill to status of 2 ``stat_clk`` cycles.
