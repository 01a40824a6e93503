Hand-off views of runs 021, 023, 028, 031, 033, 035 and 037 and their read-back
===============================================================================

Run 037
-------

``make handoff`` wrote the views from run 037's final database (27 minutes,
beside sign-off on the same build), the build of release 1.3, which is not
signed off (the goal for clock skew stays open; every slack item and the
hold goal pass). Each corner's views are written in an openroad session of
its own. ``make handoff-check`` read each of them back in fresh sessions (13
minutes), and every read-back passed.

.. code-block:: text

   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 14.4 ps, sign-off 14.4 ps
   figure func slow hold: 26.4 ps, sign-off 26.4 ps
   figure shift slow setup: 738.7 ps, sign-off 738.7 ps
   figure func typical setup: 286.7 ps, sign-off 286.7 ps
   figure func typical hold: 16.8 ps, sign-off 16.8 ps
   figure func fast setup: 367.5 ps, sign-off 367.5 ps
   figure func fast hold: 8.6 ps, sign-off 8.6 ps
   figure shift fast setup: 978.2 ps, sign-off 978.2 ps
   liberty_slow: passed (inputs setup: view less flat slack 15.4 to 33.4 ps; outputs setup -3.7 to -1.0 ps)
   liberty_typical: passed (inputs hold: view less flat slack 7.4 to 19.0 ps)
   liberty_fast: passed (inputs hold: view less flat slack 5.5 to 15.0 ps)

Run 035
-------

``make handoff`` wrote the views from run 035's final database (14
minutes, beside a sign-off run on the same build), the build of release
1.2, which is not signed off (the goal for clock skew stays open; every
slack item and the hold goal pass). Each corner's views are written in an
openroad session of its own. ``make handoff-check`` read each of them back
in fresh sessions (8 minutes), and every read-back passed.

.. code-block:: text

   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 13.6 ps, sign-off 13.6 ps
   figure func slow hold: 22.2 ps, sign-off 22.2 ps
   figure shift slow setup: 749.2 ps, sign-off 749.2 ps
   figure func typical setup: 332.5 ps, sign-off 332.5 ps
   figure func typical hold: 17.0 ps, sign-off 17.0 ps
   figure func fast setup: 400.8 ps, sign-off 400.8 ps
   figure func fast hold: 8.5 ps, sign-off 8.5 ps
   figure shift fast setup: 980.2 ps, sign-off 980.2 ps
   liberty_slow: passed (inputs setup: view less flat slack 15.5 to 31.0 ps; outputs setup -3.6 to -1.7 ps)
   liberty_typical: passed (inputs hold: view less flat slack 6.4 to 18.0 ps)
   liberty_fast: passed (inputs hold: view less flat slack 4.7 to 14.9 ps)

The netlist, SPEF and SDC of every mode and corner give sign-off's worst
setup and hold to 0.1 ps.

Run 033
-------

``make handoff`` wrote the views from run 033's final database (15 minutes,
beside a sign-off run), the build of release 1.2, which is not signed off
(the goals for hold at the fast corner and for clock skew stay open; every
slack item passes). Each corner's views are written in an openroad session
of its own. ``make handoff-check`` read each of them back in fresh sessions
(7 minutes), and every read-back passed.

.. code-block:: text

   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 11.4 ps, sign-off 11.4 ps
   figure func slow hold: 19.1 ps, sign-off 19.1 ps
   figure shift slow setup: 747.6 ps, sign-off 747.6 ps
   figure func typical setup: 321.3 ps, sign-off 321.3 ps
   figure func typical hold: 12.4 ps, sign-off 12.4 ps
   figure func fast setup: 400.5 ps, sign-off 400.5 ps
   figure func fast hold: 4.2 ps, sign-off 4.2 ps
   figure shift fast setup: 978.9 ps, sign-off 978.9 ps
   liberty_slow: passed (inputs setup: view less flat slack 15.5 to 31.1 ps; outputs setup -3.7 to -1.6 ps)
   liberty_typical: passed (inputs hold: view less flat slack 6.4 to 17.8 ps)
   liberty_fast: passed (inputs hold: view less flat slack 4.7 to 14.8 ps)

