Runs
====

Timing is at the slow corner with the flow's constraints, with placement
wire estimates up to the clock tree, global-route parasitics in runs 016 and
017 and extracted parasitics from run 019 on, with ideal clocks before the
tree and propagated clocks after it.
Hold is the worse of the two corners. Overflow is global placement's final
density overflow up to run 015 and global routing's edge overflow from run
016 on. DRC stays "not run" until detailed routing, and then gives the
router's own markers and, where the deck ran, the deck's. Area is
standard-cell area without the memories (12,520 um2 at 8 bank pairs, 9,711
um2 at 6 from run 011 on).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001 power grid channels
     - grid (stand-in netlist)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not measured
   * - 002 first synthesis
     - synthesis
     - -576 (no wires)
     - not measured
     - not timed
     - none
     - not run
     - 11,010
   * - 003 scan split and utilization
     - global placement (CI)
     - not timed
     - not timed
     - not timed
     - 0.10
     - not run
     - 12,821
   * - 004 scan enable timing
     - repair (stopped), then legalization
     - -2,408, then -13.4
     - -16,927,808, then -73.5
     - +11.7
     - 0.10
     - not run
     - 13,237
   * - 005 placed with scan
     - detailed placement
     - -20.1 (usb_clk +1,513)
     - -40.3
     - +14.0
     - 0.10
     - not run
     - 12,951
   * - 006 static drop
     - drop on run 005
     - as 005
     - as 005
     - as 005
     - 0.10
     - not run
     - 12,951
   * - 007 supply pins and synchronizer resets
     - detailed placement
     - -20.1 (usb_clk +1,513)
     - -40.3
     - +14.0
     - 0.10
     - not run
     - 12,951
   * - 008 CI gates on bad inputs
     - global placement (CI)
     - not timed
     - not timed
     - not timed
     - 0.10
     - not run
     - 12,821
   * - 009 outline 264 by 264 um
     - detailed placement
     - -17.7 (usb_clk +1,531)
     - -20.4
     - +9.7
     - 0.10
     - not run
     - 13,025
   * - 010 clean rebuild
     - detailed placement
     - -19.9 (usb_clk +1,462)
     - -25.9
     - +14.1
     - 0.10
     - not run
     - 13,041
   * - 011 six bank pairs and the outline
     - synthesis, floorplan
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 10,745 (synthesis)
   * - 012 placement at six bank pairs
     - detailed placement
     - -16.3 (usb_clk +1,498)
     - -16.3
     - +14.6
     - 0.10
     - not run
     - 12,453
   * - 013 first clock trees (chains in tree order)
     - clock tree and repair
     - +2.6 (usb_clk +1,458)
     - 0
     - +7.5
     - 0.10
     - not run
     - 13,422
   * - 014 clean rebuild through the clock tree
     - clock tree and repair
     - +2.7 (usb_clk +1,504)
     - 0
     - +7.4
     - 0.10
     - not run
     - 13,406
   * - 015 grid for the drive strip
     - clock tree and repair
     - +2.7 (usb_clk +1,504)
     - 0
     - +7.4
     - 0.10
     - not run
     - 13,406
   * - 016 first global route
     - global route
     - -44.7 (global-route parasitics, usb_clk +1,491)
     - -5,149
     - -9.0
     - 0 (global route)
     - not run
     - 13,406
   * - 017 repair after global route
     - global route, repaired
     - +7.3 (global-route parasitics)
     - 0
     - -3.2
     - 0 (global route)
     - not run
     - 13,454
   * - 018 rail ends and M6 pitch
     - clock tree and repair (two grids)
     - +2.7
     - 0
     - +7.4
     - 0.10
     - not run
     - 13,435
   * - 019 first detailed routes
     - detailed route (grids of 015 and 018)
     - -22.2 and -25.8 (extracted)
     - -138.5 and -143.0
     - -2.2 and -39.3
     - 0 (global route)
     - 0 and 2 router markers
     - 13,454 and 13,463
   * - 020 first whole sign-off run
     - filled and streamed, no ECO (grid of 018)
     - -25.8 (sign-off)
     - -143.0
     - -39.3
     - 0 (global route)
     - 2 router markers, 51,043 deck markers
     - 13,463
   * - 021 ECO and whole sign-off run
     - ECO, fill, GDS, whole sign-off (SIGNOFF OPEN)
     - -14.1 (sign-off)
     - -133.2
     - -1.4
     - 0 (global route)
     - 1 router marker, 108 deck markers
     - 13,554
   * - 022 closure trials on run 021's databases
     - V1 rules on run 021's GDS, pin access, tree and ECO trials
     - not timed (trials)
     - not timed
     - not timed
     - as 021
     - 313 V1.S.3 over the whole GDS, none with the end cap
     - as 021
   * - 023 rebuild with the closure changes
     - threshold swaps, fill, GDS, whole sign-off
     - +11.3 (sign-off)
     - 0 (hold -8.9)
     - -3.0
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,555
   * - 024 port references, delay cells, ECO in the route session
     - ECO route (stopped: M3 spacing to the notch obstruction)
     - +2.7 (detailed route, before the ECO)
     - 0 (hold -12.9)
     - -8.4 (detailed route, before the ECO)
     - 0 (global route)
     - 2 to 3 router markers left by the ECO routes; no GDS
     - 13,704 (global-route repair)
   * - 025 ECO retry of nets named by violations
     - ECO route (stopped: the retried net kept its violations)
     - +2.7 (detailed route, as 024)
     - 0 (hold -12.9)
     - -8.4 (as 024)
     - 0 (global route)
     - 3 router markers after the second route of ``_042729_``; no GDS
     - 13,704 (as 024)
   * - 026 notch band closed to signals
     - whole sign-off (fails only on the stale slack row)
     - +19.1 (sign-off)
     - 0 (hold 0)
     - +8.3
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,739
   * - 027 slack row removed
     - global route (stopped: the kit's fast sequential libraries found edited)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
   * - 028 sign-off passes
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +19.1 (sign-off)
     - 0 (hold 0)
     - +8.3
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,739
   * - 029 memory clock gates
     - global route (repair not run)
     - -24.6 (global route, before repair)
     - -263.8
     - -10.1
     - 0 (global route)
     - not run
     - 13,584
   * - 030 reader and writer register gates
     - global route (repair not run)
     - -6.2 (global route, before repair)
     - -41.9
     - -2.3
     - 0 (global route)
     - not run
     - 13,463
   * - 031 clock power
     - whole sign-off, SIGNOFF FAIL (hold at the fast corner, skew goal)
     - +49.6 (sign-off)
     - 0 (hold -0.27 ns over 48 endpoints)
     - -13.3
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,694
   * - 032 gate clusters and scan bands
     - first ECO round, stopped
     - +3.1 (global route, after repair)
     - 0
     - -5.8
     - 0 (global route)
     - not run
     - not read
   * - 033 memory gates in the tree, leaves sized to load
     - whole sign-off, SIGNOFF FAIL (stale hold rows in pending; goals open on hold and skew)
     - +11.4 (sign-off)
     - 0
     - +4.2
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,374
   * - 034 merged leaves, gate roots removed
     - ECO fallback route, stopped
     - +22.0 (global route, after repair)
     - 0
     - -3.4
     - 0 (global route)
     - not run
     - not read
   * - 035 ECO estimates for what it changes
     - whole sign-off, SIGNOFF FAIL (stale hold-goal row in pending; skew goal open)
     - +13.6 (sign-off)
     - 0
     - +8.5
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,413
   * - 036 merged leaves of 32 registers, sized to 40 ps
     - ECO route left 2 new clock leaves unrouted, fallback, stopped
     - +11.2 (detailed route, before the ECO)
     - 0
     - -7.6
     - 0 (global route)
     - not run
     - not read
   * - 037 RTL repairs for resets, credits and quotas
     - whole layout; sign-off at 79bc0a5 on its build, SIGNOFF OPEN (skew goal)
     - +14.4 (sign-off)
     - 0
     - +8.6
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,555
   * - 038 quota check of the drive in ports
     - ECO round 1 (stopped in its route); no sign-off
     - +9.9 (detailed route, before the ECO)
     - 0
     - +0.5
     - 0 (global route)
     - 0 router markers after the detailed route
     - 13,535
   * - 039 routability-driven placement
     - whole layout; sign-off at 9e92637 on its build, SIGNOFF FAIL (capacitance at one pin, TT and FF; skew goal)
     - +12.5 (sign-off)
     - 0
     - +8.8
     - 0 (global route)
     - 0 router markers, 0 deck markers beyond the stock classes
     - 13,660
