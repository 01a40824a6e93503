Run 025: the ECO's second route of the nets named by violations
================================================================

``make signoff SIGNOFF_ARGS=--record`` was started at 03:48 UTC from a fresh
clone of commit 958ca34, which adds to run 024's flow the ECO's rounds and
the second route of nets named by violations that a route leaves. It ran
beside run 024 until 04:54 and was stopped at 06:01, in its first ECO
round, so it gave no sign-off figures.

Up to the ECO's incremental route it repeated run 024 exactly (8 threads in
both): synthesis to the global-route repair, the detailed route (48 min
here, with other runs beside it) with +2.7 ps of setup and -8.4 ps of hold
(7 endpoints), then 430 cells new, moved or resized, 790 nets to route
again, and an incremental route of 27 minutes that ended with the same two
M3 spacing violations of net ``_042729_`` against the notch's obstruction.

The second route then took effect as written:

.. code-block:: text

   figure eco retry 1: 1 nets named by violations, 1 of them routed again
   first pass: 2 violations; from pass 5 on: 3 violations, all on _042729_
   violation type: Metal Spacing
   	srcs: obstruction: ... net:_042729_
   	bbox = (166.1040, 144.1940) - (166.1220, 144.2100) on Layer M3

Routing the net alone again did not help: the router took the same strip.
``_042729_`` runs from an ``AND3x1`` at (167.2, 143.4) um and a ``BUFx2`` at
(167.0, 143.6) um, in the two rows under the notch's south edge, to an
``OA211x2`` and a ``NAND2x1`` at (141, 164) um, west of the notch, so it
turns around the notch's inner corner. Run 024's fallback also left
``net828``, which feeds the ``usb_out`` port buffer ``output828`` at
(193.8, 143.6) um, whose pin stands on that edge. Both end M3 wires 16 nm
below the obstruction, which starts 0.3 um inside the notch so that the
rail's via stacks on the edge keep their pads. The ``usb_out`` pins are M5
shapes below the edge (y = 143.51 to 143.91 um, read from the repaired
database), so the M3 ends in the strip are the router's own choice.

What the run leaves open: the fix belongs to the strip, not to the ECO. The
candidates are an obstruction over the strip on the signal layers between
the stack columns, or an obstruction that begins at the pins' ends plus the
spacing. Neither was built or tried. The ECO's second and third rounds did
not run.
