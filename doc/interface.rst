Interface
=========

The block moves bulk-out packets from the USB link controller to four drive front ends and bulk-in packets from the drives to the link controller, through one shared packet buffer. All ports are AXI4-Stream. A transfer takes place on a clock edge at which both ``tvalid`` and ``tready`` are high. Once ``tvalid`` is high it stays high, with the beat unchanged, until the transfer, except when the logic behind the port enters reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz core clock. Drive ports are timed to it.
   * - ``usb_clk``
     - in
     - 312.5 MHz clock of the link controller, asynchronous to ``core_clk``. USB ports are timed to it.
   * - ``core_rst_n``
     - in
     - Active-low reset of the core domain. Asynchronous at the port.
   * - ``usb_rst_n``
     - in
     - Active-low reset of the USB domain. Asynchronous at the port.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains, one bit per chain. Chains are inserted by the implementation flow.

USB ports
---------

Both USB ports are 64 bits wide and timed to ``usb_clk``. ``tid`` carries the stream number and ``tuser`` the packet kind. ``tuser`` is constant within a packet, except that the last beat of an aborted packet on ``usb_out`` carries 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``usb_in_tvalid``, ``usb_in_tready``
     - 1, 1
     - Handshake. ``usb_in_tready`` is an output.
   * - ``usb_in_tdata``
     - 64
     - Payload, byte 0 in bits 7:0.
   * - ``usb_in_tkeep``
     - 8
     - Byte enables.
   * - ``usb_in_tlast``
     - 1
     - Last beat of a packet.
   * - ``usb_in_tid``
     - 7
     - Stream number, or the tag of a register request.
   * - ``usb_in_tuser``
     - 2
     - Packet kind: 0 data, 1 register, 2 event.
   * - ``usb_out_*``
     - same
     - Same names and widths, in the other direction. ``usb_out_tuser`` is 0 data, 1 register response, 2 event, and 3 on the last beat of an aborted data packet.

Drive ports
-----------

Drive k (k = 0 to 3) has an input port ``drvk_in_*`` for bulk-in packets and an output port ``drvk_out_*`` for bulk-out packets, each with ``tvalid``, ``tready``, ``tdata[63:0]``, ``tkeep[7:0]``, ``tlast`` and ``tid[6:0]``, timed to ``core_clk``. ``tid`` is the stream number. Drive ports have no ``tuser``.

Packet formats
--------------

Every beat of a packet except the last has all eight ``tkeep`` bits set. On the last beat, ``tkeep`` is a contiguous run from bit 0. The block ignores ``tkeep`` on beats other than the last and outputs all ones there. A packet's length is eight bytes for each beat before the last plus the number of ``tkeep`` bits set on the last.

Data packets
^^^^^^^^^^^^

A data packet carries 1 to 1,024 bytes.

.. list-table::
   :header-rows: 1

   * - Direction
     - Port
     - Destination
   * - bulk-out
     - ``usb_in``, ``tuser`` 0
     - The drive that the stream-to-drive map gives for ``tid`` when the packet's first beat is taken. It leaves on that drive's ``drvk_out`` with the same ``tid``.
   * - bulk-in
     - ``drvk_in``
     - Stream ``tid``. It leaves on ``usb_out`` with ``tuser`` 0 and the same ``tid`` when the host has primed the stream.

Packets that one drive in port sends for a stream leave in the order of their last beats. The order between packets that different drive in ports send for one stream is free. Packets from different streams on one drive out port also leave in arrival order, because each drive has one bulk-out queue. Order between streams on ``usb_out`` is set by the scheduler.

Register packets
^^^^^^^^^^^^^^^^

A register request is one beat on ``usb_in`` with ``tuser`` 1, ``tlast`` 1 and ``tkeep`` 0xFF.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - address
     - ``tdata[11:0]``
     - Register word address.
   * - write
     - ``tdata[15]``
     - 1 for a write, 0 for a read.
   * - write data
     - ``tdata[63:32]``
     - Value written.
   * - tag
     - ``tid``
     - Returned in the response.

