Design review
=============

The block plan was reviewed against the specification's requirements before any design work. Each fault was worked through the plan as a concrete case, by reading and arithmetic, and the plan was then changed. A second review of the changed plan added cases R1 to R6, and the Murphi models of the queue manager and allocator found four more faults, M1 to M4. The clock-power work after release 1.1 had a review of its own, P1 to P5. The tables give each failing case, its severity, the fix as the design now has it, and the test or run that covers it.

High severity means lost or corrupted data, a lock-up in legal operation, or a layout that cannot be built. Medium means the same harm after an unusual but legal input, or a budget that cannot close. Low marks a wrong figure or a missing rule that would have misled the design work.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``core_rst_n`` falls under full-rate ``usb_in``. The core registers reset about 12 ns before ``usb_in_tready`` falls, so 1 to 3 beats are accepted into logic in reset and lost. The egress write pointer returns to zero while the usb reader still counts entries, so stale beats are sent in most phases.
     - High
     - Entering reset is a handshake. The domain drops ready on its ports and requests, and it applies its register and pointer reset only after the other domain has stopped its ports and FIFO halves and acknowledged. Synchronizers that carry the other domain's state reset to not ready.
     - ``resets``, with ``tready`` checked low whenever the logic behind the port is in reset and a scoreboard for beats never sent. SBY proof ``formal/async_fifo``. Sign-off's gatesim ran ``resets`` on the synthesized and the final netlist from three random starts and from all ones, and it passed (run 021).
   * - DR2
     - A core reset cuts a 1,024-byte bulk-in packet after beat 40 on ``usb_out``. Dropping ``tvalid`` without a handshake breaks AXI4-Stream, and the next packet continues the open one. On ``usb_in`` the link controller resumes its cut packet, and the tail reaches a drive as a whole packet.
     - High
     - The usb side holds a waiting beat until it is accepted and then closes the packet with one beat that has ``tlast`` set, ``tkeep`` zero and ``tuser`` 3. On ``usb_in`` it discards beats up to the next ``tlast`` and counts them.
     - ``abort``, also on the synthesized and the final netlist in sign-off's gatesim (run 021, pass)
   * - DR3
     - The packer reads the last cell of packet P1 while its ``next`` field still holds a free-list link. An append of P2 then writes the tail link, and the remove takes the stale link as the new head. P2 leaks from its quota, and a cell that ``usb_in`` still owns is sent, released and granted twice.
     - High
     - A remove returns the stream's new head from the ``next`` field of the removed packet's last cell, read after the tail link of every earlier append to that stream. A tail link that wrote that cell replaces the read data, because the read can overtake it. A reader never follows the ``next`` field of an end-of-packet cell, and the writes that an append or remove depends on land in the table before it is answered.
     - ``model/murphi/ownership.m``, ``model/murphi/pipeline.m``, ``race``, and the held-link cases in ``tests/unit/alloc`` for the packer and every drive out port (M1, M2)
   * - DR4
     - ``drv0_out_tready`` is held low. Drive 0's bulk-out fills the ``usb_in`` quota, the next data packet at the ingress FIFO head gets no cell, and ``usb_in`` stops for every drive, every prime and every register read. A drive that takes no bulk-out until its bulk-in drains then deadlocks the block.
     - Medium
     - Each drive has an equal bulk-out share of the ``usb_in`` quota and is flow-controlled by packet credits (R1). Register and event packets never wait for cells.
     - ``stall``
   * - DR5
     - At 6 bank pairs the reset quotas add up to 512 against 384 cells. Unprimed bulk-in fills the buffer, the bulk-out packet at the ingress FIFO head gets no cell, and the primes behind it never arrive.
     - Medium
     - The reset quotas add up to the cells built, 192 + 4 x 48 = 384 at the 6 bank pairs built (R1). A quota write that would overcommit the buffer is refused (R4). The never-used counter skips bank numbers that are not built.
     - ``quota`` at 6 bank pairs
   * - DR6
     - After reset the first bulk-out packet on an unmapped stream takes its drive from a descriptor field that reset never wrote. The drive queue tails go unknown in four-state simulation, and in silicon the packet goes to a random drive.
     - Medium
     - The stream-to-drive map is a register table in flops that resets to stream s on drive s mod 4.
     - ``make xcheck`` (four-state, on the RTL; passes in run 021). ``make xcheck-netlist`` runs the same check on the final netlist of run 021 with the kit's cell models: no control output is unknown in the 550 ``usb_clk`` and 1,407 ``core_clk`` cycles after both resets, and the packet leaves whole on drive 1 (pass, and also on the synthesized netlist with ``XCHECK_NETLIST=build/flow/results/1_synth.v``). With ``scan_en`` floating it fails on ``drv0_in_tready`` (``make xcheck-netlist-case``). Sign-off's gatesim runs every bench case on the netlist from random and all-ones starts, which passed.
   * - DR7
     - Three bank pairs of 47.44 um take 142.3 um of the north arm's 144 um at a 240 by 240 um box. The 1.7 um left cannot hold the drive strip, the halos and the clearance to the notch.
     - High
     - Two pairs stand on the north edge, and the others are split between one column against the east edge and the south edge between the drive strip and that column. The 6 bank pairs built stand two north, two east and two south.
     - The macro placement stage at the floorplan (run 011) and the CI floorplan check (macro clearance to the drive strip and the notch, halos, orientation, ``check_placement``). On the final database of run 028 every macro and pin rule passes. Utilization is 46.7% of the L at placement against the starting 48%, and 48.9% after routing, which is reported without a limit.
   * - DR8
     - With the kit's layer resistances and 60 mW, the M6 and M7 mesh drops 1.3% to 2.1% against a 1.2% share. With VDD bumps at 25 um plus multiples of 50 um, the VSS bumps land on the outline and in the notch, VSS keeps 12 bumps against 21, and the mesh alone drops 3.5%.
     - Medium
     - The bump origin gives both rails the same count, with no bump within 5 um of an edge or in the notch. Each bump pin is a 16 um strip on one strap of its own rail. M6 straps are 0.288 um wide and centred on rails of their own net. The 3% limit is split into 2.0% for the mesh, 0.5% for via stacks and rails and 0.5% margin.
     - ``pdn`` with ``analyze_power_grid`` on the placed database (bump pins as the only sources, macro currents set, both nets, runs 006, 007, 012 and 013), then sign-off's ir check on the routed database with the bump pins as the only supply pins: 2.26% on VDD and 1.65% on VSS at 76.0 mW (run 028, estimates). Split by ``make ir-split``: worst mesh share 1.63% and 1.65%, worst rail and stack share 1.38% and 1.22%, so the rails and stacks exceed their 0.5% share while the whole stays under 3%. The narrow rail stacks of run 023 raised the VDD rail and stack share from 1.19% (run 021).

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan gave ``usb`` one 128-bit beat every 2.56 core cycles. At 128 bits per 6.4 ns it is one beat every 5.12 core cycles.
     - Low
     - Port rates are derived from 5.12 core cycles per beat.
     - ``workload``
   * - L2
     - The latency table left out the burst-queue register, the descriptor read's wait for a read slot and a read-request register, which brings the path to 11 of its 12 cycles.
     - Low
     - The select register is the burst queue's tail, the scheduler's descriptor reads go ahead of queue-manager writes, and the egress FIFO storage is written from the crossbar register, for 8 cycles.
     - ``latency``
   * - L3
     - A chain read on the free list's SRAM replaces the output that holds the next free entry.
     - Low
     - The third free-list entry is captured in flops after each pop. The loop through the SRAM output, about three mux levels and the read address is 450 to 520 ps at the slow corner.
     - ``model/murphi/pipeline.m``, and the loop's timing at sign-off
   * - L4
     - Under last-in-first-out a released cell is the next one granted, so a release before the last read beat leaves the bank lets a writer overwrite data still being read. A stream queued twice would burst from a stale head.
     - Low
     - A cell is released only after its last read beat has left the bank. A stream is masked from the select while it is queued or bursting.
     - ``model/murphi/ownership.m``, ``model/murphi/pipeline.m`` and ``race``
   * - L5
     - A quota below the 16 cells of one packet, or a packet without ``tlast``, locks its port.
     - Low
     - Quotas have a minimum (R1, R4), and packets are cut or dropped at 1,024 bytes (R6).
     - ``registers`` and ``malformed``
   * - L6
     - A release cannot tell which port's quota to credit.
     - Low
     - Each next-pointer entry records the write port that filled the cell.
     - ``quota``
   * - L7
     - A gated register whose clock gate is closed during reset misses the synchronous reset.
     - Low
     - Every clock gate is enabled while its domain is in reset.
     - ``resets`` and ``make xcheck``
   * - L8
     - A scan chain of ``usb_clk`` flops alone holds about 1,700 flops against about 1,120 in each core chain.
     - Low
     - The 8 chains are split between the domains from the trial flop counts, so that the longest chain stays within 10% of the mean.
     - CI floorplan check (chains)
   * - L9
     - The stage budget of 1,080 ps left out the scan-flop timing, and the SRAM setup was not derated.
     - Low
     - A core_clk stage has about 1,030 ps of logic and wire with SDFHx1 timing. SRAM paths use 240 ps clock-to-output and 50 ps setup after derating.
     - Setup check of sign-off
   * - L10
     - Pair channels had no M7 straps, the corner-bus estimate left out the via-stack pads on M2 to M6, and a bump pad wider than the gap between opposite straps would short them.
     - Low
     - M7 straps of both nets cross every row segment, pair channels included. The corner-bus estimate counts the via-stack pads, and bump pins are strips on one strap.
     - ``pdn`` and the CI floorplan check
   * - L11
     - About 2,500 hold buffers at the SRAM inputs and the tap cells are outside the estimate of 50,000 instances.
     - Low
     - The densities of the channels and the inner corner leave room for them.
     - ``floorplan`` and the CI floorplan check (utilization)
   * - L12
     - The address, enable and clock pins of the 256x64 macro sit in the top 4 um of its pin edge, which is the closed end of some channels.
     - Low
     - A pair is flipped (MX) where that brings these pins to its channel's open end.
     - ``macro placement`` and the CI floorplan check (macro orientation)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stop event for a drive reaches the link controller only after it may have committed further packets for that drive. A share of 32 cells holds two packets, fewer than can be committed in that time, so data packets arrive for a full share in normal operation and are discarded.
     - High
     - Bulk-out flow control uses per-drive packet credits. The link controller starts a data packet for drive k only against a credit that it has already received, and each credit reserves 16 cells of the drive's share. The reset quotas are one half of the cells for ``usb_in`` and one eighth for each drive in port (256 and 64 at 8 bank pairs, 192 and 48 at 6). The minimum quota is 64 cells for ``usb_in`` and 16 for a drive in port. A data packet that arrives without a credit is discarded to ``tlast`` and counted.
     - ``stall`` and ``malformed``
   * - R2
     - After a core reset alone the link controller still holds the stop state that it had for a drive, and nothing after the reset releases it, so bulk-out to that drive stays stopped.
     - High
     - After every core reset and every USB reset, the block sends a credit restore event for each of the four drives before any data. A restore replaces the link controller's credit count for that drive, and a packet whose first beat is taken on ``usb_in`` before its drive's restore event is taken on ``usb_out`` is refused.
     - ``resets``, and ``old_credits`` in the ``abort`` run
   * - R3
     - A USB reset alone arrives while a bulk-in packet is being sent. When the USB side returns, the rest of the packet goes out and the link controller takes it as a whole packet. ERDY events pending at the reset are lost, so streams that hold data are never primed again.
     - High
     - While the USB side is in reset, the core side discards every bulk-in packet in progress to its end, also after the USB side has returned (removed, released and counted in ``CUT_PACKETS``), and clears every prime and credit of the scheduler. When the USB side returns, it sends ERDY again for every stream that holds data and restores the credit state of every drive.
     - ``resets`` with ``usbcut`` and ``usbprime``, and the link-down cases in ``tests/unit/ports`` (two packets in progress are both dropped and counted)
   * - R4
     - A quota write moves quota away from a port that still holds more cells than its new quota. The other ports' quotas and the cells held then exceed the buffer, so a port within its quota can get no cell.
     - Medium
     - A quota write is refused and counted when the ports' terms would add up to more than the cells built, or when it goes below the port's minimum. The terms count the cells that outstanding credits and packets in progress reserve, as *Interface*, section *Quotas* gives.
     - ``registers`` with ``quota_open``, and ``quota`` with ``quota_credits``
   * - R5
     - A writer drops a packet and releases its cells while its last data write still waits at a busy bank. The cell is granted again, and the late write overwrites the new packet's data.
     - High
     - A writer releases a dropped packet's cells, and appends a packet, only after every write that it has issued has been performed. This covers its data writes (the buffer's per-port write-idle flag) and its next-pointer entry writes, whose late arrival the ownership model shows in the same way.
     - ``model/murphi/ownership.m``, ``model/murphi/pipeline.m``, ``abort`` (``usb_in`` cut), and ``drop_waits_for_entry_write`` and ``append_waits_for_entry_write`` in ``tests/unit/ports`` (M4)
   * - R6
     - A bulk-out packet longer than 1,024 bytes is cut at 1,024 bytes and reaches the drive as a good packet.
     - Medium
     - A ``usb_in`` data packet over 1,024 bytes is dropped before it is appended, its cells are released and the drop is counted. A drive in packet over 1,024 bytes is cut at 1,024 bytes, the next-pointer entry of its last cell carries an abort bit, and ``usb_out`` ends it with ``tuser`` 3 on its last beat.
     - ``malformed``

