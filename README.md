# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Routed layout](doc/layout.png)

The picture shows the final database of run `full` 16 (runs/full-15.rst),
whose placement and routing are run `full` 14's but for the ECO stage's
changes: the front end and write scheduler west (blue), the
buffer macros in two columns of four with their pin channels, the read
scheduler and encapsulator east (green) with the descriptor macro below the
keep-out (red), the control units in the south strip (brown), and tree and
repair buffers (purple). It is drawn by `make picture` from `6_final.odb`.

**Status: not signed off.** Run `full` 16, the record of this revision,
took run `full` 14's routed database (a clean checkout of b4a1666, routed
with 10 threads; runs/full-14.rst) through the ECO stage of commit f4957b2,
finished it and ran the sign-off command once, whole, in both modes at
every corner. It ended `SIGNOFF OPEN`: 27 checks pass, among them routing,
LVS, DRC, antenna, electrical, parasitics, the bench, coverage, mutants,
every gate-level run on both netlists, power, IR drop and the three goals;
slack and clocks stand open on `signoff/pending`. Every hold, removal and
recovery check now passes in both modes at every corner; setup misses by
0.567 ns at the slow corner on 91 packer endpoints, and the port registers
spread more than the sign-off port-register skew allows. Of the project's
own checks, utilization, latency, the four-state reset and the scan shift
pass, and the clock report fails.

The ECO stage is on by default now. It routes only the nets that it
changes (an incremental global route gives new guides to those alone), puts
delay cells before the forwarded clock outputs, on the reset pins that miss
removal and on the register pins that miss hold in the shift mode, repairs
hold, and checks the result with a new extraction for open nets, which it
routes again once. Its design and setup repair is off: in run `full` 15 it
read -0.105 ns on estimates and -1.812 ns on the routed wires. The stage's
route also broke an unchanged clock trunk net in both runs without a router
violation; the open-net check found it, and in run `full` 16 the reroute
closed it. Release 1.0 (tag `v1.0`, commit a03636b) made no routed
database; tags `v1.1`, `v1.2` and `v1.3` mark the records of runs `full` 13,
14 and 16.

The RTL was frozen at commit 57bc7c7, with the outline that its synthesis
gives: die 3,851.04 x 2,577.96 um, 3:2 (doc/specification.rst, RTL freeze).
The credit reset has changed it since, by 697 logic cells, and the outline is
kept (flow/outline.py).

Open items:

- setup -0.567 ns slow on the packer's start registers, fed from
  `select_replay[34]` (run `full` 16); the ECO stage's setup repair on
  estimates made it worse (run `full` 15), so the fix belongs to placement
  or the packer's select fan-out before routing;
- the clock tree misses its insertion and skew targets: 3.96 ns of insertion
  and 2.55 ns of skew on clk_core at the slow corner, crossing arrivals up to
  1.88 ns apart (run `full` 16); the port
  registers spread more than the sign-off port-register skew allows on
  clk_core and clk_qtr at the slow corner and on clk_test in shift;
- the ECO stage's detailed route split an unchanged non-default-rule trunk
  net in runs `full` 15 and 16; the stage finds and reroutes such nets, but
  the cause in the router is not known;
- the input rate with traffic on one channel or four is well below
  9.95 Gb/s (2,176 and 7,725 Mb/s with the credit reset,
  doc/specification.rst, Throughput). The full-load rate reads 9,953 Mb/s
  against 9,950 since the testbench's workload run programs its calendar
  through a credit reset, but the cause of the source's waits in steady
  state, a grant renewed only while `held` is 0, is unchanged.

The credit reset closes the leak of a link reset in mid-burst, which left
channels without credit until a core reset (doc/interface.rst, Credit reset;
its Murphi model passes on the RTL's order of steps, runs/credit-rule.rst).
Every bench run passes with it, and every gate-level run on both netlists of
runs `full` 12 and 13, once the testbench told an 11 in the status DIP-2 slot
from a framing word (runs/gate-credit-reset.rst).

Every miss stands in `signoff/pending` with its figure. The block is not filled with metal: the chip
fills after assembly and checks the density rules over the whole die, so the
block's sign-off leaves the density deck out (doc/integration.rst, Fill and
density).

## Targets and results

