# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Placed layout](doc/layout.png)

The picture shows run `full` 6b after routing: the front end and write
scheduler west (blue), the buffer macros in two columns of four with their
pin channels, the read scheduler and encapsulator east (green) with the
descriptor macro below the keep-out (red), the control units in the south
strip (brown), and tree and repair buffers (purple). It is drawn by
`make picture` from `6_final.odb`.

**Status: not signed off.** Run `full` 4 took the full-size design through
placement, scan stitching, the scripted clock trunk and tree, global and
detailed routing, antenna repair, fill and GDS, and the sign-off command's
checks ran on it in both modes at every corner, all but DRC and LVS to the
end (runs/full-4.rst). Routing is clean: no overflow, no
routing violation and no antenna violation. The sign-off run fails on timing
and on electrical limits, because no design repair ran on the routed wires:
with them, the worst setup slack at the slow corner is -6.14 ns, and 517
pins are over the slew limit. The netlist of run `full` 4 was synthesized
before the last RTL fix (the packer's MaxBurst2 limit), so its gate-level
runs fail the test that found that fault. RTL freeze is not declared. Every
miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | sign-off run `mut7`, FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,949 | sign-off run `mut7`, FIGURE input_mbps |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | scripts/latency.py on `workload` |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | scripts/latency.py on `workload` |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 | scripts/fourstate.py on the netlist of run `full` 2 |
| Forwarded clocks in core reset | no short pulse | shortest phase 12.0 ns over 8 resets | scripts/fourstate.py on the netlist of run `full` 2 |
| clk_core setup at the slow corner | about -0.3 ns or better after placement | -1.10 ns after the tree and repair (-0.95 ns on functional paths), placement parasitics | run `full` 4, flow/slack.tcl |
| Other clocks, after the tree | within 5% of their periods | clk_half +0.71 ns, clk_qtr +0.07 ns, clk_spi -0.73 ns | run `full` 4, flow/slack.tcl |
| Setup and hold at sign-off | no negative slack | setup -6.14 ns slow, -0.88 ns typical; hold -0.32 ns (18 endpoints) slow, -0.20 ns (154) fast; recovery -1.35 ns | run `full` 4, sign-off slack check |
| Slew, capacitance, fanout | Liberty and SDC limits | 517 pins over the slew limit, 169 over capacitance, 6 over fanout (slow corner) | run `full` 4, sign-off electrical check |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 4.09, 4.17 and 3.24 ns | run `full` 4 after the tree, scripts/clock_report.tcl |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.02 ns clk_core; 0.93 ns at crossings (0.51 ns fast corner) | run `full` 4 after the tree, scripts/clock_report.tcl |
| Utilization, cells and macros over core | 52% +/- 3 | 53.1% after the tree, 53% after fill | run `full` 4, scripts/utilization.py |
| Outline | 3:2 | 3,781 x 2,521 um core | run `full` 4 |
| Size | about 31,000 cells planned; the size check allows 1.5 x 62,000 synthesized | 92,676 synthesized, 136,155 placed | run `full` 4 |
| Scan | 8 balanced chains | 8 of 2,795 to 2,796 flip-flops, 2 lockup latches | run `full` 4 |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 4, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | early sign-off run passes | CI |
| Testbench | every run passes | 16 of 16 items, 12 runs | sign-off run `mut7` |
| Coverage | 90% of lines and branches | 98.0% and 96.2% | sign-off run `mut7` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | sign-off run `mut7` |
| Gate-level runs | every run on both netlists | 22 of 24; `long_packets` fails on the netlists of run `full` 4, which predate the MaxBurst2 fix | run `full` 4, sign-off gatesim check |
| Global routing | no overflow | none after the router's extra iterations | run `full` 4 |
| Detailed routing, antennas | clean | no violation after the fifth pass; no antenna violation after two repair rounds | run `full` 4 |
| Power | from the workload run | 191.7 mW over the workload run (clock 85.1 mW, macros 9.0 mW, leakage 0.05 mW) | run `full` 4, sign-off power check |
| Static IR drop | 3% per rail | 0.15% (1.78 mV) from 647 VDD and 606 VSS feed points | run `full` 4, sign-off ir check |
| DRC, LVS | clean | not finished: the checks were still running when these records were written | run `full` 4, sign-off drc and lvs checks |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
26 minutes on 15 cores from a clean clone with an empty home folder (commit
fcfc75f).

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, in `build/flow`; `make flow` runs them all. `make eco` repairs the routed database once, in the functional view (flow/eco.tcl) and then for hold in the shift view, and routes the changes (flow/eco_route.tcl) |
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make signoff` | The flow to GDS, the sign-off run, and every check of the project's own |
| `make ci-flow` | The CI part of the flow, in its own variant `ci` |
| `make model` | Murphi models of the credit loop and of the schedulers (outside CI; needs the Debian package `rumur`) |
| `make fourstate`, `make latency` | Four-state reset simulation on the synthesized netlist (after `make synth`); latency bounds in RTL simulation |
| `make clocks`, `make utilization` | Clock report and utilization of a database (`CLOCK_ODB`, `PLACED_ODB`) |
| `make scan-shift` | Shift simulation through every scan chain of a stitched database (`SCAN_ODB`) |
| `make picture` | The layout picture, from `PICTURE_ODB` |
| `make lockstep` | Lock-step comparison of the reworked packer, write scheduler and FIFO with an earlier revision (tests/lockstep) |

`build/` holds every generated file. Point it at a cache folder before the
first build (`ln -s /var/cache/espinho/build build`), or let the flow create
it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with its built-in
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | The design: units, clocking, memories, floorplan, derived sizes |
| doc/interface.rst | Ports, registers, commands and everything seen at them |
| doc/integration.rst | What the chip must provide around the block |
| doc/design_review.rst | Faults found in the plan, their fixes and covering tests |
| doc/models.rst | The Murphi models and what they found |
| runs/README.rst | Every flow run with its figures, and a record of each |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `espinho.sv` is the top level |
| tb/ | Self-checking top-level testbench |
| model/ | Python reference model, vector generator, Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| tests/ | Test inputs: `cases/` are written by the project |
| runs/ | Run table and records |
