Specification
=============

The ``ssb`` block is the UAS stream scheduler and shared-buffer manager of a four-drive USB 20 Gbps storage bridge. Bulk-out packets arrive from the USB link controller on ``usb_in`` and leave on the out port of the drive that the stream-to-drive map names. Bulk-in packets arrive on the four drive in ports and leave on ``usb_out`` in bursts once the host has primed their stream. All packets pass through one shared buffer of 24 KB, held as linked lists of 64-byte cells in 12 SRAMs of 256x64 bits. The block is closed flat on ASAP7 with the M1 to M7 stack, at 800 MHz. The ports, packet formats, registers and reset behaviour seen from outside are given in *Interface*, and the faults found when the design was reviewed, with their fixes, in *Design review*.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``usb_adapter``
     - ``usb_clk``, ``core_clk``
     - Both USB ports, 64-to-128-bit packing and unpacking, the ingress and egress asynchronous FIFOs (8 entries of 154 bits each), separation of data, register and event packets, merging of responses and events at packet boundaries, and the reset handshake (``reset_controller``, one in each domain).
   * - ``cell_writer`` (usb_in)
     - ``core_clk``
     - Write port 0. Admission against credits, cell requests, bank writes, next-pointer entry writes, append to a drive queue, and whole-packet drops.
   * - ``drive_port`` (4)
     - ``core_clk``
     - One drive's in and out ports. Input register, 64-to-128-bit packing and a 4-entry FIFO into a ``cell_writer`` (write port k+1), and a ``cell_reader`` (read port k+1) that follows the drive's bulk-out queue into 128-to-64-bit unpacking and an output register.
   * - ``write_xbar``
     - ``core_clk``
     - Two-entry write queue per write port, with the head's bank pair decoded into a registered request.
   * - ``buffer``
     - ``core_clk``
     - Six bank pairs, each with a ``bank_controller`` that grants one of its 10 requesters (5 writes, 5 reads) per cycle in rotating priority. The five write and five read ports reach them through a 5x6 write and a 6x5 read crossbar.
   * - ``read_xbar``
     - ``core_clk``
     - 6-to-1 selection of read data for each read port, then a register.
   * - ``allocator``
     - ``core_clk``
     - Cell grants and releases, the next-pointer table in two SRAMs, the free list.
   * - ``queue_manager``
     - ``core_clk``
     - Stream descriptors, the four drive bulk-out queues, append and remove of whole packets, held cell counts, quota admission, bulk-out credits and credit events.
   * - ``scheduler``
     - ``core_clk``
     - Credit, primed and masked state of 128 streams, one rotating-priority select per cycle into a two-entry burst queue, and ERDY events.
   * - ``burst_packer``
     - ``core_clk``
     - Read port 0. Bursts of up to 16 packets into the egress FIFO through a ``cell_reader``.
   * - ``registers``
     - ``core_clk``
     - Register file reached by register packets, the stream-to-drive map in flops, quotas, enables and error counters.

Cells, rows and beats
^^^^^^^^^^^^^^^^^^^^^

A cell holds 64 bytes as four 128-bit beats. Its number (``cell_t``) is {slot[5:0], bank[2:0]}. The cell lives in bank pair ``bank`` at rows slot*4 to slot*4+3, and beat i of the cell is in row {slot, i}. A row is 128 bits, the low half in the pair's ``sram_low`` macro and the high half in ``sram_high``. The block is built with 6 bank pairs (``BANK_PAIRS`` in ``ssb_pkg``), so the buffer holds 384 cells and bank numbers 6 and 7 are not used. A packet of up to 1,024 bytes takes up to 16 cells.

The specification's requirements plan 8 bank pairs and accept 6 to 8 after trial synthesis. The rule is that the count whose trial synthesis comes nearest to the planned 50,000 instances is built. ORFS synthesis at the slow corner, before scan insertion, gave 81,799 cells at 8 bank pairs and 77,696 at 6 (run 011), so 6 are built. The RTL and the macro placement are written for 6 to 8. The testbench reads the count from ``CELLS``, and the buffer and allocator unit testbenches pass at 6 and at 8.

Between units a beat is a ``beat_t`` of 154 bits: 128 data bits, 16 byte enables, ``last``, the 7-bit stream ID ``tid`` and the 2-bit packet kind. Byte enables are all set except on the last beat, where they are contiguous from bit 0.

Write ports and their writer channels are numbered 0 for ``usb_in`` and 1 to 4 for drive 0 to 3 in. Read ports and reader channels are numbered 0 for ``usb_out`` (the burst packer) and 1 to 4 for drive 0 to 3 out. The allocator's release channels 0 to 4 belong to the readers and 5 to 9 to the writers, and its chain-read channels 0 to 4 to the readers and 5 to the queue manager.

Bulk-out
^^^^^^^^

A beat taken on ``usb_in`` is registered and packed with the next one into one ingress FIFO entry, low half first. The core side loads entries into a register and separates data beats (``in_data``), register requests and prime events. The ``usb_in`` writer asks for admission at a packet's first beat. The queue manager reads the stream's drive from the map in that cycle and consumes one of the drive's credits, or refuses the packet, which the writer then discards to its last beat. The writer takes cells from the allocator, writes each beat to its bank pair through the write crossbar, and writes each cell's next-pointer entry once the next cell is known or the packet has ended. When all writes of the packet have been performed, it appends the packet to the drive's bulk-out queue. The queue manager links the new packet behind the queue's last packet (the tail link) and updates the queue head and tail in flops.

The drive's cell reader starts from the queue head. It reads each cell's entry through a chain read, reads the beats that hold valid bytes and follows the ``next`` field until the cell with end-of-packet. It asks the queue manager to remove the packet once it has read that cell's entry, and releases each cell after its last beat has returned from the bank. The packet's last cell is released only after the remove is done. The drive port unpacks each 128-bit beat into two 64-bit beats on ``drvk_out``, with ``tid`` from the entry.

Bulk-in
^^^^^^^

A drive in port registers each beat and packs two into a 128-bit beat for its writer. The writer is admitted at a packet's first beat while its port holds at most its quota less 16 cells. Admission happens when that beat leaves the port's 4-entry FIFO, so up to 7 beats of a packet can be taken at the pin before ``drvk_in_tready`` falls for the quota. When the packet's last writes have been performed, the writer appends it to the chain of stream ``tid`` in the descriptor SRAM, and the queue manager sets the stream's ``nonempty`` bit. The scheduler sends one ERDY for a stream that holds data and has no credit. A prime event adds credit, and the scheduler then selects the stream. The burst packer reads the stream's descriptor and sends up to 16 packets, limited by the credit and by the packets held, through its cell reader into the egress FIFO. Each packet is removed from the stream as its last cell's entry is read. The egress FIFO is unpacked into 64-bit beats on ``usb_out``.

Internal channels
^^^^^^^^^^^^^^^^^

All channels are valid/ready. The requester holds valid and its payload until ready is high in the same cycle, and ready may depend combinationally on valid. A response (``chain_response_valid``, ``descriptor_response_valid``, ``remove_done``) is a one-cycle pulse that the requester must take. In the tables, t is the cycle in which a request is accepted, and a value "at t+n" is present in cycle t+n.

.. list-table:: Resets and link state (from ``usb_adapter``)
   :header-rows: 1
   :widths: 22 42 36

   * - Signal
     - Meaning
     - Timing as built
   * - ``srst``
     - Synchronous reset of all ``core_clk`` units.
     - High throughout a core reset, for at least 16 cycles after ``core_rst_n`` is released.
   * - ``core_stop``
     - Drive ports stop. In ports take no more beats, and out ports drop ``tvalid`` and start nothing new.
     - From the core reset request until ``srst`` falls. ``drvk_in_tready`` and ``drvk_out_tvalid`` fall one cycle later, 4 core cycles after ``core_rst_n`` falls.
   * - ``usb_link_down``
     - The USB side is in reset or restarting.
     - High while the core sees the USB side request reset or stay busy with it, and while the core itself is in reset or leaving it. Falls once both FIFOs have restarted.

.. list-table:: USB adapter channels
   :header-rows: 1
   :widths: 22 42 36

   * - Signal
     - Meaning
     - Timing as built
   * - ``in_data``
     - Beats of ``usb_in`` data packets for the ``usb_in`` writer. A packet left open by a USB reset is closed by one beat of kind 3 with ``keep`` 0.
     - At most one beat every two cycles, because an entry loads only into an empty register.
   * - ``reg_request_*``
     - One register request beat (64 bits) and its tag.
     - Valid/ready.
   * - ``prime_valid``, ``prime_stream``, ``prime_credit``
     - Prime event. ``prime_credit`` is ``tdata[12:8]``, and values above 16 are taken as 16.
     - One-cycle pulse, always taken.
   * - ``malformed_pulse``
     - One malformed ``usb_in`` packet.
     - One-cycle pulse.
   * - ``cut_beats``
     - ``usb_in`` beats discarded by the USB side after a core reset cut a packet.
     - Gray code through a two-flop synchronizer, sampled while the core side is not halted.
   * - ``out_data``
     - Bulk-in beats from the burst packer.
     - Written into the egress FIFO storage at the accepting edge, with no register between. Not ready while a response or event is chosen between packets or the FIFO is full. Taken and dropped while ``usb_link_down`` is high and up to the end of a packet that it cut.
   * - ``reg_response_*``
     - Register read response.
     - Valid/ready. First priority at a packet boundary on ``usb_out``.
   * - ``credit_*``
     - Credit event (drive, count, restore).
     - Valid/ready. Second priority.
   * - ``erdy_*``
     - ERDY event (stream).
     - Valid/ready. Third priority.