A write has no response. Each read is answered by one beat on ``usb_out`` with ``tuser`` 1, ``tlast`` 1, ``tkeep`` 0xFF, ``tid`` equal to the request's tag, ``tdata[11:0]`` the address, ``tdata[15]`` 0, ``tdata[16]`` 1 when the address is not a register, and ``tdata[63:32]`` the value read (0 for an address that is not a register). Responses leave between data packets, in request order. ``usb_in`` can hold ``tready`` low while a response waits for the bulk-in packet on ``usb_out`` to end, and packets behind the request wait with it. With ``usb_out_tready`` high, such a stall lasts at most 135 ``usb_clk`` cycles. A read that follows a packet on ``usb_in`` may be answered before the packet's error is counted. Bits not listed are 0 in responses and ignored in requests.

Event packets
^^^^^^^^^^^^^

An event is one beat with ``tuser`` 2, ``tlast`` 1 and ``tkeep`` 0xFF. ``tdata[7:0]`` gives its code.

.. list-table::
   :header-rows: 1

   * - Event
     - Port
     - Fields
   * - prime (code 1)
     - ``usb_in``
     - ``tid`` stream, ``tdata[12:8]`` packet credit (0 to 16)
   * - ERDY (code 1)
     - ``usb_out``
     - ``tid`` stream, other bits 0
   * - credit (code 2)
     - ``usb_out``
     - ``tid`` 0, ``tdata[9:8]`` drive, ``tdata[19:16]`` count, ``tdata[24]`` restore

Malformed packets
^^^^^^^^^^^^^^^^^

A packet on ``usb_in`` is malformed when it is a register or event packet of more than one beat or with ``tkeep`` other than 0xFF, when its ``tuser`` is 3, when it is an event other than prime, or when it is a data packet of zero bytes. A malformed packet is discarded up to and including its ``tlast`` and counted in ``ERR_MALFORMED``. A malformed packet cut by a USB reset before its ``tlast`` is counted once the block has seen that it is malformed. A zero-byte data packet is malformed and uses no credit. A drive in packet of zero bytes is discarded and counted in ``ERR_EMPTY``.

Bulk-in scheduling
------------------

A stream holds data once the last beat of a bulk-in packet for it has been written. A stream that holds data, has no credit, and is not selected or bursting gets one ERDY event on ``usb_out``. Another ERDY is sent for it only after a prime has arrived for it and it again holds data with no credit.

A prime event adds its packet credit to the stream's credit, up to 31. A prime with credit 0 withdraws the stream's credit. The scheduler selects one stream per cycle among the streams that hold data, have credit and are neither queued nor bursting, in rotating priority over the stream numbers. A selected stream gets one burst of up to 16 packets, limited by its credit and by the packets it holds when the burst starts, and the burst's packets are taken from its credit. Bursts follow one another on ``usb_out`` without idle beats while data is available. A stream that still holds data and credit after its burst is selected again in its turn.

A drive in packet longer than 1,024 bytes is cut after 1,024 bytes. The rest of it, up to its ``tlast``, is discarded, the cut is counted in ``ERR_OVERSIZE_IN``, and the packet leaves on ``usb_out`` as 128 beats, with ``tuser`` 3 on the 128th, so the link controller discards it.

Bulk-out flow control
---------------------

Bulk-out data is flow-controlled by packet credits for each drive. The link controller must start a data packet for drive k only against a credit that it has received for drive k and not yet used. Each credit reserves 16 cells (1,024 bytes) of the drive's share of the ``usb_in`` quota, so a credited packet never waits for a cell and ``usb_in`` never stalls on the buffer.

A credit event with restore 0 adds its count to the link controller's credits for that drive. A credit event with restore 1 replaces them with its count. The block issues a new credit for drive k whenever the share has 16 cells that are neither held by a bulk-out packet of drive k nor reserved by a credit or by a packet in progress, and each drive has at most ``share / 16`` credits outstanding. The share is a quarter of ``QUOTA_USB``. Credits issued against a share that a later ``QUOTA_USB`` write lowered stay valid, since that write is accepted only with them counted, and the drive gets no new credit until its committed cells are 16 below the new share. Until those credits are used and their packets have left ``drvk_out``, the read-ahead bound below holds against the share in force when they were issued.

