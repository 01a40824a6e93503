# Troctolite-SSB

`ssb` is the UAS stream scheduler and shared-buffer manager of a four-drive USB 20 Gbps storage bridge. It takes bulk-out packets from the USB link controller's 64-bit AXI4-Stream port at 312.5 MHz and hands them to four drive front ends, and it collects bulk-in packets from the drives and sends them to the link controller in bursts of up to 16 packets, one rotating-priority stream pick per cycle over 128 streams. All packet data passes through one shared buffer of 384 cells of 64 bytes (6 bank pairs of two 256x64 SRAMs) that is reached through a 5x6 write crossbar and a 6x5 read crossbar, with each stream's packets kept as a linked list in a next-pointer table. The block is closed flat on ASAP7 with the M1-M7 stack at 800 MHz.

![Routed block](runs/routed.png)

The routed block of run 039 (release 1.4's RTL, not signed off): the 240 x 240 um L-shaped outline with the link controller's notch at the northeast (grey), the bank pairs two on the north edge, two against the east edge and two on the south edge, and the tables and descriptor memories at the inner corner (blue), the supply bumps in red, and the wiring and grid of M2 to M7 beneath them.

## Targets and results

The figures come from run 037, release 1.3's build (section below), whose RTL lacks release 1.4's repair. They are from the layout of `make signoff` from a fresh clone of commit 2f67717 with an empty `build/`, and sign-off and the own checks by `make signoff` at commit 79bc0a5 on that build, unless a row says otherwise. Its verdict is **SIGNOFF OPEN: 27 checks pass**, and only `goals` is open, on the skew goal. Every setup and hold figure passes at every corner in both modes, and so does the hold goal. Release 1.3 is therefore not signed off. Release 1.1 (run 028, section below) is the signed-off block.

| target | required | measured | source |
|---|---|---|---|
| setup, slow corner, func / shift | >= +10 ps in func (release 1.2 goal), >= 0 | +14.4 / +738.7 ps, TNS 0 (typical +286.7 / +893.7, fast +367.5 / +978.2) | run 037, sign-off |
| hold, slow / typical / fast corner (both modes) | >= 0, and >= +8.3 ps at the fast corner (release 1.2 goal) | +26.4 / +16.8 / +8.6 ps | run 037, sign-off |
| scan_en paths under the flow's multicycles, every corner | >= 0 | setup +6,392.7 ps at least (usb_clk, slow), hold +37.5 ps at least (core_clk, fast) | run 037, `make scan-en-check` |
| power at the typical corner (estimate) | <= 60 mW (release 1.2 goal) | 35.3 mW (76.0 in run 028) | run 037, sign-off `power` |
| standard-cell power (estimate) | <= 9.0 mW (release 1.2) | 8.30 mW (13.9 in run 028, 8.15 in run 035) | run 037, `make power-breakdown` |
| core_clk skew, slow corner | <= 62.5 ps (release 1.2 goal) | **83.1 ps** sign-off, registers only; 84.9 ps with the memories (93.6 in run 035, 107.4 in run 028) | run 037, sign-off `goals`, `make clock-check` |
| core_clk insertion, slow corner | <= 300 ps (release 1.2) | **289.0 to 373.9 ps** (283.0 to 377.3 in run 035) | run 037, `make clock-check` |
| buffers and inverters on the clock network | <= 1,200 (release 1.2) | **2,715**, with 259 gates and no dummy load (2,329, 146 and 1,360 in run 028) | run 037, `make power-breakdown` |
| cells inserted by hold repair | <= 1,200 (release 1.2) | **1,909** (3,056 in run 028) | run 037, `make power-breakdown` |
| SLVT share of instances | <= 28% | 10.7% (11.3% at placement) | run 037, `make floorplan-check` |
| static IR drop per rail | <= 3% | 1.59% VDD (11.1 mV), 1.00% VSS (7.0 mV) at 35.3 mW (estimates) | run 037, sign-off `ir` |
| M6 and M7 tracks taken by straps | <= 30% | 29.4% and 23.4% | run 037, `make floorplan-check` |
| no shapes on M8, M9, V7, V8 | none | none | run 037, `make gds-check` |
| DRC (kit deck, classes beyond a stock block's), router markers | none | 0, 0 router markers (131,660 stock markers, not judged) | run 037, sign-off |
| LVS | clean | clean (0 shorts, 0 opens) | run 037, sign-off |
| die area (locked goal) | <= 57,600 um2 | 57,600 um2 (240 x 240 um) | run 037, sign-off `goals` |
| clock-pin slew | within the limit | within it at every corner | run 037, sign-off `clocks` |
| slew, capacitance and fanout | within the limits | within them at every corner | run 037, sign-off `electrical` |
| utilization over the L at placement | <= 48% | 47.0% (46.6% in run 035) | run 037, `make floorplan-check-placed` |
| ready flag to first beat into the usb_out FIFO | <= 12 core cycles | 10 at most over the 25 phases of `usb_clk` against `core_clk` (8 as built) | run 037, bench `latency` |
| bulk-in rate, sustained | >= 19 Gbps | 19.78 Gbps | run 037, bench `workload` |
| bulk-out rate, sustained | >= 19 Gbps | 19.94 Gbps | run 037, bench `workload` |

Bold figures miss their bar and stand in `signoff/pending`. The clock trees, from `make clock-check` on sign-off's parasitics: core_clk reaches its pins at 289.0 to 373.9 ps at the slow corner (skew 84.9 ps), 217.3 to 285.9 ps at the typical corner (68.6 ps) and 177.5 to 237.1 ps at the fast corner (59.7 ps), memories included; usb_clk at 159.9 to 208.3 ps at the slow corner (48.4 ps).

Bench figures come from the twelve bench runs, which pass on the RTL and, in sign-off's gatesim, on the synthesized and the final netlist from three random starts and from all ones. The bench runs took 45 s together in sign-off, beside other checks, where sign-off asks for under 40 s. Figures that rest on the memories' typical-only views (power, the static drop and every path through a memory) are estimates.

## Using it

The test command, which CI runs on every landing:

    make ci

It first holds the installed kit to its manifest, then runs the sign-off command on the lock, design description, testbench, coverage and mutants, the four-state check with its bad cases, the proof of the asynchronous FIFO pair, synthesis through global placement with the flow's gates, the early sign-off run on that placement, and the floorplan check with its bad case. A clean clone of commit 4a33900 ran it in 28 minutes on 15 cores, shared with a detailed route on 8 threads (8f5a42f: 17 minutes on an otherwise idle machine).

    make signoff

rebuilds the block from synthesis to GDS, runs `signoff run signoff/ssb.toml` whole and then the project's own checks, each with its bad input: scan shift through every chain of the final netlist, four-state reset simulation on the RTL and on the final netlist, floorplan and utilization at placement and after routing (with the SLVT share and the M6 and M7 strap shares), layers of the GDS, clock-tree insertion and skew at every corner, setup and hold of the `scan_en` paths under the flow's multicycles at every corner, and the split of the static drop between mesh and rails. It also splits sign-off's power into memories, clock network, flops, hold cells and other logic (`make power-breakdown`, with the release 1.2 bars) and checks the kit again. Run 035 ran it in one piece from a fresh clone in 4 hours 4 minutes on 15 cores, shared with a second whole run for the first 2 hours 40 minutes, with two ECO rounds (run 033: 3 hours 34 minutes, run 031: 3 hours 9 minutes).

| target | what it does |
|---|---|
| `make bench-all`, `make bench-run TEST=name`, `make bench-case` | the twelve testbench runs, six of which run a second test after the first (`+then=NAME`), or one run (Verilator, `THEN=name` for a second test), and the bench's bad cases |
| `make unit` | unit testbenches of the buffer, allocator, ports, USB adapter, scheduler and registers |
| `make formal` | SBY proof of the asynchronous FIFO pair with independent resets |
| `make model` | the two Murphi models and their planted faults (outside CI, about 5 minutes) |
| `make xcheck`, `make xcheck-netlist`, `make scan-check` | four-state reset check (Icarus) on the RTL and on the final netlist, scan shift through every chain of a gate netlist |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | flow stages, each saving a database under `build/flow/results` |
| `make handoff`, `make handoff-check` | GDS, netlist, plain SDC per mode and corner, the technology set-up script, SPEF and Liberty at each corner and the LEF abstract under `build/handoff`, and each view read back in a fresh session |
| `make floorplan-check`, `make floorplan-check-placed`, `make gds-check`, `make clock-check`, `make scan-en-check`, `make ir-split`, `make power-breakdown`, `make kit-check` | own checks on a database, the GDS, the clock trees, the `scan_en` paths, sign-off's voltage files, sign-off's power and activity, and the installed kit, each with a `-case` target that must fail |
| `make picture-routed` | the layout picture above |

`build/` is created by the flow and is never committed.

## RTL freeze

The RTL was frozen at release 1.0 and stayed so through release 1.1. Release 1.3 changes it to repair five faults in its reset, credit and quota logic, and release 1.4 to repair the quota check of the drive in ports, each with the same ports and register map (`runs/037-rtl-repairs.rst`, `runs/038-quota-in-progress.rst`). Release 1.2 changed it after the freeze, for power only: clock gates on every memory clock and on the registers that the locked workload leaves idle, with the same ports, register names and function (the bench's figures are unchanged). The reason is the duty report of release 1.1 (`runs/power/release-1.1.txt`): the 4,114 free core_clk registers changed in under 1% of cycles and drew 4.0 mW at their clock pins, their tree 3.4 mW more, and the memories' clock pins 38.8 mW. The floorplan uses a 240 x 240 um bounding box (57,600 um2, the locked die-area goal) with the northeast notch of 96 x 96 um cut from x = 144.02 um and y = 143.91 um, which leaves an L of 48,377 um2 for the 16 memories (9,711 um2) and the standard cells. Utilization over the L is 46.6% at placement in run 035, against the 48% from which the outline was fixed.

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the block off. The flow uses OpenROAD-flow-scripts for synthesis (Yosys with read_slang) and the project's own OpenROAD Tcl stages after it, on a run-time copy of the ASAP7 platform without M8, M9, V7 and V8 (`scripts/platform/make_platform.tcl`). GDS is streamed with KLayout. Simulation uses Verilator and Icarus Verilog, proofs use SBY with ABC, and the protocol models use rumur (Debian package `rumur`).

The installed ASAP7 platform is held to a SHA-256 manifest, `scripts/platform/kit.sha256`, which lists every file under `/opt/orfs/flow/platforms/asap7` (a link hashed by its target's content) and the two utilities under `/opt/orfs/flow/util` that write the GDS. `make kit-check` compares the kit with it and names every changed, missing, unreadable or added file. It runs before the platform copy is written and first in `make ci` and `make signoff`, and `make kit-check-case` shows it failing on a copy of the kit with one Liberty file edited. After a deliberate kit update the manifest is renewed with `python3 scripts/platform/kit_manifest.py write` and committed with the reason. Trials outside the flow work on copies of the kit elsewhere, never through the platform copy, whose folders link into the kit.

## Documents

- `doc/specification.rst`: the block's specification (units, pipelines, memories, clocks and resets, floorplan, routing and budgets, verification).
- `doc/interface.rst`: ports, packet formats, registers, flow control, resets and latencies, as seen from outside.
- `doc/integration.rst`: notes for the chip integration team.
- `doc/handoff.rst`: the one-page note of M6 and M7 use and the static IR drop.
- `doc/design_review.rst`: faults found by reviewing the plan, and how each is closed.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv` with the figures of the last whole sign-off run.

## Release 1.4

Release 1.4 repairs the quota check of the drive in ports. The queue manager kept one flag for each drive's packet in progress, set at admission and cleared on any append of that drive. A drive port admits its next packet before the append of the one before, so that append cleared the flag of the packet now in progress, and a quota write that the rule of *Interface*, section *Quotas*, refuses was taken. With legal traffic after it, `usb_in` deadlocked. The flag is now a count of the drive's packets admitted and not yet appended (commit 5def43a). The bench's `quota_open` test, run after `registers`, fails on the RTL before the repair with 15 errors and passes after it, and the twelve runs pass (`runs/038-quota-in-progress.rst`).

The repaired RTL is laid out but not signed off. Run 038, `make kit-check gds` from a fresh clone of commit fae9823, routed the block with no violation in 2 hours 31 minutes, most of its late passes at one crowded spot of the write crossbar, and its ECO's route stalled at the same spot. Global placement now runs in routability mode (commit e7bb987). Run 039, the flow from synthesis to GDS on that placement, routed the block with no violation in 1 hour 29 minutes, with none of its late violations at that spot, and met both ECO goals in one round (`runs/039-routability-placement.rst`). The whole sign-off run on its build at commit 9e92637 gave **SIGNOFF FAIL**. Every slack item passes at every corner in both modes (setup +12.5 ps at the slow corner, hold +8.8 ps at the fast corner, above the 8.3 ps goal), and so do bench, coverage, mutants, gatesim, equivalence, crossings, routing, drc, lvs and ir (1.18% VDD, 1.02% VSS, estimates). `electrical` fails on one pin, `_086537_/Y`, at 23.22 fF at the typical corner and 23.6 fF at the fast corner against its 23.04 fF limit, and `goals` is open on the skew goal at 111.1 ps (83.1 ps in run 037). Both stand in `signoff/pending`. The power breakdown gives 2,624 clock buffers and inverters and 2,252 hold cells, both over their bars as before, and 8.22 mW of standard-cell power (estimate). `make clock-check` gives core_clk 277.9 to 388.9 ps at the slow corner (111.0 ps of skew with the memories), over its bars as before. The own check of the `scan_en` paths did not finish on run 039, and the hand-off was not written from it, so the table above still gives run 037's figures, whose RTL lacks this repair.

Synthesis now depends on `design.json`'s file list alone, so a change to the bench runs no longer starts the flow again, and the routing stages run on 12 threads in place of 8.

## Release 1.3

Release 1.3 repairs five faults of the RTL in its reset, credit and quota logic, and the flow's multicycle on `scan_en`. Each fault was shown at the ports from input that *Interface* allows, each repair has a bench test that fails on the RTL before it (commit 4ba6f00) and passes after it, and the block was laid out once, in run 037 (`runs/037-rtl-repairs.rst`):

| fault | repair | test |
|---|---|---|
| a USB reset during a bulk-in packet dropped the next good packet uncounted, and a burst start waiting in the packer was dropped inside the link-down | the egress writer ends the cut packet when the link is down and no beat comes, and the packer withdraws a waiting start | `usbcut`, in the first `resets` run |
| after a USB reset, a packet whose start had waited in the packer left with no prime | the same waiting start | `usbprime`, in the second `resets` run |
| after a core reset alone, packets on old credits were taken and packets on the restored credits discarded | a void flag for each drive in the USB domain, cleared when its restore event is taken on `usb_out` and carried with each first beat through the ingress FIFO | `old_credits`, in the `abort` run |
| quota writes taken while credits were out let credited packets wait, and `usb_in` deadlocked | the refusal check counts the cells that credits outstanding and packets in progress reserve (*Interface*, section *Quotas*) | `quota_credits`, in the `quota` run |
| a credited packet caught by a USB reset was counted in `ERR_NO_CREDIT` | only refusals with the link up are counted | `usbcredit`, in the `malformed` run |

The bench allows twelve runs, so each new test runs after an existing test of its topic in the same run (`+then=NAME`), with both resets between. The multicycle from `scan_en` in the flow's constraints now matches its reason at each clock, 8 cycles at `core_clk` and 3 at `usb_clk` (it allowed 8 `usb_clk` cycles, 25.6 ns, before), and `make scan-en-check` times those paths on the routed block at every corner. The `latency` run now reports the core's part of the ready-to-FIFO path, the worst case over every phase of the two clocks.

Its build is run 037: `make signoff` from a fresh clone of commit 2f67717 with an empty `build/`, which laid the block out in 5 hours 26 minutes, with two ECO rounds. That commit's model still had the old quota rule, so its sign-off step was stopped as it began, and `make -o build/flow/results/1_synth.v signoff SIGNOFF_ARGS=--record` ran on the same build at commit 79bc0a5, whose flow inputs are the same (its `design.json` differs in its bench runs only, which the `-o` keeps from starting synthesis again). The own checks' sub-makes do not inherit `-o`, so the first that needed the placement started synthesis again; it was stopped before it wrote anything, and the remaining own checks ran one at a time on the same build with `design.json` dated back before the netlist. Sign-off gave **SIGNOFF OPEN: 27 checks pass**, and only `goals` is open, on the skew goal (83.1 ps against 62.5). Every slack item passes at every corner in both modes, the hold goal too, and bench, gatesim, coverage and mutants pass with the new tests. Release 1.3 is therefore not signed off. The hand-off views under `build/handoff` were written from this build, and `make handoff-check` read them back (`runs/handoff.rst`).

Open rows of `signoff/pending` after run 037, with the causes given in release 1.2's section:

| row | figure (run 037) |
|---|---|
| `ssb:goals:clock_skew_ns` | 83.1 ps against 62.5 ps |
| `clock_network_cells` | 2,715 against 1,200 |
| `hold_cells` | 1,909 against 1,200 |
| `core_clk_tree` | insertion 373.9 ps against 300 ps, skew with the memories 84.9 ps against 62.5 ps |
| `unit_ports_small_packets` | drive 0 takes 0.39 and 0.71 beats per cycle at 16 and 32 bytes |

## Release 1.2

Release 1.2 recovers power at the clock. Its build is run 035, `make signoff` in one piece from commit c5595f6 (`runs/035-eco-estimates-and-merged-leaves.rst`). Its sign-off gave SIGNOFF FAIL, 27 checks pass: `goals` failed on the skew goal, and on the hold goal's row in `signoff/pending`, which had nothing left to cover, since the hold goal passes at +8.5 ps. Run again on the same build with that row removed and the skew row brought to run 035's figure (`signoff/pending` below; its other rows are the project's own and do not enter sign-off), sign-off gives SIGNOFF OPEN: 28 checks pass, only `goals` is open (the skew goal), and the record check finds all 20 recorded figures. It is not signed off. Release 1.1's commit (41ff61f) and section stay as they were, and `make signoff` at that commit rebuilds the signed-off block. `runs/signoff.csv` held run 035's figures until run 037. The hand-off views of release 1.2 were written from run 035's build and read back by `make handoff-check` (`runs/handoff.rst`).

`main` has two ECO changes after run 035 (commits 61d657e and 6bb0082): each round's clock-slew buffers go in after the incremental global route starts, since a clock leaf made before it may get no global route (run 036 failed on this), and the incremental route writes no congestion report. So `make signoff` after c5595f6 does not rebuild run 035's block exactly; at c5595f6 it does, within the variation that `flow/flow.mk` describes.

The memory clock gates, the register gates and the tree's changes are described in *Specification*, section *Clock gating for power*. The saving at the memories counts only because the memories' views charge every clock edge. A real macro that gates its own clock while its chip enable is low would save less, and the block's power and static drop remain estimates.

| group (mW, typical corner) | release 1.1, run 028 | run 031 | run 033 | release 1.2, run 035 |
|---|---|---|---|---|
| memories, Liberty power | 40.906 | 5.841 | 5.842 | 5.842 |
| memories, fixed addition of the specification | 21.200 | 21.200 | 21.200 | 21.200 |
| clock buffers and inverters | 5.823 (2,329 cells) | 4.111 (2,820 cells) | 2.984 (2,709 cells) | 2.992 (2,714 cells) |
| clock gates | 0.066 (146) | 0.126 (259) | 0.127 (259) | 0.127 (259) |
| clock dummy loads | 0.248 (1,360) | 0 | 0 | 0 |
| flops | 5.483 | 2.625 | 2.647 | 2.647 |
| hold cells | 0.055 (3,056) | 0.053 (3,265) | 0.025 (1,834) | 0.024 (1,809) |
| other logic | 2.238 | 2.247 | 2.332 | 2.362 |
| standard cells | 13.914 | 9.163 | 8.116 | 8.152 |
| block (sign-off's `power_mw`) | 76.020 | 36.204 | 35.158 | 35.193 |

From `make power-breakdown` (`runs/power/release-1.1.txt`, `runs/power/release-1.2-run031.txt`, `runs/power/release-1.2-run033.txt`, `runs/power/release-1.2-run035.txt`), which classifies clock cells by their connectivity in the final netlist and hold cells as every cell that hold repair inserted.

The tree stage is run 033's. Each memory gate is one of the tree builder's gate pins, like every other gate, and drives one leaf beside its memory, sized so that the memory is clocked with the registers that feed it at both corners; in run 031 the memory gates hung on a feed net 15 to 70 um long, which each ECO round buffered again, and that caused the hold miss at bank pairs 3 and 4. And every leaf that drives only registers takes the smallest buffer that meets the tree's slew, which took the clock network from 4.11 to 2.98 mW.

Run 035 changes the ECO. Its repair had no parasitic estimate to fall back on, so a net that it split kept the parasitics of its old routed wire: in run 033, after `repair_design` buffered a register's 23.5 fF output, the hold repair still saw the slower path, which came out at +2.3 ps after the route (+43.8 before). The ECO now estimates from the placement the nets that it changes, keeps the extracted parasitics of the routed ones, and goes on with another round until the fast-corner hold reaches the 8.3 ps goal. Run 035 needed two rounds, and sign-off's hold at the fast corner is +8.5 ps (run 033: +4.2).

Open rows of `signoff/pending`:

| row | figure (run 035) | cause |
|---|---|---|
| `ssb:goals:clock_skew_ns` | 93.6 ps against 62.5 ps | the builder's tree of gates balanced against the register tree by delay chains; leaves sized to load vary more on routed wires |
| `clock_network_cells` | 2,714 against 1,200 | the builder's tree below each gate, whose leaves hold 7 to 10 registers |
| `hold_cells` | 1,809 against 1,200 | about 1,000 at the tree stage, between leaves of different gated branches |
| `core_clk_tree` | insertion 377.3 ps against 300 ps, skew with the memories 94.4 ps against 62.5 ps | the register tree sits 13 to 14 levels from the port behind the builder's delay chains |
| `unit_ports_small_packets` | drive 0 takes 0.39 and 0.71 beats per cycle at 16 and 32 bytes | the append and remove handshakes with the queue manager (release 1.1's row) |

The standard-cell bar (8.15 mW against 9.0), the memory-input hold of run 031 and the hold goal are closed.

Attempts on the tree, each recorded in `runs/`: the builder's options, gates moved onto the register tree, and one-level gated branches under the builder's tree of gates (runs 029 and 030); gate clusters of 10 within 50 um and scan chains stitched in bands of clock arrival (run 031's record, run 032); every gated branch built by the stage itself (trial v18), and the builder's leaves merged into leaves of up to 32 to 48 registers with the gates' root buffers removed, single delay cells for balancing and late gates sized up (trials v21 to v27, run 034), all in `runs/033-memory-gates-and-leaves.rst`; and leaves merged to 32 registers and sized to 40 ps (trial v28, run 036, in `runs/035-eco-estimates-and-merged-leaves.rst`). Merged leaves took the tree stage from 2,599 to 1,117 to 1,537 clock buffers on run 031's placement but left the arrivals as they were. In run 034, 106 leaves of up to 48 registers were over the ECO's slew target on the routed wires; in run 036, with 32 registers and 40 ps, 13 were. Both runs then failed in the ECO's incremental route, because some of the new clock leaves got no global route, and neither reached sign-off. That fault is fixed on `main` (commit 61d657e), and the merged leaves stay in commits b648633 and c3f8601, which are in `main`'s history but not in its tree stage.

## Release 1.1

Release 1.1 is the commit that adds this section, and it gives the figures of run 028, whose `make signoff` gave SIGNOFF PASS. `signoff run signoff/ssb.toml --release`, run on run 026's build with this `signoff/pending` and run 026's recorded figures (the same as run 028's), gave SIGNOFF PASS: 29 checks pass, the record check with all 20 recorded figures. The hand-off views under `build/handoff` come from run 026's build as well, whose final DEF is byte-identical to run 028's (their GDS files differ only in date stamps), and `make handoff-check` read each of them back (`runs/handoff.rst`). One row of `signoff/pending` stays open; it is the project's own and does not enter sign-off's verdict:

| row | figure | cause |
|---|---|---|
| `unit_ports_small_packets` | 16- and 32-byte packets: drive 0 takes 0.39 and 0.71 beats per cycle and sends 0.36 and 0.60 (bench run `short`) | the append and remove handshakes with the queue manager behind the port |

`make signoff` at the release commit rebuilds this block and compares its main figures with `runs/signoff.csv`, which run 028 wrote.

## Release 1.0

Release 1.0 gave the figures of run 023. Sign-off of run 023 (commit 4caa3e3) gave SIGNOFF OPEN, so the block was not signed off, and `signoff run signoff/ssb.toml --release` on the same build gave SIGNOFF FAIL: 28 checks pass, the record check finds all 20 recorded figures within 2%, and slack fails, since a release allows nothing open. The hand-off views under `build/handoff` come from that build, and `make handoff-check` read each of them back (`runs/handoff.rst`). These rows of `signoff/pending` stayed open:

| row | figure | cause |
|---|---|---|
| `ssb:slack` | hold -3.0 ps at the fast corner on 6 drive-port input paths (8.9 ps in all), both modes | the flow's two-corner session takes the port delays from a reference register chosen once, sign-off at each corner, so the flow timed these paths at +1 ps or more; the path is the port's input buffer alone |
| `unit_ports_small_packets` | 16- and 32-byte packets: drive 0 takes 0.39 and 0.71 beats per cycle and sends 0.36 and 0.60 (bench run `short`) | the append and remove handshakes with the queue manager behind the port |

`make signoff` at the release commit rebuilds this block and compares its main figures with `runs/signoff.csv`. Run 023 itself did not run in one piece (see its record).

## Closed and open

Closed in run 023: the V1.S.3 markers (the grid's V1 arrays now carry an M2 end cap), the router marker under a rail stack (stacks of four cuts a layer), the clock-pin slew (41.1 ps at the typical corner, against 105.8 ps in run 021), slew and capacitance, setup in both modes at every corner, and the utilization row, which now judges the placement. The core_clk tree's skew fell from 135 to 92 ps at the slow corner.

Closed since, and shown by run 028:

- Hold. Every flow stage read its constraints before its parasitics, so the port reference register was chosen on other clock arrivals than sign-off's, 7.6 ps later at the fast corner, and the flow timed the six failing drive-input paths of run 023 at +4.5 ps or more. The stages now read their parasitics first, and in the flow's two-corner sessions `-max` delays count from the slow corner's reference and `-min` delays from the fast corner's (run 024). The delay cells (`HB*`) now serve hold repair only. Run 028 ends at +8.3 ps of hold at the fast corner, and the flow's figure equals sign-off's.
- The incremental ECO. The ECO repairs and routes in the detailed-route session, whose router keeps its model of the routed design, where a session of its own had stopped on a pin without access (DRT-1231) three times. It routes only the nets of new, moved or resized cells, and repeats on the routed wires while a path fails: run 028 took three rounds (743, 109 and 23 nets), and 97.8% of the other nets kept their wires exactly.
- The notch band. Runs 024 and 025 (`runs/024-port-references-and-eco-session.rst`, `runs/025-eco-retry.rst`) were stopped in the ECO route on M3 spacing violations against the notch's routing obstruction, in the 0.3 um band that the obstruction left for the via stacks on the notch edge, which the router used as a channel. The power grid stage now closes that band to signals on M2 to M7 once the stacks are built (run 026, `runs/026-notch-band.rst`), and every route of runs 026 and 028 ended with no violation.

Run 026 (commit bf34517) was the first to pass every slack item; its sign-off failed only because the `ssb:slack` row of `signoff/pending` had nothing left under it, and the row was removed. The same record tells how three of the kit's fast-corner sequential libraries were found edited by an earlier trial run outside the flow (the cause of the STA-1111 warnings from run 024 on), how they were restored, and why run 027 was stopped and run 028 started on the restored kit.

Open: the sign-off of release 1.4 (one pin over its capacitance limit at the typical and fast corners in run 039, and the skew goal), the rows of release 1.3 above, and the small-packet rate of the drive ports. The rise of the core_clk skew from 92.0 ps (run 023) to 107.4 ps (run 028) was traced in run 029 to the tree builder's latency balancing: it grows a tree of its own for the clock gates and puts chains of delay buffers ahead of the register tree's root to match it (`runs/029-memory-clock-gates.rst`).
