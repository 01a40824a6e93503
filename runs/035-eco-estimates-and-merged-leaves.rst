Runs 035 and 036: the ECO's estimates for what it changes, and merged leaves
============================================================================

Run 033 met every slack item but missed the hold goal at the fast corner
(+4.2 ps against +8.3), and the clock-cell, skew, insertion and hold-cell
targets. This record holds the study of run 033's ECO round, one more tree
trial, and two whole runs, both started from a fresh clone with an empty
``build/`` and run side by side on 15 cores (4 threads for most stages and 8
for the routing stages each; run 036 at a lower scheduling priority):

- run 035, commit c5595f6: run 033's flow with the ECO change below;
- run 036, commit c3f8601: run 035's flow, with the builder's leaves merged
  into leaves of up to 32 registers within 30 um, sized to 40 ps.

Run 033's ECO round
-------------------

Run 033's routed database had +2.9 ps of hold at the fast corner before the
ECO. Its one round repaired hold to +10.0 ps on its own estimate, and after
the round's incremental route the hold was +2.3 ps. Endpoint slacks from
``5_4_endpoints_before.tsv`` and ``5_4_endpoints_after.tsv`` of run 033:

.. list-table:: Hold at the fast corner, run 033 (ps)
   :header-rows: 1

   * - endpoint
     - before the ECO
     - after the ECO
   * - ``u_queue_manager.issue_operation[24]``/D
     - +43.8
     - +2.3
   * - ``drive_ports[1].u_drive_port.u_reader.read_row[6]``/D
     - +30.2
     - +4.2
   * - ``u_usb_adapter.u_egress_writer.event_data[9]``/D
     - +12.8
     - +4.9
   * - ``drive_ports[0].u_drive_port.u_writer.write_bank[1]``/D
     - +20.6
     - +5.7
   * - ``drive_ports[1].u_drive_port.u_writer.write_data[26]``/SI
     - +10.6
     - +5.8

Five endpoints ended under the goal, none of them among the 173 that the
round set out to repair. The paths on the databases before and after the
round (``report_checks -format full_clock_expanded`` at the fast corner,
sign-off's parasitics of each) show the cause for the first: the launch
register ``u_burst_packer.u_reader.remove_stream[4]`` drove 23.5 fF at
141.7 ps of slew before the round and 2.6 fF after it, since
``repair_design`` had buffered that net for slew, and its clock-to-output
fell from 73.4 to 36.3 ps. The clocks of both registers were unchanged to
0.1 ps.

The round's repair ran with no parasitic estimate set (``EST-0027`` in the
log), so a net that ``repair_design`` split kept the extracted parasitics of
its old routed wire, and the hold repair that followed saw the old, slower
paths. A replay of the round on run 033's routed database
(``5_3_route.odb`` with its SPEF, outside the flow):

.. list-table:: Replay of run 033's first ECO round, hold at the fast corner (ps)
   :header-rows: 1

   * - endpoint
     - as run 033: after repair_design
     - as run 033: after the hold repair
     - new: after repair_design
     - new: after the hold repair
   * - ``issue_operation[24]``
     - +43.0
     - +43.0
     - +7.5
     - +41.0
   * - ``read_row[6]``
     - +29.7
     - +29.7
     - +3.0
     - +33.0
   * - ``write_bank[1]``
     - +36.5
     - +36.5
     - -2.0
     - +25.3

"New" is the change that commit c5595f6 makes in ``flow/eco.tcl``: after
the round's clock-slew buffers go in, every net is estimated from the
placement (which makes that estimate the source for the nets that the
repair changes), the extracted parasitics are read again over it for the
routed nets, and the clock leaves that the round split are estimated again
with M3 wires. The ECO's rounds then go on until setup passes and the
hold at the fast corner reaches the 8.3 ps goal, up to three rounds; run 033
stopped as soon as no path failed.

``est::estimate_parasitic_net`` crashed (signal 11) when it was called
before any ``estimate_parasitics`` in the session; after one, it ran.

The two ``write_data`` endpoints under leaves that the round's clock-slew
buffers split stayed at +10.6 ps in the replay, against +5.8 after run 033's
route; the replay does not model the route of those leaves.

Tree trial v28
--------------

On run 031's placement, as the trials of ``runs/033-memory-gates-and-leaves.rst``:

.. list-table:: Tree trials on run 031's placement (arrivals in ps, slow corner, estimates)
   :header-rows: 1

   * - trial
     - free registers min / median / max
     - gated registers min / median / max
     - clock buffers after the stage
     - hold buffers, stage repair (RSZ-0032)
     - setup after repair (ps)
   * - v20 (run 033)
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
   * - v28 (run 036): v21 with leaves sized to 40 ps
     - 328.8 / 354.0 / 389.4
     - 325.6 / 349.1 / 420.6
     - 1,537
     - 976
     - +26.4

Run 034 had 106 merged leaves with clock pins over 50 ps on its routed
wires. The largest clock-pin slew under each leaf that drives only
registers, at the slow corner on placement estimates after the tree stage
(M3 clock wires; M2 gives the same within 4 leaves):

