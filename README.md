# Troctolite-SSB

`ssb` is the UAS stream scheduler and shared-buffer manager of a four-drive USB 20 Gbps storage bridge. It takes bulk-out packets from the USB link controller's 64-bit AXI4-Stream port at 312.5 MHz and hands them to four drive front ends, and it collects bulk-in packets from the drives and sends them to the link controller in bursts of up to 16 packets, one rotating-priority stream pick per cycle over 128 streams. All packet data passes through one shared buffer of 384 cells of 64 bytes (6 bank pairs of two 256x64 SRAMs) that is reached through a 5x6 write crossbar and a 6x5 read crossbar, with each stream's packets kept as a linked list in a next-pointer table. The block is closed flat on ASAP7 with the M1-M7 stack at 800 MHz.

![Routed block](runs/routed.png)

The routed block of run 023: the 240 x 240 um L-shaped outline with the link controller's notch at the northeast (grey), the bank pairs two on the north edge, two against the east edge and two on the south edge, and the tables and descriptor memories at the inner corner (blue), the supply bumps in red, and the wiring and grid of M2 to M7 beneath them.

## Targets and results

The figures come from run 023 (sign-off run at commit 4caa3e3), unless a row says otherwise. Sign-off is `signoff run signoff/ssb.toml`, and its verdict for run 023 is **SIGNOFF OPEN: 27 checks pass and slack is open**.