The netlist, SPEF and SDC of every mode and corner give sign-off's worst
setup and hold to 0.1 ps. The fast Liberty view's input hold margins
against the flat netlist (4.7 to 14.8 ps) are the smallest of the three
views, each of which was written with its corner alone loaded.

Run 031
-------

``make handoff`` wrote the views from run 031's final database (11 minutes),
the first build of release 1.2, which is not signed off (hold at the fast
corner misses by 13.3 ps at the inputs of two bank pairs). ``make
handoff-check`` read each of them back in fresh sessions (6 minutes), and
every read-back passed.

.. code-block:: text

   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 49.6 ps, sign-off 49.6 ps
   figure func slow hold: 18.9 ps, sign-off 18.9 ps
   figure shift slow setup: 744.0 ps, sign-off 744.0 ps
   figure func typical setup: 271.2 ps, sign-off 271.2 ps
   figure func typical hold: 4.8 ps, sign-off 4.8 ps
   figure func fast setup: 353.2 ps, sign-off 353.2 ps
   figure func fast hold: -13.3 ps, sign-off -13.3 ps
   liberty_slow: passed (inputs setup: view less flat slack 15.6 to 33.4 ps; outputs setup -5.0 to -1.6 ps)
   liberty_typical: passed
   liberty_fast: passed

The netlist, SPEF and SDC of every mode and corner give sign-off's worst
setup and hold to 0.1 ps, the fast corner's hold miss included.

Run 028
-------

