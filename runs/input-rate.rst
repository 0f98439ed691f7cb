Full-load input rate
====================

The requirement is that the input holds 9.95 Gb/s for frames of 256 bytes and
up. On the RTL of 28ca6f6 the ``input_rate`` run, which measures the full load
of the specification's Throughput section from eight starts a seed, read
below 9,950 Mb/s in some starts, while the sign-off workload run measured one
window and passed. Every cycle short of full was a cycle in which the source
held no credit for any channel.

Cause
-----

With 17 addresses in the calendar a channel's slots are about 410 ns apart. A
channel is granted only at its own slot and only while its count ``held`` is
0, and a grant of MaxBurst1 3 carries 48 bytes. At full load on 16 channels a
channel needs about 48 bytes every 640 ns, so it can miss no slot. A slot
falls while the channel's last blocks are still on their way to the count in
some phases of the source's round robin, and the next one is 410 ns later.

Three changes were tried, each on the testbench at ``+period_ns=6``.

Attempt 1: grant again at a nonzero count
------------------------------------------

The credit unit sent Starving at a slot even while ``held`` was not 0, added
MaxBurst1 to ``held`` and kept the count held before the grant apart for 59
``clk_core`` cycles, the longest time for a lane that the source sent before
applying the status to reach the count. Arriving blocks were charged to that
old part first, and what was left of it at the end was dropped, because the
source discards its unspent credit when Starving arrives.

The count cannot tell unspent old credit from blocks in flight. New blocks
that arrive before the old part ends are charged to it, so the count stays
too high by up to MaxBurst1 after every such grant. The surplus stays until
the channel is granted again, and over 16 channels it fills the shared limit,
after which no channel is granted:

.. code-block:: text

   workload: BENCH FAIL 74020000 ns: channel 8 completed 2 packets in 60 us
   config: BENCH FAIL 77325000 ns: channel 12 Satisfied for 10 passes with work, no credit and room
   input rate: start 1: 9839 Mb/s, then BENCH FAIL: 6 packets not sent
   rate four: input rate 4022 Mb/s, below 7200

Eleven of the twelve sign-off runs failed, so this change was not kept.

Attempt 2: MaxBurst1 4 on the queues of 60
------------------------------------------

With 64 bytes a grant a channel needs one about every 850 ns, two slots, so it
can miss one. The ``input_rate`` run wrote ``MAXBURST1`` 4 before each start
on the RTL of 28ca6f6 (a testbench option that was not kept):

.. list-table::
   :header-rows: 1

   * - Seed
     - MaxBurst1 3, eight starts (Mb/s)
     - MaxBurst1 4, eight starts (Mb/s)
   * - 1
     - 9,940 to 9,953
     - 9,953 in every start
   * - 2
     - 9,922 to 9,953
     - 9,951 to 9,953
   * - 3
     - 9,938 to 9,953
     - 9,951 to 9,953
   * - 4
     - 9,940 to 9,953
     - 9,953 in every start

The rate holds, but N x MaxBurst1 + 1 = 65 exceeds the 52 blocks of shared
limit that queues of 60 leave, so idle channels that hold credit can keep an
active channel waiting for good (interface document, Credit, as the block
counts it). This setting alone is therefore not a mend.

Attempt 3: MaxBurst1 4 with queues of 76
-----------------------------------------

Commit 969a2a4 made MaxBurst1 4 the reset value and deepened the write queue
and the pending-descriptor queue to 76 entries, so that the shared limit is 68
and every address can hold a full grant at once. ``GRANT_LIMIT`` reset to 68
and was at most 68. The segment marks that order descriptors behind their
segments grew to 9 bits, because a ready descriptor can then lead the issue
count by up to 152 segments. The testbench followed the new reset values and
limits in a separate change that was not merged.

On that testbench the full load held the rate in every start, and the other
rate runs stayed above their least rates:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 28ca6f6
     - Commit 969a2a4
   * - ``workload``, lowest of eight starts
     - 9,938 Mb/s
     - 9,953 Mb/s (seeds 1 to 3)
   * - ``input_rate``, eight starts
     - 9,918 Mb/s lowest of 32
     - 9,953 Mb/s in all eight
   * - ``rate_one``
     - 2,163 Mb/s
     - 2,499 Mb/s
   * - ``rate_four``
     - 7,712 Mb/s
     - 8,234 Mb/s

Ten of the twelve sign-off runs passed on the first version of that testbench.
``errors`` waited for a full grant on every channel while short packets still
filled the queues, which the shared limit answers with a Hungry grant, and
``credit_reset`` with ``+seed`` 2 failed in the credit monitor on a run of
framing that directly follows a framing slot (the same monitor fails on the
RTL of 28ca6f6 with ``+seed`` 19). Both are faults of the testbench. With
both mended on that branch, all twelve sign-off runs, ``errors`` and
``credit_reset`` with seeds 2 and 3, and the three rate runs passed. The
monitor's fix is kept: it takes a run of 33 framing words after ``STAT_EN``
is cleared as 32 when the first of them is the pass's own framing slot, which
the interface allows, and a run of 34 there still fails. On the RTL of
28ca6f6 with that monitor, the twelve sign-off runs and ``credit_reset`` with
seeds 2 and 19 pass.

The cost decided against it. The queues add 2,908 flip-flops. Run ``full`` 18
took a clean checkout of 969a2a4 through global routing at 12 threads and was
stopped in detailed routing. The project's utilization check on its global
route database, and on that of run ``full`` 17 for comparison:

.. code-block:: text

   run full 17  5_1_grt.odb  utilization: utilization 52.87%, target 52 +/- 3  PASS
   run full 18  5_1_grt.odb  utilization: utilization 55.91%, target 52 +/- 3  FAIL

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``full`` 17 (RTL of 28ca6f6)
     - Run ``full`` 18 (commit 969a2a4)
   * - Placed design area
     - 4,527,815 um2
     - 4,779,097 um2
   * - Setup at the start of the tree stage's repair
     - -3.636 ns (packer)
     - -6.421 ns (u_buf_write/odd_next, a 38-entry read multiplexer)
   * - Setup after global-route repair
     - -0.845 ns
     - -0.954 ns, hold +0.050 ns, no overflow
   * - Utilization at global routing
     - 52.87%
     - 55.91%

The die is fixed by the outline goal, so the queues cannot have more room, and
the RTL was reverted in c114ae2.

Outcome
-------

The full-load rate stays a listed miss: the goal ``bench_input_mbps`` stands in
``signoff/pending`` with its figure. The best figure is that of attempt 3,
which holds 9,953 Mb/s at the cost of the utilization target. A candidate not
tried is MaxBurst1 4 on the queues of 60 with Starving sent only to a channel
that has a packet open, so that a channel without traffic holds at most
MaxBurst2 and leftovers. That needs a port from the packer to the credit unit
and a check of the shared limit for every mix of open and idle channels.

The workload run now measures eight starts and prints the lowest, so the
sign-off goal no longer passes on a favourable phase. On the RTL of 28ca6f6
its figure is 9,938 Mb/s, with the twelve sign-off runs passing in 19.0 s of
CPU time together.