Faults found by the protocol models
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A remove is answered while the tail link to the removed packet's last cell is still on its way to the table. The reader releases that cell, and the late link then overwrites the free-list link of a free cell.
     - High
     - A remove is answered only after every tail link that it depends on has landed.
     - ``make model`` run ``ownership-answer-after-tail-link``, and the held-link cases in ``tests/unit/alloc``, in which releases hold the link off the write port so that it lands before, with and after the remove's chain read, for every read port
   * - M2
     - A remove compares the last tail link with its last cell one cycle late. A link performed in the cycle of the remove's chain read is missed, because the read returns the entry from before the write, and the stale ``next`` field becomes the new head.
     - High
     - The finish stage keeps the last tail link accepted, and when that link wrote the removed packet's last cell its value replaces the chain response.
     - ``make model`` run ``pipeline-head-bypass``, and the same held-link cases
   * - M3
     - A stream is selected just after its first append, while its descriptor still waits in the write buffer. The packer's reads keep the SRAM port, the buffer cannot drain, and the burst starts from a head that was never written.
     - High
     - A packer read is answered from the write buffer when that holds the same stream.
     - ``make model`` run ``pipeline-scheduler-forwards``, and the descriptor pairs in ``tests/unit/alloc`` (back-to-back descriptor reads around the first append to a stream)
   * - M4
     - A writer drops or appends a packet once its data writes are done, with a next-pointer entry write still pending. The late entry write lands on a cell that was released and granted again.
     - High
     - A writer drops or appends only after its data writes and its last entry write have been accepted (R5).
     - ``make model`` run ``ownership-drop-links``, and ``drop_waits_for_entry_write`` and ``append_waits_for_entry_write`` in ``tests/unit/ports``