``make handoff`` wrote the views from the final database of run 026 (13
minutes), after the hand-off's platform copy had found the kit's fast
sequential libraries edited and stopped (see run 026's record) and the kit
had been restored. ``make handoff-check`` read each of them back in fresh
sessions (7 minutes). Run 028 built the same layout: its final DEF is
byte-identical to run 026's, and its GDS differs only in the date stamps of
the library and of its 168 structures. So the views are those of the
signed-off block, and sign-off's figures in both runs are the same.

.. code-block:: text

   hand-off platform: 9 sequential libraries without the clock arc condition
   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 19.1 ps, sign-off 19.1 ps
   figure func slow hold: 25.1 ps, sign-off 25.1 ps
   figure shift slow setup: 736.3 ps, sign-off 736.3 ps
   figure func typical setup: 320.2 ps, sign-off 320.2 ps
   figure func typical hold: 17.5 ps, sign-off 17.5 ps
   figure func fast setup: 391.3 ps, sign-off 391.3 ps
   figure func fast hold: 8.3 ps, sign-off 8.3 ps
   figure shift fast setup: 976.5 ps, sign-off 976.5 ps
   liberty_slow: passed (inputs setup: view less flat slack 15.0 to 29.4 ps; outputs setup -3.8 to -1.3 ps)
   liberty_typical: passed
   liberty_fast: passed (inputs hold: view less flat slack 5.1 to 14.1 ps)

The netlist, SPEF and SDC of every mode and corner give sign-off's worst
setup and hold to 0.1 ps. The LEF abstract passed with the notch band now
closed to the block's signals: the top still gets the notch from 0.3 um
inside its edges, with a channel across the band for each pin on a notch
edge. The Liberty views stay optimistic at inputs and at output hold, and
read output setup up to 3.8 ps pessimistic, as the read-back allows.

Run 023
-------

``make handoff`` wrote the views from the final database of run 023 (11
minutes), after sign-off had judged it SIGNOFF OPEN at commit 4caa3e3, and
``make handoff-check`` read each of them back in fresh sessions (6
minutes). Every read-back passed, the GDS included: the final stage no
longer streams the notch's placement blockage, which had put a shape on
layer 26/0 in run 021.

.. code-block:: text

   signoff_match: passed
   gds: passed
   lef: passed
   figure func slow setup: 11.3 ps, sign-off 11.3 ps
   figure func slow hold: 13.3 ps, sign-off 13.3 ps
   figure shift slow setup: 736.5 ps, sign-off 736.5 ps
   figure func typical setup: 251.4 ps, sign-off 251.4 ps
   figure func typical hold: 4.8 ps, sign-off 4.8 ps
   figure func fast setup: 336.6 ps, sign-off 336.6 ps
   figure func fast hold: -3.0 ps, sign-off -3.0 ps
   figure shift fast setup: 976.7 ps, sign-off 976.7 ps
   liberty_slow: passed (inputs setup: view less flat slack 13.3 to 28.5 ps)
   liberty_typical: passed
   liberty_fast: passed

The netlist, SPEF and SDC of every mode and corner give sign-off's worst
setup and hold to 0.1 ps, the fast corner's hold miss of the six
drive-port inputs included. The Liberty views stay optimistic at inputs and
at output hold by the amounts above, as in run 021.

Run 021
-------


The hand-off was written by ``make handoff`` from the final database of run
021 (``build/flow/results/6_final.odb``, the layout that sign-off judged
SIGNOFF OPEN) and read back by ``make handoff-check``, on the unchanged run
021 build. The views were written with the scripts of commit 25d969d and read
back with those of commit e8eb450. Writing took 11 minutes and the read-back
6, on 4 threads. Every read-back passed except the GDS, so
``make handoff-check`` fails on run 021. Each bad input of ``make
handoff-check-case`` failed on the rule that it breaks:

.. code-block:: text

   gds_top_cell: fails as expected (FAIL top_cell: top cells: stray ssb)
   gds_bump_label: fails as expected (FAIL bumps_VDD: 20 of 21 bumps with an M7 pin labelled VDD)
   gds_pin_channel: fails as expected (FAIL pin_channels: 172 pins on the notch edges, 1 channels with metal off the pin's track: ...)
   signoff_other_layout: fails as expected (FAIL same_layout: .../cases/ssb.gds is not the GDS that sign-off judged ...)
   lef_pin_off_edge: fails as expected (FAIL pin_edges: 845 signal pins, 1 off plan: drv0_in_tdata[0] on M4 at (1.0, 7.92) (1.4, 7.944), ...)
   liberty_late_input: fails as expected (FAIL port_slacks: 2 of 1680 port figures outside their window: drv0_in_tlast max: ...)
   netlist_unmatched_port: fails as expected (FAIL sdc_objects: ssb_func_slow.sdc read with 3 messages: Warning 366: ... port 'drv0_in_valid' not found.; ...)

Changes to the views
--------------------

The first hand-off of run 021 copied the project's SDC files, which take
their port references from sign-off's ``sdc.tcl`` and so could not be read
without it. The hand-off SDC is now written by OpenSTA (``write_sdc`` in the
OpenROAD session) on the final database after the clock tree, one file for
each mode and corner. A script then replaces each ``-reference_pin`` by the
pin's late arrival for ``-max`` delays and its early arrival for ``-min``
delays, which is how OpenSTA takes the reference pin:

.. code-block:: text

   reference u_registers.g_map[6].u_map.value[19]$_SDFFE_PP0P_/CLK late 327.06 early 279.70
   set_input_delay 927.0626 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {drv0_in_tdata[0]}]

The Liberty views were written after ``set_drive 0``, which leaves a driving
cell in place, so every arc carried the clock port's ``BUFx4`` driver. The
views are now written from the plain func SDC with the clock ports' driving
cell replaced by the slew it gave, and each corner's library has a name of
its own (all three were ``ssb`` before).

.. list-table:: Slow-corner view before and after (ps)
   :header-rows: 1

   * - Arc
     - with the clock driver
     - without it
   * - ``core_clk`` clock tree, earliest and latest
     - 243.5 and 396.4
     - 227.6 and 379.5
   * - ``usb_clk`` clock tree, earliest and latest
     - 144.4 and 185.8
     - 128.9 and 168.8
   * - ``usb_clk`` to ``usb_out_tdata[3]`` rise, 0.36 fF
     - 319.0
     - 302.1

The LEF abstract was written with ``-bloat_occupied_layers``, which
obstructs M1 to M7 over the whole bounding box, the notch included. The
obstructions are now cut back to the L and a band of 0.3 um inside the
notch, where the floorplan's routing blockages start, and each of the 172
pins on the notch edges keeps a channel through that band on its own layer
and track:

.. code-block:: text

   abstract: the top gets 144.318 144.21 240 240 um
   abstract: 172 pin channels across the band
   abstract: 11 obstructions cut back to the L

The kit's clock gates condition their clock arcs on ``ENA`` and ``SE``. In
shift mode, with ``SE`` held at 1, OpenSTA then passes no edge through them,
so the first shift read-back found 18,035 unconstrained endpoints, and the
shift SDC took its mean clock arrival over the ungated registers only (312.3
ps for ``core_clk`` at the slow corner, against sign-off's 303.4). The
hand-off sessions and the read-back now read copies of the sequential
libraries without that condition (``make handoff-platform``).

.. list-table:: Read-back before and after these changes, run 021
   :header-rows: 1

   * - Rule
     - before
     - after
   * - LEF: notch free beyond the band
     - obstructed on M1 to M7
     - free
   * - LEF: channels of the 172 notch pins
     - 172 blocked
     - 172 free
   * - shift mode, unconstrained endpoints at each corner
     - 18,035
     - 0
   * - shift mode, slow corner, setup and hold (sign-off 733.5 and 3.0 ps)
     - 976.4 and 24.3 ps
     - 733.5 and 3.0 ps

Read-back
---------

Every read-back runs in a fresh session, with a reader other than the
script that wrote the view.

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - View
     - Reader
     - Rules
     - Result
   * - sign-off output
     - python
     - the GDS hash that sign-off recorded is the hand-off GDS's, so its figures belong to this layout
     - pass (verdict OPEN)
   * - ``ssb.gds``
     - KLayout
     - one top cell ``ssb``, bounding box 240 x 240 um, shapes only on M1 to M7, V0 to V6, cell base layers and the die area layer, nothing deeper than 0.3 um into the notch (deepest 257 nm), no metal off a notch pin's track in its channel, a labelled M7 pin on each of the 21 VDD and 21 VSS bumps
     - **fails**: one shape on 26/0
   * - ``ssb.lef``
     - OpenROAD, with the platform's technology LEF
     - size, class, M1 to M7 obstructed over the L and free over the notch beyond the band, 845 signal pins on their planned edge and layer, a free channel for each of the 172 notch pins, VDD and VSS as 21 M7 bump strips each
     - pass
   * - ``ssb.v``, ``ssb_*.spef``, ``ssb_*_*.sdc``
     - OpenSTA
     - links with no logic cell missing, every driver on a loaded net annotated, every SDC object found, no unconstrained endpoint, worst setup and hold beside sign-off's
     - pass, 6 of 6
   * - ``ssb_*.lib``
     - OpenSTA
     - a one-instance wrapper with the func port constraints, each port's slack within its window of sign-off's flat figure
     - pass, 3 of 3

The GDS carries the notch's placement blockage as one box (144.018, 143.91
to 240, 240 um) on layer 26/0. The stream's layer map has no entry for the
placement blockage layer (``PLACEMENT_BLK`` in the generated
``klayout.lyt``), so KLayout gave it a free layer number. The fix belongs to
the GDS stage: leave placement blockages out of the stream or map them to a
marker layer that the kit names. It was not made here, so ``make
handoff-check`` fails on run 021.

The netlist keeps 162,046 fill, decap and tap cells of 15 masters that the
kit's Liberty does not model. They link as black boxes with no connected
pin, which the read-back accepts. 1,477 drivers carry no parasitics: 1,363
clock-tree dummy loads on no net and 114 unused memory outputs on nets
without a load.

.. list-table:: Worst slack of the hand-off netlist, SPEF and SDC against sign-off, run 021 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - func
     - slow
     - -14.1
     - -14.1
     - 3.0
     - 3.0
   * - func
     - typical
     - 243.2
     - 243.2
     - 2.6
     - 2.6
   * - func
     - fast
     - 329.0
     - 329.0
     - -1.4
     - -1.4
   * - shift
     - slow
     - 733.5
     - 733.5
     - 3.0
     - 3.0
   * - shift
     - typical
     - 889.3
     - 889.3
     - 2.6
     - 2.6
   * - shift
     - fast
     - 975.4
     - 975.4
     - -1.4
     - -1.4

Timing views against flat timing
--------------------------------

Each view is linked in a one-instance wrapper, with the func SDC's commands
that name only ports and clocks, and each port's setup and hold slack is held
to sign-off's flat figure at the same corner. Sign-off lists only the worst
path of each endpoint, so an input whose own worst path ends where another
startpoint is worse has no exact figure there. For those the netlist
read-back's figure is taken. The two agree within 0.001 ps at every port
figure that sign-off lists (1,592, 1,598 and 1,600 at the slow, typical and
fast corners) except the setup figure of ``drv1_out_tready`` at the slow and
typical corners, which sign-off gives 107 and 76 ps higher from an endpoint
that is not that port's worst. The resets and ``scan_en`` are left out: the resets
are bounded without clock latency, which a view can't reproduce, and
``scan_en`` is held by case analysis in func mode.

The window follows from how ``write_timing_model`` builds the view. It writes
the view without the SDC's derates, and the top's 5% derates reach the
view's delay arcs but not its checks. An input's setup and hold slack is
therefore better in the view by 5% of its data delay d plus the capture
clock latency c. With the view's own setup constraint s = d - c + t_setup,
hold constraint h = c - d + t_hold, c at most the clock's latest tree path L
and the kit's setup times from -30.4 ps and hold times up to 62.5 ps, the
window is -2 to 0.05 (s + 2L + 31) + 2 ps for setup and -2 to 0.05 (2L - h +
63) + 2 ps for hold. An output's clock-to-output arc is the late analysis'
arrival, so its setup slack may differ by the interpolation over the view's
load table, allowed as 2% of the arc plus 2 ps. Its hold reads the same late
arc, while flat timing takes the early analysis with its smaller slews:
-2 ps to 10% of the arc plus 2 ps is allowed there. The 10% is an allowance,
not a bound derived from the kit.

.. list-table:: View less flat slack, run 021 (ps)
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Largest share of a window
   * - slow
     - 13.0 to 30.8
     - 10.1 to 23.5
     - -3.7 to -1.1
     - 15.4 to 30.0
     - 80% (``usb_in_tvalid`` setup)
   * - typical
     - 9.8 to 23.1
     - 7.5 to 17.4
     - -3.7 to -0.9
     - 10.6 to 21.7
     - 79% (``usb_in_tvalid`` setup)
   * - fast
     - 8.0 to 18.8
     - 5.8 to 14.3
     - -3.3 to -0.8
     - 7.7 to 16.3
     - 77% (``usb_in_tvalid`` setup)

1,680 port figures were compared at each corner, 91, 85 and 82 of them
(slow, typical, fast) from the netlist read-back.

Not checked
-----------

- The views of shift mode: the Liberty views are written for func mode only.
- The GDS against the LEF: the two are read back separately, and no rule
  compares their pins. The channels are held free of other metal in the GDS
  and open in the LEF, each by its own read-back. In the GDS each channel
  holds only its pin's own wire, up to 0.11 um into the notch.
- The SPEF files are equal at the three corners, because the kit has one
  extraction rule set.
- Figures resting on the memories' typical-only views are estimates at the
  slow and fast corners.
