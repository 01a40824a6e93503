Run 028: sign-off passes
========================

``make signoff SIGNOFF_ARGS=--record`` was started at 09:27 UTC from a fresh
clone of commit fe3dfda with an empty ``build/``, on the kit as restored
(see run 026's record), and ran in one piece in 3 hours 15 minutes (``real 194m57s``) on 15 cores (8
threads for the routing stages, 4 for the others). Sign-off gave

.. code-block:: text

   SIGNOFF PASS ssb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's own checks after it all passed (scan shift through the
8 chains, four-state reset on the RTL and the final netlist, floorplan at
placement and at the end, GDS layers, clock trees, the drop's split, and
each check's bad case).

Run 028 repeated run 026 (commit bf34517, which differs only in the
``ssb:slack`` row of ``signoff/pending``) exactly, although run 026's flow
read the edited fast-corner sequential libraries: every stage's figures
and the detailed route's violation counts pass by pass are the same, the
final DEF files are byte-identical, and the GDS files differ only in the
date stamps of the library and its 168 structures (a record-by-record
compare). Sign-off's figures are the same, apart from its RTL simulation
time. The removed conditions changed no repair decision of the flow here.

Stage ends (UTC): power grid 09:31, placement 09:35, clock tree 09:42,
global route 09:45, repair 09:58, detailed route 10:49, ECO 12:03, GDS
12:08, sign-off 12:31, own checks 12:42. The detailed route and
the ECO took 13 minutes longer than run 026's, with the same results.

Figures (sign-off unless named)
-------------------------------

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

- setup and hold TNS: 0 at every corner and mode
- DRC: 0 markers beyond the 16 stock classes in the 116 windows checked
  (126,309 in the stock classes, not judged); router markers: 0
- LVS: 0 shorts, 0 of 88,494 nets open, 0 of 847 ports without a label
- static IR drop (estimates): VDD 2.26% (15.8 mV), VSS 1.65% (11.5 mV) at
  76.0 mW; ``make ir-split``: worst mesh share 1.63% and 1.65%, worst rail
  and stack share 1.38% and 1.22%
- SLVT: 12.2% of 88,341 standard cells (12.0% at placement)
- straps: M6 29.4%, M7 23.4% of the tracks in the L
- utilization: 46.7% of the L at placement, 48.9% routed
- clock (``make clock-check``): core_clk insertion 283.2 to 390.6 ps, skew
  107.4 ps at the slow corner (typical 213.5 to 294.9 ps, 81.4 ps; fast
  173.4 to 241.9 ps, 68.5 ps); usb_clk 150.1 to 176.9 ps, 26.9 ps at the
  slow corner; leaf slew 42.9 ps at the typical corner (sign-off)
- ECO: three rounds of 410, 56 and 12 cells and 743, 109 and 23 nets, 868
  nets routed again in all; the first round's route left -8.4 ps of hold
  at 4 endpoints (memory inputs of bank pair 4), the second -1.2 ps at 1,
  the third +8.3 ps
- bench: bulk-in 19.78 Gbps, bulk-out 19.94 Gbps, ready to first FIFO beat
  11 cycles

The core_clk skew at the slow corner is 107.4 ps, against 92.0 ps in run
023. The tree is the one that runs 024 to 026 built on the placement that
the delay-cell rule changed; where the 15 ps came from was not studied.
Sign-off's clock items pass (port skew 42.4 ps for core_clk at the slow
corner, against its 62.5 ps).

``runs/signoff.csv`` holds the 18 figures that this run recorded.

``signoff run signoff/ssb.toml --release`` ran on run 026's build, with
this commit's ``signoff/pending`` and run 026's recorded figures, which
equal run 028's:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ssb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views come from the same build (``runs/handoff.rst``).