.. list-table:: Write port channels
   :header-rows: 1
   :widths: 22 42 36

   * - Signal
     - Meaning
     - Timing as built
   * - ``admit_*``
     - Admission at a packet's first beat. A drive port is ready while it holds at most its quota less 16 cells, and ``admit_ok`` is 1. For ``usb_in``, ``admit_ready`` is 1, ``admit_drive`` is the mapped drive, and ``admit_ok`` is 1 when that drive has a credit, the link is up, and the packet's first beat was taken on ``usb_in`` after the drive's restore event was taken on ``usb_out``. The ``usb_out`` reader keeps one void flag for each drive, set while the USB side flushes and cleared when that drive's restore event is taken, and the ingress FIFO carries the four flags with each first beat. The ``usb_in`` writer counts a refusal in ``ERR_NO_CREDIT`` only when the link is up.
     - Answered in the cycle of the request.
   * - ``alloc_request``, ``alloc_grant``, ``alloc_cell``
     - A level request for one cell. A grant is a one-cycle pulse with the cell.
     - Granted in the cycle of the request, one grant per cycle in rotating priority over the five ports.
   * - ``write_*``, ``write_idle``
     - One buffer row write. ``write_idle`` is 1 when no write handed over by the port is still waiting.
     - ``write_ready`` comes from a flop of the two-entry queue. Writes of one port are performed in order, at t+1 at the earliest.
   * - ``entry_write_*``
     - A whole next-pointer entry for one cell.
     - Performed at the accepting edge. A free-list write to the same SRAM takes the port first.
   * - ``append_*``
     - A finished packet: stream, drive (``usb_in`` only), head, tail and cell count.
     - Asked once the last entry write is accepted and ``write_idle`` has been seen. Accepted when the queue manager's issue register is free.
   * - writer ``release_*``
     - A cell left unused at a packet's end, or a cell of a dropped ``usb_in`` packet after ``write_idle``.
     - As the reader releases below.

.. list-table:: Read port channels
   :header-rows: 1
   :widths: 22 42 36

   * - Signal
     - Meaning
     - Timing as built
   * - ``queue_valid[k]``, ``queue_head[k]``
     - Head packet of drive k's bulk-out queue, in flops.
     - Updated at the end of the operation's finish cycle.
   * - ``remove_*``
     - Remove of the head packet, with its last cell (and the stream, for the packer).
     - ``remove_done`` at t+4 at the earliest, in the first cycle that shows the new queue head. ``remove_next_head`` comes with ``remove_done[0]`` and is undefined when the stream became empty.
   * - ``read_*``, ``response_*``
     - One buffer row read.
     - Response at t+3. ``read_ready`` depends combinationally on the requests of all read ports, so ``read_valid`` must not depend on ``read_ready``.
   * - ``chain_*``
     - Read of one next-pointer entry.
     - Response at t+2. A read accepted in the cycle of a write to that entry returns the old value, and a later read sees the write.
   * - reader ``release_*``
     - Return of one cell, charged to the port in its entry.
     - Accepted in the cycle of the request, one of the ten channels per cycle in rotating priority.
   * - ``descriptor_*``
     - Descriptor read for the burst packer (head and packet count).
     - Always ready. Response at t+2 for one cycle. The count reads 0 for an empty stream and saturates at 255.

.. list-table:: Allocator, queue manager, scheduler and registers
   :header-rows: 1
   :widths: 22 42 36

   * - Signal
     - Meaning
     - Timing as built
   * - ``link_*``
     - Tail link: the ``next`` field of the previous last cell, written under a bit mask.
     - Performed at the accepting edge.
   * - ``released_*``, ``free_cells``
     - Each accepted release (port charged, channel), and the free cell count.
     - At t+1 after the release.
   * - ``held[p]``
     - Cells held by write port p.
     - Rises the cycle after a grant and falls two cycles after a release is accepted.
   * - ``nonempty[s]``
     - Stream s holds a packet.
     - Set at t+4 after the first append is accepted. Cleared by the remove of the last packet.
   * - ``burst_*``
     - Head of the two-entry burst queue, with credit min(credit, 16).
     - Low while ``usb_link_down`` is high.
   * - ``burst_done_*``
     - End of a burst, with the credit it did not use.
     - One-cycle pulse from a register. The stream can be selected again two cycles later.
   * - ``quota``, ``stream_map``, enables
     - Register values.
     - Levels. A quota write takes one extra cycle for the refusal check.
   * - error pulses
     - ``refused``, ``oversize``, ``empty``, ``malformed`` and ``cut`` events.
     - Registered once more before counting.

Pipelines
---------

Allocator and free list
^^^^^^^^^^^^^^^^^^^^^^^

The allocator can make one grant and accept one release in each cycle. After reset it grants from a counter of never-used cells, bank first so that consecutive grants fall in different bank pairs and alternate between the two next-pointer SRAMs. The counter skips bank numbers that are not built. Because all cells are granted from the counter before the free list is used, the table needs no initialization.

The free list is last-in-first-out and threaded through the next-pointer table. Its first three entries are held in flops. A release writes the released cell's entry with the old first entry as its ``next`` field and shifts the entries down. A grant from the list shifts them up and reads the table at the entry that becomes third, and the read data is captured as the new third entry in the following cycle, because a chain read on that SRAM would replace the SRAM output. A grant and a release in one cycle replace the first entry and leave the table unread.

The loop that closes in one cycle runs from a table SRAM's output through the SRAM select, the half select and the bypass that picks the freshly read third entry, to the address of the next pop's read. It is the SRAM's clock-to-output, about three mux levels and the SRAM's address setup, 450 to 520 ps at the slow corner against about 1,220 ps. The allocator's unit synthesis estimated 507 ps, or 530 ps with the 10% macro derate.

Each table SRAM has one read and one write port. A free-list pop takes the read port first, and chain reads give way to it on that SRAM, or on both SRAMs after a pop in the cycle before, so that ``chain_ready`` does not depend on the table output. A release takes the write port first, then entry writes and tail links in rotating priority. This write-port selection, ending at the SRAM's write mask, is the worst setup path of the first synthesis (run 002, -576 ps with ideal clocks and no wires) and of the first placement before timing repair (run 004, -441 ps). The mask half is selected in the cycle of the grant, so one gate drives up to 32 mask pins along the table's pin edge. At 6 bank pairs it was the only failing path after legalization (run 012, -16.3 ps through a chain of 15 slew-repair buffers), and a second setup repair after legalization closed it in a trial build (+5.7 ps).

Queue manager
^^^^^^^^^^^^^

All appends and removes, of streams and of drive queues, pass through one pipeline at one operation every two cycles.

1. Select. A rotating-priority arbiter over the five appends and five removes grants one operation while the issue register is free.
2. Issue. The operation is registered. A remove sends the chain read of the removed packet's last cell on channel 5. The operation moves on when the capture stage is free, the one ahead has finished or finishes in this cycle, and a remove's chain read has been accepted. A stream operation also waits until the descriptor SRAM has no packer read and the write buffer is empty, and then reads its descriptor.
3. Capture. The descriptor is taken from the SRAM output, or from the write buffer when that holds the same stream, with the ``nonempty`` bit. A drive queue is taken from its flops.
4. Finish. An append to a nonempty stream or queue writes the tail link and waits for ``link_ready``. A remove waits for its chain response, whose ``next`` field is the new head. The result updates ``nonempty``, the drive queue flops or the write buffer at the end of the cycle, and ``remove_done`` follows one cycle later.
5. Write buffer. A stream's new descriptor waits in a one-entry write buffer and is written into the SRAM in a cycle that the burst packer does not read. The finish stage waits while the buffer is full and the packer reads.

The descriptor SRAM serves the packer's reads first, then the write buffer, then operation reads. A packer read is answered at t+2 with the head and count from the write buffer when that holds the same stream. The pipeline model (``model/murphi/pipeline.m``) showed that without this bypass a stream selected just after its first append starts its burst from a head that was never written, because the packer's reads keep the SRAM port and the write buffer cannot drain. Because an operation reads only when the one ahead has finished, the write buffer bypass at the capture stage covers back-to-back operations on one stream.

A remove's chain read can be accepted before the tail link of the append ahead of it. The finish stage therefore keeps the last tail link accepted, and when that link wrote the removed packet's last cell, its value replaces the chain response as the new head.

Cell ownership
^^^^^^^^^^^^^^

After an append to a nonempty stream, the new packet's head exists only in the ``next`` field of the previous packet's last cell. These rules keep every cell owned once.

1. A reader never follows the ``next`` field of a cell with end-of-packet set.
2. A remove returns the stream's new head, read from the ``next`` field of the removed packet's last cell after the tail link of every earlier append to that stream, with the link bypass above. This costs one next-pointer read per removed packet.
3. End-of-packet and tail-link writes land in the table before the append or remove that depends on them is answered.
4. A reader releases the last cell of a packet only after the queue manager has removed that packet.
5. The queue manager writes a tail link only to a stream or queue that it sees as nonempty.

The Murphi model of cell ownership (``model/murphi/ownership.m``) added one rule that these five leave open. A writer appends a packet, or releases the cells of a dropped packet, only when its data writes and its next-pointer entry writes have all been performed. The ``cell_writer`` waits for ``write_idle`` and for the acceptance of its last entry write. Without the entry writes, a late entry write can land on a cell that has already been released and granted again. Under last-in-first-out a released cell is the next one granted, so a reader also releases a cell only after its last beat has returned from the bank.

