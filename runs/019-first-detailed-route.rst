Run 019: first detailed routes and the ECO stage
================================================

Two databases were routed in detail with ``flow/detail_route.tcl`` on 8
threads: the repaired database of run 017 (grid of run 015) and the same
netlist rebuilt with the grid of run 018, each through its own global route
and repair stages. Both ran side by side on the 15 cores.

.. list-table::
   :header-rows: 1

   * - item
     - grid of run 015
     - grid of run 018
   * - markers after iteration 0, 1, 2
     - 59,615 / 14,604 / 13,085
     - 60,503 / 1,297 / 311
   * - markers at the end
     - 0
     - 2 (M3 spacing between VSS stack pads and scan enable nets)
   * - run time, peak memory
     - 63 min, 23.8 GB
     - 72 min, 31.4 GB
   * - wire length, vias
     - 1,016,620 um, 1,146,795
     - 1,019,837 um, 1,154,340
   * - core_clk setup at the slow corner, repair stage / routed
     - +7.3 / -22.2 ps (18 endpoints)
     - -11.9 / -25.8 ps (19 endpoints)
   * - core_clk hold at the fast corner, repair stage / routed
     - -3.2 / -2.2 ps (1 endpoint)
     - -24.9 / -39.3 ps (533 endpoints)

The routed figures use the kit's extraction rules (``extract_parasitics``),
and sign-off's timing of the second database gave the same worst slacks to
0.1 ps. Setup lost about 30 ps from the global route to the routed wires on
both grids. The repair stage routes the whole design again after its
repairs, and on the second grid that reroute alone took hold from +10 ps to
-24.9 ps. The worst hold paths run from ``u_usb_writer.write_data`` into
the write crossbar's queue registers, flop to flop within core_clk.

ECO trials
----------

The ECO stage was first written to reroute only the nets of changed cells.
Each trial failed, with these causes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_registers.u_quota_refused.count\[0\]$_SDFF_PP0_/SE does not have access point
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_097629_/Y' and net '_042836_'
   Signal 11 received ... grt::GlobalRouter::addDirtyNet ... odb::dbInst::swapMaster
   [INFO DRT-0199]   Number of violations = 4566572.

- Rerouting the 41 nets of 18 changed cells stopped on a scan enable pin
  that was on one of those nets, whose every access the routed wires
  around it had taken. Rerouting the nets of every cell within 1 um of a
  changed cell as well (799 nets) stopped on the same pin.
- Setup repair with buffering moves rebuilds trees from the global routes,
  and stopped on a routed net whose route no longer reached its pins.
- A threshold swap without the incremental global router started crashed
  in the router's callback.
- Unrouting the nets within 1.5 um of the failing pin and running the
  router again, in the same session and in a fresh one, gave millions of
  markers.

The stage now repairs slew and capacitance, setup (threshold swaps, sizing
and pin swaps) and hold with a 4 ps margin, legalizes only the new and
changed cells, updates the global routes incrementally, removes every
signal wire and routes the whole design again from the global routes. This
costs a full detailed route, and no trial of it had finished when this
record was written (see run 020).

What was not checked
--------------------

The trials ran on the grid of run 015. The first database was not taken
further, because the second grid passed sign-off's ir check (run 020).
