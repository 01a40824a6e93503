Run 039: routability-driven placement
=====================================

Run 038's detailed route spent most of its late passes at one spot, 10 x 10 um
at x = 50 to 60 um and y = 90 to 100 um, where the write crossbar's data
selection for bank pair 0 packed 100 cells into 5 x 5 um. Global placement
ran at a flat density of 0.55 with no congestion estimate, and nothing in the
flow spread the selection logic once it had been pulled between its five
sources and the north edge's memories.

Global placement now runs in routability mode, with the global route's layer
adjustments (0.25 on M2 to M5, 0.10 on M6 and M7) set before it, so that its
own congestion estimate reserves the same tracks as the route stage
(e7bb987). The mode stopped after 1,577 iterations with no further gain, kept
the target density at 0.55 and inflated the cells by 3.1%::

    [INFO GPL-1005] Routability final weighted congestion: 1.1078
    [INFO GPL-1012] Total routability artificial inflation: 498.69 (+3.14%)

Run 039 is the flow on the repaired RTL with this change alone. It ran in two
parts in one build folder: ``make kit-check groute`` on commit f0f3968 with the
change as an uncommitted edit of ``flow/global_place.tcl``, then ``make gds``
once the checkout's HEAD was moved to e7bb987 without touching the files,
whose content is the same. Global placement took 5 minutes, against 2.

.. list-table:: Run 038 against run 039 (core_clk, SS for setup, FF for hold)
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 039
   * - placement: setup / hold (ps)
     - -0.1 / +9.9
     - +1.6 / +10.2
   * - tree and its repair: setup / hold (ps)
     - +18.3 / +8.0
     - +22.7 / +1.2
   * - global route, before repair: setup / hold (ps)
     - -37.6 / -16.9
     - -27.8 / -2.8
   * - gcells at 95% or more of their M2-M5 tracks, two reddest windows of the congestion picture
     - 195 and 164
     - 87 and 112
   * - after the global route's repair: setup / hold (ps), cells
     - +17.9 / +4.5, 87,838
     - +16.1 / +3.8, 88,490
   * - detailed route: violations after the first and sixth passes
     - 59,432 and 121
     - 56,881 and 44
   * - of those after the sixth pass, in the 10 um square
     - 61
     - 0
   * - detailed route: passes, time
     - 22, 2 h 31 min
     - 14, 1 h 29 min
   * - longest single-thread pass
     - 20 min 19 s
     - 29 s
   * - before the ECO: setup / hold (ps)
     - +9.9 / +0.5
     - +13.1 / -0.8 (one endpoint)

The window counts are the pixels of ``5_1_grt_congestion.png`` whose colour
stands for 95% or more of the M2 to M5 tracks taken, in x = 50 to 140 and
y = 210 to 300 pixels (the selection for bank pair 0) and in x = 230 to 335
and y = 280 to 345 (south of the east column), with the macros outside both
windows. Global route had no overflow in either run. The congestion picture
of run 039 is ``runs/global_route.png``.

The detailed route's first three passes took 22, 26 and 20 minutes on 12
threads, with a CI run beside them, and its sixth pass ended with 44
violations, none of them in the square that held 61 in run 038. From the
seventh pass on every pass took under half a minute, and the route ended with
no violation. One
hold endpoint at the fast corner was at -0.8 ps before the ECO.

The ECO's first round put in 7 clock-slew buffers, repaired 163 slew and 101
capacitance misses (336 buffers on 211 nets) and inserted 166 hold buffers,
and changed 515 cells. Its route of 911 nets went from 13,644 violations after
its first pass (16,661 in run 038) to none after 13 passes in 32 minutes, the
longest pass 11 minutes. One round met both goals::

    figure eco round 1: worst setup slack 12.5 ps, worst hold slack 8.8 ps (goal 8.3)

The threshold-swap stage found nothing to swap, and the final stage and the
GDS followed. The flow took 37 minutes to the global route and 2 hours 46
minutes from there to the GDS, 3 hours 23 minutes in all (run 037: 5 hours
26 minutes).

.. list-table:: Run 039 after the routing stages (core_clk, flow's own timing)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - global route and repair
     - 88,490
     - +16.1
     - +3.8
     - no overflow
   * - detailed route
     - 88,490
     - +13.1
     - -0.8
     - 0 violations after 14 passes
   * - ECO round 1 and final
     - 88,999
     - +12.5
     - +8.8
     - 13,660 um2, SLVT 10.8%, 0 violations, 0 antenna violations

Sign-off
--------

The checkout was then moved to commit 9e92637 without touching the flow's
files, whose content is the same, and ``make -n signoff`` ran the whole
sign-off run on the build, because its recipe calls make again and so runs
under ``-n`` too; the own checks it then calls ran only as a dry run. Sign-off
was run without ``--record``, so ``runs/signoff.csv`` still holds run 037's
figures. The own checks ran one at a time beside it on the same build
(``make NAME CHECK_STAGE=6_final``). Sign-off took 49 minutes::

    electrical fail: capacitance/func/TT  1 pins over; worst _086537_/Y 23.22 fF (at most 23.04)
    electrical fail: capacitance/func/FF  1 pins over; worst _086537_/Y 23.6 fF (at most 23.04)
    goals open:      clock_skew_ns        0.11105 (at most 0.0625)
    verdict: FAIL

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
equivalence, crossings, placement, macros, grid, routing (0 violations, 0
opens, 0 shorts), power, ir, drc, lvs (0 shorts, 0 opens), parasitics, slack
(36 of 36), clocks (16 of 16), sdc, constrained, exceptions and record. The
capacitance misses are one pin, which stays within its limit at the slow
corner (22.99 fF) and goes over it at the typical and fast corners in both
modes; they stand in ``signoff/pending``, and their cause was not looked
into. The skew goal reads 111.1 ps, against 83.1 ps in run 037.

.. list-table:: Sign-off figures, run 037 against run 039
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 039
   * - setup, slow corner, func (ps)
     - +14.4
     - +12.5
   * - hold, fast corner (ps)
     - +8.6
     - +8.8
   * - core_clk skew, sign-off goal (ps)
     - 83.1
     - 111.1
   * - port skew, core_clk, slow corner (ps)
     - not read
     - 59.4 (at most 62.5)
   * - power, typical corner (mW, estimate)
     - 35.34
     - 35.26
   * - IR drop VDD / VSS (estimate)
     - 1.59% / 1.00%
     - 1.18% / 1.02%
   * - slew, capacitance
     - within the limits
     - one pin over the capacitance limit at TT and FF

Own checks that passed on this build: ``scan-check``, ``xcheck``,
``xcheck-netlist``, ``floorplan-check-placed``, ``floorplan-check``,
``gds-check``, ``ir-split`` and the bad cases ``scan-selftest``,
``xcheck-selftest``, ``xcheck-netlist-case``, ``floorplan-check-case``,
``gds-check-case`` and ``clock-check-case``. ``power-breakdown`` failed on its
release 1.2 bars as before, with 2,624 clock buffers and inverters (259 gates)
and 2,252 cells inserted by hold repair, both against at most 1,200, and
8.22 mW of standard-cell power (estimate) within its 9.0 mW.
``clock-check`` failed on the same two rules as before: core_clk reaches its
pins at 277.9 to 388.9 ps at the slow corner, a skew of 111.0 ps with the
memories (87.6 ps at the typical corner, 75.3 ps at the fast), against at
most 300 and 62.5 ps. Not finished when the run was stopped: ``scan-en-check``
and the cases ``scan-en-check-case``, ``ir-split-case``,
``power-breakdown-case`` and ``kit-check-case``. The hand-off views were not
written from this build.
