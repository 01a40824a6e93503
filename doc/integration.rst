Integration notes
=================

The ``ssb`` block is delivered as a hard block for the storage bridge. It sits in an L around the USB link controller, which takes its northeast notch, and connects to the link controller on the notch's inner edges, to the four drive front ends on its west edge, to the chip's clocks, resets and scan controller, and to the supply bumps on M7. The ports, packet formats and registers are specified in *Interface*. This note lists what the chip must provide and what it receives. Figures come from the routed block of run 021 and its sign-off run unless a row names another source.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Requirement
   * - ``core_clk``
     - 800 MHz in functional operation, 100 MHz in scan shift. Clock of the drive ports.
   * - ``usb_clk``
     - 312.5 MHz in functional operation, 100 MHz in scan shift. The link controller's clock. No phase or frequency relation to ``core_clk`` is assumed.

Each clock enters at its port and is buffered inside the block down to every register and memory. The insertion delay below runs from the port's clock edge to the register clock pins, with the ``BUFx4_ASAP7_75t_L`` driver that the block's constraints assume at the port. It is the same in both modes, because scan shift changes no buffer of the tree and every clock gate passes the clock while ``scan_en`` is high. The memories' clock pins are reached later than any register, and the latest clock tree path of each timing view ends at one of them.

The released block is that of run 028, whose tree is built with balanced clock-gate branches as in run 023. On sign-off's parasitics its ``core_clk`` pins, memories included, are reached at 283.2 to 390.6 ps at the slow corner, 213.5 to 294.9 ps at the typical corner and 173.4 to 241.9 ps at the fast corner (``make clock-check``), with mean register arrivals of 308.7, 232.2 and 190.0 ps (sign-off), and its ``usb_clk`` pins at 150.1 to 176.9 ps at the slow corner. The table below gives the same items for run 021, with the timing views' tree paths.