Stream select and burst queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stream requests the select while it is nonempty, has credit, is not masked and is not being primed in that cycle. The select is one rotating-priority pick among the 128 requests with its pointer update in the same cycle. Two parallel-prefix searches (16 groups of 8 streams, then across the groups) find the first request at or after the pointer and the first request overall, and the pointer is kept as a 128-bit mask. The scheduler's unit synthesis with OpenSTA at the slow corner gave an arrival of 459 ps against about 1,030 ps.

The select writes the first free entry of a two-entry burst queue, so with an empty queue the select register is the head. The entry carries min(credit, 16), which is taken from the stream's credit at the select. A selected stream is masked from the select until its ``burst_done``, so that it is never queued twice against a stale head. A prime of 0 withdraws the credit but does not cancel bursts already selected, and the credit they return is then dropped.

The burst packer takes the next burst once all packets of the current burst have started, so that the next descriptor read and first bank read overlap the last packet of the current burst and ``usb_out`` sees no idle beat between bursts.

Ready-to-FIFO latency
^^^^^^^^^^^^^^^^^^^^^

The ready flag is the ``nonempty`` bit of a primed stream, with the packer idle. A prime on ``prime_valid`` in cycle p makes a nonempty stream a request from cycle p+2. The table gives each step as built, numbered from the cycle in which the stream first requests the select.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Step
     - Register at the end of the cycle
   * - 0
     - Stream select
     - Burst queue entry
   * - 1
     - Packer takes the burst and asks for the descriptor
     - Queue manager's read request
   * - 2
     - Descriptor SRAM read, ahead of writes
     - SRAM output
   * - 3
     - Head cell from the SRAM output or the write buffer, first bank read issued
     - Cell reader's read request
   * - 4
     - Bank arbitration
     - SRAM address
   * - 5
     - Bank read
     - Bank controller's data register
   * - 6
     - Read crossbar
     - Read crossbar's register for port 0
   * - 7
     - Skid bypass to ``out_data``, egress FIFO write
     - Egress FIFO entry

The path takes 8 cycles against at most 12, as budgeted. The chain read of the head cell is issued in cycle 4 and answered in cycle 6, in time to tag the first beat in cycle 7. If that read gives way to a free-list pop, the first beat is late by the same number of cycles. Any stage added to this path, for example in the crossbars after placement, is entered in this table.

The testbench's ``latency`` run cannot see inside the block, so it places both ends from the port events, with one trial at each of the 25 places where a ``usb_clk`` edge falls in the ``core_clk`` period. A crossing resolves in its first cycle in simulation, so the prime reaches ``prime_valid`` at a known edge and the first request follows two cycles later. The egress FIFO write is only known to lie in the ``usb_clk`` period before its minimum latency to ``usb_out_tvalid``, and the run takes the latest ``core_clk`` edge in it. The worst case over the trials is printed as ``ready_to_fifo_cycles``. It can overstate the 8 cycles above by 2, never understate them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 20 16 10 26

   * - Use
     - Count
     - Macro
     - Size (um)
     - Ports
     - Instances
   * - packet buffer
     - 12
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1RW
     - ``u_buffer.bank_pair[b].sram_low``, ``sram_high``
   * - next-pointer table
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W, bit mask
     - ``u_allocator.u_next_pointer[0..1]``
   * - stream descriptors
     - 2
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1RW
     - ``u_queue_manager.u_descriptor[0..1]``

The block holds 16 macros. Each sits behind a wrapper (``ssb_sram_256x64``, ``ssb_regfile_128x64``, ``ssb_sram_128x64``). All pins are on M4 on the macro's left edge, and the macro blocks M1 to M4.

Next-pointer entries
^^^^^^^^^^^^^^^^^^^^

The table holds 512 entries of 32 bits (``entry_t``), one for each cell number, two to a 64-bit word. The entries of bank numbers 6 and 7 are not used. Entry e sits in SRAM e[0], word e[7:1], bits 31:0 for e[8] = 0 and bits 63:32 for e[8] = 1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``next``
     - Next cell of the packet, or of the free list in a free cell.
   * - 9
     - ``eop``
     - Last cell of a packet.
   * - 16:10
     - ``bytes``
     - Valid bytes in the cell, 1 to 64 (64 in every cell but the last).
   * - 23:17
     - ``stream``
     - Stream ID.
   * - 26:24
     - ``port``
     - Write port that filled the cell, charged until the cell is released.
   * - 27
     - ``abort``
     - Set in the last cell of a drive in packet cut at 1,024 bytes.
   * - 31:28
     - spare
     - Written as 0.

A writer writes whole entries. A tail link writes only bits 8:0 under the write mask, so end-of-packet and byte count stay. A release writes the whole entry with the free-list link and zeros elsewhere.

Descriptor word
^^^^^^^^^^^^^^^

Each stream has one 128-bit word at address ``stream`` across the two descriptor SRAMs. A packer read enables only the first SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - SRAM
     - Bits
     - Field
   * - ``u_descriptor[0]``
     - 8:0
     - head cell
   * - ``u_descriptor[0]``
     - 18:9
     - packet count
   * - ``u_descriptor[1]``
     - 8:0
     - tail cell
   * - ``u_descriptor[1]``
     - 10:9
     - drive of the bulk-in packets held

The other bits are written as 0. A descriptor is valid only while the stream's ``nonempty`` bit is set, so SRAM contents are never trusted after reset.

Macro models and views
^^^^^^^^^^^^^^^^^^^^^^

The project simulates each macro with a model under ``model/macros/``. A single-port SRAM writes when ``ce_in`` and ``we_in`` are high, and a read (``ce_in`` high, ``we_in`` low) gives ``rd_out`` from the next edge, which then holds until the next read. The register file reads and writes on one clock, gives read data after the read edge and holds it, returns the old word when one address is read and written in one cycle, and writes under a bit mask. Contents start unknown in four-state simulation.

The Liberty views are typical only, with 218 ps clock-to-output and 50 ps setup and hold. Sign-off derates them by 10%, which gives the 240 ps clock-to-output used below. Figures that rest on these views are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - 1,250 ps (800 MHz)
     - 30 ps
     - 8 ps
     - everything but the USB side of ``usb_adapter``
   * - ``usb_clk``
     - 3,200 ps (312.5 MHz)
     - 90 ps
     - 8 ps
     - USB port registers, ingress FIFO storage and write pointer, egress read pointer and unpacking, USB reset controller

The two clocks are asynchronous. In scan shift both run at 10,000 ps (100 MHz) under the same names.

Crossings
^^^^^^^^^

Each bit that crosses between the domains passes through ``ssb_sync`` (two flops), except the FIFO storage, which is read across the clock only behind a synchronized pointer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Crossing
     - Direction
     - Scheme
   * - ``core_rst_n``, ``usb_rst_n``
     - pin to own domain
     - Synchronizer without reset.
   * - reset request
     - both ways
     - Synchronizer without reset, so that a side in reset still echoes it.
   * - echo, busy, halt
     - both ways
     - Synchronizer that resets to 1 (acknowledging, busy, halted).
   * - FIFO gray pointers (4 bits)
     - both ways, for each FIFO
     - Synchronizer cleared by the FIFO flush.
   * - ``cut_beats`` (16-bit gray code)
     - USB to core
     - Synchronizer, sampled while the core side is not halted.
   * - ingress FIFO storage
     - USB to core
     - Read through the core's read-pointer multiplexer after the write pointer has crossed.
   * - egress FIFO storage
     - core to USB
     - Read through the USB side's read-pointer multiplexer after the write pointer has crossed.

Resets
^^^^^^

Each domain has an active-low reset input, asynchronous at the pin, that enters a two-flop synchronizer in its domain. All registers use a synchronous reset from that domain's ``reset_controller``. Entering reset is a handshake, because no port may accept a transfer while the logic behind it is in reset.

1. While its synchronized input is low, a domain sets its request and stops its ports (``core_stop`` in the core).
2. The request crosses to the other domain, which stops its halves of both FIFOs and its side of ``usb_in`` and ``usb_out``, holds its FIFO pointers at zero and echoes the request. A domain that is itself in reset still echoes.
3. When the echo has crossed back, the requesting domain applies its register reset, FIFO pointers included.
4. The internal reset lasts at least 16 cycles in the core and 8 cycles in the USB domain, counted from the later of its start and the release of the input.
5. Leaving is the handshake in reverse. The request falls, the other domain drops its echo, and the domain leaves reset once it sees the echo low. Both sides restart their FIFO pointers from zero.

The request is held until the internal reset ends, so a reset input released during the handshake still completes the reset. A side holds its pointers at zero only while it is in reset or leaving it, or while the other side requests or is busy, never for an echo alone, so a late echo can only delay it. The round trip of the request and echo is about 13 core cycles. The minimum low time of a reset input, the edges at which the ports stop, and the window in which each port takes its first transfer after the input rises are given in *Interface*, section *Resets*. The minimum low time is far longer than the one clock period that a synchronizer needs to see the input, and the length of the internal reset does not depend on the pulse.

A packet cut by the other domain's reset is closed, never left open.

