# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Routed layout](doc/layout.png)

The picture shows the final database of run `full` 13, the release record
(runs/full-13.rst): the front end and write scheduler west (blue), the buffer
macros in two columns of four with their pin channels, the read scheduler and
encapsulator east (green) with the descriptor macro below the keep-out (red),
the control units in the south strip (brown), and tree and repair buffers
(purple). It is drawn by `make picture` from `6_final.odb`.

**Status: not signed off.** Run `full` 13, `make signoff` from a clean
checkout of commit a6e7c34 with an empty home folder, took the RTL to GDS in
2 h 26 min and ran the sign-off command once, whole, in both modes at every
corner. It ended `SIGNOFF FAIL`: 25 checks pass, among them routing, DRC,
LVS, the bench, coverage, mutants, every gate-level run on both netlists,
power, IR drop and the three goals. The antenna check fails on one net,
`scan_enable_2_2_out`, which the flow's two antenna repair rounds after
detailed routing left; slack, clocks and electrical limits fail and stand
open only because `signoff/pending` lists them. Of the project's own checks,
utilization (52.59%), latency, the four-state reset and the scan shift pass,
and the clock report fails.

Run `full` 12 had lost its setup slack to 901 nets that the global route
took around the west region, where the tree stage had raised cell density
from 53% to 67% with 6,300 `sg13g2_buf_16` tree buffers, and where the
floorplan's layer adjustments left 20 tracks a gcell. Run `full` 13 gives the
global route stage its own layer adjustments (Metal2 0.55, Metal3 0.35,
Metal4 and Metal5 0.05) and builds the trees below the trunk's taps from
`sg13g2_buf_4` and `sg13g2_buf_8`, both judged at global route first
(variants g0 to g2). Its global route left 59 detoured nets, its repair
reached -0.054 ns, and sign-off reads setup at -0.896 ns at the slow corner
on 201 endpoints (from -22.51 ns), with recovery passing, typical and fast
setup passing, 29 slew pins (from 762) and 166.4 mW (from 203.1). Release
1.0 (tag `v1.0`, commit a03636b) made no routed database; tag `v1.1` marks
the records of run `full` 13, whose flow files are those of a6e7c34.

The RTL was frozen at commit 57bc7c7, with the outline that its synthesis
gives: die 3,851.04 x 2,577.96 um, 3:2 (doc/specification.rst, RTL freeze).
The credit reset has changed it since, by 697 logic cells, and the outline is
kept (flow/outline.py).

Open items:

- timing closure: setup -0.896 ns slow on the packer's start registers, fed
  from one detoured net; removal -0.13 ns into `u_cfg_regs/cal_len`; hold
  -0.06 to -0.10 ns and `map_data` output hold; the `rpl_clk` output hold
  in shift (-1.18 ns slow); slew and capacitance on 29 and 4 pins
  (`signoff/pending`, run `full` 13). The flow estimates the slow corner
  with nominal wire capacitance, where sign-off extracts at 1.12 times it:
  its estimate read the worst path 0.55 ns better than sign-off;
- one antenna net left after two repair rounds;
- the clock tree misses its insertion and skew targets: 4.01 ns of insertion
  and 2.60 ns of skew on clk_core at the slow corner, crossing arrivals up to
  1.90 ns apart; the port registers spread more than the sign-off
  port-register skew allows on clk_core and clk_qtr at the slow corner and
  on clk_test in shift;
- the ECO stage is off: on run `full` 10 it took setup from -10.42 to
  -7.42 ns but left 740 open nets (runs/closure.rst); it has not run on a
  database of the present flow;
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

Every miss stands in `signoff/pending` with its figure, the antenna net
among them since run `full` 13. The block is not filled with metal: the chip
fills after assembly and checks the density rules over the whole die, so the
block's sign-off leaves the density deck out (doc/integration.rst, Fill and
density).

## Targets and results