| target | required | measured | source |
|---|---|---|---|
| setup, slow corner, func / shift | >= 0 | +11.3 / +736.5 ps (typical +251.4, fast +336.6 in func) | run 023, sign-off |
| hold, slow / typical / fast corner (both modes) | >= 0 | +13.3 / +4.8 / -3.0 ps (6 drive-port input paths, 8.9 ps in all) | run 023, sign-off |
| SLVT share of instances | <= 28% | 12.0% | run 023, `make floorplan-check` |
| static IR drop per rail | <= 3% | 2.22% VDD (15.5 mV), 1.64% VSS (11.5 mV) at 75.9 mW (estimates) | run 023, sign-off `ir` |
| M6 and M7 tracks taken by straps | <= 30% | 29.4% and 23.4% | run 023, `make floorplan-check` |
| no shapes on M8, M9, V7, V8 | none | none (6.2 million shapes on M1 to M7) | run 023, `make gds-check` |
| DRC (kit deck, classes beyond a stock block's), router markers | none | 0 in the 116 windows checked, 0 router markers | run 023, sign-off |
| LVS | clean | clean | run 023, sign-off |
| die area (locked goal) | <= 57,600 um2 | 57,600 um2 (240 x 240 um) | run 023, sign-off `goals` |
| clock-pin slew, typical corner | <= 60 ps | 41.1 ps | run 023, sign-off `clocks` |
| slew, capacitance and fanout | within the limits | within them at every corner | run 023, sign-off `electrical` |
| utilization over the L at placement | <= 48% | 46.4% (48.5% routed, reported only) | run 023, `make floorplan-check-placed` |
| ready flag to first beat into the usb_out FIFO | <= 12 core cycles | 11 | run 023, bench `latency` |
| bulk-in rate, sustained | >= 19 Gbps | 19.78 Gbps | run 023, bench `workload` |
| bulk-out rate, sustained | >= 19 Gbps | 19.94 Gbps | run 023, bench `workload` |

Bench figures come from the twelve bench runs, which pass on the RTL and, in sign-off's gatesim, on the synthesized and the final netlist from three random starts and from all ones. Figures that rest on the memories' typical-only views (power, the static drop and every path through a memory) are estimates.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the four-state check with its bad cases, the proof of the asynchronous FIFO pair, synthesis through global placement with the flow's gates, the early sign-off run on that placement, and the floorplan check with its bad case. A clean clone ran it in 13 minutes on 15 cores.

    make signoff

rebuilds the block from synthesis to GDS, runs `signoff run signoff/ssb.toml` whole and then the project's own checks, each with its bad input: scan shift through every chain of the final netlist, four-state reset simulation on the RTL and on the final netlist, floorplan and utilization at placement and after routing (with the SLVT share and the M6 and M7 strap shares), layers of the GDS, clock-tree insertion and skew at every corner, and the split of the static drop between mesh and rails. The pieces of run 023 add up to about 2 hours and 45 minutes on 15 cores: 25 minutes to the first global route, 9 for the repair on it, 41 for the detailed route, 57 for the ECO with its fallback route, 6 for the threshold swaps, fill and GDS, and about 25 for sign-off. Run 023 did not run in one piece (see its record). Run 024 ran in one piece from a fresh clone as far as the ECO, 2 hours 55 minutes in, and was stopped there (see its record and "Closed and open" below).

| target | what it does |
|---|---|
| `make bench-all`, `make bench-run TEST=name`, `make bench-case` | the twelve testbench runs, or one (Verilator), and the bench's bad cases |
| `make unit` | unit testbenches of the buffer, allocator, ports, USB adapter, scheduler and registers |
| `make formal` | SBY proof of the asynchronous FIFO pair with independent resets |
| `make model` | the two Murphi models and their planted faults (outside CI, about 5 minutes) |
| `make xcheck`, `make xcheck-netlist`, `make scan-check` | four-state reset check (Icarus) on the RTL and on the final netlist, scan shift through every chain of a gate netlist |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | flow stages, each saving a database under `build/flow/results` |
| `make handoff`, `make handoff-check` | GDS, netlist, plain SDC per mode and corner, the technology set-up script, SPEF and Liberty at each corner and the LEF abstract under `build/handoff`, and each view read back in a fresh session |
| `make floorplan-check`, `make floorplan-check-placed`, `make gds-check`, `make clock-check`, `make ir-split` | own checks on a database, the GDS, the clock trees and sign-off's voltage files, each with a `-case` target that must fail |
| `make picture-routed` | the layout picture above |

`build/` is created by the flow and is never committed.

## RTL freeze

The RTL is frozen, and no RTL has changed since the freeze. The floorplan uses a 240 x 240 um bounding box (57,600 um2, the locked die-area goal) with the northeast notch of 96 x 96 um cut from x = 144.02 um and y = 143.91 um, which leaves an L of 48,377 um2 for the 16 memories (9,711 um2) and the standard cells. Utilization over the L is 46.4% at placement, against the 48% from which the outline was fixed, and 48.5% after routing, which is reported without a limit.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the block off. The flow uses OpenROAD-flow-scripts for synthesis (Yosys with read_slang) and the project's own OpenROAD Tcl stages after it, on a run-time copy of the ASAP7 platform without M8, M9, V7 and V8 (`scripts/platform/make_platform.tcl`). GDS is streamed with KLayout. Simulation uses Verilator and Icarus Verilog, proofs use SBY with ABC, and the protocol models use rumur (Debian package `rumur`).

## Documents

- `doc/specification.rst`: the block's specification (units, pipelines, memories, clocks and resets, floorplan, routing and budgets, verification).
- `doc/interface.rst`: ports, packet formats, registers, flow control, resets and latencies, as seen from outside.
- `doc/integration.rst`: notes for the chip integration team.
- `doc/handoff.rst`: the one-page note of M6 and M7 use and the static IR drop.
- `doc/design_review.rst`: faults found by reviewing the plan, and how each is closed.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv` with the figures of the last whole sign-off run.

## Release 1.0

Release 1.0 is the commit that adds this section, and it gives the figures of run 023. Sign-off of run 023 (commit 4caa3e3) gave SIGNOFF OPEN, so the block is not signed off, and `signoff run signoff/ssb.toml --release` on the same build gave SIGNOFF FAIL: 28 checks pass, the record check finds all 20 recorded figures within 2%, and slack fails, since a release allows nothing open. The hand-off views under `build/handoff` come from that build, and `make handoff-check` read each of them back (`runs/handoff.rst`). These rows of `signoff/pending` stay open:

| row | figure | cause |
|---|---|---|
| `ssb:slack` | hold -3.0 ps at the fast corner on 6 drive-port input paths (8.9 ps in all), both modes | the flow's two-corner session takes the port delays from a reference register chosen once, sign-off at each corner, so the flow timed these paths at +1 ps or more; the path is the port's input buffer alone |
| `unit_ports_small_packets` | 16- and 32-byte packets: drive 0 takes 0.39 and 0.71 beats per cycle and sends 0.36 and 0.60 (bench run `short`) | the append and remove handshakes with the queue manager behind the port |

`make signoff` at the release commit rebuilds this block and compares its main figures with `runs/signoff.csv`. Run 023 itself did not run in one piece (see its record).

## Closed and open

Closed in run 023: the V1.S.3 markers (the grid's V1 arrays now carry an M2 end cap), the router marker under a rail stack (stacks of four cuts a layer), the clock-pin slew (41.1 ps at the typical corner, against 105.8 ps in run 021), slew and capacitance, setup in both modes at every corner, and the utilization row, which now judges the placement. The core_clk tree's skew fell from 135 to 92 ps at the slow corner.

Open: hold at the fast corner on 6 drive-port input paths (-3.0 ps), the small-packet rate of the drive ports, and the incremental ECO route, which stopped on a pin without access in three runs, so the ECO routes every net again. The block is **not signed off**.

Since run 023 (run 024, `runs/024-port-references-and-eco-session.rst`):

- The drive-input hold misses had one cause: every flow stage read its constraints before its parasitics, so the port reference register was chosen on other clock arrivals than sign-off's, 7.6 ps later at the fast corner. The stages now read their parasitics first, and in the flow's two-corner sessions `-max` delays count from the slow corner's reference and `-min` delays from the fast corner's. On run 023's final database the flow then reads sign-off's fast-corner hold exactly (-3.0 ps). No complete run has yet shown the hold closed.
- The delay cells (`HB*`) serve hold repair only. On run 023's placed database the slack before setup repair went from -441 to -204 ps.
- The ECO now repairs and routes in the detailed-route session, whose router keeps its model of the routed design. On run 023's databases that route finished with no violation in 19.5 minutes and kept the wires of 98.1% of the untouched nets, where a session of its own had stopped on DRT-1231 three times.
- Run 024, `make signoff` in one piece from a fresh clone of commit 87b282a, reached +2.7 ps of setup after the detailed route, against -14.6 ps in run 023. Its incremental ECO route and then its fallback route of every net left two to three M3 spacing violations between wires of ECO-placed cells and the notch's routing obstruction, in the 0.3 um strip that the obstruction leaves for the via stacks on the notch edge. The incremental route's check failed on them, the fallback kept them after 50 passes, and the run was stopped, so it gave no sign-off figures. Since then, nets named by violations are routed again in the session, the ECO repeats on the routed wires while a path fails, and the fallback leaves its own violations for sign-off to count. Run 025 (`runs/025-eco-retry.rst`) repeated run 024 to the same two violations, routed the named net again and was left with three on it, and was stopped before sign-off. The fix belongs to the strip between the notch edge and its obstruction, and is not built yet.
