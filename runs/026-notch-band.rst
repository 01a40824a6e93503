Run 026: the notch band closed to signals
=========================================

``make signoff SIGNOFF_ARGS=--record`` was started at 06:24 UTC from a
fresh clone of commit bf34517 with an empty ``build/``, and ran in one piece
on 15 cores (8 threads for the routing stages, 4 for the others). Sign-off
gave SIGNOFF FAIL on one item only: every slack item passed, and the
``ssb:slack`` row of ``signoff/pending`` had nothing left under it, which
sign-off counts as a failure of that row.

The change
----------

In runs 024 and 025 the ECO route ended with M3 spacing violations against
the notch's routing obstruction, which started 0.3 um inside the notch so
that the rail on the notch's south edge kept its via stacks. The router used
that band as a channel along the notch: the detailed route of run 023 had
180 M2 and 162 M3 routing statements (wires and vias) in the south band,
and M4 wires up to 25 um long in it (read from the DEF of run 023's routed
database). An M4 track lies 54 nm below the obstruction, and a V3 on it has
an M3 pad that ends 16 nm short of the obstruction, where the LEF's M3
spacing is 18 nm. The incremental
ECO route put such vias there and did not move them again.

The power grid stage now adds an obstruction on M2 to M7 over the whole
notch, from its edges, once the grid is built (``flow/pdn.tcl``). The
stacks' pads that reach into the band are fixed shapes like the blockage,
and neither the detailed route nor the ECO routes of this run reported a
violation between the two. M1 keeps the floorplan's obstruction, 0.3 um
inside, for the rail.

Before the run, pin access (``pin_access`` on run 025's repaired database,
4 threads, 5.5 minutes each) was run with and without the new obstructions:
the two logs differ only in the count of one region-query shape a layer, no
pin lost its access points, and both report 0 pins without an access point.

Placement, the clock tree and their logs were the same as run 025's. The
global route changed, since the band no longer counts as capacity.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - setup, slow (ps)
     - hold, fast (ps)
   * - synthesis, floorplan, grid
     - 06:28
     - 
     - 
   * - placement
     - 06:31
     - 
     - 
   * - clock tree and its repair
     - 06:37
     - 
     - 
   * - global route (no overflow)
     - 06:40
     - -28.9 (37 endpoints)
     - -18.0 (48 endpoints)
   * - repair on the global routes
     - 06:52
     - +21.8
     - -7.2 (16 endpoints)
   * - detailed route (41.5 min, 0 violations)
     - 07:37
     - +19.4
     - -3.6 (2 endpoints)
   * - ECO round 1: 410 cells, 743 nets, route 14.6 min, 0 violations
     - 
     - +19.1
     - -8.4 (4 endpoints)
   * - ECO round 2: 56 cells, 109 nets, route 16.1 min, 0 violations
     - 
     - +19.1
     - -1.2 (1 endpoint)
   * - ECO round 3: 12 cells, 23 nets, route 12.1 min, 0 violations
     - 08:44
     - +19.1
     - +8.3
   * - threshold swaps (none), fill, GDS
     - 08:49
     - +19.1
     - +8.3
   * - sign-off
     - 09:12
     - +19.1
     - +8.3

The figures up to the ECO are the flow's own; the last two rows are
sign-off's, which equal the flow's to 0.1 ps. The incremental ECO routes
took 8 threads and up to 18.4 GB.

.. code-block:: text

   figure eco round 1: 410 cells new, moved or resized, 743 nets to route again of 87841
   first pass of the round 1 route: 9,480 violations; 0 after the 9th pass
   figure eco round 1: worst setup or hold slack -8.4 ps
   figure eco round 2: 56 cells new, moved or resized, 109 nets to route again of 88248
   figure eco round 2: worst setup or hold slack -1.2 ps
   figure eco round 3: 12 cells new, moved or resized, 23 nets to route again of 88304
   figure eco round 3: worst setup or hold slack 8.3 ps
   figure eco wires: 868 nets routed again on purpose, 1922 of 87624 other nets with changed wires, 475 new nets, 0 nets removed

So the ECO routed 868 nets again in all, and 97.8% of the nets that it did
not touch kept their wires exactly (``make eco-wires`` on this run's
databases). No violation was left for the retry or the fallback.