Figures are those of run `full` 13 (commit a6e7c34, `make signoff` from a
clean checkout, sign-off output `signoff-full`) unless a row names another
run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Release run, `make signoff` from a clean checkout | `SIGNOFF PASS` | `SIGNOFF FAIL`: 25 checks pass; antenna fails (one net); slack, clocks and electrical open; make's last line 6 passed, 2 failed | run `full` 13 (runs/full-13.rst) |
| Setup at global routing, after repair | within about 0.3 ns before detailed routing | -0.054 ns (TNS -0.3 ns), hold +0.050 ns, both corners in one session (-2.415 ns before repair); -0.341 ns on the written estimate at the slow corner alone; 59 nets detoured by over 500 um | run `full` 13, global route stage log and `make slack` |
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | run `full` 13, FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,953 with the credit reset (9,949 before it, run `full` 10) | run `full` 13, FIGURE input_mbps |
| Input rate, traffic on one channel and on four | at least 9,950 Mb/s | 2,176 and 7,725 Mb/s with the credit reset (2,157 and 7,322 before it): a channel gets MaxBurst1 blocks per round trip of a grant | runs `rate_one` and `rate_four` (runs/verification.rst), by hand |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | `make latency` in run `full` 13 |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | `make latency` in run `full` 13 |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 after the power-up reset and after each of 8 core resets, released at every divider count | scripts/fourstate.py on the final netlist of run `full` 13 |
| Forwarded clocks in reset | no short pulse | shortest phase 12.00 ns over 856 phases | scripts/fourstate.py on the final netlist of run `full` 13 |
| Setup and hold at sign-off | no negative slack | setup -0.896 ns slow (201 endpoints, TNS -43.8 ns), typical and fast pass; recovery passes; removal -0.13 ns; hold -0.06 ns slow, -0.10 ns fast; output hold -0.08 ns on `map_data`; shift output hold -1.18 ns on `rpl_clk`, shift hold -0.11 ns; shift setup passes | run `full` 13, sign-off slack check |
| Setup at sign-off, earlier runs | no negative slack | run `full` 12: -22.51 ns slow on detoured nets; run `full` 10 (no repair at global routing): -10.42 ns | runs/full-12.rst, runs/full-10.rst |
| clk_core setup at the slow corner after the tree | about -0.3 ns or better after placement | -0.445 ns (TNS -14.8 ns), placement estimates with the fitted wire values | `make slack` on the tree stage of variant g2, the same tree as run `full` 13 |
| Slew, capacitance | Liberty and SDC limits | 29 pins over the slew limit (worst 3.34 ns against 2.51), 4 over capacitance (384.9 fF against 300), slow corner; every scan input buffered | run `full` 13, sign-off electrical check |
| Antenna | no violation | one net, `scan_enable_2_2_out`, ratio 418.5 against 200 after two repair rounds | run `full` 13, sign-off antenna check |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 4.009, 3.863 and 3.499 ns slow; 1.857, 1.728 and 1.519 ns fast | run `full` 13, scripts/clock_report.tcl |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.600 ns clk_core, 1.580 clk_half, 1.618 clk_qtr (slow); crossings 1.895 ns slow and 0.805 ns fast over 5,228 register pairs | run `full` 13, scripts/clock_report.tcl and scripts/crossing_report.py (runs/crossings-r13.txt) |
| Port register skew | 0.5 ns, 1.2 ns in shift | 1.09 ns clk_core, 0.15 ns clk_spi, 0.90 ns clk_qtr (against 0.72), 2.58 ns clk_test, slow corner | run `full` 13, sign-off clocks check |
| Clock slew | 150 ps | 87.7 ps at the typical corner | run `full` 13, sign-off clocks check |
| Utilization, cells and macros over core | 52% +/- 3 | 52.59% after fill | run `full` 13, scripts/utilization.py |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um; the die-area goal passes | flow/outline.py; run `full` 13 |
| Size | at most 180,000 cells, twice the frozen RTL's 89,166 logic cells (doc/specification.rst, Synthesized size) | 89,863 logic cells, 148,562 placed cells after fill; the size check passes | run `full` 13 |
| Scan | 8 balanced chains | 8 of 2,958 or 2,959 flip-flops, 23,669 in all | run `full` 13, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 13, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | sdc, constrained and exceptions checks pass; early sign-off run passes | run `full` 13; CI |
| Testbench | every run passes | 16 of 16 items, `credit_reset` among them | run `full` 13; CI |
| Coverage | 90% of lines and branches | 98.72% and 97.53% | run `full` 13; CI |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20; the survivors are a synchronizer stage without reset and the clock mux's test input | run `full` 13; CI |
| Gate-level runs | every run on both netlists | 24 of 24: every run passes from every start on the synthesized and the final netlist | run `full` 13, sign-off gatesim check |
| Global routing | no overflow | none on the first route (7 overflow iterations), none after the incremental route after repair | run `full` 13 |
| Detailed routing | clean | no violation after the eighth pass; antenna rounds of 616 and 14 diodes; the routing check passes (0 opens, 0 shorts of 147,048 nets) | run `full` 13 |
| Power | from the workload run | 166.4 mW over the workload run at the typical corner, 100% of 468,071 pins annotated from simulation | run `full` 13, sign-off power check |
| Static IR drop | 3% per rail | 0.135% (1.61 mV) on VDD, 0.142% (1.71 mV) on VSS | run `full` 13, sign-off ir check |
| Hand-off views | load and agree with the block's timing | LEF and Liberty load; 443 Liberty values a corner within 20 ps plus 1% of the block's STA (worst -10.3 ps slow, -12.4 ps fast); both SDC views read clean | `make views-check` on run `full` 13 |
| DRC, LVS | clean | DRC: no marker from 590 rules of the main deck (extra rules and density rules left out); LVS clean: no open, short or port fault, 1,410,394 instances compared | run `full` 13 |

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and vector check, and the flow from
synthesis through global placement with the scan chains stitched, followed by
checks of the placed database, the floorplan and scan check and an early
sign-off run. The last line counts the steps passed and failed. It took
9 min 30 s from a clean clone with an empty home folder (commit e2407ef,
4 passed, 0 failed), with the machine otherwise idle.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | Flow stages, in `build/flow`; `make flow` runs them all, without the ECO stage unless `ECO=1`. `make eco` repairs the routed database once, in one session (flow/eco.tcl), on wires extracted in a session of their own (flow/eco_rcx.tcl) and scaled per corner as sign-off scales them: delay cells before the forwarded clock outputs and on the reset pins that miss removal at the slow corner, design, setup and hold repair, then global and detailed routing, antenna rounds and fill |
| `make finish ECO=1`, `make signoff ECO=1` | Run the ECO stage before finishing; the default (`ECO=0`) finishes the routed database as it is (the stage stopped on run `full` 14, runs/full-14.rst) |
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
