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

**Status: not signed off.** The RTL is frozen at commit 57bc7c7, with the
outline that its synthesis gives: die 3,851.04 x 2,577.96 um, 3:2
(doc/specification.rst, RTL freeze). Run `full` 8 takes the frozen RTL
through placement, scan stitching, the scripted clock trunk and tree,
global routing with no overflow and detailed routing (runs/full-8.rst). Its
final report found the corridor's rows without VDD, so it has no GDS; the
grid is now placed about the corridor, and run `full` 9 has that grid up to
the tree. On run `full` 8's extracted wires the sign-off slack check reads
-5.40 ns of setup at the slow corner: design repair at global routing worked
on estimates that read far less capacitance than the routed wires, which
is the next thing to calibrate. Run `full` 6b, built from
the RTL before the last timing rework (commit f8de7bd), is the one pass that
has reached GDS, and every check of the sign-off command has a result on it
(runs/full-6.rst). The full sign-off run itself was stopped twice by the
machine running out of memory, so the checks it had not printed were run as
`--only` runs. Every check passed except slack, electrical limits, clock
port skew, DRC and the input-rate goal:

- setup at the slow corner is short after routing (-3.21 ns), because
  design repair ran only on global-route estimates, and the ECO stage that
  repairs the extracted wires has not yet written a routed database;
- the DRC deck finds 439 violations of one rule (NW.b1) where the rows end
  2 um from the macros' west edges; the rows now stop 4 um short, and no run
  has that yet;
- the SPI-4.2 input rate is 9,949 against 9,950 Mb/s.

Every miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | sign-off run `bench7`, FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,949 | sign-off run `bench7`, FIGURE input_mbps |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | scripts/latency.py on `workload` |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | scripts/latency.py on `workload` |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 | scripts/fourstate.py on the netlist of run `full` 2 |
| Forwarded clocks in core reset | no short pulse | shortest phase 12.0 ns over 8 resets | scripts/fourstate.py on the netlist of run `full` 2 |
| clk_core setup at the slow corner | about -0.3 ns or better after placement | -0.885 ns (TNS -298 ns) after the tree and repair, placement parasitics | run `full` 8, frozen RTL, tree stage log |
| Other clocks, after the tree | within 5% of their periods | clk_half +0.70 ns, clk_qtr -0.13 ns, clk_spi -0.39 ns | run `full` 6b, flow/slack.tcl |
| Setup and hold at sign-off, frozen RTL | no negative slack | setup -5.40 ns slow (4,601 endpoints, TNS -3,363 ns), -0.69 ns typical; recovery -2.43 ns; hold -0.06 ns slow, -0.09 ns fast; shift hold -0.34 ns, and -1.04 ns on the forwarded clock output | run `full` 8 without the ECO stage, sign-off slack check (`so8-timing`) |
| Setup and hold at sign-off, RTL before the freeze | no negative slack | setup -3.21 ns slow (3,424 endpoints), +0.57 ns typical; recovery -0.83 ns slow; hold -0.05 ns slow, -0.10 ns fast; shift hold -0.38 ns, and -1.08 ns on the forwarded clock output | run `full` 6b, sign-off slack check (`so6b-timing`) |
| Slew, capacitance, fanout | Liberty and SDC limits | 181 pins over the slew limit (worst 4.72 ns against 2.51), 94 over capacitance (573 fF against 300), 2 tree buffers with 16 sinks (slow corner) | run `full` 6b, sign-off electrical check (`so6b-timing`) |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 3.88, 3.95 and 2.87 ns | run `full` 6b after routing, scripts/clock_report.tcl with extracted wires |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.08 ns clk_core; 0.89 ns at crossings (0.43 ns fast corner) | run `full` 6b after routing, scripts/clock_report.tcl |
| Utilization, cells and macros over core | 52% +/- 3 | 53.5% after fill | run `full` 6b, scripts/utilization.py |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um | runs `full` 7 and 8, flow/outline.py |
| Size | about 31,000 cells planned; the size check allows 1.5 x 62,000 synthesized | 140,897 placed cells after fill; the size check passes | run `full` 6b |
| Scan | 8 balanced chains | 8 of 2,843 flip-flops | run `full` 6b, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 6b, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | early sign-off run passes | CI |
| Testbench | every run passes | 16 of 16 items, 12 runs | sign-off run `bench7` |
| Coverage | 90% of lines and branches | 98.2% and 96.7% | sign-off run `bench7` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | sign-off run `bench7` |
| Gate-level runs | every run on both netlists | every run passes on both netlists of run `full` 6b | run `full` 6b, sign-off gatesim check |
| Global routing | no overflow | none after 18 extra iterations, with repair on its parasitics (run `full` 6b: 11) | run `full` 8 |
| Detailed routing, antennas | clean | run `full` 6b: no violation after the fifth pass, no antenna violation after two repair rounds, sign-off antenna check passes; run `full` 8: no violation after the fifth pass, 1 antenna violation left after two rounds (`bank_read_data[206]`) | runs `full` 6b and 8 |
| Power | from the workload run | 192.6 mW over the workload run (internal 145.9 mW, switching 46.7 mW, leakage 0.05 mW) | run `full` 6b, sign-off power check (`so6b-rest`) |
| Static IR drop | 3% per rail | 0.168% (2.01 mV) on VDD, 0.136% (1.64 mV) on VSS | run `full` 6b, sign-off ir check (`so6b-gli`) |
| DRC, LVS | clean | DRC: 439 violations of NW.b1 at the macros' west edges, every other rule of the main deck clean (extra rules left out); LVS clean: no open, short or port fault | run `full` 6b, sign-off drc and lvs checks (`so6b-drclvs`) |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
17 minutes on 15 cores from a clean clone with an empty home folder (commit
46a5e33).

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, in `build/flow`; `make flow` runs them all. `make eco` repairs the routed database once, on wires extracted in a session of their own (flow/eco_rcx.tcl), in the functional view (flow/eco.tcl) and then for hold in the shift view, and routes the changes (flow/eco_route.tcl) |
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
