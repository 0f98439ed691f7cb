Synthesis that keeps every register
===================================

The sign-off ``rtl`` check compares the netlist with the RTL register by
register, from matching start states. On the database after the clock tree,
built with the stock synthesis script, it failed, while ``equiv`` against the
synthesized netlist passed, so the difference was already in synthesis.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 619 s
           fail registers: 62 of 22743 registers' next states differ from the RTL:
           u_gfp_encap.item_data[100], u_buf_read.bank_read_address[0], ...
           note: 47 registers of the RTL have no partner: u_gfp_encap.item_coming_header[31],
           u_spi_pack.piece_replay[26], u_spi_pack.piece[26], u_buf_read.last_row[0], ...

Cause
-----

Yosys treats the power-up value of a flip-flop without reset as a don't-care.
A flip-flop of that kind whose D input is constant is replaced by the
constant, and flip-flops with equal inputs are merged into one. Both are
correct once the register has been loaded, but the RTL register is then
missing from the netlist, and the check starts it from any value.

.. list-table::
   :header-rows: 1

   * - Registers in the failure
     - What synthesis did
   * - ``u_buf_read.gen_descriptor[*].entry`` bits 0 to 5 (``desc_table``)
     - Tied to 1. The last row of a region always ends in six ones.
   * - ``u_buf_read.last_row[0]`` to ``[4]``
     - Merged into one flip-flop, named ``last_row[5]`` with output net
       ``last_row[0]``, once the entries above were constant.
   * - ``current_row``, ``bank_read_address``, ``last_row[5]`` (13 bits)
     - Not matched, because they read the merged ``last_row`` bits.
   * - ``u_gfp_encap.item_header[29]``, ``[31]`` and their copies in
       ``word_header_at``, ``word_header``, ``word_coming_header`` and
       ``item_coming_header`` (16 bits)
     - Tied to 1, the bits of the core header mask over the three zero bits
       at the top of the payload length.
   * - ``carry_quad``, ``insert_low``, ``spare_word``, ``map_data`` at bit
       positions 5, 7, 13, 15, 21, 23, 29 and 31 within a quad (48 bits)
     - Not matched, because they carry the rotated header bits above.
   * - ``u_gfp_encap.item_data[100]``
     - Reads the flip-flop of ``type_plain[20]`` in place of
       ``type_checked[4]`` and that of ``type_plain[9]`` in place of
       ``type_plain[4]``. Both pairs load the same bit of ``user_pid``
       (bit 4, and its inverse) on every clock.
   * - ``u_spi_pack.piece[26]`` and ``piece_replay[26]``
     - Absent from the netlist. No register or output differs through them.

Every failing register reads one of these, and with the flip-flops named the
check reports that every difference comes through the registers without a
partner, so each needs a start state that the design cannot reach. For ``item_data[100]`` the next state
of the netlist's cone was evaluated against the RTL's on 12,800 random values
of its 31 source flip-flops, with each merged pair given one value, and every
one agreed. No difference between the netlist and the RTL was found. The 57
undecided registers (``crc_run``, ``sum_crc``, ``rest_crc``, the channel bits
5 to 7 in ``in_chan``, ``sum_chan``, ``rest_chan`` and the segment queue,
``descriptors_needed``, ``quiet_count`` and two bits of the descriptor queue's
``write_data``) were left to random runs and did not count as failures.

Fix
---

``flow/synth.tcl`` replaces the stock synthesis script (``SYNTH_SCRIPT`` in
``flow/config.mk``). It runs the same steps, with ``-keepdc`` on every
optimization, which stops both the constant replacement and the merge for
flip-flops whose initial value is unknown. It also names each flip-flop after
its register bit (``splitnets`` and ``rename -wire``) before mapping.

Two entries of ``signoff/espinho.toml`` followed the merges and were changed.
The top bits of the Gray and binary FIFO pointers (``u_spi_fifo``) are now two
flip-flops each, where the stock script kept one, so the synchronizer entry
names only the Gray pointers. The reply bits ``rpl_data[27]``, ``[28]``,
``[29]`` and ``[31]`` now come from reply entry flip-flops that always load 0
rather than from tie cells, so they are no longer constant outputs and their
``[[allow]]`` entry was removed. With these changes ``crossings`` passes on the
new netlist.

Naming alone, with the stock optimizations, was also tried. It left the same
61 unmatched registers and 47 without a partner, and the check failed. The
stock script run again on the same RTL gave the failing netlist exactly, so
the layout was not older than the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock script
     - Names only
     - Names and ``-keepdc``
   * - Cells
     - 92,685
     - 93,210
     - 94,983 (+2.5%)
   * - Area with macros
     - 3,994,193 um2
     - 3,999,229 um2
     - 4,030,678 um2 (+0.9%)
   * - Flip-flops
     - 22,419
     - 22,419
     - 22,804
   * - ``rtl`` check
     - fail, 62 registers, 619 s
     - fail, 61 registers, 518 s
     - pass, 22,745 of 22,745 registers proved, 160 s
   * - ``equiv`` check
     - pass, 90 s
     - pass, 55 s
     - pass, 56 s

What was not run
----------------

The checks ran on ``1_synth.odb`` of this synthesis, not on a layout. There
``structure`` still fails on the scan ports and the lockup latches, which
exist only after the chains are stitched. The flow from the floorplan on, and
with it the scan chains, timing and the outline derived from the larger area,
was not rerun. The 385 added flip-flops are the ones that the stock script
merged with another, tied to a constant or found unread (the reply bits above
are 32 of them). They could be left out of the RTL where they hold a constant,
which was not done here.
