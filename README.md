# Troctolite-SSB

`ssb` is the UAS stream scheduler and shared-buffer manager of a four-drive USB 20 Gbps storage bridge. It takes bulk-out packets from the USB link controller's 64-bit AXI4-Stream port at 312.5 MHz and hands them to four drive front ends, and it collects bulk-in packets from the drives and sends them to the link controller in bursts of up to 16 packets, one rotating-priority stream pick per cycle over 128 streams. All packet data passes through one shared buffer of 384 cells of 64 bytes (6 bank pairs of two 256x64 SRAMs) that is reached through a 5x6 write crossbar and a 6x5 read crossbar, with each stream's packets kept as a linked list in a next-pointer table. The block is closed flat on ASAP7 with the M1-M7 stack at 800 MHz.

![Routed block](runs/routed.png)

The picture is the routed block of run 021 (240 x 240 um L-shaped outline, the link controller in the northeast notch, bank pairs two on the north edge, two against the east edge and two on the south edge; M2 to M7 in their own colours, the supply bumps in red).

## Status

The design is **not signed off**. RTL is frozen (see below). The block is routed, filled and streamed to GDS, and `signoff run signoff/ssb.toml` has run whole on it in both modes (run 021): SIGNOFF OPEN, 23 checks passed, and routing, drc, slack, clocks and electrical are open. Every miss is listed in `signoff/pending` with its figure.

Measured figures come from run 021, built stage by stage from the flow scripts of commit 560c7b6 (later commits change no flow stage).

| target | required | measured | source |
|---|---|---|---|
| setup, slow corner, func / shift | >= 0 | -14.1 ps (34 endpoints) / +733.5 ps | run 021, sign-off |
| hold, slow / typical / fast corner (both modes) | >= 0 | +3.0 / +2.6 / -1.4 ps (2 endpoints) | run 021, sign-off |
| SLVT share of instances | <= 28% | 11.9% | run 021, `make floorplan-check` |
| static IR drop per rail | <= 3% | 2.09% VDD, 1.64% VSS at 75.4 mW (estimates: typical-only SRAM views) | run 021, sign-off `ir` |
| M6 and M7 tracks taken by straps | <= 30% | 29.4% and 23.4% | run 021, `make floorplan-check` |
| no shapes on M8, M9, V7, V8 | none | none (6.3 million shapes on M1 to M7) | run 021, `make gds-check` |
| DRC (kit deck), router markers | none | 108 V1.S.3 markers in the windows checked, 1 router marker | run 021, sign-off |
| LVS | clean | clean | run 021, sign-off |
| utilization over the L | 48% at the start | 46.3% at placement (run 014), 48.5% routed (run 021) | `make floorplan-check` |
| ready flag to first beat into the usb_out FIFO | <= 12 core cycles | 11 | bench `latency` |
| bulk-in rate, sustained | >= 19 Gbps | 19.78 Gbps | bench `workload` |
| bulk-out rate, sustained | >= 19 Gbps | 19.94 Gbps | bench `workload` |

Bench figures come from the twelve bench runs, which all pass on the RTL and, in run 021, on the synthesized and the final netlist from three random starts and from all ones. Coverage is 99.3% of lines and 98.5% of branches, and the mutant bars are met (93.3% and 90.0%). `make ci` checks these on every landing; a clean clone ran it in 16 minutes on 15 cores.

## RTL freeze

The RTL is frozen at this landing. Later RTL changes need a reason from a report, a review or a failing test. The final floorplan uses a 240 x 240 um bounding box with the northeast notch of 96 x 96 um cut from x = 144.02 um and y = 143.91 um, which leaves an L of 48,377 um2 for the 16 memories (9,711 um2) and the standard cells. Utilization over the L is 46.3% at placement (run 014) and 48.5% after routing and the ECO (run 021).

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, design description, testbench, coverage and mutants, the four-state check with its bad cases, the proof of the asynchronous FIFO pair, synthesis through global placement with the flow's gates, the early sign-off run on that placement, and the floorplan check with its bad case.

    make signoff

rebuilds the block from synthesis to GDS, runs `signoff run signoff/ssb.toml` whole and then the project's own checks, each with its bad input: scan shift through every chain of the final netlist, four-state reset simulation, floorplan and utilization (with the SLVT share and the M6 and M7 strap shares), layers of the GDS, clock-tree insertion and skew at every corner, and the split of the static drop between mesh and rails. From the stage times of runs 019 to 021 it should take about three and a half hours on 15 cores, most of it in the two detailed routes; it has not yet been run in one piece from a clean checkout.

| target | what it does |
|---|---|
| `make bench-all`, `make bench-run TEST=name` | the twelve testbench runs, or one (Verilator) |
| `make unit` | unit testbenches of the buffer, allocator, ports, USB adapter, scheduler and registers |
| `make formal` | SBY proof of the asynchronous FIFO pair with independent resets |
| `make model` | the two Murphi models and their planted faults (outside CI, about 5 minutes) |
| `make xcheck`, `make scan-check` | four-state reset check (Icarus), scan shift through every chain of a gate netlist |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | flow stages, each saving a database under `build/flow/results` |
| `make handoff` | GDS, netlist, SDC, the technology set-up script, and SPEF and Liberty at each corner and the LEF abstract under `build/handoff` |
| `make floorplan-check`, `make gds-check`, `make clock-check`, `make ir-split` | own checks on a database, the GDS, the clock trees and sign-off's voltage files, each with a `-case` target that must fail |

`build/` is created by the flow and is never committed.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the block off. The flow uses OpenROAD-flow-scripts for synthesis (Yosys with read_slang) and the project's own OpenROAD Tcl stages after it, on a run-time copy of the ASAP7 platform without M8, M9, V7 and V8 (`scripts/platform/make_platform.tcl`). GDS is streamed with KLayout. Simulation uses Verilator and Icarus Verilog, proofs use SBY with ABC, and the protocol models use rumur (Debian package `rumur`).

## Documents

- `doc/specification.rst`: the block's specification (units, pipelines, memories, clocks and resets, floorplan, routing and budgets, verification).
- `doc/interface.rst`: ports, packet formats, registers, flow control, resets and latencies, as seen from outside.
- `doc/integration.rst`: notes for the chip integration team.
- `doc/handoff.rst`: the one-page note of M6 and M7 use and the static IR drop.
- `doc/design_review.rst`: faults found by reviewing the plan, and how each is closed.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv` with the figures of the last whole sign-off run.
