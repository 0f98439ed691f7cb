Run full 19: the sign-off run with the input-rate goal in the pending list
==========================================================================

Run ``full`` 19 ran ``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` from a clean
clone of commit 264a9eb with an empty home folder, from 22:31. The RTL and the
flow files are those of run ``full`` 17, and the testbench is that of
c114ae2, whose workload run measures eight starts and gives the lowest as the
input-rate figure. The pending list holds the input-rate goal under its
sign-off key, ``espinho:goals:bench_input_mbps``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
   * - Synthesis to placement
     - 22:42
     -
   * - Clock tree
     - 23:14
     - setup -0.750 ns after the tree stage's repair (estimates), as in run
       ``full`` 17
   * - Global route
     - 23:52
     - setup -0.845 ns and hold +0.050 ns after repair, as in run ``full`` 17
   * - Detailed route and antennas
     - 01:57
     - 0 violations; three antenna rounds
   * - ECO stage, its open-net check and reroute, finishing
     - 03:07
     - the stage's route split ``clock_trunk_clk_core_west_2_1_3_net`` as in
       run ``full`` 17; the check found it and the stage routed it again

The stage figures and the sign-off figures below equal those of run ``full``
17, so this run is taken to have built the same layout; the databases were not
compared file by file. Detailed routing took 2 h 5 min here against 57 min in
run ``full`` 17.

Sign-off
--------

The sign-off command ran whole once, from 03:24 to 05:12, with 8
threads:

.. code-block:: text

   SIGNOFF OPEN espinho (not signed off): 25 passed; open: slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record
   fail bench_input_mbps: 9938 (at least 9950)
   figures: bench_input_mbps_start_1=9953 bench_input_mbps_start_2=9951 bench_input_mbps_start_3=9953 bench_input_mbps_start_4=9951 bench_input_mbps_start_5=9953 bench_input_mbps_start_6=9938 bench_input_mbps_start_7=9953 bench_input_mbps_start_8=9950 bench_input_mbps_lowest=9938
   fail setup/func/slow_1p08V_125C: -0.71861 ns (at least 0), u_spi_pack/piece_select[38]$_DFF_PN0_/Q to u_spi_pack/write_replay[2]$_DFF_PN0_/D; 162 of 47923 endpoints miss, by 34.48 ns in all
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pkt_buffer/gen_bank[0].gen_word[2].u_sram/u_macro/B_DOUT[12] 67.62 fF (at most 64), u_pkt_buffer/gen_bank[1].gen_word[0].u_sram/u_macro/B_DOUT[8] 65.57 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 206.09 ps (at most 150), u_pkt_buffer/gen_bank[1].read_data[69]$_DFF_P_/CLK; 1 of 23677 pins over

Every failed item is on the pending list, so the verdict is ``SIGNOFF OPEN``,
not ``SIGNOFF PASS``: the block is not signed off. Against run ``full`` 17 the
goals check is open on the input rate (9,938 Mb/s, start 6 of 8), and power
reads 163.5 mW against 168.5 mW, from the activity of the present testbench.
Setup (-0.719 ns slow), the two SRAM output pins over 64 fF, the clock slew
of 206 ps and the port-register skews read as in run ``full`` 17. The figures
that the run wrote are in runs/signoff.csv.

Of the project's checks in ``make signoff``, utilization passed and the clock
report failed with the figures of run ``full`` 17. The latency, four-state
reset and scan-shift checks were stopped unfinished, so this run has no
figure for them; run ``full`` 17 passed them on the same RTL.
