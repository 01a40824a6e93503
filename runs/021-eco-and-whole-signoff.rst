Run 021: ECO, final database and the whole sign-off run
========================================================

The routed database of run 019 (grid of run 018) went through the ECO stage
as it now stands, the final stage with the V6 fixes of run 020, and the
GDS. ``signoff run signoff/ssb.toml --record`` then judged it whole in both
modes with 8 jobs (22 minutes), and the own checks of ``make signoff`` ran
on the same build. The flow stages were run one by one from the committed
scripts, not by one ``make signoff`` from a clean checkout.

ECO
---

.. code-block:: text

   [INFO RSZ-0038] Inserted 119 buffers in 73 nets.
   [INFO RSZ-0051] Resized 20 instances: 15 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0032] Inserted 809 hold buffers.
   figure eco: 27307 nets routed again

.. list-table::
   :header-rows: 1

   * - item
     - routed (run 019)
     - after the repairs, first routed wires
     - after routing every net again
   * - core_clk setup, slow corner
     - -25.8 ps, 19 endpoints
     - +1.9 ps
     - -14.1 ps, 34 endpoints (-133 ps)
   * - core_clk hold, fast corner
     - -39.3 ps, 533 endpoints
     - +4.0 ps
     - -1.4 ps, 2 endpoints
   * - slew over 320 ps, slow corner
     - 168 pins
     - 59 slew and 25 capacitance violations repaired
     - 29 pins (worst 355 ps)
   * - router markers
     - 2
     -
     - 1
   * - standard cells, SLVT share
     - 87,925, 12.1%
     -
     - 88,853, 11.9%

The detailed route of the whole design took 45 minutes and ended with one
M3 spacing marker between a VSS stack pad and a scan enable net. Routing
every net again moved the worst setup path by 16 ps and left two hold
endpoints 1.4 ps short, so one more repair round on these wires, with an
incremental route of the few changed nets, is the next step.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ssb (not signed off): 23 passed; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -14.1 ps (func, SS, 34 endpoints), hold -1.4 ps (both modes, FF, 2 endpoints); shift setup +733 ps; every other item passes
   * - electrical
     - 29 pins over the 320 ps slew limit at SS, 1 to 3 pins over their capacitance limit
   * - clocks
     - clock-pin slew 105.8 ps at TT against 60 ps on 17 of 17,289 pins; port skew and the built tree pass
   * - drc
     - V1.S.3, 108 markers in the windows checked; no V6 marker
   * - routing
     - one M3 spacing marker (VSS stack pad and a scan enable net); opens, shorts and pins pass
   * - ir
     - 2.09% VDD (14.6 mV), 1.64% VSS at 75.4 mW (estimates: typical-only memory views)
   * - lvs, grid, placement, macros, parasitics, corners
     - pass
   * - gatesim, equiv, rtl, structure, crossings, power
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - bench, coverage, mutants
     - pass (99.3% lines, 98.5% branches; mutants 93.3% and 90.0%)

The split of the drop (``make ir-split``): VDD worst mesh 1.63% and worst
rail and stack 1.19%, VSS 1.64% and 1.10%. The worst VDD pin (2.09%) is the
row start beside the next-pointer table of run 018, of which 1.18% is mesh.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-check`` (final netlist)
     - pass: 8 chains, 17,289 scan flops, 2,516 shift cycles at 100 MHz
   * - ``make xcheck`` (RTL, Icarus four-state)
     - pass
   * - ``make floorplan-check CHECK_STAGE=6_final``
     - fails on utilization only: 48.5% of the L against 48%; SLVT 11.9%, M6 straps 29.4%, M7 straps 23.4%
   * - ``make gds-check``
     - pass: 6,317,038 shapes on M1 to M7, none on V7, M8, V8 or M9
   * - ``make clock-check`` (sign-off's parasitics)
     - pass; figures below
   * - ``make ir-split``
     - pass; figures above
   * - bad-input cases of all six
     - each fails as it must

.. list-table:: Clock trees, extracted
   :header-rows: 1

   * - clock, corner
     - insertion
     - skew
     - port registers around their mean
   * - core_clk, slow
     - 253.4 to 388.6 ps
     - 135.2 ps
     - drive: -28.2 to +40.5 ps (656 registers)
   * - core_clk, typical
     - 191.6 to 286.5 ps
     - 95.0 ps
     - drive: -20.8 to +26.7 ps
   * - core_clk, fast
     - 157.4 to 240.3 ps
     - 82.9 ps
     - drive: -17.1 to +18.8 ps
   * - usb_clk, slow
     - 148.8 to 179.2 ps
     - 30.5 ps
     - usb_out: -4.5 to +2.8 ps, usb_in: -5.9 to +4.0 ps

What was not run
----------------

``make signoff`` was not run from a clean checkout in one piece.
``make handoff`` ran on this build and wrote the GDS, the netlist, the SDC
files, the LEF abstract (138 kB), and a SPEF (220 MB) and a Liberty view
(about 710 kB) for each of the slow, typical and fast corners. The views
were not read back by another tool. The four-state simulation runs on the RTL
only. The power and IR figures and every path that touches a memory rest
on typical-only memory views, so they are estimates.