Release 1.2's block (run 035, not signed off) gates every memory clock and most registers: on sign-off's parasitics its ``core_clk`` pins, memories included, are reached at 283.0 to 377.3 ps at the slow corner, 210.0 to 278.7 ps at the typical corner and 169.1 to 230.3 ps at the fast corner (``make clock-check``), with mean register arrivals of 318.5, 238.4 and 193.8 ps (sign-off's port-skew means), and its ``usb_clk`` pins at 150.1 to 191.8 ps at the slow corner. The port budgets below count from these means in that block's hand-off views.

.. list-table:: Clock insertion delay, run 021 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - Timing view, earliest and latest tree path
   * - ``core_clk``
     - slow
     - 253.4
     - 303.4
     - 352.5
     - 227.6 and 379.5
   * - ``core_clk``
     - typical
     - 191.6
     - 228.9
     - 279.7
     - 174.6 and 281.6
   * - ``core_clk``
     - fast
     - 157.4
     - 187.9
     - 240.3
     - 145.2 and 238.6
   * - ``usb_clk``
     - slow
     - 148.8
     - 167.7
     - 179.2
     - 128.9 and 168.8
   * - ``usb_clk``
     - typical
     - 107.4
     - 124.4
     - 135.3
     - 94.3 and 128.8
   * - ``usb_clk``
     - fast
     - 84.5
     - 100.4
     - 113.2
     - 75.3 and 108.7

The register figures are sign-off's, one value for each of the 15,801 ``core_clk`` and 1,488 ``usb_clk`` registers. The timing views count from the clock pin without the port's driver, because the chip times its own driver, so their paths are shorter by that driver's delay (about 17 ps at the slow corner). The chip's clock tree must balance its own registers that exchange data with the block against the mean figure at each corner, since the port budgets below count from it.

Resets
------

``core_rst_n`` and ``usb_rst_n`` are active low and may be asserted and released without regard to either clock, each alone or both together. Each must stay low for at least the minimum low time in *Interface*, section *Resets* (16 ``usb_clk`` cycles in this release). Both clocks must run while either reset is low and until the ports take transfers again, because the domain that enters reset first waits for the other domain's acknowledgement before its registers are reset.

A reset of one domain stops the other domain's side of the crossing and leaves the rest of its state intact. The chip's reset sequencing should therefore follow these rules:

- At power-up, hold both resets low with both clocks running for the minimum low time, then release them in either order.
- After scan test, apply both resets before functional use, since shift leaves every register with pattern data.
- A reset of one domain alone is allowed at any time, also in mid-traffic. The link controller and the drive front ends must then follow the recovery rules below.

The clock edges at which the ports stop after a reset input falls, and the window in which each port takes its first transfer after the input rises, are given in *Interface*, section *Resets*. The chip must not rely on an earlier transfer.

Flow control after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - After ``core_rst_n`` alone
     - After ``usb_rst_n`` alone
   * - ``usb_in``
     - ``tready`` is low from the reset's entry until its window after the release. A packet that was in progress is discarded up to its ``tlast`` and counted in ``CUT_BEATS``.
     - ``tready`` is low from the reset's entry until its window after the release.
   * - ``usb_out``
     - A waiting beat stays valid until taken, then one beat with ``tlast`` 1, ``tkeep`` 0 and ``tuser`` 3 ends the packet. After the release the block sends one restore credit event for each drive, drive 0 first, before any data packet or ERDY event.
     - The bulk-in packets being sent or read ahead are discarded, also after the release, and counted in ``CUT_PACKETS``. Every stream's credit is withdrawn. After the release the block sends the restore events and one ERDY for each stream that holds data, before any data packet.
   * - ``drvk_in``
     - ``tready`` is low during the reset. A packet that was partly taken is dropped, and the next beat after the release starts a new packet.
     - Keeps running, since a reset of the other domain leaves the core state intact.
   * - ``drvk_out``
     - ``tvalid`` is low during the reset. A packet in progress is cut without ``tlast``.
     - Keeps running, since a reset of the other domain leaves the core state intact.

Credits held by the link controller from before a reset of either domain are void once the restore events arrive. A data packet started on such a credit is discarded and counted in ``ERR_NO_CREDIT``. A drive front end must be reset with ``core_rst_n``, or must discard a partly received packet and resend a partly sent one from its first beat, because a drive port has no abort marker.

Link controller
---------------

The link controller must observe these rules on ``usb_in`` and ``usb_out``.

- AXI4-Stream. Once ``tvalid`` is high it stays high with the beat unchanged until the transfer.
- Bulk-out credits. A data packet for drive k is started only against a credit for drive k that has been received and not yet used. The drive is the one that the stream-to-drive map gives for ``tid`` when the packet's first beat is taken. A packet without a credit is discarded and counted in ``ERR_NO_CREDIT``.
- Credit events. A credit event with restore 0 adds its count to the credits held for its drive. One with restore 1 replaces them.
- Primes. The host's packet credit for a stream is passed on as a prime event. Credit adds up to 31 per stream, and a prime of 0 withdraws it. A stream that holds data and has no credit gets one ERDY event, and the next only after a prime.
- Register packets. A request is a single beat, and its ``tid`` is a tag returned in the response. Reads are answered in request order between data packets. A read that is unanswered when a core reset starts gets no response.
- Aborted packets. A ``usb_out`` data packet whose last beat carries ``tuser`` 3 must be discarded whole. A drive packet longer than 1,024 bytes ends this way after 1,024 bytes.
- Malformed packets. The link controller must send none (see *Interface*, *Malformed packets*). One that arrives is discarded and counted in ``ERR_MALFORMED``.

Drive front ends
----------------

- Each in port takes packets of 1 to 1,024 bytes with ``tid`` the stream number. A longer packet is cut after 1,024 bytes and reaches ``usb_out`` as aborted, and an empty packet is discarded. ``tkeep`` is all ones except on the last beat, where it is contiguous from bit 0.
- ``drvk_in_tready`` falls when a packet's first beat finds the port holding more than its quota less 16 cells, up to 7 beats into that packet. It stays low until cells are released, which for bulk-in data means until the host has primed and drained that drive's streams. It is also low while the port is disabled in ``CONTROL``.
- ``drvk_out_tready`` may be held low for any time. The other drives and ``usb_in`` are not held up, because each drive's bulk-out share is protected by credits.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
     - Driver
     - Load
   * - ``usb_in_*``, ``usb_out_*``
     - ``usb_clk``
     - 1,120 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - ``drv*``
     - ``core_clk``
     - 600 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - both
     - 2,000 ps in shift, 600 ps in functional mode
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``core_rst_n``, ``usb_rst_n``
     - own domain
     - asynchronous, 1,250 ps to the first synchronizer stage
     - ``BUFx4_ASAP7_75t_L``
     -

The delays count from the mean clock arrival at the block's registers (the mean column above), not from the clock pins, and the minimum delay is 0 ps on every port. Every input goes to a register and every output comes from one. In the hand-off SDC each delay is written as a number from the clock's ideal edge: the budget plus the clock arrival at the register nearest the mean, its late arrival for ``-max`` and its early arrival for ``-min``, as sign-off takes it.

.. list-table:: Clock arrival added to the port budgets in the hand-off SDC, run 028 (ps, late and early)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 331.8 and 285.6
     - 250.8 and 213.5
     - 204.8 and 175.1
   * - ``usb_clk``
     - 180.5 and 150.0
     - 133.2 and 111.9
     - 107.3 and 90.8

Pin map
-------

Signal pins are 0.4 um long strips on the die edge, on the routing tracks of their layer. Coordinates are pin centres from the block's origin, in um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span along the edge
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west (x = 0)
     - M4
     - y 1.98 to 7.60
   * - ``drv0_in_*``, ``drv0_out_*``
     - west
     - M4
     - y 7.93 to 65.05
   * - ``drv1_in_*``, ``drv1_out_*``
     - west
     - M4
     - y 65.39 to 122.51
   * - ``drv2_in_*``, ``drv2_out_*``
     - west
     - M4
     - y 122.84 to 179.96
   * - ``drv3_in_*``, ``drv3_out_*``
     - west
     - M4
     - y 180.30 to 237.42
   * - ``usb_clk``, ``usb_rst_n``, ``usb_in_*``
     - notch, west inner edge (x = 144.018)
     - M4
     - y 144.92 to 194.70
   * - ``core_clk``, ``core_rst_n``, ``usb_out_*``
     - notch, south inner edge (y = 143.91)
     - M5
     - x 145.02 to 204.88
   * - ``VDD``, ``VSS``
     - 21 bumps each
     - M7
     - see *Metal stack and supply*

Within each group the pins stand in dictionary order of their names, northwards on the vertical edges and eastwards on the south inner edge, on a pitch of about 0.35 um on the west edge and 0.576 um on the notch edges. The LEF abstract gives every pin exactly.

Metal stack and supply
----------------------

The block uses M1 to M7 only, and the routed GDS holds no shape on M8, M9, V7 or V8. The chip has no layer above M7, so the top must route nothing over the L on any layer: the abstract obstructs M1 to M7 over the whole L. The top may place and route in the notch, except in a band of 0.3 um along the notch's two inner edges, where the block's own rails, vias and wires reach up to 0.26 um into the notch (the deepest shape in the GDS of run 021). From run 026 on the block routes no signal in the notch: M2 to M7 are blocked from the notch edges, and signals do not use M1, so only the edge rail and its via stacks' pads reach into the band. The abstract obstructs that band too, with one channel for each pin on a notch edge, on the pin's layer and its track, through which the top connects to the pin. Nothing of the top may stand in the band outside those channels.

VDD and VSS enter only through the M7 bump pins, which are the block's only supply pins. Each rail has 21 bumps on a 50 um grid, VDD at 10 um plus multiples of 50 um in both axes from the block's origin and VSS 25 um further on, and each bump pin is a strip of up to 16 um on an M7 strap of its own rail. The block's static IR-drop budget is 3% of 0.7 V (21 mV) per rail, counted from its bump pins, so the drop in the chip's supply up to the bumps comes on top of it and must be budgeted at the chip level.

Constraints and modes
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Project constraints
     - Hand-off constraints
     - ``scan_en``
     - Clocks
   * - ``func``
     - ``constraints/ssb_func.sdc``
     - ``ssb_func_slow.sdc``, ``ssb_func_typical.sdc``, ``ssb_func_fast.sdc``
     - 0
     - ``core_clk`` 1,250 ps, ``usb_clk`` 3,200 ps
   * - ``shift``
     - ``constraints/ssb_shift.sdc``
     - ``ssb_shift_slow.sdc``, ``ssb_shift_typical.sdc``, ``ssb_shift_fast.sdc``
     - 1
     - both 10,000 ps

Both project files read ``constraints/ssb_common.sdc``, which takes the port delays' reference from the sign-off installation's ``sdc.tcl``. The hand-off files are written from them by OpenSTA on the final database after the clock tree, one for each mode and corner, as plain SDC: propagated clocks, port delays as numbers, and every exception with its objects written out. They need neither that file nor any variable. Every crossing between ``core_clk`` and ``usb_clk`` and each reset input is bounded by a maximum delay of 1,250 ps without clock latency and has no hold check. No other path is excepted.

Hand-off
--------

``make handoff`` writes the hand-off under ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ssb.gds``
     - routed layout, M1 to M7, standard cells included and memories as empty cells
   * - ``ssb.lef``
     - abstract: size, pins, supply bumps and obstructions over the L
   * - ``ssb.v``
     - final netlist, fill, decap and tap cells included
   * - ``ssb_slow.lib``, ``ssb_typical.lib``, ``ssb_fast.lib``
     - timing views of functional mode, one for each corner
   * - ``ssb_slow.spef``, ``ssb_typical.spef``, ``ssb_fast.spef``
     - extracted parasitics (the kit has one extraction rule set, so the three files are equal)
   * - ``ssb_func_*.sdc``, ``ssb_shift_*.sdc``
     - plain constraints of each mode at each corner
   * - ``make_platform.tcl``
     - the technology set-up script that removes M8, M9 and their vias from the kit

The project's own SDC files, which source the sign-off installation's ``sdc.tcl``, are not handed off. ``doc/handoff.rst`` is the one-page note of the M6 and M7 track use and the IR-drop figures. ``make handoff-check`` reads every view back in a fresh session, with a reader other than the script that wrote it (KLayout for the GDS, OpenROAD for the LEF, OpenSTA for the rest), and fails if any read-back fails. Its results on runs 021, 023 and 028 are recorded in ``runs/handoff.rst``.

The timing views are written by OpenSTA's ``write_timing_model`` and are simpler than the block. Their checks at the inputs are written without the block's 5% derates, which the top's derates reach only on delay arcs, so an input's setup and hold slack read from a view is up to 5% of its internal data delay and clock latency better than flat timing (at most 30.8 ps at the slow corner in run 021). A view keeps only the late clock-to-output delay of each output, so hold at an output reads better than flat timing too, by the difference between the late and early analyses of its path (at most 30.0 ps at the slow corner in run 021). The top must keep these margins at the block's ports, or time the block flat from ``ssb.v`` and the SPEF.

The flow reads the installed ASAP7 platform only through a run-time copy under ``build/platform``, and ``make kit-check`` holds the installed files to the manifest ``scripts/platform/kit.sha256`` before that copy is made and before ``make ci`` and ``make signoff`` start. A build on an edited kit therefore stops before synthesis, naming each changed file.

Scan
----

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``, all on the west edge at the south end. Chain 0 holds the ``usb_clk`` flops and chains 1 to 7 the ``core_clk`` flops, and no chain crosses between the domains. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock gate. The scan flops have only an inverted output, so a chain inverts its data at every flop and a pattern leaves a chain inverted when the chain length is odd. The chain lengths are reported by ``make scan-check``. In the clock-tree database of run 013 chain 0 holds 1,488 flops and each other chain 2,257, and the flow stitches them again on every run, so the lengths can change. ``scan_en`` must be low in functional operation, and both resets must be applied after scan test before functional use.
