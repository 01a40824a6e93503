ssb documents
=============

- `Specification <specification.html>`_ describes the design: units, pipelines, memories, clocks and resets, floorplan and clock trees, sizes and margins, and verification with its results.
- `Interface <interface.html>`_ specifies the ports, packet formats, registers and reset behaviour.
- `Integration notes <integration.html>`_ list what the chip must provide to the block and what the hand-off contains.
- `M6 and M7 use and static IR drop <handoff.html>`_ is the one-page note of the grid's and the signals' use of M6 and M7 and of the block's static drop, for the hand-off.
- `Design review <design_review.html>`_ lists the faults found when the design was reviewed and by the protocol models, and how each was closed.