What the rounds show: the first round's hold repair brought every endpoint
to its 10 ps margin in its own estimate, and after the route four endpoints
failed by up to 8.4 ps, the worst at
``u_buffer.bank_pair[4].sram_low.u_macro/wd_in[26]``, a memory input whose
net the round had routed again, as on run 023's databases. The repair gives
the nets that it creates no parasitics (EST-0027) until they are routed, so
its estimate for a buffered memory input can be 18 ps off. The second and
third rounds, on the routed wires, closed it with 41 and 9 more hold
buffers. The repair estimate itself is not improved; the rounds carry it.

The endpoint compare of the stage measures from before the repair, so it
includes what the repair changed upstream of each endpoint:

.. code-block:: text

   figure eco untouched endpoints: 52793, setup moved -91.0 to +98.8 ps, hold moved -31.5 to +35.4 ps
   figure eco touched endpoints: 282, setup moved -226.3 to +145.7 ps, hold moved -46.3 to +72.7 ps

Sign-off
--------

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 641 s
           fail pending/*: nothing fails under the pending row ssb:slack: remove the row
   SIGNOFF FAIL ssb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed (lvs, drc with 0 markers beyond the stock classes
in 116 windows, routing with 0 router markers, electrical, clocks, ir,
power, the benches and the rest). Slack at every corner and mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +19.1 / +320.2 / +391.3
     - +25.1 / +17.5 / +8.3
   * - shift
     - +736.3 / +891.1 / +976.5
     - +25.1 / +17.5 / +8.3

Setup and hold TNS are 0. Static IR drop (estimates, typical-only memory
views): VDD 2.26% (15.8 mV), VSS 1.65% (11.5 mV). Leaf clock slew 42.9 ps at
the typical corner, port skew 42.4 ps for core_clk at the slow corner.

The project's own checks after sign-off all passed on this build:

.. code-block:: text

   SCAN PASS: 8 chains, 17289 scan flops, 2516 shift cycles at 100 MHz
   XCHECK PASS (RTL and final netlist)
   floorplan check at placement: utilization 46.7% of the L, SLVT 12.0%, M6 29.4%, M7 23.4%
   floorplan check at the end: SLVT 12.2% (10767 of 88341), utilization 48.9% (reported only)

The ``ssb:slack`` row was then removed (commit fe3dfda).

The kit's fast sequential libraries
-----------------------------------

``make handoff`` on this run's build stopped at once:

.. code-block:: text

   asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib: no clock arc condition removed

The hand-off's platform copy drops the condition ``(ENA) + (!ENA * SE)``
from the clock gates' CLK to GCLK arcs, and found none to drop in the
kit's fast views. The kit's ``asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_FF`` libraries
had been written over at 01:33 UTC on 26 December, by a trial of the
port-reference study that ran outside the flow: the platform copy links
the kit's ``lib`` folder, and the trial wrote its edited libraries through
that link. They were byte-identical to sign-off's own edited copies, which
blank the same ten lines in each file. That is the cause of the STA-1111
warnings that every stage printed from run 024 on.

What it touched: the flow of runs 024, 025, 026 and 027 read the edited
fast views; run 023 and the runs before it read the kit's own. Sign-off
edits these lines in its own copies in any case, so its judgement of a
layout does not depend on them, but the flow's repairs at the fast corner
do, and a rebuild with the kit's own libraries need not give this layout.

The three files were restored at 09:26 UTC: each blanked line after a
``timing_type : combinational_rise;`` or ``combinational_fall;`` line got
its condition back. For the LVT file this gave a byte-identical copy of the
original that the trial had saved; for RVT and SLVT it gave 40 conditions
on the same lines as in their slow views. Run 027 (commit fe3dfda, started
at 09:12 UTC on the edited libraries) was stopped 14 minutes in, at the
global route, and run 028 started from the same commit on the restored
kit.

The project's own scripts only read under ``build/platform/asap7/lib``
(``flow/load.tcl``, and ``flow/handoff.mk``, which writes its edited copies
under ``build/handoff_scratch``); a search of the repository for writes
there found none. With the kit restored, the hand-off's platform copy drops
the condition from 9 sequential libraries again.
