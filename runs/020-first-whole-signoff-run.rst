Run 020: first whole sign-off run
=================================

The routed database of run 019 on the grid of run 018 was filled and
streamed without the ECO stage (fill and GDS by the flow's own scripts, in
a build folder of its own), and ``signoff run`` judged it whole, in both
modes, with 6 jobs. It took 25 minutes.

.. code-block:: text

   SIGNOFF FAIL ssb (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions;
   open: routing, drc, slack, clocks, electrical, record

Every check in the "failed" list failed only on its pending row, which
still said that no routed database existed: the check itself passed. The
real misses were these:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - drc
     - V6.S.1-2-3, 50,906 markers; V1.S.3, 137 markers
     - pdngen's stack vias have V6 cuts 34 nm apart, and inside the M6 straps a stack's V6 row lies 40 nm off the strap's own array. V1.S.3 is a corner-to-corner rule between signal vias that the router's technology LEF does not state.
   * - routing
     - 2 M3 spacing markers
     - the two markers that detailed routing left, between VSS stack pads and scan enable nets
   * - slack
     - setup -25.8 ps at SS (19 endpoints), hold -39.3 ps at FF (522 endpoints), both modes
     - no repair on the routed wires
   * - electrical
     - 168 pins over the 320 ps slew limit at SS, up to 15 pins over their capacitance limit
     - no repair on the routed wires
   * - clocks
     - clock-pin slew 99.2 ps at TT against 60 ps, 15 of 17,289 pins
     - leaf nets of the tree, not repaired
   * - record
     - no runs/signoff.csv yet
     - first whole run

Figures that passed: IR drop 2.08% on VDD (14.6 mV) and 1.63% on VSS at
75.4 mW of workload power, port skew 42.6 ps, LVS (cell pins traced through
the GDS's metal, memories as black boxes), the bench on both netlists from
three random starts and all ones, equivalence of the final netlist with the
synthesized one and with the RTL, every crossing listed, coverage 99.3% of
lines and 98.5% of branches, mutants 93.3% and 90.0%.

Fixes taken into the flow
-------------------------

- The final stage widens the V6 cut spacing of pdngen's stack vias to 48
  nm (6 cuts instead of 8, same span and metal), and removes the stack's
  V6 row where it lies inside a strap's own M6-M7 array. On a copy of this
  database the deck then found no V6 marker (V1.S.3 stayed at 137), and the
  grid check still passed.
- The ECO stage of run 019 repairs slew, capacitance, setup and hold on the
  routed wires.

The clock-pin slew and V1.S.3 have no fix in the flow yet. The memories'
figures rest on typical-only views, so power, IR drop and every path that
touches a memory are estimates.
