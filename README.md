# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Routed layout](doc/layout.png)

The picture shows the final database of run `full` 17 (runs/full-17.rst):
the front end and write scheduler west (blue), the buffer macros in two
columns of four with their pin channels, the read scheduler and encapsulator
east (green) with the descriptor macro below the keep-out (red), the control
units in the south strip (brown), and tree and repair buffers (purple). It is
drawn by `make picture` from `6_final.odb`.

**Status: not signed off.** Run `full` 19, the record of this revision, ran
`make signoff` from a clean checkout of commit 264a9eb (the RTL, the flow and
the ECO stage, with 12 threads; the sign-off run with 8). The sign-off command
ended `SIGNOFF OPEN`: 25 checks pass, among them routing, LVS, DRC, antenna,
parasitics, the bench, coverage, mutants, every gate-level run on both
netlists, power and IR drop. Slack (setup only, -0.719 ns slow), clocks, the
electrical check (two SRAM read-data pins over the capacitance limit) and the
input-rate goal (9,938 Mb/s against 9,950) are open, each with its row in
`signoff/pending`. Every hold, removal and recovery check passes in both
modes at every corner. The setup, electrical and clock figures are those of run `full`
17, repeated (runs/full-19.rst). Of the project's own checks in run
`full` 17, utilization, latency, the four-state reset, counted from
`rst_core_n`, and the scan shift pass, and the clock report fails; in run
`full` 19 the clock report fails again with the same figures.

This RTL mends two faults of the block laid out in run `full` 16. The shared
limit's descriptor-queue term keeps 2 x 8 + N entries back, so a stalled
mapper behind 900 short packets no longer overflows the descriptor queue. A
credit reset takes every lane without an error, so a packet that the source
ends before its third framing word is no longer lost (doc/interface.rst,
Credit reset). The core reset is released on the edge after its synchronizer,
so both divided clocks run in phase by `clk_core` edge 6 after `rst_core_n`
rises. The full-load input rate falls below 9,950 Mb/s in some starts
(doc/specification.rst, Throughput). The testbench's workload run measures
eight starts and prints the lowest, 9,938 Mb/s on this RTL, so the sign-off
input-rate goal fails, and it stands in `signoff/pending` with that figure.
Grants of MaxBurst1 4 with queues of 76 entries hold the rate, but take the
placed design past its utilization target in the fixed outline
(runs/input-rate.rst).

The ECO stage is on by default. It routes only the nets that it changes,
puts delay cells before the forwarded clock outputs, on the reset pins that
miss removal and on the register pins that miss hold in the shift mode,
repairs hold, and checks the result with a new extraction for open nets,
which it routes again once. Its design and setup repair is off: in run
`full` 15 it read -0.105 ns on estimates and -1.812 ns on the routed wires.
The stage's route broke an unchanged clock trunk net in runs `full` 15, 16
and 17 without a router violation; the open-net check found it each time,
and in run `full` 17 the stage routed it again by itself. Release 1.0 (tag
`v1.0`, commit a03636b) made no routed database; tags `v1.1`, `v1.2` and
`v1.3` mark the records of runs `full` 13, 14 and 16.

The RTL was frozen at commit 57bc7c7, with the outline that its synthesis
gives: die 3,851.04 x 2,577.96 um, 3:2 (doc/specification.rst, RTL freeze).
The credit reset has changed it since, and the outline is kept
(flow/outline.py).

Open items:

- setup -0.719 ns slow on the packer, from `piece_select[38]` into
  `write_replay[2]` (run `full` 17; -0.845 ns after repair at global routing);
  the ECO stage's setup repair on estimates made it worse (run `full` 15), so
  the fix belongs to placement or the packer's select fan-out before routing;
- the clock tree misses its insertion and skew targets: 4.13 ns of insertion
  and 2.71 ns of skew on clk_core at the slow corner, 0.83 ns of skew on
  clk_spi, crossing arrivals up to 1.72 ns apart, port registers spread more
  than the sign-off port-register skew allows, and one clk_half pin at 206 ps
  of slew (run `full` 17);