.. list-table:: Leaves by their worst clock-pin slew (estimates)
   :header-rows: 1

   * - trial
     - up to 40 ps
     - 40 to 45 ps
     - 45 to 50 ps
     - over 50 ps
   * - v21 (sized to 45 ps)
     - 510
     - 303
     - 38
     - 0
   * - v27 (run 034; 48 registers within 40 um, sized to 45 ps)
     - 334
     - 211
     - 62
     - 54
   * - v28 (sized to 40 ps)
     - 792
     - 57
     - 2
     - 0

In run 034, 116 leaves over 45 ps on estimates gave 106 over 50 ps on the
routed wires. v28 has 2 over 45 ps, which is why it was taken to a whole
run.

Run 035
-------

``make signoff SIGNOFF_ARGS=--record`` was started at 03:10 UTC from a fresh
clone of commit c5595f6 with an empty ``build/`` and ran in one piece in 244
minutes (real 244m05s), sharing the machine with run 036 until 05:51. Up to
the tree stage's repair every figure equals run 033's; the detailed
placement after that repair mirrored 33,580 instances where run 033's
mirrored 33,579, and the global routes differ from there, so run 035 is not
run 033 with only the ECO changed.

Sign-off gave **SIGNOFF FAIL**: 27 checks pass, and ``goals`` fails on two
items. The hold goal passes at +8.5 ps, so its row in ``signoff/pending``
had nothing left to cover ("remove the row"), and the skew goal is open
(93.6 ps against 62.5). Every setup and hold item passes at every corner in
both modes. With that row removed and the skew row brought to run 035's
figure, sign-off run again on the same build (``--out
build/signoff_pending``, 28 minutes) gave **SIGNOFF OPEN**: 28 checks pass,
only ``goals`` is open, on the skew goal, and the record check finds all 20
recorded figures. The ``signoff/pending`` of that run differs from the
committed one only in the project's own rows, which sign-off does not judge. ``make
handoff`` and ``make handoff-check`` ran on this build (``runs/handoff.rst``).
Of the own checks, ``clock-check`` fails on its skew and insertion bars and
``power-breakdown`` on its clock-buffer and hold-cell bars; every other one
passes.

Stages (flow figures, core_clk, setup at the slow corner and hold at the
fast one): the tree stage ended at +22.6 / +6.9 ps after its repair; the
global route started at -17.4 / -2.4 ps and ended at +29.3 / +6.1 ps after
its repair; the detailed route at +9.5 / -3.5 ps (2 endpoints).

