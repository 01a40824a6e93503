M6 and M7 use and static IR drop
================================

The bridge has no layer above M7, so the block's supply grid shares M6 and
M7 with signal routing. This note gives what the grid and the signals take
on those layers, the supply bumps and the block's static drop, for the
chip's floorplan and supply budget. The figures come from the routed block
of run 035 (commit c5595f6, release 1.2, not signed off: the goal for
clock skew stays open, while every slack item and the hold goal pass)
unless a row names another run. Release 1.1's block (run 028) had the same grid and 2.26% and 1.65% of
drop at 76.0 mW.

Grid on M6 and M7
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Layer
     - Straps
     - Tracks taken inside the L
   * - M7 (vertical)
     - VDD and VSS alternating, 0.544 um wide, one of each every 50/9 um (5.56 um); the first strap 1.67 um from the west edge
     - 23.4% (limit 30%)
   * - M6 (horizontal)
     - VDD and VSS, 0.288 um wide, centred on cell rails of their own net, one of each every 10 rows (2.7 um)
     - 29.4% (limit 30%)
   * - M1
     - cell rails (followpins), joined to every M7 strap of their net by a via stack of four cuts a layer at each crossing
     - not a routing layer

The M6 share is the binding one: a denser M6 pitch would break the 30%
limit. The M6-M7 arrays at strap crossings have 3 x 7 cuts 48 nm apart, and
the stacks from M1 have a row of V6 cuts 48 nm apart, because the kit's
deck requires 45 nm between V6 cuts.

Signals on M6 and M7
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed signal wire
     - Share of all signal wire
   * - M6
     - 101.3 mm
     - 9.2%
   * - M7
     - 35.9 mm
     - 3.2%

No gcell overflowed on either layer in the final global route, at the inner
corner included, where the crossbar buses turn.

Supply bumps
------------

Supply enters only through M7 bump pins, 21 for VDD and 21 for VSS. Each
rail's bumps stand on a 50 um grid, VDD at x and y = 10 + 50k um and VSS 25
um further on in both axes, none within 5 um of an edge or inside the notch.
A bump pin is a 16 um strip on one M7 strap of its own rail. The chip's
bumps must land on these pins, and the top must route nothing over the
block's M7 straps.

Power and static IR drop
------------------------

Sign-off's ir check feeds each rail only at its bump pins and loads the grid
with the power of the sustained full-duplex workload simulated on the final
netlist at the typical corner: 35.2 mW in run 035, of which 27.0 mW
in the 16 memories (their Liberty power plus the 1.5 or 0.8 mW that the
specification adds to each). The same current flows in at VDD and out at
VSS, so each rail carries the whole power at 0.7 V. The memories have
typical-only timing and power views, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst mesh share (M6, M7 and V6)
     - Worst rail and stack share
     - Limit
   * - VDD
     - 1.08% (7.54 mV)
     - 0.75%
     - 0.79%
     - 3%
   * - VSS
     - 0.95% (6.65 mV)
     - 0.51%
     - 0.63%
     - 3%

The split is read from sign-off's voltage file (``make ir-split``). Within
each 5 um tile the pin with the least drop stands next to a via stack, so
its drop is taken as the mesh's share there and the rest of each pin's drop
as its rail's and stack's. The worst pins of the two shares lie in
different places, so the shares do not add up to the worst drop.

The budget is counted from the bump pins. The drop in the chip's supply up
to the bumps comes on top of it and must be budgeted at the chip level.