A cell stops being held when the drive out port has read all of its bytes from the buffer, which can be before they leave on ``drvk_out``. The port reads ahead by at most three 16-byte beats and holds one 8-byte word in each of its two output registers, and each of these holds bytes of one cell only. So at most 5 cells of drive k count as free while some of their bytes are still in the port. At any time the drive's unused credits and the packets started on them (16 cells each), together with the cells of its bulk-out packets that have not wholly left ``drvk_out``, exceed the share by at most 5 cells.

After every reset of either domain, the block sends one restore event for each drive, drive 0 first, before any data packet or ERDY event. A data packet that arrives for a drive with no credit outstanding, including one whose first beat is taken on ``usb_in`` before the restore event of its drive is taken on ``usb_out``, is discarded up to its ``tlast`` and counted in ``ERR_NO_CREDIT``. Such a packet that a USB reset cuts before its ``tlast`` may or may not be counted, depending on whether the core reaches its first beat before the link-down crosses. A data packet longer than 1,024 bytes is discarded whole, its cells are returned, and it is counted in ``ERR_OVERSIZE_OUT``. A packet for a drive with no credit is counted in ``ERR_NO_CREDIT`` alone, whatever its length.

Quotas
------

Each write port (``usb_in`` and the four drive in ports) holds at most its quota of cells. A drive in port admits a packet into the buffer only while it holds at most its quota less 16 cells. Until then the packet waits in the port, which takes at most 7 beats in all before it holds ``tready`` low, and the port takes the rest once cells are released. The reset quotas add up to the cells built, so every port always has its quota free.

.. list-table::
   :header-rows: 1

   * - Bank pairs
     - Cells
     - ``QUOTA_USB`` at reset
     - ``QUOTA_DRVk`` at reset
   * - 8
     - 512
     - 256
     - 64
   * - 6
     - 384
     - 192
     - 48

A quota write is refused, and counted in ``ERR_QUOTA``, when the new value is below the port's minimum (64 for ``usb_in``, 16 for a drive) or when the five ports' terms would add up to more than the cells built. A refused write leaves the quota unchanged. A drive in port's term is the larger of its quota and the cells it holds plus the rest of its packet in progress (16 cells less those it has taken). A drive in packet is in progress from its admission at its first beat until it is appended to its stream. A drive port can admit its next packet before that append, and the rest is then that of the later packet. The term of ``usb_in`` is ``QUOTA_USB`` plus, for each drive, the amount by which the drive's committed cells exceed its share. A drive's committed cells are those held by its bulk-out packets, 16 for each credit outstanding and the rest of its packet in progress. The share is a quarter of the new ``QUOTA_USB`` when that register is written.

Registers
---------

