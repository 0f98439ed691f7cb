Pipelined units and the channel count
=====================================

Run ``ci`` 2 is ``make ci-flow`` on the RTL after the timing rework of run
``ci`` 1, followed by the flow's repair step (``3_4_place_resized``) and
``flow/slack.tcl``. The packer now decides from stored room and cut flags and
writes its channel state back in a stage of its own, the write scheduler
stages the oldest queue entry on the even edge with one-hot heads, the
encapsulator registers its inputs and splits header formation, the input FIFO
and read scheduler read by one-hot pointers, and the core reset is copied per
unit group. The credit unit also counts the room of the write queue and the
pending descriptors, which grew to 60 entries each.

Synthesis gave 86,919 cells, of which 6,243 are buffers, and 22,159
flip-flops. The outline script sized the core at 3,635 x 2,423 um. Global
placement converged at iteration 451 with overflow 0.099, the chains came out
as eight of 2,763 or 2,764 flip-flops, and every check of ``ci-flow`` passed,
with the early sign-off run at SIGNOFF PARTIAL. Repair inserted 11,741
buffers in 3,608 nets.

.. code-block:: text

   slack: worst setup slack by clock
     clk_core     -7.581 ns
     clk_spi       0.667 ns
     clk_half      1.967 ns
     clk_qtr      -0.244 ns
     rpl_clk       1.518 ns
     stat_clk      9.870 ns
   tns max -11476.72
   -7.581  u_spi_pack/piece_replay[36]$_DFF_PN0_/Q -> u_spi_pack/channel[280]$_DFFE_PN0P_/D
   -7.138  u_gfp_encap/queue_read[2]$_DFFE_PN0P_/Q -> u_gfp_encap/item_data[70]$_SDFFCE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ci`` 1
     - ``ci`` 2
   * - clk_core worst setup slack
     - -20.30 ns
     - -7.58 ns
   * - clk_qtr worst setup slack
     - -4.05 ns
     - -0.24 ns
   * - Total negative slack
     - -32,421 ns
     - -11,477 ns
   * - Synthesized cells without buffers
     - 69,376
     - 80,676
   * - Cells after repair
     - 88,792 (before repair)
     - 116,480
   * - Utilization
     - 49.9%
     - 51.2%

The remaining worst paths are the packer's replay write-back into its channel
array and the encapsulator's queue read pointer, which fans out to about 1,200
multiplexer inputs. The placement stage runs no timing repair, so gate sizing
is not yet in these figures. The target of about -0.3 ns on clk_core is not
met.

Channel count
-------------

A flat synthesis with Yosys and the slow Liberty (``synth -flatten``, then
ABC with ``strash; dc2; map``) of the same RTL gave 75,107 cells at
``NUM_CHANNELS`` = 16 and 68,122 at 8, a difference of 9%. The per-channel
state is a small share of the design: most cells sit in the two 60-entry
queues of the write scheduler, which the credit rule sizes, and in the
encapsulator's pipeline. No channel count within 8 to 20 comes near the
planned 31,000 cells, so ``NUM_CHANNELS`` stays at 16, the planned value,
and the size is listed as open in ``signoff/pending``.

Run ci 3
--------

Run ``ci`` 3 repeats the same steps after the packer's fix for the largest
packets and the shorter packer and encapsulator paths. Synthesis gave 86,597
cells, of which 6,362 are buffers, and 22,249 flip-flops; every ``ci-flow``
check passed, the chains came out as eight of 2,774 or 2,775 flip-flops, and
repair inserted 11,835 buffers. The encapsulator's queue read pointer no
longer appears among the worst paths.

.. code-block:: text

   slack: worst setup slack by clock
     clk_core     -7.019 ns
     clk_spi       0.643 ns
     clk_half      2.262 ns
     clk_qtr      -0.255 ns
     rpl_clk       4.574 ns
     stat_clk      9.492 ns
   tns max -9580.18
   -7.019  u_spi_pack/piece_select[32]$_DFF_PN0_/Q -> u_spi_pack/seg_count_replay[0]$_DFF_PN0_/D
   -6.761  u_spi_pack/select_replay[33]$_DFF_P_/Q -> u_spi_pack/defer_start[0]$_DFF_P_/D

The worst paths are all inside the packer now, from its piece selects to the
replay stage's segment counts and deferred errored descriptors. Utilization
after repair is 51.2%.
