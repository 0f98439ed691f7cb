# Espinho-SPI4

Espinho-SPI4 is the transmit direction of a packet-over-transport line card
block. It takes packets from a network processor on a 16-channel SPI-4.2
interface, stores each packet whole in eight on-chip SRAM macros, and sends it
as a GFP-F client frame with a linear extension header on a 64-bit mapper port
for one OC-192c payload. It reports per-channel buffer status on the SPI-4.2
FIFO status channel and takes in-band configuration on address 255. The block
is one flat level, `espinho`, in IHP SG13G2 at 166.67 MHz.

![Placed layout](doc/layout.png)

The picture shows run `full` 10 after routing, the best routed database, since the release run made none: the front end and write
scheduler west (blue), the buffer macros in two columns of four with their
pin channels, the read scheduler and encapsulator east (green) with the
descriptor macro below the keep-out (red), the control units in the south
strip (brown), and tree and repair buffers (purple). It is drawn by
`make picture` from `6_final.odb`.

**Status: not signed off.** Release 1.0 (tag `v1.0`) is not signed off.
Its release run, `make signoff` from a clean checkout of commit a03636b,
stopped in the global route stage with GRT-0232 on the incremental route
after timing and hold repair, so no routed database, GDS or view was made,
and the sign-off run ended `SIGNOFF FAIL` for want of a final database
(runs/release-1.0.rst). A second release run from a clean checkout of commit
7c1ef6a passed that route and stopped with GRT-0232 in the stage's antenna
repair (runs/full-11.rst). Run `full` 11 leaves antennas to detailed routing
and reads -1.862 ns of setup at global routing after repair, the best
global-route figure of any run; its detailed routing was cut short when
the machine it ran on was shut down, so it made no routed database.

The RTL was frozen at commit 57bc7c7, with the outline that its synthesis
gives: die 3,851.04 x 2,577.96 um, 3:2 (doc/specification.rst, RTL freeze).
The credit reset has changed it since, by 697 logic cells.
The best routed database is still that of run `full` 10, which rebuilt the
frozen RTL to GDS with the flow of its own commit and ran the sign-off
command once, whole, in both modes at every corner (runs/full-10.rst). It
ended `SIGNOFF FAIL` with 24 checks passing, DRC and LVS among them. Slack,
electrical limits, clock port skew and the input-rate goal were open, on a
database with no repair after the tree. The figures in the table below are
those of run `full` 10 unless a row names another run.

Open items of the release:

- timing closure: setup, recovery, hold and the `stat_clk` output hold in
  shift, slew and capacitance, on run `full` 10 (`signoff/pending`);
- the clock tree misses its insertion and skew targets at its root cause:
  the gated registers of the write queue lie across the whole west region,
  so the tree below each gate takes 1.16 ns where the budget leaves 0.65 ns
  (doc/specification.rst, Clock tree), and the port registers spread more
  than the sign-off port-register skew allows;
- the ECO stage is off: on run `full` 10 it took setup from -10.42 to
  -7.42 ns but left 740 open nets (runs/closure.rst);
- a link reset in mid-burst left some channels without credit until a
  core reset, since the block never charged the blocks that the reset
  dropped. The RTL, the interface and the testbench now hold a credit reset
  that closes the leak (doc/interface.rst, Credit reset), and its Murphi
  model passes on the RTL's order of steps (runs/credit-rule.rst). Every
  bench run passes, with coverage and mutants, and every run passes on the
  synthesized netlist once the testbench tells an 11 in the status DIP-2
  slot from a framing word (runs/gate-credit-reset.rst). Run `full` 12
  takes the changed RTL to GDS (runs/full-12.rst);
- the input rate with traffic on one channel or four is well below
  9.95 Gb/s (2,157 and 7,322 Mb/s, doc/specification.rst, Throughput). The
  full-load rate reads 9,953 Mb/s against 9,950 since the testbench's
  workload run programs its calendar through a credit reset, but the cause
  of the source's waits in steady state, a grant renewed only while `held`
  is 0, is unchanged.