Registers are 32 bits wide, addressed by word. Counters are 16 bits, stop at 0xFFFF and are cleared by a write of any value. Bits not listed read as 0 and are ignored when written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5353_4201
     - Block identifier.
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x1FF
     - Bits 3:0 enable drive in ports 0 to 3, bits 7:4 enable drive out ports 0 to 3, bit 8 enables the scheduler. A disabled in port holds ``tready`` low after its current packet. A disabled out port finishes every packet that it has begun to read and starts no further packet. It can begin to read a packet while up to 256 bytes of the packets ahead of it are still to leave ``drvk_out``. A disabled scheduler selects no stream.
   * - 0x002
     - ``CELLS``
     - RO
     - cells built
     - Bits 9:0 cells built, bits 19:16 bank pairs.
   * - 0x003
     - ``FREE``
     - RO
     - cells built
     - Bits 9:0 cells free.
   * - 0x004
     - ``QUOTA_USB``
     - RW
     - cells / 2
     - Bits 9:0 quota of ``usb_in``.
   * - 0x005 to 0x008
     - ``QUOTA_DRV0`` to ``QUOTA_DRV3``
     - RW
     - cells / 8
     - Bits 9:0 quota of drive in port k.
   * - 0x009
     - ``HELD_USB``
     - RO
     - 0
     - Bits 9:0 cells held by ``usb_in``.
   * - 0x00A to 0x00D
     - ``HELD_DRV0`` to ``HELD_DRV3``
     - RO
     - 0
     - Bits 9:0 cells held by drive in port k.
   * - 0x010
     - ``ERR_OVERSIZE_OUT``
     - counter
     - 0
     - ``usb_in`` data packets over 1,024 bytes.
   * - 0x011
     - ``ERR_NO_CREDIT``
     - counter
     - 0
     - ``usb_in`` data packets for a drive with no credit.
   * - 0x012
     - ``ERR_MALFORMED``
     - counter
     - 0
     - Malformed ``usb_in`` packets.
   * - 0x013
     - ``ERR_QUOTA``
     - counter
     - 0
     - Refused quota writes.
   * - 0x014
     - ``ERR_OVERSIZE_IN``
     - counter
     - 0
     - Drive in packets cut at 1,024 bytes.
   * - 0x015
     - ``ERR_EMPTY``
     - counter
     - 0
     - Drive in packets of zero bytes.
   * - 0x016
     - ``CUT_PACKETS``
     - counter
     - 0
     - Bulk-in packets discarded by the core because the USB domain entered reset while they were being sent or read. Packets already wholly in the ``usb_out`` FIFO are not counted.
   * - 0x017
     - ``CUT_BEATS``
     - RO
     - 0
     - ``usb_in`` beats discarded by the USB side after a core reset cut a packet. Kept in the USB domain and cleared by the USB reset only.
   * - 0x100 to 0x107
     - ``MAP0`` to ``MAP7``
     - RW
     - see text
     - Stream-to-drive map. Register i holds streams 16i to 16i+15, two bits each, stream 16i in bits 1:0. Stream s resets to drive s mod 4.

A write to ``MAP`` takes effect for bulk-out packets whose first beat is taken after the write. A packet already started keeps the drive it was given.

Resets
------

Each domain has its own reset input. A reset of one domain alone stops the other domain's side of the crossing, as follows, and leaves the other domain's state otherwise intact.

Entering reset is a handshake. The domain whose reset input falls first lowers the ``tready`` of its own ports, and the ``tvalid`` of the drive out ports, and asks the other domain to stop. The reset input is first synchronized, so this takes up to 4 ``core_clk`` edges for the drive ports and up to 5 ``usb_clk`` edges for ``usb_in_tready``, and it always comes before any register of the domain is reset. The other domain stops its side of both asynchronous FIFOs and acknowledges, and only then are the first domain's registers reset. While either domain is in reset, ``usb_in_tready`` is low. While the core domain is in reset, every drive port's ``tready`` and ``tvalid`` is low.

A packet cut by a reset is closed, never left open:

* On ``usb_out``, a beat that is waiting when the core domain enters reset stays valid until it is taken. The packet is then ended by one beat with ``tlast`` 1, ``tkeep`` 0, ``tuser`` 3 and the packet's ``tid``.
* On ``usb_in``, when the core domain enters reset inside a packet, the USB side discards the beats of that packet up to and including its ``tlast`` and counts them in ``CUT_BEATS``. No fragment reaches a drive.
* A bulk-out or bulk-in packet that the core had not finished receiving is dropped and its cells are returned.
* When the USB domain enters reset while the core is sending a bulk-in packet, the core discards the rest of that packet, and of any packet that it had begun to read behind it, even after the USB domain has returned. Each of these packets is removed from its stream and counted in ``CUT_PACKETS``. Bulk-in packets already wholly in the ``usb_out`` FIFO are lost with the USB domain's reset and are not counted. The core also withdraws every stream's credit, and after the USB domain returns it sends the restore events and an ERDY for every stream that holds data, before any data packet.