Findings of the clock-power review
----------------------------------

The plan for recovering power at the clock after release 1.1 (the tree, register clock gating and memory clock gates) was reviewed once by reading, from the specification's requirements, the released block's documents, constraints and flow scripts, and the power figures of release 1.1. Each finding was checked against the RTL and the scripts it names, and the plan carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A next-pointer table's clock gate driven by ``table_write_enable`` or ``table_read_enable``. These come out of the release and write-port arbiters and the free-list loop, the block's worst setup paths, and a gate samples its enable at its own clock pin, a tree level ahead of the table's pin.
     - High
     - Each memory gate is driven by a superset known early (the requests ahead of the write, chain and release arbiters, any pop read, the pending descriptor operation), and the exact enables stay on the macro pins.
     - The timing reports of the tree, global-route and sign-off runs, in which the gates' enable checks are timed at the gates
   * - P2
     - Memory gates at the latest core_clk sinks (391 ps at the slow corner against a register mean of 309 ps), outside the steps that place the memory leaves and balance gated branches.
     - High
     - Each memory gate is one of the tree builder's gate pins, and drives one leaf beside its memory, sized so that the memory is clocked with the registers that feed it at both corners (run 033). Feeding the gate one level above the register leaves (run 031) left it on a long feed net that the ECO buffered again in each round, and hold failed at two bank pairs.
     - ``make clock-check``, which reports the memory pins' arrival against the registers' mean at every corner (run 033: 32.2 ps before to 42.8 ps after at the slow corner, 18.5 before to 23.5 after at the fast one); sign-off's hold items, all passing in run 033
   * - P3
     - Enable duty is not in the power file: a free-running flop draws the same clock-pin power whatever its enable does.
     - Medium
     - Duties come from sign-off's activity file of the locked workload, and the breakdown names it.
     - ``scripts/power/breakdown.py`` and its release 1.1 baseline, ``runs/power/release-1.1.txt``; ``make power-breakdown-case``
   * - P4
     - A kit manifest written after the trials would record an edited kit, and the set-up script does write under ``build/platform``.
     - Medium
     - The manifest was written from the installed kit before the flow changed, and is checked before the platform copy is made. The set-up script is the only writer there and refuses to write through a link.
     - ``make kit-check-case``, which fails on a copy of the kit with one Liberty file edited
   * - P5
     - Clock and hold counts that relabelling could meet: buffers counted by name, and hold repair done with other buffer types.
     - Medium
     - Clock cells are classified by connectivity in the final netlist, hold cells are every cell that hold repair inserted at any stage, and the power bar is on the standard-cell total, which no classification moves.
     - ``make power-breakdown`` with its bars, on release 1.1 and on this release by the same rules