.. list-table:: ECO rounds of run 035 (flow figures on the extracted wires after each round's route)
   :header-rows: 1

   * - round
     - clock-slew buffers
     - cells new, moved or resized
     - nets routed again
     - setup, slow (ps)
     - hold, fast (ps)
   * - before
     -
     -
     -
     - +9.5
     - -3.5
   * - 1
     - 10
     - 634
     - 1,073
     - +13.4
     - +5.7
   * - 2
     - 2
     - 45
     - 81
     - +13.6
     - +8.5

Round 1's repair reached +10.0 ps of hold on its estimate and its route
left +5.7: the worst endpoints, ``drive_ports[0].u_drive_port.u_writer.write_row[4]``
(+27.9 before the round) and ``write_row[6]`` (+13.7), hang on the drive-0
write gate's leaves that the round split with clock-slew buffers, so the
M3 estimate of those leaves is still short of their routed delay. Round 2
repaired them on the routed wires (+12.0 and +18.8 ps after its route).
The worst hold is then a scan input in drive port 3
(``drive_ports[3].u_drive_port.skid_data[33]``/SI), which round 1 left at
+8.1 ps and round 2, with its 10 ps margin, raised only to +8.5 ps.
Sign-off's hold at the fast corner equals the ECO's last figure,
+8.5 ps; in run 033 it was 1.9 ps above it. Round 2's incremental global
route wrote its congestion report (4 entries) to a file with a garbled name
in the working folder instead of the name given; the report is left out of
the ECO on ``main`` since commit 6bb0082.

.. list-table:: Power by group at the typical corner (mW), ``make power-breakdown``
   :header-rows: 1

   * - group
     - run 028 (release 1.1)
     - run 033
     - run 035
   * - memories, Liberty power
     - 40.906
     - 5.842
     - 5.842
   * - memories, fixed addition
     - 21.200
     - 21.200
     - 21.200
   * - clock buffers and inverters
     - 5.823 (2,329 cells)
     - 2.984 (2,709)
     - 2.992 (2,714)
   * - clock gates
     - 0.066 (146)
     - 0.127 (259)
     - 0.127 (259)
   * - clock dummy loads
     - 0.248 (1,360)
     - 0
     - 0
   * - flops
     - 5.483
     - 2.647
     - 2.647
   * - hold cells
     - 0.055 (3,056)
     - 0.025 (1,834)
     - 0.024 (1,809)
   * - other logic
     - 2.238
     - 2.332
     - 2.362
   * - standard cells
     - 13.914
     - 8.116
     - **8.152** (bar 9.0)
   * - block
     - 76.020
     - 35.158
     - 35.193

Every memory figure rests on the typical-only views and is an estimate.

.. list-table:: core_clk arrivals on sign-off's parasitics (``make clock-check``, memories included)
   :header-rows: 1

   * - corner
     - run 028 insertion / skew (ps)
     - run 033 insertion / skew (ps)
     - run 035 insertion / skew (ps)
   * - slow
     - 283.2 to 390.6 / 107.4
     - 286.2 to 381.8 / 95.6
     - 283.0 to 377.3 / 94.4
   * - typical
     - 213.5 to 294.9 / 81.4
     - 215.4 to 283.1 / 67.6
     - 210.0 to 278.7 / 68.7
   * - fast
     - 173.4 to 241.9 / 68.5
     - 173.7 to 228.3 / 54.7
     - 169.1 to 230.3 / 61.3

The memory clock pins arrive from 35.5 ps before to 38.3 ps after the
registers' mean at the slow corner, and from 24.7 ps before to 19.2 ps
after it at the fast corner. usb_clk reaches its pins at 150.1 to 191.8 ps
at the slow corner (skew 41.7 ps). Sign-off's own skew figure, registers
only, is 93.6 ps (89.9 in run 033). Clock-pin slew at the typical corner is
40.9 ps (51.0 in run 033; the limit is 60).

.. list-table:: Cells inserted by hold repair (stage databases)
   :header-rows: 1

   * - stage
     - run 033
     - run 035
   * - repair, before the tree
     - 331
     - 331
   * - tree
     - 1,022
     - 1,022
   * - global route
     - 358
     - 286
   * - ECO
     - 123 (one round)
     - 170 (153 and 17)
   * - all
     - 1,834
     - 1,809

.. list-table:: Sign-off figures (run 035)
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - setup, func / shift (ps)
     - +13.6 / +749.2
     - +332.5 / +898.2
     - +400.8 / +980.2
   * - hold, both modes (ps)
     - +22.2
     - +17.0
     - **+8.5**

The worst hold at the fast corner is a scan path in drive port 3
(``drive_ports[3].u_drive_port.out_tlast`` to ``skid_data[33]``/SI), and
the worst setup at the slow corner is in the scheduler
(``u_scheduler.prime_pending_stream[4]`` to
``u_scheduler.g_credit[6].u_group.credit[24]``). Static drop 1.08% on VDD
(7.54 mV) and 0.95% on VSS (6.65 mV) at 35.2 mW (estimates). DRC: 0
markers beyond the stock classes (131,782 in them, not judged), 0 routing
violations. LVS: 0 shorts, 0 of 88,457 nets open, 0 of 847 ports without a
label. SLVT 10.0% (10.7% at placement), M6 and M7 straps 29.4% and 23.4%,
utilization 46.6% at placement, cell area 13,413 um2. Bench: bulk-in 19.78
Gbps, bulk-out 19.94 Gbps, latency 11 cycles.

Run 036
-------

Run 036 started at 03:25 UTC from commit c3f8601 (a commit beside
``main``, joined to its history by merge commit 31d23c2 without its
change), at a lower scheduling priority than run 035. Its tree stage
repeated trial v28 (1,537 clock buffers; 976 hold buffers by RSZ-0032 and
+26.4 ps of setup after the stage's repair). Its global route started at
-13.5 ps of setup and -13.6 ps of hold at the fast corner and ended at
+28.6 / +1.2 ps after its repair (144 and 34 hold buffers by RSZ-0032). The
detailed route ended at +11.2 ps of setup, and -7.6 ps of hold at the fast
corner on 19 endpoints.

On the routed wires, 13 leaves had clock pins over the ECO's 50 ps slew
target at the slow corner (run 034: 106), so leaves of up to 32 registers
sized to 40 ps hold on routed wires. The first round's incremental route
then left 2 of the 13 new clock leaves, ``clknet_eco1_9`` (8 registers of
the usb ingress writer) and ``clknet_eco1_12`` (one gate's clock pin),
without wires, and the stage failed into the fallback. On the round's
database (``5_4_repaired.odb``) both nets had no global-route guides, while
the other 11 had 16 to 79. The fallback routes from those guides, so it
would have left the same two nets unrouted; run 036 was stopped at 05:51
in the fallback's first pass, so that run 035 had the machine.

The cause is the order in the ECO's round: its clock-slew buffers were put
in before ``global_route -start_incremental``, and a net created before
that point gets a global route only if something inside the incremental
route touches it again (its buffer moved by the legalizer, say). On run
033's routed database, outside the flow, of three leaves split before the
start one had no guides, and of three split after it none. Commit 61d657e
puts the buffers in after the start, and stops the round when a net to
route again has no global route; the same test run with that guard named
the unguided net. Run 034's log shows the same failure: its first
round's incremental route left 17 of its 106 new clock leaves without wires
(``clknet_eco1_0``, ``clknet_eco1_16`` and others), which sent it into the
fallback.
