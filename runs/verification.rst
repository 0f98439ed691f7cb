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
