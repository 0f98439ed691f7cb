# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Placed layout](doc/layout.png)

The picture shows run `full` 10 after routing: the front end and write
scheduler west (blue), the buffer macros in two columns of four with their
pin channels, the read scheduler and encapsulator east (green) with the
descriptor macro below the keep-out (red), the control units in the south
strip (brown), and tree and repair buffers (purple). It is drawn by
`make picture` from `6_final.odb`.

**Status: not signed off.** The RTL is frozen at commit 57bc7c7, with the
outline that its synthesis gives: die 3,851.04 x 2,577.96 um, 3:2
(doc/specification.rst, RTL freeze). Run `full` 10 rebuilt the frozen RTL
from a clean build folder to GDS, with the grid placed about the macro
corridor and the rows kept clear of the macros, and ran the sign-off
command once, whole, in both modes at every corner (runs/full-10.rst). It
ended `SIGNOFF FAIL`: 24 checks pass, DRC and LVS among them (no violation
of the main deck, no open, short or port fault); the drc check fails only
on a pending row that the clean DRC made stale, and that row is now
removed. Slack, electrical limits, clock port skew and the input-rate goal
are open:

- the run had no design or timing repair after the tree, so setup at the
  slow corner reads -10.42 ns and 1,131 pins exceed the slew limit. Run
  `full` 8, with repair at global routing, read -5.40 ns: that repair works
  on estimates that read long nets 25 to 35% light. Per-layer values fitted
  to run `full` 10's extracted wires (flow/setrc.tcl) are now on by default:
  on the same nets, global-route estimates with them read setup at -8.98 ns
  against -8.85 ns extracted, where the kit's values read -4.77 ns. No run
  has yet repaired on them;
- the ECO stage, which repairs the extracted wires, stopped again in its
  rerouting, this time on the router's connectivity check (DRT-0206);
- the forwarded clock `stat_clk` misses its shift-mode output hold by
  1.21 ns, and the clk_core port registers arrive up to 1.12 ns from their
  mean against 0.5 ns;
- the SPI-4.2 input rate is 9,949 against 9,950 Mb/s.

Every miss stands in `signoff/pending` with its figure. The block is not
filled with metal: the chip fills after assembly and checks the density
rules over the whole die, so the block's sign-off leaves the density deck
out (doc/integration.rst, Fill and density).