Figures are those of run `full` 16 (run `full` 14's routed database from a
clean checkout of b4a1666, through the ECO stage of commit f4957b2 and
finished there, sign-off output `signoff-full`) unless a row names another
run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Release run, `make signoff` from a clean checkout | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass; slack (setup only) and clocks open; make's last line 7 passed, 1 failed (the clock report). The routed database is run `full` 14's, from a clean checkout of b4a1666; the ECO stage, finishing and sign-off ran on it at f4957b2 | run `full` 16 (runs/full-15.rst) |
| Setup at global routing, after repair | within about 0.3 ns before detailed routing | -0.250 ns, hold +0.050 ns, both corners in one session, slow corner at 1.12 times the nominal wire capacitance (-2.080 ns before repair) | run `full` 14, global route stage log |
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | run `full` 16, FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,953 with the credit reset (9,949 before it, run `full` 10) | run `full` 16, FIGURE input_mbps |
| Input rate, traffic on one channel and on four | at least 9,950 Mb/s | 2,176 and 7,725 Mb/s with the credit reset (2,157 and 7,322 before it): a channel gets MaxBurst1 blocks per round trip of a grant | runs `rate_one` and `rate_four` (runs/verification.rst), by hand |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | `make latency` in run `full` 16 |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | `make latency` in run `full` 16 |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 after the power-up reset and after each of 8 core resets, released at every divider count | scripts/fourstate.py on the final netlist of run `full` 16 |
| Forwarded clocks in reset | no short pulse | shortest phase 12.00 ns over 856 phases | scripts/fourstate.py on the final netlist of run `full` 16 |
| Setup and hold at sign-off | no negative slack | setup -0.567 ns slow (91 endpoints, TNS -11.1 ns), typical and fast pass; every hold, removal and recovery check passes in both modes at every corner (worst hold +0.013 ns, shift, fast); shift setup passes | run `full` 16, sign-off slack check |
| Setup at sign-off, earlier runs | no negative slack | run `full` 15 (ECO with setup repair): -1.812 ns; run `full` 14 (no ECO): -0.568 ns, with removal -0.13 ns, shift output hold -1.17 ns and shift hold -0.35 ns; run `full` 13: -0.896 ns; run `full` 10: -10.42 ns | runs/full-15.rst, runs/full-14.rst, runs/full-13.rst, runs/full-10.rst |
| clk_core setup at the slow corner after the tree | about -0.3 ns or better after placement | -0.445 ns (TNS -14.8 ns), placement estimates with the fitted wire values | `make slack` on the tree stage of variant g2, the same tree as run `full` 13 |
| Slew, capacitance | Liberty and SDC limits | no pin over either limit at any corner (run `full` 15, with setup repair in the ECO stage: 19 and 4) | run `full` 16, sign-off electrical check |
| Antenna | no violation | none; the routing stage's three rounds (631, 8 and 1 diodes) and the ECO stage's one (1 diode) | run `full` 16, sign-off antenna check |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 3.958, 3.814 and 3.488 ns slow; 1.809, 1.691 and 1.514 ns fast | run `full` 16, `make clocks` in `make signoff` |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.545 ns clk_core, 1.485 clk_half, 1.621 clk_qtr (slow); crossings 1.879 ns slow and 0.799 ns fast over 5,228 register pairs, 4,136 and 760 over 0.5 ns | run `full` 16, `make clocks` in `make signoff` (runs/crossings-r16.txt) |
| Port register skew | 0.5 ns, 1.2 ns in shift | 1.09 ns clk_core, 0.93 ns clk_qtr (against 0.72), 2.54 ns clk_test, slow corner | run `full` 16, sign-off clocks check |
| Clock slew | 150 ps | 88.4 ps at the typical corner | run `full` 16, sign-off clocks check |
| Utilization, cells and macros over core | 52% +/- 3 | 52.75% after fill | run `full` 16, scripts/utilization.py |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um; the die-area goal passes | flow/outline.py; run `full` 13 |
| Size | at most 180,000 cells, twice the frozen RTL's 89,166 logic cells (doc/specification.rst, Synthesized size) | 89,863 logic cells, 148,562 placed cells after fill; the size check passes | run `full` 13 |
| Scan | 8 balanced chains | 8 of 2,958 or 2,959 flip-flops, 23,669 in all | run `full` 16, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 16, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | sdc, constrained and exceptions checks pass; early sign-off run passes | run `full` 16; CI |
| Testbench | every run passes | 16 of 16 items, `credit_reset` among them | run `full` 16; CI |
| Coverage | 90% of lines and branches | 98.72% and 97.53% | run `full` 13; CI |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20; the survivors are a synchronizer stage without reset and the clock mux's test input | run `full` 13; CI |
| Gate-level runs | every run on both netlists | 24 of 24: every run passes from every start on the synthesized and the final netlist | run `full` 16, sign-off gatesim check |
| Global routing | no overflow | none on the first route (7 overflow iterations), none after the incremental route after repair | run `full` 13 |
| Detailed routing | clean | no violation; the routing check passes (no open, no short); the ECO stage's open-net check found one open trunk net after its route and routed it again | run `full` 16 |
| Power | from the workload run | 167.0 mW over the workload run at the typical corner | run `full` 16, sign-off power check |
| Static IR drop | 3% per rail | 0.142% (1.70 mV) | run `full` 16, sign-off ir check |
| Hand-off views | load and agree with the block's timing | LEF and Liberty load; 443 Liberty values a corner within 20 ps plus 1% of the block's STA (worst -10.3 ps slow, -12.4 ps fast), the Liberty views and their reference both without the input driving cell; both SDC views read clean | `make views` and `make views-check` on run `full` 16's final database |
| DRC, LVS | clean | DRC: no marker from the main deck (extra rules and density rules left out); LVS clean | run `full` 16 |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
about 11 min from a clean clone with an empty home folder (commit d1f5483,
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