Every miss stands in `signoff/pending` with its figure. The block is not
filled with metal: the chip fills after assembly and checks the density
rules over the whole die, so the block's sign-off leaves the density deck
out (doc/integration.rst, Fill and density).

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Release run, `make signoff` from a clean checkout | `SIGNOFF PASS` | `SIGNOFF FAIL`: the flow stopped in global routing (GRT-0232), so no final database; design, size and latency pass, bench 15 of 16 | release 1.0 at commit a03636b (runs/release-1.0.rst) |
| Setup at global routing, after repair | within about 0.3 ns before detailed routing | -2.266 ns, hold -0.183 ns (-5.480 ns before repair) | release 1.0 at commit a03636b |
| 1,518-byte frame on the mapper port | at most 192 cycles | 192 | run `full` 10, full sign-off run (`signoff-full`), FIGURE frame_cycles |
| SPI-4.2 input rate, frames of 256 bytes and up | at least 9,950 Mb/s | 9,953 with the credit reset (9,949 before it, run `full` 10) | CI at commit f5614b1 (`ci-signoff`: bench, coverage and mutants), FIGURE input_mbps |
| Input rate, traffic on one channel and on four | at least 9,950 Mb/s | 2,157 and 7,322 Mb/s (2,176 and 7,725 with the credit reset): a channel gets MaxBurst1 blocks per round trip of a grant | runs `rate_one` and `rate_four` (`tb-rates`, runs/verification.rst), by hand |
| Buffer read, core address to core data register | at most 6 core cycles | 4 | scripts/latency.py on `workload`, in `make signoff` of run `full` 10 |
| Buffer fill to encoded status | at most 3 clk_qtr cycles | 2 | scripts/latency.py on `workload`, in `make signoff` of run `full` 10 |
| Divided clocks in fixed phase after reset | within 8 cycles | cycle 4 after each of 9 core resets, released at every divider count | scripts/fourstate.py on the final netlist of run `full` 10 (runs/views.rst) |
| Forwarded clocks in reset | no short pulse | shortest phase 12.00 ns over 856 phases | scripts/fourstate.py on the final netlist of run `full` 10 |
| clk_core setup at the slow corner | about -0.3 ns or better after placement | -0.459 ns (TNS -20.7 ns) after the tree and repair, placement estimates with the fitted wire values, 5% OCV; run `repair` h's tree reads -0.770 ns on them (-0.167 ns on the kit's values) | variant `closure` c4, `make slack` (runs/closure.rst) |
| Other clocks, after the tree | within 5% of their periods | clk_half +0.687 ns, clk_qtr +0.291 ns, clk_spi +0.249 ns; recovery -0.311 ns | variant `closure` c4, `make slack` |
| Setup at global routing | within about 0.3 ns before detailed routing | -5.45 ns before repair, -3.36 ns (389 endpoints) after the slew repair and upsizing; timing repair stopped with EST-0104 | variant `closure` c4 (runs/closure.rst) |
| Setup and hold at sign-off, frozen RTL, no repair after the tree | no negative slack | setup -10.42 ns slow (3,647 endpoints, TNS -4,753 ns), -3.03 ns typical, +0.79 ns fast; recovery -2.48 ns; hold -0.04 ns slow, -0.13 ns fast; output hold -0.05 ns fast on map_data; shift hold -0.35 ns, and -1.21 ns on the `stat_clk` output | run `full` 10, full sign-off run |
| Setup and hold at sign-off, frozen RTL, repair at global routing | no negative slack | setup -5.40 ns slow (4,601 endpoints, TNS -3,363 ns), -0.69 ns typical; recovery -2.43 ns; hold -0.06 ns slow, -0.09 ns fast; shift hold -0.34 ns, and -1.04 ns on the forwarded clock output | run `full` 8 without the ECO stage, sign-off slack check (`so8-timing`) |
| Slew, capacitance | Liberty and SDC limits | 1,131 pins over the slew limit (worst 11.36 ns against 2.51), 326 over capacitance (790 fF against 300), slow corner; `scan_in[7]` without a port buffer; run `full` 8: 310 and 154 | run `full` 10, full sign-off run |
| Insertion delay | 2.7 ns clk_core, 3.2 ns divided | 4.05, 4.55 and 3.22 ns after routing (run `full` 10); 3.76, 5.03 and 3.30 ns after the tree (c4, fitted estimates) | scripts/clock_report.tcl |
| Skew within a domain, crossing arrivals | 0.6 ns, 0.5 ns | 2.17 ns clk_core after routing (run `full` 10), 2.25 ns after the tree (c4); crossings 1.597 ns slow and 0.628 ns fast over 4,467 register pairs, worst `u_pkt_buffer` read data into `u_buf_read` (run `full` 10, runs/crossings-r10.txt) | scripts/clock_report.tcl and scripts/crossing_report.py |
| Port register skew | 0.5 ns, 1.2 ns in shift | 1.12 ns clk_core, 0.72 ns clk_spi, 2.79 ns clk_test | run `full` 10, full sign-off run |
| Utilization, cells and macros over core | 52% +/- 3 | 53.3% after fill | run `full` 10, scripts/utilization.py and the sign-off placement figures |
| Outline | 3:2, 52% utilization | frozen: die 3,851.04 x 2,577.96 um, core 3,821.28 x 2,547.72 um | runs `full` 7, 8 and 10, flow/outline.py |
| Size | at most 180,000 cells, twice the frozen RTL's 89,166 logic cells (doc/specification.rst, Synthesized size) | 143,848 placed cells after fill, 89,166 logic cells; the size check passes | run `full` 10, full sign-off run |
| Scan | 8 balanced chains | 8 of 2,889 or 2,890 flip-flops | run `full` 10, scripts/scan_shift.py |
| Scan shift | every chain intact | 8 of 8 after routing | run `full` 10, scripts/scan_shift.py on `6_final.odb` |
| Port budgets and constraints | as specified | sdc, constrained and exceptions checks pass; early sign-off run passes | run `full` 10, full sign-off run; CI |
| Testbench | every run passes | 16 of 16 items on the RTL with the credit reset, its own run `credit_reset` among them | CI at commit f5614b1 (`ci-signoff`), runs/verification.rst |
| Coverage | 90% of lines and branches | 98.72% and 97.53% | CI at commit f5614b1 (`ci-signoff`) |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20; the survivors are a synchronizer stage without reset and the clock mux's test input | CI at commit f5614b1 (`ci-signoff`) |
| Gate-level runs | every run on both netlists | synthesized netlist of the credit reset RTL: 12 of 12 runs pass from every start, after the testbench's DIP-2 slot fix; final netlist in run `full` 12; every run passed on both netlists of run `full` 10 | `signoff run --only bench,gatesim` at commit b862fc1 (runs/gate-credit-reset.rst) |
| Global routing | no overflow | none after 22 extra iterations, without repair | run `full` 10 |
| Detailed routing, antennas | clean | no violation after the fifth pass, no antenna violation after two rounds; the routing and antenna checks pass (0 opens, 0 shorts of 141,512 nets) | run `full` 10 |
| Power | from the workload run | 199.2 mW over the workload run (internal 150.6 mW, switching 48.6 mW, leakage 0.05 mW) | run `full` 10, full sign-off run |
| Static IR drop | 3% per rail | 0.136% (1.63 mV) on VDD, 0.137% (1.64 mV) on VSS | run `full` 10, full sign-off run |
| Hand-off views | load and agree with the block's timing | LEF and Liberty load; 447 Liberty values a corner within 20 ps plus 1% of the block's STA (worst -13.5 ps slow, -16.4 ps fast); both SDC views read clean | `make views-check` on run `full` 10 (runs/views.rst) |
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
| Settings on the command line | `SKIP_INCREMENTAL_REPAIR=1` leaves out repair at global routing; `CALIBRATED_RC=0` has every stage estimate wires with the kit's values instead of those of flow/setrc.tcl; `CLOCK_TRUNK_STEP`, `USEFUL_SKEW=0`, `PORT_LEAVES=0` set the trunk's buffer step and leave out useful skew or the port leaves; `BALANCE_TREE=1` balances the clock subtrees after the tree (flow/balance_tree.tcl); `FINAL_SLEW_REPAIR=0` leaves out the design repair to a 1 ns slew in the last round of repair after the tree |
| `scripts/compare_parasitics.py A.spef B.spef` | Two SPEF files of one netlist side by side, net by net (global routing writes its estimates as `5_1_grt_estimate_*.spef`) |
| `openroad -python scripts/calibrate_rc.py ODB SPEF --placement SPEF --tcl FILE --label TEXT` | Per-layer wire values, and the one value of placement and the tree, fitted to extracted wires; wrote flow/setrc.tcl |
| `make views`, `make views-check` | Hand-off views in `build/views` (GDS, abstract LEF, Liberty at both corners, netlist, SPEF at both corners, SDC of both modes), and a check of each as the chip uses it; `VIEWS_VARIANT` names another flow variant |
| `make signoff` | The flow to GDS, the sign-off run, and every check of the project's own |
| `make ci-flow` | The CI part of the flow, in its own variant `ci` |
| `make model` | Murphi models of the credit loop and of the schedulers (outside CI; needs the Debian package `rumur`) |
| `make fourstate`, `make latency` | Four-state reset simulation on the synthesized netlist, or on `FOURSTATE_NETLIST`; latency bounds in RTL simulation |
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