Repair after the tree now runs in rounds: upsizing of the buffers that the
stock repair stalls on, removal of its chained buffers, useful skew on
clock branches and a design repair to a 1 ns slew (doc/specification.rst,
clock tree). From run `full` 10's placement, the tree stage reads
-0.167 ns on clk_core at the slow corner with placement parasitics
(variant `repair` g, runs/tree-repair.rst), where run `full` 10's own tree
read -1.273 ns. No run has yet routed a database from this repair.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | run `full` 10, full sign-off run (`signoff-full`), FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,949 | run `full` 10, full sign-off run, FIGURE input_mbps |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | scripts/latency.py on `workload`, in `make signoff` of run `full` 10 |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | scripts/latency.py on `workload`, in `make signoff` of run `full` 10 |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 | scripts/fourstate.py on the netlist of run `full` 10 |
| Forwarded clocks in core reset | no short pulse | shortest phase 12.0 ns over 8 resets | scripts/fourstate.py on the netlist of run `full` 10 |
| clk_core setup at the slow corner | about -0.3 ns or better after placement | -0.167 ns (TNS -2.19 ns) after the tree and repair, placement parasitics, 5% OCV; run `full` 10's own tree read -1.273 ns | variants `repair` g and h of run `full` 10, frozen RTL, `make slack` (runs/tree-repair.rst) |
| Other clocks, after the tree | within 5% of their periods | clk_half +0.749 ns, clk_qtr +0.568 ns, clk_spi +0.313 ns | variant `repair` g of run `full` 10, `make slack` |
| Setup and hold at sign-off, frozen RTL, no repair after the tree | no negative slack | setup -10.42 ns slow (3,647 endpoints, TNS -4,753 ns), -3.03 ns typical, +0.79 ns fast; recovery -2.48 ns; hold -0.04 ns slow, -0.13 ns fast; output hold -0.05 ns fast on map_data; shift hold -0.35 ns, and -1.21 ns on the `stat_clk` output | run `full` 10, full sign-off run |
| Setup and hold at sign-off, frozen RTL, repair at global routing | no negative slack | setup -5.40 ns slow (4,601 endpoints, TNS -3,363 ns), -0.69 ns typical; recovery -2.43 ns; hold -0.06 ns slow, -0.09 ns fast; shift hold -0.34 ns, and -1.04 ns on the forwarded clock output | run `full` 8 without the ECO stage, sign-off slack check (`so8-timing`) |
| Slew, capacitance | Liberty and SDC limits | 1,131 pins over the slew limit (worst 11.36 ns against 2.51), 326 over capacitance (790 fF against 300), slow corner; `scan_in[7]` without a port buffer; run `full` 8: 310 and 154 | run `full` 10, full sign-off run |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 4.05, 4.55 and 3.22 ns | run `full` 10 after routing, scripts/clock_report.tcl with extracted wires |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.17 ns clk_core; 1.53 ns at crossings (0.66 ns fast corner) | run `full` 10 after routing, scripts/clock_report.tcl |
| Port register skew | 0.5 ns, 1.2 ns in shift | 1.12 ns clk_core, 0.72 ns clk_spi, 2.79 ns clk_test | run `full` 10, full sign-off run |
| Utilization, cells and macros over core | 52% +/- 3 | 53.3% after fill | run `full` 10, scripts/utilization.py and the sign-off placement figures |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um | runs `full` 7, 8 and 10, flow/outline.py |
| Size | at most 180,000 cells, twice the frozen RTL's 89,166 logic cells (doc/specification.rst, Synthesized size) | 143,848 placed cells after fill, 89,166 logic cells; the size check passes | run `full` 10, full sign-off run |
| Scan | 8 balanced chains | 8 of 2,889 or 2,890 flip-flops | run `full` 10, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 10, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | sdc, constrained and exceptions checks pass; early sign-off run passes | run `full` 10, full sign-off run; CI |
| Testbench | every run passes | 16 of 16 items, 12 runs | run `full` 10, full sign-off run |
| Coverage | 90% of lines and branches | 98.2% and 96.7% | run `full` 10, full sign-off run |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | run `full` 10, full sign-off run |
| Gate-level runs | every run on both netlists | every run passes on the synthesized and the final netlist | run `full` 10, full sign-off run |
| Global routing | no overflow | none after 22 extra iterations, without repair | run `full` 10 |
| Detailed routing, antennas | clean | no violation after the fifth pass, no antenna violation after two rounds; the routing and antenna checks pass (0 opens, 0 shorts of 141,512 nets) | run `full` 10 |
| Power | from the workload run | 199.2 mW over the workload run (internal 150.6 mW, switching 48.6 mW, leakage 0.05 mW) | run `full` 10, full sign-off run |
| Static IR drop | 3% per rail | 0.136% (1.63 mV) on VDD, 0.137% (1.64 mV) on VSS | run `full` 10, full sign-off run |
| DRC, LVS | clean | DRC: no violation of the main deck (extra rules and density rules left out); LVS clean: no open, short or port fault, 1,384,186 instances compared | run `full` 10, full sign-off run |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
15 minutes on 15 cores from a clean clone with an empty home folder (commit
7f563bd), beside a tree-stage run of 8 threads.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, in `build/flow`; `make flow` runs them all, without the ECO stage unless `ECO=1`. `make eco` repairs the routed database once, on wires extracted in a session of their own (flow/eco_rcx.tcl), in the functional view (flow/eco.tcl) and then for hold in the shift view, and routes the changes (flow/eco_route.tcl) |
| `make finish ECO=1`, `make signoff ECO=1` | Run the ECO stage before finishing; the default (`ECO=0`) finishes the routed database as it is, since the stage has not yet completed on any run |
| Settings on the command line | `SKIP_INCREMENTAL_REPAIR=1` leaves out repair at global routing; `CALIBRATED_RC=0` has global routing estimate wires with the kit's values instead of the per-layer values of flow/setrc.tcl; `BALANCE_TREE=1` balances the clock subtrees after the tree (flow/balance_tree.tcl); `FINAL_SLEW_REPAIR=0` leaves out the design repair to a 1 ns slew in the last round of repair after the tree |
| `scripts/compare_parasitics.py A.spef B.spef` | Two SPEF files of one netlist side by side, net by net (global routing writes its estimates as `5_1_grt_estimate_*.spef`) |
| `openroad -python scripts/calibrate_rc.py ODB SPEF --tcl FILE --label TEXT` | Per-layer wire values fitted to extracted wires; wrote flow/setrc.tcl |
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make signoff` | The flow to GDS, the sign-off run, and every check of the project's own |
| `make ci-flow` | The CI part of the flow, in its own variant `ci` |
| `make model` | Murphi models of the credit loop and of the schedulers (outside CI; needs the Debian package `rumur`) |
| `make fourstate`, `make latency` | Four-state reset simulation on the synthesized netlist (after `make synth`); latency bounds in RTL simulation |
| `make slack` | Setup slack by clock at the slow corner after the tree, with placement parasitics (`SLACK_ODB`, by default the tree stage's database) |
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