The minimum reset pulse and the cycle from which each port takes a transfer after the reset input rises are given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum low time of ``core_rst_n`` or ``usb_rst_n``
     - 16 ``usb_clk`` cycles (51.2 ns)
   * - drive ports, first transfer after ``core_rst_n`` rises
     - ``core_clk`` edge 20
   * - ``usb_in``, first transfer after ``core_rst_n`` rises alone
     - ``usb_clk`` edges 13 to 16
   * - ``usb_in``, first transfer after ``usb_rst_n`` rises
     - ``usb_clk`` edges 16 to 20
   * - ``usb_out``, first beat after ``usb_rst_n`` rises
     - not before ``usb_clk`` edge 15

Edges are counted from the reset input's rising edge, in the port's own clock. When both reset inputs were low, ``usb_in`` takes its first transfer in the later of its two windows. The windows come from the synchronizers between the domains: each crossing resolves in its first or second cycle. The internal reset of a domain lasts at least 16 ``core_clk`` or 8 ``usb_clk`` cycles after the synchronized release, so a pulse at the minimum length still clears every pipeline and handshake. The restore credit events follow the first ``usb_out`` beat window once the core side is running.

Latency and rate
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ready flag (select request) to first beat written into the ``usb_out`` FIFO, without contention
     - at most 12 core cycles
   * - bulk-in rate on ``usb_out`` and bulk-out rate on ``usb_in`` at once, sustained
     - at least 19 Gbps each
   * - register read answered, with ``usb_out_tready`` high
     - within 2 us of the request being taken on ``usb_in``
   * - minimum latency from a prime beat taken on ``usb_in`` to the prime reaching the scheduler
     - 1 ``usb_clk`` and 2 ``core_clk`` cycles (5.7 ns)
   * - minimum latency from a beat written into the ``usb_out`` FIFO to ``usb_out_tvalid``
     - 2 ``usb_clk`` cycles (6.4 ns)

The ready-to-FIFO figure is the core's part, from the first cycle in which a primed stream that holds data requests the scheduler's select (2 ``core_clk`` cycles after its prime reaches the scheduler) to the write of its first data beat into the ``usb_out`` FIFO. Seen at the ports, from a prime beat taken on ``usb_in`` to the stream's first data beat valid on ``usb_out``, less the two minimum latencies above (3 ``usb_clk`` and 2 ``core_clk`` cycles, 12.1 ns), the same path takes 11 to 14 core cycles, depending on the phases at the two crossings. The testbench reports the worst case of the core's part over every phase of ``usb_clk`` against ``core_clk`` as ``ready_to_fifo_cycles``.

A drive port with the other ports idle takes or sends one beat in every cycle for packets of 64 bytes or more. Ports busy at once share the queue manager and the bank pairs, so each then moves less. Shorter packets leave cycles without a transfer, because each packet has a fixed cost in the shared logic behind the port. A drive in packet is appended to its stream only after its last data write has completed, and the port cannot finish the next packet before that append. A drive out port starts a packet only after the end-of-packet entry of the one before has been read and its remove has been answered.

The table gives the rate of drive 0 with every other port idle, from the testbench run ``short`` (``make bench-run TEST=short``, seed 1), which sends 24 packets of each length each way and counts every cycle from the first beat to the last. Drive out packets are queued while ``drv0_out_tready`` is low, so the port never waits for bulk-out data. Seeds 2 and 3 stay within 0.04 of these figures. The ports unit testbench (``make unit``, cases ``drive_in_rate`` and ``drive_out_rate``), whose models of the neighbouring units answer sooner than the block's own, gives the higher figures in parentheses.

.. list-table:: Drive port rate by packet length, in beats per cycle
   :header-rows: 1

   * - Packet length
     - Drive in
     - Drive out
   * - 16 bytes
     - 0.39 (0.43), 20.1 Gbps
     - 0.36 (0.38), 18.2 Gbps
   * - 32 bytes
     - 0.71 (0.82), 36.4 Gbps
     - 0.60 (0.76), 30.7 Gbps
   * - 64 bytes
     - 1 (1)
     - 1 (1)
   * - 128 to 1,024 bytes
     - (1)
     - (1)