- Core reset, ``usb_out``. The USB side holds the waiting beat until it is taken, then sends one beat with ``tlast`` 1, ``tkeep`` 0 and ``tuser`` 3 before anything else.
- Core reset, ``usb_in``. The USB side marks the open packet and, once ``usb_in_tready`` returns, discards its beats up to and including ``tlast``, counting them in a 16-bit saturating counter that ``CUT_BEATS`` reads.
- USB reset, ingress. The core side closes a data packet left open on ``in_data`` with one beat of kind 3, and the ``usb_in`` writer drops the packet and returns its cells.
- USB reset, egress. While ``usb_link_down`` is high, the egress writer ends the packet in progress at the first cycle without a beat on ``out_data``, so no later packet is taken as its rest, and it takes and drops responses and events. The burst packer starts no further packet of its burst, and a start that waits for its cell reader is withdrawn, so that packet stays in its stream. It drops every packet in progress while ``usb_link_down`` is high, the one on ``out_data`` and any that its cell reader has begun behind it, each up to its last beat, also when the link has returned by then. Without this, a short USB reset let the next packet leave ahead of the restore events. Each dropped packet is still removed and its cells released, and each is counted in ``CUT_PACKETS``. The scheduler clears all credits and queued bursts and the ERDY-sent flags, and when the link returns it sends ERDY for each nonempty stream. The queue manager zeroes the credits and sends four restore events, drive 0 first.

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/ssb_func.sdc``
     - ``scan_en`` = 0
     - 1,250 and 3,200 ps
   * - ``shift``
     - ``constraints/ssb_shift.sdc``
     - ``scan_en`` = 1
     - both 10,000 ps

Both mode files read ``constraints/ssb_common.sdc``. The flow's file ``constraints/ssb_flow.sdc`` leaves ``scan_en`` free, so that timing repair also fixes hold on the shift paths. There the paths from ``scan_en`` get the whole cycles of each clock that fit in one 10,000 ps shift period, because ``scan_en`` changes only while the clocks stand between shift and capture: 8 for setup and 7 for hold at ``core_clk``, 3 and 2 at ``usb_clk`` (9,600 ps). The sign-off modes hold ``scan_en`` by case analysis, so ``make scan-en-check`` times these paths on the routed block at the slow, typical and fast corners, and ``make signoff`` fails on a negative slack.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Full scan is inserted by the flow in 8 chains (``scan_in[i]`` to ``scan_out[i]``), so ``scan_out`` is tied low in the RTL. No chain crosses between the domains, and the split between them keeps the longest chain within 10% of the mean. The first split, two ``usb_clk`` and six ``core_clk`` chains, failed at the flop counts of the first synthesis (run 002: 1,487 and 16,668), with a longest chain of 2,778 flops, 22% over the mean of 2,269 (run 003). Chain 0 now holds the ``usb_clk`` flops and chains 1 to 7 the ``core_clk`` flops. At 6 bank pairs the chains hold 1,488 ``usb_clk`` flops and 2,257 ``core_clk`` flops each, 17,287 in all, and the longest is 4.4% over the mean of 2,161 (run 012). The split is set once, as ``usb_scan_chains`` in ``constraints/ssb_common.sdc``, and the flow stitches from it, first by location after placement and again in clock-tree order after the tree is built. The ASAP7 scan flops (SDFH) have only an inverted output, so data inverts at every stage of a chain.

Clock gates are instantiated only through ``ssb_clock_gate``, which wraps ``ICGx2_ASAP7_75t_L`` with its test enable tied to ``scan_en``. Each gate's enable includes its domain's reset, so that gated registers see the synchronous reset, and in shift every gate is open.