- two SRAM read-data output pins over the 64 fF capacitance limit at the slow
  corner (67.6 and 65.6 fF, run `full` 17), whose cause has not been analysed;
- the ECO stage's detailed route splits an unchanged non-default-rule trunk
  net; the stage finds and reroutes it, but the cause in the router is not
  known;
- the input rate: 9,938 Mb/s in the workload run's lowest of eight starts
  and 9,918 Mb/s in the lowest of 32 starts of the `input_rate` run, against
  9,950 Mb/s; a channel is granted only at its own calendar slot, about
  410 ns apart, and only while `held` is 0, with MaxBurst1 of 3
  (doc/specification.rst, Throughput); of three changes tried, only grants of
  MaxBurst1 4 with queues of 76 hold it, at 2,908 more flip-flops than the
  fixed outline leaves room for (runs/input-rate.rst);
- a control word with a DIP-4 error that data lanes follow closes every open
  packet, and a packet among them that the source ends before its third
  framing word is lost without notice, because the address of the burst in
  doubt is not known (doc/interface.rst, Synchronization);

Every miss stands in `signoff/pending` with its figure. The block is not filled with metal: the chip
fills after assembly and checks the density rules over the whole die, so the
block's sign-off leaves the density deck out (doc/integration.rst, Fill and
density).

## Targets and results

