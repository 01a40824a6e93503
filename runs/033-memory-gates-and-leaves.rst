Runs 033 and 034: memory gates in the builder's tree, and leaves sized to their loads
====================================================================================

Run 031 missed hold at the fast corner at the memory inputs of bank pairs 3
and 4, and the clock-tree, hold-cell and standard-cell bars. This record
holds the tree-stage trials that led to two whole runs, both started from
a fresh clone with an empty ``build/`` and run side by side on 15 cores
(4 threads for most stages and 8 for the routing stages each):

- run 033, commit 847333f: the memory gates join the builder's gate pins,
  and the leaves are sized to their loads;
- run 034, commit b648633: run 033's tree stage, with the builder's leaves
  merged, the gates' root buffers removed, one delay cell in front of each
  early gate where one fits, and late gates sized up.

Tree trials
-----------

Every trial ran the tree stage (``flow/cts.tcl`` of the trial) on run 031's
placement, which is also the placement of runs 032 to 034, since no input
of the earlier stages changed. Arrivals are core_clk's at the slow corner
on placement estimates (M5 clock wires), read after the stage; hold
buffers and setup are those of the tree stage's repair (``flow/cts_repair.tcl``)
on the trial's database.

.. list-table:: Tree trials on run 031's placement (arrivals in ps, slow corner, estimates)
   :header-rows: 1

   * - trial
     - free registers min / median / max
     - gated registers min / median / max
     - clock buffers after the stage
     - hold buffers, stage repair
     - setup after repair (ps)
   * - 4e9acb8 (run 032's stage)
     - 339.8 / 360.1 / 415.3
     - 326.8 / 348.8 / 420.7
     - 2,682
     - 877
     - -7.5
   * - v18: own branches below every gate (leaves of 32 registers within 30 um, gates driving up to 8 leaves), the builder seeing only the gates
     - 235.0 to 469.5 for all registers before balancing
     -
     - 2,192
     - not run
     - -165.4 before repair
   * - v20 (run 033): memory gates among the builder's gate pins, leaves sized to slew on M3 estimates
     - 336.0 / 356.4 / 389.3
     - 326.8 / 352.4 / 415.7
     - 2,599
     - 1,022
     - +22.6
   * - v21: v20 and leaves merged to 32 registers within 30 um
     - 328.1 / 355.1 / 389.3
     - 327.6 / 352.3 / 420.9
     - 1,537
     - 987
     - +23.0
   * - v22: merged to 40 within 35 um, gates of up to 32 registers direct
     - 330.4 / 354.7 / 389.3
     - 327.6 / 350.0 / 420.9
     - 1,432
     - 1,010
     - +20.3
   * - v23: v22 and the gates' root buffers removed
     - 330.4 / 354.7 / 389.3
     - 324.1 / 350.7 / 412.8
     - 1,264
     - 1,082
     - +23.8
   * - v24: v23 with ``-delay_buffer_derate 0``
     - identical to v23
     - identical to v23
     - 1,264
     - not run
     -
   * - v25: v23 and leaves merged to 48 within 40 um
     - 330.4 / 351.5 / 389.4
     - 323.3 / 348.6 / 408.2
     - 1,162
     - 996
     - +23.6
   * - v26: v25 and one delay cell in front of an early gate where one fits
     - 330.4 / 351.5 / 389.4
     - 329.9 / 353.6 / 439.8
     - 1,117
     - 972
     - +23.0
   * - v27 (run 034): v26 and late gates sized up
     - 330.4 / 351.5 / 389.4
     - 329.9 / 353.6 / 439.8
     - 1,117
     - 984 (run 034's stage)
     - +23.1

What the trials showed:

- The builder's tree below a gate is an H-tree that halves each branch until
  a part holds fewer than 15 registers, so its leaves drive 7 to 10 registers
  each. On 4e9acb8's stage, 2,125 of core_clk's clock buffers stood below
  gates: 227 root buffers right beside their gates, 1,410 buffers on the
  level below them, where 10,607 registers hang, and 488 further down.
- v18 built every gated branch itself and left the builder only the gates'
  clock pins. The builder then takes a gate with a large branch for an early
  sink and a gate with a small one for a late sink, and the registers' mean
  arrival under the gates spread from 300 to 460 ps before balancing, with
  a gate and its leaves taking 60 to 110 ps on their own. Balancing that
  took 650 buffers. The approach was left.
- Merging the builder's leaves below each buffer whose loads are all leaves
  (v21, v22, v25) keeps the levels that the builder balanced, and took the
  leaves from 1,867 to 626 with the same arrivals.
- Removing each gate's root buffer (v23) took 238 buffers away, but the
  gated branches came out a buffer earlier and the balancing in front of the
  gates took 70 more.
- ``-delay_buffer_derate 0`` changed nothing on this netlist (v24).
- One ``HB1xp67``, ``HB2xp67`` or ``BUFx2`` in front of an early gate, where
  one comes within 10 ps of the target, replaced 71 chains (v26: 146 cells
  where v25 had 191). One gate's branch (``u_queue_manager.g_drive_queue[2]``)
  then reaches its last register at 439.8 ps, 28 ps after the rest of that
  branch.
- Sizing up late gates and the buffers below them (v27) brought 32 gates'
  means 6 to 27 ps nearer the target, and left the extremes as they were.

Leaf sizes and memory leaves (run 033's stage): each buffer that drives
only registers takes the smallest of ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and
``BUFx12f`` that keeps its output slew within 45 ps at the slow corner on M3
estimates (1,850 ``BUFx4f`` and 54 ``BUFx6f`` on run 031's placement). Each
memory gate is one of the builder's gate pins and drives one leaf beside its
memory, sized so that the larger of the slow-corner and fast-corner errors
against the registers that feed the memory is the smallest. Bank pairs 1 to
3 still come out 15 to 37 ps late at the slow corner and 9 to 19 ps at the
fast one with ``BUFx16f`` leaves, since their gates stand late in the
builder's tree of gates; the stage's hold repair covers their inputs.

The clock power on each trial's database, from ``report_power`` at the slow
corner with the default activity (every clock net toggling, so only the
comparison counts): 14.8 mW on v17, 10.1 mW on v20 and 9.3 mW on v21.

Run 033
-------

``make signoff SIGNOFF_ARGS=--record`` was started at 22:12 UTC from a fresh
clone of commit 847333f with an empty ``build/`` and ran in one piece in
214 minutes (real 213m53s), sharing the machine with run 034 and the tree
trials above for most of that time. Sign-off gave **SIGNOFF FAIL**: 26
checks pass, ``slack`` fails only because the two hold rows of
``signoff/pending`` had nothing left to cover ("nothing fails under the
pending row ... remove the row"), and ``goals`` is open on the hold goal
(+4.2 ps against +8.3) and the skew goal (89.9 ps against 62.5). Every
setup and hold figure passes at every corner in both modes. With those two
rows removed and the rest brought to run 033's figures, sign-off run again
on the same build (``--out build/signoff_pending``, 27 minutes) gave
**SIGNOFF OPEN**: 28 checks pass, only ``goals`` is open, and the record
check finds all 20 recorded figures. ``make handoff`` and ``make
handoff-check`` ran on this build, and every read-back passed
(``runs/handoff.rst``). Of the own checks, ``clock-check`` fails on its skew and insertion
bars and ``power-breakdown`` on its clock-buffer and hold-cell bars; every
other one passes.

.. list-table:: Power by group at the typical corner (mW), ``make power-breakdown``
   :header-rows: 1

   * - group
     - run 028 (release 1.1)
     - run 031
     - run 033
   * - memories, Liberty power
     - 40.906
     - 5.841
     - 5.842
   * - memories, fixed addition
     - 21.200
     - 21.200
     - 21.200
   * - clock buffers and inverters
     - 5.823 (2,329 cells)
     - 4.111 (2,820)
     - 2.984 (2,709)
   * - clock gates
     - 0.066 (146)
     - 0.126 (259)
     - 0.127 (259)
   * - clock dummy loads
     - 0.248 (1,360)
     - 0
     - 0
   * - flops
     - 5.483
     - 2.625
     - 2.647
   * - hold cells
     - 0.055 (3,056)
     - 0.053 (3,265)
     - 0.025 (1,834)
   * - other logic
     - 2.238
     - 2.247
     - 2.332
   * - standard cells
     - 13.914
     - 9.163
     - **8.116** (bar 9.0)
   * - block
     - 76.020
     - 36.204
     - 35.158

Every memory figure rests on the typical-only views and is an estimate. The
clock network draws 1.13 mW less than in run 031 with 111 fewer buffers:
1,850 of the leaves are ``BUFx4f`` where they were ``BUFx12f``.

.. list-table:: core_clk arrivals on sign-off's parasitics (``make clock-check``, memories included)
   :header-rows: 1

   * - corner
     - run 028 insertion / skew (ps)
     - run 031 insertion / skew (ps)
     - run 033 insertion / skew (ps)
   * - slow
     - 283.2 to 390.6 / 107.4
     - 300.7 to 417.9 / 117.2
     - 286.2 to 381.8 / 95.6
   * - typical
     - 213.5 to 294.9 / 81.4
     - 219.0 to 315.7 / 96.7
     - 215.4 to 283.1 / 67.6
   * - fast
     - 173.4 to 241.9 / 68.5
     - 174.0 to 258.8 / 84.9
     - 173.7 to 228.3 / 54.7

The memory clock pins arrive from 32.2 ps before to 42.8 ps after the
registers' mean at the slow corner, and from 18.5 ps before to 23.5 ps after
it at the fast corner (run 031: up to 94.3 and 61.9 ps after). usb_clk
reaches its pins at 149.4 to 191.4 ps at the slow corner (skew 41.9 ps).
Sign-off's own skew figure, registers only, is 89.9 ps (74.4 ps in run 031).
Clock-pin slew at the typical corner is 51.0 ps (41.8 ps in run 031; the
limit is 60), at a leaf of the queue manager's capture gate.

.. list-table:: Cells inserted by hold repair (stage databases)
   :header-rows: 1

   * - stage
     - run 031
     - run 033
   * - repair, before the tree
     - 331
     - 331
   * - tree
     - 1,942
     - 1,022
   * - global route
     - 671
     - 358
   * - ECO
     - 321
     - 123
   * - all
     - 3,265
     - 1,834

Stages (flow figures, core_clk, setup at the slow corner and hold at the
fast one): the tree stage ended at +22.6 / +6.9 ps after its repair; the
global route started at -34.2 / -4.3 ps and ended at +27.8 / +8.5 ps after
its repair; the detailed route at +11.3 / +2.9 ps.
The ECO needed one round: 7 clock-slew buffers on leaves of gated branches
(none near a memory gate), 539 cells new, moved or resized and 933 nets
routed again, ending at +11.4 ps of setup and +2.3 ps of hold on its own
estimate.

.. list-table:: Sign-off figures (run 033)
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - setup, func / shift (ps)
     - +11.4 / +747.6
     - +321.3 / +896.3
     - +400.5 / +978.9
   * - hold, both modes (ps)
     - +19.1
     - +12.4
     - +4.2

The worst hold at the fast corner is a register-to-register path in the
drive-1 reader (``u_queue_manager.g_drive_queue[1].head[7]`` to
``drive_ports[1].u_drive_port.u_reader.read_row[6]``); no memory input is
among the worst. Static drop 1.09% on VDD (7.65 mV) and 0.95% on VSS (6.66
mV) at 35.2 mW (estimates). DRC: 0 markers beyond the stock classes
(132,347 in them, not judged), 0 router markers. LVS: 0 shorts, 0 of 88,398
nets open, 0 of 847 ports without a label. SLVT 10.5% (10.7% at placement),
M6 and M7 straps 29.4% and 23.4%, utilization 46.6% at placement, cell area
13,374 um2. Bench: bulk-in 19.78 Gbps, bulk-out 19.94 Gbps, latency 11
cycles.

Run 034
-------

Run 034 started at 23:02 from commit b648633. Its tree stage repeated trial
v27 exactly (1,117 clock buffers; 984 hold buffers and +23.1 ps of setup
after the stage's repair), and its global route ended at +22.0 ps of setup
and -3.4 ps of hold at the fast corner (5 endpoints) after repair. On the
routed wires, 106 of the merged leaves (up to 47 registers each) had clock
pins over the ECO's 50 ps slew target at the slow corner, and the ECO's
first round put a ``BUFx12f`` ahead of each. Its incremental route then
fell back to routing every net again. The run had not reached sign-off when
this record was written and was stopped with the session. Merged leaves
need a slew target that holds on routed wires, or a cap nearer 32
registers (v21), before they can be judged in a whole run.
Since run 034 did not finish, the tree stage of commit b648633 was taken
out of ``main`` again, and ``flow/cts.tcl`` is run 033's.