Clock gating for power
^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 drew 76.0 mW at the typical corner over the bench's workload (sign-off's ``power``, run 028), of which 40.9 mW was the memories' Liberty power and 21.2 mW the fixed memory power that the specification adds. Nearly all of the memories' Liberty power is energy per clock edge, which the views charge whether the chip enable is high or not. Of the 13.9 mW in standard cells, 4.0 mW went to the clock pins of the 4,114 ``core_clk`` registers that no gate served and 3.4 mW to the tree buffers that drove them, although those registers changed in under 1% of cycles (``runs/power/release-1.1.txt``, from sign-off's activity file of the same run). Release 1.2 therefore gates the memory clocks and the idle registers.

Each memory clock has a gate of its own: one per bank pair, shared by its two macros, one for each port of each next-pointer table, and one per descriptor memory. A gate samples its enable at its own clock pin, a tree level ahead of the memory's, and several of the exact enables come out of the block's worst setup paths, so every memory gate is driven by a superset of the accesses that is known early, and the exact enables stay on the macro pins.

.. list-table:: Memory clock gates
   :header-rows: 1
   :widths: 30 70

   * - Memory
     - Gate enable
   * - bank pair
     - any write or read request to the pair, ahead of the bank arbiter (the same term as the macros' enable)
   * - next-pointer table, read port
     - any allocation request once the never-used cells are spent (a pop may read), or a chain request to this table, ahead of the chain arbiter
   * - next-pointer table, write port
     - any release request, or an entry or link write request to this table, ahead of the write and release arbiters
   * - descriptor memory 0 / 1
     - a pending packer read (memory 0 only), a write-buffer entry, or a valid issued queue operation that reads descriptors

The saving counts only because the views charge every clock edge. A real macro that gates its clock internally when the chip enable is low would save less, and the block's power and static drop remain estimates, as every figure that rests on the memories' typical-only views.

Registers whose load enable the workload leaves mostly idle are put behind gates in the RTL, one gate per group of registers that share a load condition, each enable a superset of every load condition of its group (the register's own condition stays inside, so that function is unchanged while the gate is open), and each enable taken from flops or a few gate levels of logic, because the gate's clock pin is early. A gate pays only where it serves about eight flops or more. Registers that reload every cycle, one-bit handshake flags, synchronizers and the FIFO pointers stay free, and so does the burst packer's start-loaded reader state, whose start request comes late from the descriptor memory and is high 85% of cycles.

Floorplan and clocking
----------------------

The outline is an L in a bounding box of 240 by 240 um, with the link controller in the northeast notch of 0.4 W by 0.4 H (96 by 96 um, from x = 144.0 um and y = 143.9 um). Rows, placement and routing on M1 to M7 are blocked in the notch. The M1 blockage starts 0.3 um inside the notch, so that the rail on its south edge keeps its via stacks, and the power grid stage blocks M2 to M7 from the notch edges once the stacks are built, so that no signal runs in the band between. While that band was open, the router used it as a channel along the notch, and the ECO routes of runs 024 and 025 ended M3 via pads there 16 nm short of the blockage, against the 18 nm spacing; with the band closed, run 026's routes ended with no violation. ``usb_in`` pins sit on the notch's west inner edge and ``usb_out`` pins on its south inner edge, both on the edges next to the link controller. The drive ports sit on the west edge, drive 0 at the south end to drive 3 at the north end, with the scan pins below drive 0. Both clock pins and both reset pins sit at the inner corner of the L, ``usb_clk`` and ``usb_rst_n`` on the west inner edge and ``core_clk`` and ``core_rst_n`` on the south inner edge, because the inner corner is the outline's most central boundary point.

The outline was chosen by three rules. Both rails must keep the same number of bumps under the bump rule below, which no square outline under 236 um allows. The north arm, 0.6 of the width, must hold the drive strip, two bank pairs, the gap between them and the clearance to the notch (24 + 47.44 + 12 + 47.44 + 12 = 142.9 um). Cells and macros must fill at most 48% of the L at placement. Of the outlines from 234 to 240 um, only 240 by 240 um meets all three (run 011). The outline was fixed at RTL freeze, and the locked die-area goal holds it to 57,600 um2.

The bank pairs stand along the outer edges. A pair is two 256x64 macros side by side, mirrored (MY on the left, R0 on the right), with their pin edges facing a 14 um channel that holds the bank controller, so a pair is 47.44 um wide and 42 um tall. The address, enable and clock pins sit at the top of each pin edge, so pairs whose channel opens to the south are flipped (R180 and MX). Two pairs stand on the north edge of the north arm. The others are split between one column against the east edge, stacked from the south, and the south edge from the drive strip eastwards, with the column taking the larger half. The 6 pairs built therefore stand two, two and two, and 8 would stand two, three and three. Three pairs on the north arm (142.3 um) would leave no room for the drive strip, the halos and the clearance to the notch. No macro stands in the drive strip or along the notch, and each macro keeps a halo of at least 2 um. The macro stage finds the memories by name and count.

.. list-table:: Macro placement at 240 by 240 um (runs 011 and 012)
   :header-rows: 1
   :widths: 24 14 16 46

   * - Macros
     - Orientation
     - Place
     - Extent (um)
   * - bank pairs 0 and 1
     - R180, MX
     - north edge
     - x 24.0 to 130.8, y 197.6 to 239.6, 12 um between the pairs and 13.2 um to the notch
   * - bank pairs 2 and 3
     - MY, R0
     - east column
     - x 192.5 to 240.0, y 0.3 to 88.3, 4 um between the pairs
   * - bank pairs 4 and 5
     - MY, R0
     - south edge
     - x 24.0 to 122.9, y 0.3 to 42.3, 4 um between the pairs
   * - next-pointer tables
     - R0, MY
     - southwest of the inner corner
     - x 111.3 to 132.0, y 98.3 to 131.9, side by side
   * - descriptor SRAMs
     - R0
     - south of the notch
     - x 171.8 to 188.5, y 84.5 to 131.8, stacked beside the east column

With two pairs fewer than planned, the south row ends at x = 122.9 um and the east column at y = 88.3 um, which leaves the southeast body to the crossbars and the ``usb_out`` logic. The USB adapter, scheduler, queue manager and allocator are placed around the inner corner, because the free-list loop and the ready-to-FIFO path run there. The crossbars fill the body between the drive strip and the inner corner.

Signals use M2 to M7. The power grid uses M1 rails, M6 straps (horizontal) and M7 straps (vertical), and M2 to M5 carry only the via stacks between them. M6 straps are 0.288 um wide and centred on rails of their own net, because a wider strap would cover the other net's via stacks. M7 straps are 0.544 um wide, one of each net every 50/9 um (5.56 um), and cross every row segment with both nets, pair channels included. The M7 straps start one pitch west of the first bump column, because the port buffers and clock gates of the drive strip otherwise draw through 10 um of M1 rail (run 012). The macros' M4 supply pins join the M6 straps through M5 straps and via stacks.

Supply enters only through M7 bump pins that the flow places. Each rail's bumps sit on a 50 um grid, VDD at 10 um plus multiples of 50 um in both axes and VSS 25 um further on. None lies within 5 um of an edge or in the notch, which leaves 21 bumps on each rail. At 240 um every origin from 5 to 10 um gives equal counts, and 10 um brings the VDD bumps nearest the east column. Each bump pin is a 16 um strip on one M7 strap of its own rail, so it does not reach a strap of the other rail. Nothing is drawn on M8, M9, V7 or V8. The technology set-up script (``scripts/platform/make_platform.tcl``) writes a copy of the kit's platform without those layers and their vias, and every stage reads that copy.

Clock trees
^^^^^^^^^^^

Each clock is one tree from its pin at the inner corner, built with ``BUFx12f_ASAP7_75t_L`` at the root and at every level. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), the layer that the trunks take, instead of the platform's mean over all layers. The ``usb_clk`` tree stays small because its domain lies at the inner corner next to the USB pins. Clock gates are part of the trees.

The tree is built to a slew of 50 ps at the slow corner (``configure_cts_characterization -max_slew``), which leaves the typical corner clear of the 60 ps that sign-off allows at clock pins. After the tree, every leaf whose registers and buffer span more than 50 um is cut at the widest gap between its registers along its longer side, and the part away from the buffer gets a ``BUFx12f`` of its own. Such leaves come from clock gates whose few registers are spread along the die (a drive queue's 14 registers over 100 um), and routed on M2 and M3 their far pins reached 106 ps at the typical corner (run 021).

The memories' clock pins are taken off the clock net before the tree is built, because the tree builder would give them a tree of their own, clocked well before the flops around them, and every memory input would then need hold buffers. Afterwards each memory gets a ``BUFx12f`` leaf buffer of its own beside its clock pins, fed from the net that feeds the nearest register leaf of the same clock, so that the memory is clocked at the depth of that leaf's flops. Joining the memories to the nearest register leaf net instead made them the latest sinks of the block (406 ps at the slow corner, against 246 ps for the earliest register, run 013). A ``BUFx4f`` leaf, used in runs 018 to 021, drove the clock pins to 63 ps of slew (122 ps on the two-pin next-pointer tables) and clocked the memories 35 to 75 ps after the registers' median (run 022).

A gated memory's gate stays on the clock net and is one of the tree builder's gate pins, like every other clock gate, and drives one leaf buffer beside its memory's clock pins. The leaf's size (``BUFx2`` to ``BUFx16f``) is chosen once the tree is timed: of the slow-corner and fast-corner differences between the memory's clock pins and the mean arrival at the registers that feed the memory's inputs, the larger is made the smallest. Up to run 031 the gate was taken off the net and fed one level above the register leaves, from the net that fed the parent of the nearest register leaf; the bank pairs' gates then hung 15 to 70 um from that net, each ECO round's clock-slew repair buffered the net again, and hold at the fast corner failed at bank pairs 3 and 4 (run 031).

After the tree, every buffer that drives only registers takes the smallest of ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` that keeps its output within 45 ps of slew at the slow corner, with its wires estimated as M3, on which leaves are routed (1,850 of them ``BUFx4f`` in run 033).

The tree builder balances the clock gates among themselves but not the trees below them against the free registers. Gated registers therefore came out up to 150 ps before the free ones, and every setup miss of run 021 was a path from a free register in the scheduler into a gated credit register clocked 80 ps earlier. After the tree, each ``core_clk`` gate whose registers arrive on average more than one buffer delay (20 ps) before the free registers' median gets that many ``BUFx4f`` in front of its clock pin (``BUFx12f`` up to release 1.1; a delay buffer drives one clock pin). A gate with at most 24 registers within 30 um drives them itself, without a tree of its own, and takes the smallest size (``ICGx2`` to ``ICGx8DC``) that keeps its output within 45 ps of slew at the slow corner. The builder's dummy loads are left out.

Chains stitched by location before the tree joined flops on different leaves on nearly every link, and these links made most of the hold misses after the tree. After the tree the chains are therefore stitched again in tree order, leaf by leaf along a serpentine of the leaf buffers and along a serpentine of the flops within a leaf, and the chain buffers of the old links are removed. The constraints are then read again with ``clock_tree_built`` set, so that the clocks are propagated and the port delays count from the registers' mean clock arrival. A second stage repairs slew, setup at the slow corner and hold at both corners (with a 10 ps hold margin).

Port references
^^^^^^^^^^^^^^^

Each port's budget counts from the clock arrival of one register, the one nearest the clock's mean arrival, and the constraints choose it while they are read. Sign-off reads one corner a session, with the routed parasitics read before the constraints, so it takes the register nearest that corner's mean. The flow's sessions after the tree follow it in two ways:

* every stage reads its parasitics first (placement estimates, global routes, or the routed wires' extraction) and the constraints after them. Up to run 023 the constraints came first, and on run 023's final database the reference so chosen stood 7.6 ps later at the fast corner than sign-off's. The flow then saw the six drive-input hold paths at +4.5 ps or more while sign-off found them at -3.0 ps.
* with the slow and the fast corner loaded, ``port_reference`` in the constraints takes the register nearest the slow corner's mean for the ``-max`` delays and the one nearest the fast corner's mean for the ``-min`` delays, where setup and hold bind. With one corner loaded it is ``at_mean_arrival`` itself.

On run 023's final database with sign-off's parasitics, the flow's two-corner session so reads the same fast-corner hold as sign-off at the drive inputs (-3.0, -2.5 and -1.7 ps on the three worst), and the slow corner's hold 1.6 ps better than sign-off's one-corner session, because its ``-min`` reference is the fast corner's register.

.. list-table:: Clock trees on the placement of run 012 (run 013)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay
     - 245 to 402 ps
     - 151 to 238 ps
   * - ``usb_clk`` insertion delay
     - 155 to 212 ps
     -
   * - ``core_clk`` setup WNS after repair
     - +2.6 ps
     -
   * - ``core_clk`` hold WNS after repair
     - +19.1 ps
     - +7.5 ps
   * - hold endpoints under 10 ps before repair
     - 2,460
     -
   * - hold buffers inserted
     - 2,270
     -

The skew that remained in run 013 lay in the gated branches: flops behind clock gates spanned 286 to 402 ps at the slow corner against 326 to 379 ps for the ungated ``core_clk`` flops. The balancing above was added in run 022. These figures use placement wire estimates.

Routing and closure
^^^^^^^^^^^^^^^^^^^

Signals are routed on M2 to M7 and clock nets on M4 to M7. Global routing keeps a reserve of 0.25 of the tracks on M2 to M5 and 0.10 on M6 and M7, where the straps already take their share as blockages (run 016). Global placement runs in routability mode with the same reserves, at a target density of 0.55. At a flat density alone it packed the write crossbar's data selection for bank pair 0 into 5 by 5 um, and half of the detailed route's late violations and two passes of 20 minutes on one thread lay there (run 038). In routability mode none of them did, and the detailed route took 1 hour 29 minutes against 2 hours 31 (run 039). The flow's stages after the clock tree are these, each with its own database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - global route (``5_1_grt``)
     - global route with up to 30 congestion passes, the congestion picture, and timing on the global routes
   * - repair (``5_2_repair``)
     - slew and capacitance, then setup and hold with the margins below, with the routes kept up to date incrementally. The whole design is then routed globally again, because the incremental router has no congestion passes and the hold buffers at the memories' pin edges overflowed it (run 017).
   * - detailed route (``5_3_route``)
     - detailed route on 12 threads; the ECO follows in the same session
   * - ECO (``5_4_eco``)
     - parasitics extracted with the kit's rules, then the constraints, a buffer for the far pins of any clock leaf over 50 ps, slew and capacitance, setup (threshold swaps, sizing, pin swaps) and hold with the margins below. Only new and resized cells are legalized, the others are locked. The nets of every cell that is new, moved or of another footprint lose their wires, get new global routes, and are routed again by the router of the first detailed route, which keeps its model of the routed design. In a session of its own the router routed the whole design again from its guides over the existing wires, and stopped on a pin without access (DRT-1231) in runs 019, 022 and 023; in the session it kept the wires of 98.1% of the other nets (run 024's trial). Nets named by violations that the route leaves lose their wires and are routed again, twice at the most. The repair and route run again on the new wires' extraction, up to three rounds, until no setup or hold path fails: a first round's route left three memory inputs at -3.9 ps of hold (run 024's trial), and four endpoints at up to -8.4 ps in run 026, where the second round ended at -1.2 ps and the third at +8.3 ps, because the repair gives the nets that it creates no parasitics until they are routed. From run 035 on, each round estimates every net from the placement before its repair, reads the extracted parasitics over that for the routed nets, and estimates again the clock leaves that it split, so that a net the repair changes is timed on an estimate rather than on its old routed wire (run 033's round kept a split register output at its old 23.5 fF, and that path came out at +2.3 ps after the route); rounds go on until setup passes and the fast-corner hold reaches the specification's 8.3 ps goal, three at the most (run 035: +5.7 ps after the first round, +8.5 after the second). From commit 61d657e on, a round's clock-slew buffers go in after its incremental global route starts, and a net to route again without a global route stops the round (runs 034 and 036 left new clock leaves unrouted). If the route in the session stops, or leaves a violation or a signal net without wires, a second session routes every net of the first round's database again, as runs 019 to 023 did, and its log says so; that route's own violations stay for sign-off to count. The slack of every register and memory endpoint is written before and after, split by whether the endpoint's own net was routed again, and ``make eco-wires`` counts the nets whose wires changed.
   * - threshold swaps (``5_5_vt``)
     - setup repaired by SLVT swaps alone with a 5 ps margin, then each SLVT cell on a hold path short of 4 ps swapped back to LVT where its setup slack stays over 5 ps. A cell of the other flavour has the same footprint and pins, so no wire changes. The ECO's route of every net moved the worst paths by 10 to 25 ps (runs 021 and 023), and this stage takes up that last move.
   * - final (``6_final``)
     - filler and decap cells in every free site, the grid's V6 cut spacing, the DEF, netlists and SDC, then the GDS from the platform copy
   * - hand-off (``make handoff``)
     - SPEF and a Liberty timing view for each corner, each in a session of its own, and the LEF abstract

The kit's deck asks 30 nm between the corners of two V1 cuts that both lack an M2 end cap of more than 5 nm, and 27 nm where one of them has it (V1.S.3 and V1.S.4). pdngen's V1 arrays under the rail stacks ended exactly 5 nm short of a cap, and a signal via on the next M2 track, 27 nm above or below, broke V1.S.3 wherever it stood near the array's end (108 markers in the windows of run 021, 313 over the whole GDS). The technology set-up script therefore gives the generated M2-M1 rule an M2 enclosure of 10 nm along the array. On run 021's layout with only that change, the V1 rules found no V1.S.3 marker and the same 3,507 V1.S.4 markers of the router's own vias, and the M2 rules found none (run 022). The stacks are built with four cuts on each layer, which keeps their pads on M2 to M5 to 0.15 um instead of the strap's 0.54 um.

pdngen builds the stacks from the M1 rails to the M7 straps with rows of V6 cuts 34 nm apart, and where a stack meets an M6 strap of its net it draws that row inside the strap's own M6-M7 array, 40 nm off its cuts. The kit's deck requires 45 nm between V6 cuts, and the first whole sign-off run found 50,906 markers (run 020). The final stage gives these vias fewer cuts 48 nm apart over the same span and removes the rows inside the strap arrays. The flow's own timing of the routed database uses the same extraction rules as sign-off and gave the same worst slacks to 0.1 ps (run 019).

Sizes and margins
^^^^^^^^^^^^^^^^^

Each stage repairs with a margin that covers what the later stages took from its slack in runs 014 to 021. Slew and capacitance are repaired 10% inside their limits at every stage, because routing every net again took pins up to 11% over the slew limit (run 021).

The hold buffers (``HB1xp67`` to ``HB4xp67``) are delay cells, and only hold repair may use them. Up to run 023 they were free for every repair, and the port buffering and the slew repair took them as buffers: 835 port buffers of ``HB3xp67`` and 141 slew buffers of ``HB1xp67``, at 80 to 94 ps each on the worst setup path. On run 023's placed database, with the delay cells kept out of port buffering, slew and setup repair, the slack before setup repair went from -441 to -204 ps, the stage resized 50 cells instead of 146 and ended at +20.8 ps, and hold repair added 350 ``HB4xp67`` instead of 33, mostly at the drive inputs, whose port buffers are now ``BUFx2``.

.. list-table:: Repair margins
   :header-rows: 1
   :widths: 22 13 13 52

   * - Stage
     - Setup
     - Hold
     - Derivation
   * - placement (``3_3_repair``)
     - 20 ps
     - 10 ps
     - the tree and the global routes took 47 ps of setup from the placement's slack (runs 014 to 016); hold is judged against ideal clocks and repaired again after the tree
   * - clock tree (``4_2_cts``)
     - 20 ps
     - 10 ps
     - as at placement; the global-route stage raises both margins
   * - global route (``5_2_repair``)
     - 35 ps
     - 10 ps, twice
     - detailed routing took 30 and 33 ps of setup from the global routes' slack (runs 017 to 019). Hold lost 35 ps when the stage routed the whole design again after its repair (run 019), so hold is repaired again on those final routes. A 30 ps hold margin before that reroute found 19,508 endpoints to repair and was stopped (run 023).
   * - ECO (``5_4_eco``)
     - 10 ps
     - 10 ps
     - the ECO routes the touched nets again, or every net when that route fails (runs 023 and 024), and repeats on the routed wires while a path fails. A whole reroute moved the worst setup by 16 and 9 ps and the worst hold by 5 ps (runs 021 and 023), and the threshold swaps after it take up that last move

Figures marked (est.) rest on the typical-only SRAM views, on unit synthesis or on first estimates.

.. list-table:: Area
   :header-rows: 1
   :widths: 48 52

   * - Item
     - Derivation
   * - 256x64 macros
     - 12 x 16.72 x 42.0 = 12 x 702.24 = 8,427 um2
   * - 128x64 register files
     - 2 x 8.36 x 33.6 = 562 um2
   * - 128x64 SRAMs
     - 2 x 16.72 x 21.6 = 722 um2
   * - macros, total
     - 9,711 um2 (12,520 um2 at 8 bank pairs)
   * - standard cells, first estimate (est.)
     - 7,000 um2, about 9,500 flops mostly of 0.36 um2, without about 2,500 hold buffers at the SRAM inputs and the tap cells
   * - standard cells, synthesis at 6 bank pairs (run 011)
     - 10,745 um2, 78,030 cells with the 16 macros, 17,287 flops
   * - standard cells, detailed placement with scan (run 012)
     - 12,453 um2 in 81,798 cells, 10.0% of the cells SLVT against at most 28%
   * - standard cells, after the clock tree and its repair (run 013)
     - 13,422 um2 in 87,707 cells, and 211 um2 of tap cells
   * - L area at 240 by 240 um
     - 57,600 - 96 x 96 = 48,384 um2, or 48,377 um2 on the site and row grid as the floorplan check measures it
   * - utilization over the L, placement (run 012)
     - (12,664 + 9,711) / 48,377 = 46.3%, as measured by the floorplan check with the tap cells
   * - utilization over the L, after the clock tree (run 013)
     - (13,422 + 211 + 9,711) / 48,377 = 48.3%

The plan's first estimate needed an L of 40,670 um2 at 48% with 8 bank pairs, a bounding box near 220 by 220 um, and the macro arrangement set the 240 by 240 um box. The placed cell area is about 1.8 times that estimate, and at 8 bank pairs the cells and macros filled 52.0% to 53.3% of the L (runs 003 to 010). With 6 bank pairs the placement meets 48% with 846 um2 to spare, but the clock tree, the chains stitched again and the repair after the tree add 969 um2, so the block after the tree fills 48.3% of the L, 123 um2 of cells over the starting utilization. Each 1,000 um2 of standard cells adds 2.1% over the L at 240 by 240 um. The outline is fixed at RTL freeze from the trial placement.

.. list-table:: Timing budgets at the slow corner
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Derivation
   * - ``core_clk`` stage
     - 1,250 ps less 30 ps uncertainty, 98 ps scan-flop clock-to-output and 40 ps setup (SDFHx1, 71 to 98 and 25 to 40 ps) leaves 1,082 ps, or about 1,030 ps of logic and wire after the 5% derate.
   * - into an SRAM (est.)
     - 1,250 - 30 - 98 - 50 ps SRAM setup = 1,072 ps, about 1,020 ps after derate.
   * - out of an SRAM (est.)
     - 1,250 - 30 - 240 ps SRAM clock-to-output - 40 = 940 ps, about 895 ps after derate.
   * - SRAM hold (est.)
     - 50 ps at every corner, met by hold buffers at the SRAM inputs.
   * - free-list loop (est.)
     - 240 ps + about three mux levels + 50 ps = 450 to 520 ps, against 1,220 ps.
   * - drive port input
     - 600 ps outside leaves 1,250 - 600 - 30 - 40 = 580 ps, about 550 ps from pin to first register.
   * - drive port output
     - 1,250 - 600 - 30 - 98 = 522 ps, about 500 ps from the output register to the pin.
   * - USB ports
     - 3,200 - 1,120 - 90 - 40 = 1,950 ps, about 1,860 ps inside the block.

The port delays are measured from the mean clock arrival at the registers.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - power at TT (est.)
     - about 60 mW, of which 21.2 mW in the macros (12 x 1.5 mW + 4 x 0.8 mW), so about 86 mA per rail at 0.7 V and about 4.1 mA per bump
   * - static IR drop
     - 3% of 0.7 V = 21 mV per rail: 2.0% (14 mV) in the M6 and M7 mesh from the bumps, 0.5% (3.5 mV) in via stacks and M1 rails, 0.5% (3.5 mV) margin
   * - M7 strap share
     - one VDD and one VSS strap of 0.544 um every 50/9 = 5.56 um. With the 0.064 um track pitch each strap takes about 10 of 87 tracks. The first strap stands 1.67 um from the west edge, so that the drive strip is fed from both sides. The floorplan check measures 23.4% of the M7 tracks in the L (run 015), against at most 30%.
   * - M6 strap share
     - one VDD and one VSS strap of 0.288 um every 10 rows (2.7 um), VSS five rails above VDD. Each takes about 6 of 60 tracks. The floorplan check measures 29.4% (run 018), which leaves no room for a denser pitch.

The via-stack pads on M2 to M6 at every rail crossing take routing tracks as well, and the routing estimate for the corner buses counts them. The memories' own grid (M5 straps over each macro) keeps a halo of 1 um, half the row halo, so that the via stacks at the row ends beside a macro are built. With the 2 um halo of the rows, 275 stacks there were left out, and the cells at those row ends hung on up to 5.6 um of one-sided M1 rail (run 018).

The static drop is analysed at the typical corner, fed only at the bump pins, with 1.5 mW in each 256x64 macro and 0.8 mW in each smaller one (21.2 mW), and one uniform cell activity that makes up the rest of the 60 mW. The figures are estimates.

.. list-table:: Static drop at 6 bank pairs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database
     - Mesh VDD / VSS
     - Whole grid VDD / VSS
     - Pins over 3%, VDD / VSS
   * - placement (run 012)
     - 1.36% / 0.76%
     - 6.07% / 8.77%
     - 63 / 40 of 67,979
   * - first clock tree (run 013)
     - 1.34% / 0.72%
     - 2.53% / 2.31%
     - 0 / 0
   * - placement, grid of run 015
     - 1.01% / 0.55%
     - 4.19% / 2.98%
     - not counted
   * - clock tree of run 014, grid of run 015
     - 1.02% / 0.68%
     - 3.98% / 5.05%
     - 151 / 805
   * - clock tree, grid of run 018
     - 0.73% / 0.54%
     - 3.52% / 4.29%
     - 57 / 42

On the first placement the worst points lay at the west end of the rows in the drive strip, where the first M7 strap stood 10 um from the edge, and in the row under the notch, where the ``usb_out`` pins blocked the via stacks of the VDD rail. The pins now keep clear of the M7 straps, the M7 straps start 1.67 um from the west edge and the M6 straps repeat every 14 rows (run 015). With the tree of run 014 the whole grid still misses 3%: 743 of the 805 VSS pins over it lie in the drive strip, 25 to 35 um from the nearest VSS bump column, which carries 3.8 mW of clock cells in this estimate. The estimate gives every data net one activity, which leaves the clock cells at full rate, so the split between clock and data cells is uncertain (the tree of run 013 gave 2.53% and 2.31%). Run 018 restored the via stacks at the row ends beside the memories, gave the memory leaf buffers a third of the drive, and brought the M6 straps to every 10 rows, which removed most of the pins over 3%. The remaining worst pins lie under clusters of clock buffers and at the one-sided row ends beside the next-pointer tables. Note that the mesh column makes the M1 rails and lower vias ideal, so the rails carry current sideways in it and it understates the mesh. The split of sign-off's drop between mesh and rails is read from its voltage file instead (see the hand-off note).

.. list-table:: Bandwidth
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - USB port
     - 64 bits at 312.5 MHz = 20 Gbps each way, one 128-bit entry every 6.4 ns = 5.12 core cycles.
   * - drive port
     - 64 bits at 800 MHz, one 128-bit beat every second core cycle. The ports unit testbench measured no bubble at either pin for packets of 64 to 1,024 bytes, and bubbles for packets of 16 and 32 bytes.
   * - burst packer
     - The ports unit testbench measured 0.749 beats per cycle at 1,024-byte packets with ``out_data_ready`` high, against the 0.195 that ``usb_out`` needs.
   * - buffer
     - 6 bank pairs, one 128-bit access each per cycle. All ten ports at full rate need 8 x 0.5 + 2 / 5.12 = 4.4 accesses per cycle, 73% of the 6 available (55% of 8), so bank conflicts are more frequent than planned. The sustained workload at 20 Gbps each way needs 4 / 5.12, about 0.8.
   * - next-pointer table
     - a written cell costs one pop read and one entry write, a read cell one chain read and one release write, and a packet one more read and at most one tail link. All ports at full rate write and read 0.55 cells per cycle, about 1.1 reads and 1.1 writes per cycle against two of each.
   * - queue manager
     - one append or remove every two cycles, 0.25 packets per cycle through both. At the USB rate both ways (0.39 beats written per cycle) this limits only packets under about 25 bytes.

.. list-table:: Cells and flops per unit (est., unit synthesis with Yosys at 8 bank pairs)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - ``buffer``, ``write_xbar``, ``read_xbar``
     - 13,155
     - 3,279
     - 23
   * - ``allocator``
     - 2,310
     - 183
     -
   * - ``queue_manager``
     - 4,698
     - 621
     -
   * - ``scheduler``
     - 14,166
     - 1,347
     - 16
   * - ``registers``
     - 4,542
     - 558
     - 14
   * - ``drive_port`` (each of 4)
     - 4,527
     - 1,846
     - 12
   * - ``cell_writer`` (usb_in)
     - 1,014
     - 452
     -
   * - ``burst_packer``
     - 2,265
     - 763
     -
   * - total without ``usb_adapter``
     - 60,258
     - 14,587
     -

The unit syntheses exceed the first estimates of about 50,000 instances and 9,500 flops, mostly through the data registers of the drive ports, and the syntheses of the whole block confirm it (runs 002 and 011).

Verification
------------

The testbench runs are ``tb/ssb_tb.sv`` with ``+test=NAME``, against the project's macro models, and the sign-off command runs all twelve of them (``signoff run signoff/ssb.toml --only lock,design,bench,mutants``). A run can carry a second test, named with ``+then=NAME``. Between the two, both resets are held for the minimum length, and the reference model and the bench's own state start again as at power-on, so the second test starts from the reset state, as a run of its own does. Each test ends with its own drain, register and scoreboard checks. The Murphi models run with ``make model`` outside CI. The results below are those of the design at 6 bank pairs.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Covers
     - Result
   * - ``workload``
     - Sustained full-duplex traffic on all four drives and 128 streams, scoreboarded end to end against the reference model (``model/ssb_model.sv``). Prints ``bulk_in_gbps`` and ``bulk_out_gbps``, measured over 20 us after 5 us of traffic, and gives the activity for power.
     - Pass, 19.78 Gbps bulk-in and 19.94 Gbps bulk-out
   * - ``stall``
     - The workload with ``drv0_out_tready`` low for 50 us. Drives 1 to 3 keep their rate, primes and register reads are taken within the stated bound, and drive 0 drains in order afterwards.
     - Pass
   * - ``latency``
     - A stream that holds a packet is primed without contention, once at each of the 25 phases of ``usb_clk`` against ``core_clk``, with packets of 1,024 and 64 bytes. Prints the worst case as ``ready_to_fifo_cycles`` (see *Ready-to-FIFO latency*), and fails if a phase is missing.
     - Pass, 10 core cycles at most
   * - ``resets`` (seed 1), then ``usbcut``
     - ``resets``: each reset alone at the minimum length in mid-traffic at 16 phase offsets of the other clock, and both together at 8, with an access in the first cycle after each reset ends. It starts from random register and memory contents (Verilator's random reset). Checks the stop edges and first-transfer windows of *Interface*, section *Resets*, that no ``tready`` is high while the logic behind it is in reset, that no beat appears that was never sent, and that the restore events come first. ``usbcut``: a USB reset during a 1,024-byte bulk-in packet on ``usb_out`` cuts and counts that packet alone, and every stream behind it keeps its packet until its next prime.
     - Pass, ``resets`` also on seeds 3 to 9
   * - ``resets`` (seed 2), then ``usbprime``
     - ``resets`` as above, from seed 2. ``usbprime``: after USB resets in random traffic, and after a reset that cuts a packet while a stream's start waits behind it with every drive port busy, no bulk-in packet leaves before its stream is primed again.
     - Pass
   * - ``abort``, then ``old_credits``
     - ``abort``: a core reset at every beat position of a ``usb_out`` packet, with and without back-pressure, under an AXI4-Stream protocol checker, and a ``usb_in`` packet cut by a core reset, of which no fragment reaches a drive. ``old_credits``: after a core reset, packets sent on credits from before it are discarded and counted in ``ERR_NO_CREDIT``, and packets on the restored credits are delivered.
     - Pass
   * - ``quota``, then ``quota_credits``
     - ``quota``: all drives fill their quotas with unprimed data before any prime, then a bulk-out packet is accepted and delivered, then the primed bursts leave. Quota writes refused and accepted. ``quota_credits``: the drive quotas are written up into the cells that the issued credits reserve and the drive in ports fill them, and ``usb_in`` must still take every credited packet with no beat waiting more than 100 ns.
     - Pass
   * - ``race``
     - A second packet completing in each cycle around the read of the first packet's last cell, for the packer and for the out port of drive 2. Each packet is delivered once and in order, and ``FREE`` plus the ``HELD`` registers equal the cells built at idle.
     - Pass
   * - ``registers``, then ``quota_open``
     - ``registers``: reset values, reads and writes during traffic, map writes with packets in flight, counter clear, response order and tags, and the unmapped-address bit. ``quota_open``: drive 2's quota is lowered early in one of its packets, and raises of drive 1's quota that fit only without that packet's rest, one of them by a single cell, are refused and counted. The drive in ports then fill their quotas, ``usb_in`` takes every credited packet with the drive out ports held, and the refused raise is taken once drive 2's packets have left.
     - Pass
   * - ``malformed``, then ``usbcredit``
     - ``malformed``: each kind of malformed ``usb_in`` packet, oversize and creditless bulk-out packets, oversize and empty drive in packets, and their counters. ``usbcredit``: a credited packet cut or dropped by a USB reset near its last beat is not counted in ``ERR_NO_CREDIT``.
     - Pass
   * - ``backpressure``
     - Random ``tready`` on all out ports, and back-to-back bursts from different drives' streams limited by prime credit.
     - Pass
   * - ``duplex`` (seed 2)
     - Full-duplex traffic with priming driven by ERDY only and more short packets.
     - Pass
   * - ``short`` (not among the twelve)
     - Drive 0 alone with 24 packets of 16, 32 and 64 bytes each way. Prints ``drive_in_rate_N`` and ``drive_out_rate_N`` in beats per cycle, given in *Interface*, section *Latency and rate*. Then 8-byte packets to drive 0 while its out port is held, until its credits stop.
     - Pass, 0.39 and 0.36 beats per cycle at 16 bytes, 0.71 and 0.60 at 32 bytes, 1 at 64 bytes; 5 cells over the share
   * - mutants (sign-off)
     - Faults that the sign-off command inserts into the RTL, of which the twelve runs must detect the share that its bars set.
     - Bars met: 28 of 30 over all modules, 18 of 20 in control logic. Four mutants survive (see below).
   * - unit testbenches (``make unit``)
     - ``buffer``: data, responses at the read latency, ``write_idle`` and rotating priority under conflicts. ``alloc``: grants and releases every cycle, tail links against last-cell reads, quotas, credits, the directed cases below and the bound of every arbiter (see below). ``sched``: select rotation and masking, credits, ERDY, link-down, all registers and the select's timing. ``ports``: drive port and burst packer against models, with back-pressure, oversize and empty packets, drops, the packer's latency and the directed cases below. ``usb``: full-rate traffic both ways, packet separation, malformed packets, and each reset alone and together at several phase offsets.
     - ``buffer`` and ``alloc`` pass at 6 and at 8 bank pairs. ``sched``, registers and ``usb`` pass. ``ports``: 30 passed, 4 failed (kept as misses, see below).
   * - SBY proof (``make formal``)
     - The asynchronous FIFO pair (``formal/async_fifo``) with the reset handshake and independent resets, for the ingress and the egress FIFO at 4 entries, and a cover task. The reader never pops an entry not written since the last flush, and pops entries in order and once each. A copy of the reset controller that does not wait for the echo must fail. ``formal/async_fifo/run.sh full`` proves both FIFOs at the 8 entries built.
     - Pass, and the broken copy fails. The 8-entry proofs pass.
   * - ``make xcheck``
     - Four-state simulation of the whole RTL in Icarus from an unknown state. Both resets at the minimum length, then no control output may be unknown, and one bulk-out packet on a stream that no map write has touched must leave whole on its reset-value drive. ``make xcheck-selftest`` runs two bad cases that must fail.
     - Pass, and both bad cases fail
   * - ``make xcheck-netlist``
     - The same check on a gate netlist (the final netlist by default), with the kit's RVT cell models copied under the LVT and SLVT names, since the function is the same, and the project's memory models. ``make xcheck-netlist-case`` also runs it with ``scan_en`` floating, which must fail.
     - Pass on the synthesized and the final netlist of run 021 (27 s for the final one), and the floating ``scan_en`` fails on ``drv0_in_tready``
   * - ``make scan-check``
     - Shift simulation of the gate netlist through all eight chains at 100 MHz, with the length of each chain.
     - Pass on the clock-tree database of run 013, 1,488 and 7 x 2,257 flops
   * - Murphi ``model/murphi/ownership.m``
     - Cell ownership, packet order and deadlock over grant, link, append, remove and release messages in any order, with the last-cell read and the tail link as separate messages, at 3 cells and 2 streams. It leaves out USB resets, quotas and credits, a second writer and the drive queues.
     - ``make model``: 14 passed, 0 failed
   * - Murphi ``model/murphi/pipeline.m``
     - The queue manager and free list cycle by cycle, with the descriptor table and write buffer, the next-pointer table, the free list in flops and table, and the stated stalls and bypasses, at 3 cells and 2 streams, and again at 5 cells and 1 stream. It checks ownership, the chain that a remove returns, order and deadlock, and leaves out quotas, credits, resets, bank conflicts, a second writer and the drive out ports.
     - as above

``make model`` runs each model at the sizes above and 11 more times with one rule put back, and each of those runs must report its fault. The four faults that the models found in the plan are rows M1 to M4 of *Design review*. Each became a directed unit case, which passes on the RTL and failed with its fault put back into the RTL.

.. list-table:: Faults found by the Murphi models
   :header-rows: 1
   :widths: 8 30 28 34

   * - Case
     - Fault
     - Model run that shows it
     - Directed unit case
   * - M1
     - remove answered before its tail link lands
     - ``ownership-answer-after-tail-link``
     - held-link cases in ``tests/unit/alloc``, for every read port
   * - M2
     - tail-link bypass checked one cycle late
     - ``pipeline-head-bypass``
     - the same held-link cases
   * - M3
     - descriptor read misses the write buffer
     - ``pipeline-scheduler-forwards``
     - descriptor pairs in ``tests/unit/alloc``
   * - M4
     - drop or append with an entry write pending
     - ``ownership-drop-links``
     - ``drop_waits_for_entry_write`` and ``append_waits_for_entry_write`` in ``tests/unit/ports``

The ports unit testbench keeps four misses: ``drive_in_rate_16``, ``drive_in_rate_32``, ``drive_out_rate_16`` and ``drive_out_rate_32``. Packets of 16 and 32 bytes leave bubbles at the drive pins, while packets of 64 to 1,024 bytes leave none. Two earlier survivors, the queue manager's credit room for an open packet and the cell reader's release port, are now caught by the bench's credit-cover check and by the backpressure run's opening, in which all four drive out ports are released at once after power-on. Four mutants survive, and none changes what the ports show:

* The bank controller's priority pointer bit (bank pair 1) changes the winner among contending requesters, and the order between two ports on one bank pair is free. Every rate, the stall run's rates and the register read bound stay as they were (longest wait 12 cycles).
* The reset gate of a bank's read requests (bank pair 4) passes reads during reset, but every read port is then in reset too, and no read reached that gate during reset in the twelve runs.
* The drive reader's ``remove_outstanding`` flag, never set or not reset, is redundant in the drive port, which starts its next packet only after the remove is answered (3,119 cycles with a remove outstanding in the runs, no second remove).

The bench's credit-cover check holds every run to the read-ahead bound of *Interface*, section *Bulk-out flow control*: a drive's unused credits, the packets started on them and the cells of its bulk-out packets not yet out exceed the share by at most 5 cells. The twelve runs reach at most 1 cell over the share (``backpressure`` and ``registers``). The run ``short`` ends by sending 8-byte packets to drive 0 while ``drv0_out_tready`` is low until its credits stop, and it reaches exactly 5 cells, so the bound is met with no slack. ``make bench-case`` runs two bad inputs that must fail on this check: a copy of the RTL whose queue manager takes the share as 6 cells larger, in the ``registers`` run (7 cells), and a copy of the bench with the bound lowered to 4, in the ``short`` run (5 cells).

Every arbiter in the allocator and the queue manager is a rotating-priority pick that serves a waiting request before it serves any other requester twice. A request that stays raised therefore waits through at most N - 1 grants to the others, where N is the number of requesters.

.. list-table:: Arbitration bounds
   :header-rows: 1
   :widths: 22 26 52

   * - Arbiter
     - Requesters
     - Longest wait
   * - cell grant
     - 5 write ports
     - 4 grants, which is 4 cycles while a cell is free
   * - release
     - 10 channels
     - 9 releases, which is 9 cycles
   * - chain read, per table SRAM
     - 5 read ports and the queue manager
     - 5 chain reads, plus every cycle in which a pop takes that SRAM's read port (at most 2,292 cycles in all, see below)
   * - table write, per table SRAM
     - 5 write ports and the tail link
     - 5 writes, plus every cycle in which a release takes that SRAM's write port (not bounded in cycles)
   * - queue operation
     - 5 appends and 5 removes
     - 9 operations
   * - credit event
     - 4 drives
     - 3 events

A pop takes the read port only in a cycle with a grant and no release, so a run of such cycles is at most the free list's length less 3 (381 at 384 cells). The chain arbiter decides in every cycle between runs, so a chain read waits at most 6 runs and 6 deciding cycles, 2,292 cycles. A release takes the write port in every cycle in which one is accepted, with or without a grant, and the allocator does not limit how long releases to one SRAM follow one another. Only the ports' rates do, so the wait of an entry write or tail link in cycles is open. The alloc unit testbench binds a checker (``tests/unit/alloc/arbiter_bound.sv``) into every arbiter and fails when a requester is passed over more than N - 1 times. Over seeds 1 to 3 (``make unit``) the most seen were 4 for the cell grant, 4 for releases, 2 for chain reads, 4 for table writes, 5 for queue operations and 3 for credit events. In cycles, the longest waits in random traffic were 53 for a chain read, 6 for an entry write and 9 for a tail link, and a chain read behind 40 back-to-back pops waited 39 cycles. ``tests/unit/alloc/run.sh --case tests/cases/alloc/fixed_priority.sed`` builds a copy of the arbiter that always favours the lowest requester, and it must fail (cell grant requester 1 passed over 5 times).

The early sign-off run on the global placement passed its lock, placement, exceptions, constrained and sdc checks (run 012). The whole sign-off run on the routed block of run 021 passed its gate-level simulation, equivalence, clock-domain crossing and coverage checks among others, and left routing, drc, slack, clocks and electrical open.