Figures are those of run `full` 17 (a clean checkout of 28ca6f6 through the
flow, sign-off output `signoff-full`) unless a row names another run; run
`full` 19 repeats its setup, electrical and clock figures (runs/full-19.rst).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Release run, `make signoff` from a clean checkout | `SIGNOFF PASS` | `SIGNOFF OPEN`: 25 checks pass; slack (setup only), clocks, electrical (two SRAM output pins over the capacitance limit) and goals (input rate) open, each on the pending list; of the project's checks, utilization passes and the clock report fails | run `full` 19, a clean checkout of 264a9eb, flow at 12 threads, the sign-off run at 8 (runs/full-19.rst); run `full` 17 read `SIGNOFF FAIL` with the electrical misses not yet listed (runs/full-17.rst) |
| Setup at global routing, after repair | within about 0.3 ns before detailed routing | -0.845 ns, hold +0.050 ns (-2.392 ns before repair); run `full` 14: -0.250 ns | run `full` 17, global route stage log |
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | run `full` 17, FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,938 Mb/s, the workload run's lowest of eight starts (FIGURE input_mbps; the sign-off goal is open, a row in `signoff/pending`); 9,918 Mb/s, the lowest of 32 starts of the `input_rate` run | run `full` 19, sign-off goals check (runs/full-19.rst); the `input_rate` run by hand on the RTL of 28ca6f6 with the testbench of c114ae2 (runs/input-rate.rst) |
| Input rate, traffic on one channel and on four | at least 9,950 Mb/s | 2,163 and 7,712 Mb/s: a channel gets MaxBurst1 blocks per round trip of a grant | runs `rate_one` and `rate_four` by hand on the RTL of 28ca6f6 and the testbench of c114ae2 |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | `make latency` in run `full` 17 |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | `make latency` in run `full` 17 |
| Divided clocks in fixed phase after reset | within 8 cycles of `rst_core_n` rising | `clk_core` edge 6 after `rst_core_n` rises (7 with a late synchronizer, from the RTL), after both power-up releases and each of 8 core resets asserted at every divider count; the RTL of d77cf7c read edge 11 | scripts/fourstate.py on the final netlist of run `full` 17 |
| Forwarded clocks in reset | no short pulse | shortest phase 12.00 ns over 896 phases | scripts/fourstate.py on the final netlist of run `full` 17 |
| Setup and hold at sign-off | no negative slack | setup -0.719 ns slow (162 endpoints, TNS -34.5 ns), typical and fast pass; every hold, removal and recovery check passes in both modes at every corner (worst hold +0.002 ns, fast); shift setup passes | run `full` 17, sign-off slack check |
| Setup at sign-off, earlier runs | no negative slack | run `full` 16: -0.567 ns; run `full` 15 (ECO with setup repair): -1.812 ns; run `full` 14 (no ECO): -0.568 ns; run `full` 13: -0.896 ns; run `full` 10: -10.42 ns | runs/full-15.rst, runs/full-14.rst, runs/full-13.rst, runs/full-10.rst |
| clk_core setup at the slow corner after the tree | about -0.3 ns or better after placement | -0.445 ns (TNS -14.8 ns), placement estimates with the fitted wire values | `make slack` on the tree stage of variant g2, the same tree as run `full` 13 |
| Slew, capacitance | Liberty and SDC limits | slew passes; 2 pins over the capacitance limit at the slow corner, SRAM outputs B_DOUT[12] of `gen_bank[0].gen_word[2]` at 67.62 fF and B_DOUT[8] of `gen_bank[1].gen_word[0]` at 65.57 fF against 64 fF (run `full` 16: none) | run `full` 17, sign-off electrical check |
| Antenna | no violation | none; the routing stage's three rounds (555, 17 and 4 diodes) and the ECO stage's (14 diodes) | run `full` 17, sign-off antenna check |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 4.127, 3.835 and 3.335 ns slow; 1.882, 1.736 and 1.455 ns fast; clk_spi 1.993 and 0.862 ns (no target) | run `full` 17, `make clocks` in `make signoff` |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.711 ns clk_core, 1.650 clk_half, 1.378 clk_qtr, 0.832 clk_spi (slow); 1.246, 0.787, 0.590 and 0.365 ns fast; crossings 1.717 ns slow and 0.728 ns fast over 5,228 register pairs, 3,974 and 1,085 over 0.5 ns | run `full` 17, `make clocks` in `make signoff` (runs/crossings-r17.txt) |
| Port register skew | 0.5 ns, 1.2 ns in shift | 0.82 ns clk_core, 0.83 ns clk_qtr (against 0.72), 2.59 ns clk_test, slow corner; clk_spi 0.14 ns | run `full` 17, sign-off clocks check |
| Clock slew | 150 ps | 206 ps at the typical corner on one pin, `u_pkt_buffer/gen_bank[1].read_data[69]` (1 of 23,677) | run `full` 17, sign-off clocks check |
| Utilization, cells and macros over core | 52% +/- 3 | 52.91% after fill | run `full` 17, scripts/utilization.py |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um; the die-area goal passes | flow/outline.py; run `full` 13 |
| Size | at most 180,000 cells, twice the frozen RTL's 89,166 logic cells (doc/specification.rst, Synthesized size) | 89,863 logic cells, 148,562 placed cells after fill; the size check passes | run `full` 13 |
| Scan | 8 balanced chains | 8 of 2,959 or 2,960 flip-flops, 23,675 in all | run `full` 17, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 17, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | sdc, constrained and exceptions checks pass; early sign-off run passes | run `full` 17; CI |
| Testbench | every run passes | 16 of 16 items, the stalled-mapper, `STAT_EN` and DIP-2 credit reset tests among them (they fail on the RTL of d77cf7c) | run `full` 17; CI |
| Coverage | 90% of lines and branches | 98.82% and 97.66% | run `full` 17; CI |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20; the survivors are a synchronizer stage without reset and the clock mux's test input | run `full` 17; CI |
| Gate-level runs | every run on both netlists | 24 of 24: every run passes from every start on the synthesized and the final netlist | run `full` 17, sign-off gatesim check |
| Global routing | no overflow | none on the first route (7 overflow iterations), none after the incremental route after repair | run `full` 13 |
| Detailed routing | clean | no violation; the routing check passes (no open, no short); the ECO stage's open-net check found one open trunk net after its route and the stage routed it again | run `full` 17 |
| Power | from the workload run | 168.5 mW over the workload run at the typical corner | run `full` 17, sign-off power check |
| Static IR drop | 3% per rail | 0.134% (1.60 mV) | run `full` 17, sign-off ir check |
| Hand-off views | load and agree with the block's timing | LEF and Liberty load; 443 Liberty values a corner within 20 ps plus 1% of the block's STA (worst -10.3 ps slow, -12.4 ps fast); both SDC views read clean. Not rerun on run `full` 17 | `make views` and `make views-check` on run `full` 16's final database |
| DRC, LVS | clean | DRC: no marker from the main deck (extra rules and density rules left out); LVS clean | run `full` 17 |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
about 11 min from a clean clone with an empty home folder (commit d706d3e,
4 passed, 0 failed), beside a flow run on the same machine.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, in `build/flow`; `make flow` runs them all, the ECO stage included. `make eco` repairs the routed database once, in one session (flow/eco.tcl), on wires extracted in a session of their own (flow/eco_rcx.tcl) and scaled per corner as sign-off scales them: delay cells before the forwarded clock outputs, on the reset pins that miss removal at the slow corner and on the register data pins that miss shift-mode hold (listed by flow/eco_shift.tcl), hold repair (design and setup repair with `ECO_REPAIR_SETUP=1`), then an incremental global route of the changed nets, detailed routing, antenna rounds and fill; a new extraction then looks for open nets (flow/eco_check.tcl), which flow/eco_reroute.tcl routes again once before the check must pass |
| `make finish ECO=0`, `make signoff ECO=0` | Finish the routed database without the ECO stage |
| Settings on the command line | `SKIP_INCREMENTAL_REPAIR=1` leaves out repair at global routing; `CALIBRATED_RC=0` has every stage estimate wires with the kit's values instead of those of flow/setrc.tcl; `CLOCK_TRUNK_STEP`, `USEFUL_SKEW=0`, `PORT_LEAVES=0` set the trunk's buffer step and leave out useful skew or the port leaves; `BALANCE_TREE=1` balances the clock subtrees after the tree (flow/balance_tree.tcl); `FINAL_SLEW_REPAIR=0` leaves out the design repair to a 1 ns slew in the last round of repair after the tree; `GRT_LAYER_ADJUSTMENTS` sets the global route stage's layer adjustments (empty keeps the floorplan's); `CTS_TREE_BUFFERS` names the buffers of the trees below the trunk's taps (empty leaves the choice to the tree tool) |
| `scripts/compare_parasitics.py A.spef B.spef` | Two SPEF files of one netlist side by side, net by net (global routing writes its estimates as `5_1_grt_estimate_*.spef`) |
| `openroad -python scripts/calibrate_rc.py ODB SPEF --placement SPEF [--estimated-with TCL] --tcl FILE --label TEXT` | Per-layer wire values, and the one value of placement and the tree, fitted to extracted wires, with the capacitance scaled per corner as sign-off extracts it; wrote flow/setrc.tcl |
| `make views`, `make views-check` | Hand-off views in `build/views` (GDS, abstract LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), and a check of each as the chip uses it; `VIEWS_VARIANT` names another flow variant |
| `make signoff` | The flow to GDS, the sign-off run, and every check of the project's own |
| `make ci-flow` | The CI part of the flow, in its own variant `ci` |
| `make model` | Murphi models of the credit loop and of the schedulers (outside CI; needs the Debian package `rumur`) |
| `make fourstate`, `make latency` | Four-state reset simulation on the synthesized netlist, or on `FOURSTATE_NETLIST`; latency bounds in RTL simulation |
| `make slack` | Setup slack by clock at the slow corner after the tree, with placement parasitics (`SLACK_ODB`, by default the tree stage's database) |
| `make clocks`, `make utilization` | Clock report and utilization of a database (`CLOCK_ODB`, `PLACED_ODB`) |
| `make scan-shift` | Shift simulation through every scan chain of a stitched database (`SCAN_ODB`) |
| `make picture` | The layout picture, from `PICTURE_ODB` |
| `make fit-check` | The worst 100 setup endpoints on the global route's estimates, timed again on the sign-off extraction (`FIT_ODB`, `FIT_ESTIMATE`, `FIT_EXTRACTED`) |
| `make detours` | Each net's routed length against its pins' half-perimeter, with the worst nets and where they lie (`DETOUR_ODB`; with `DETOUR_GUIDES`, lengths from a global route's guides); an analysis that passes nothing |
| `make density` | Cell area and density of a logic region and of 200 um tiles (`DENSITY_ODB`, `DENSITY_REGION`); an analysis that passes nothing |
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
