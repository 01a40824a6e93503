Run 038: a drive in packet counted to its own append, and a new layout
======================================================================

A quota write that the rule of *Interface*, section *Quotas*, refuses was
taken while a drive in port had a packet in progress, and with legal traffic
after it ``usb_in`` deadlocked. The queue manager kept one open flag for each
drive, set when a packet was admitted and cleared on any append of that
drive. A drive port admits its next packet while the append of the one before
is still pending, so the earlier packet's append cleared the flag of the
packet now in progress, and that packet's rest dropped out of the drive's
term until its own append.

The flag is now a count of the drive's packets admitted and not yet appended,
at most two, and the rest counts while the count is not zero (5def43a). The
rest is that of the latest packet, whose cell count the admission restarts.
The ``usb_in`` writer admits a packet only after the append of the one before,
so its open flag needed no change. *Interface* now says when a drive in packet
is in progress (baa6dc9).

Test
----

``quota_open`` runs after ``registers`` in the same run (de5fcc0). Drive 2
sends three 1,024-byte packets, and early in the third (after 8 to 13 beats)
``QUOTA_DRV2`` is lowered to 32 and ``QUOTA_DRV1`` raised to 60. Drive 2's
term is then 48 (32 cells held and 16 of the packet in progress), so the
terms add up to 192 + 48 + 60 + 48 + 48 = 396 against 384 cells, and the
raise must be refused. The drive in ports then fill their quotas, and the link
controller sends its 12 credited packets with every drive out port held.
A second round raises ``QUOTA_DRV1`` by one cell while drive 2's third packet
is in progress (refused), and again once drive 2's packets have left (taken).
The reference model counts a drive in packet that the bench marks as open as
16 cells beyond its finished packets.

On the queue manager of e3fe6c8 the run fails with 15 errors::

    ERROR register value at 61400.091 ns: address 0x006 reads 0x0000003c, expected 0x00000030
    ERROR quota open at 61504.091 ns: FREE reads 180 with the drive in ports full, the rule gives 196
    ERROR quota open at 81504.091 ns: usb_in took 11 of 12 credited packets, 11 primes wait behind them, tready low for 15233.6 ns
    ERROR quota open at 101504.091 ns: 0 of 13 primed bulk-in packets left on usb_out with the drive out ports held
    BENCH FAIL registers then quota_open: 15 errors

With the repair it passes at seeds 1 to 8 alone and 1 to 5 after
``registers``, and the eleven other runs give the same logs as before.

Layout
------

Run 038 is ``make kit-check gds`` from a fresh clone of commit fae9823 with an
empty ``build/``, on 15 cores, 4 threads for most stages and 12 for routing
(8 in run 037). From commit fae9823 on, synthesis depends on ``design.json``'s
file list alone, kept in ``build/flow/results/synth_files.txt``, which is
rewritten only when its content changes, so that the bench's later commits do
not start the flow again.

.. list-table:: Run 038 by stage (slow-corner setup, fast-corner hold, ps)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup
     - Hold
     - Notes
   * - placement (``3_4_place``)
     - 82,934
     - -0.1
     - +9.9
     - SLVT 11.5%
   * - tree (``4_2_cts``)
     - 87,360
     - +18.3
     - +8.0
     - 2,549 clock buffers, 954 hold buffers
   * - global route and repair (``5_2_repair``)
     - 87,838
     - +17.9
     - +4.5
     - no overflow
   * - detailed route (``5_3_route``, before the ECO)
     - 87,838
     - +9.9
     - +0.5
     - 0 violations after 21 passes (59,432 after the first)

The detailed route took 2 hours 31 minutes, against 2 hours 18 minutes for
run 037 on 8 threads. Its first three passes were faster on 12 threads (21.5,
24.6 and 21.2 minutes, against 27.4, 32.4 and 31.6), but two of its later
passes ran on one thread for 20 minutes each, with 65 violations left::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0267] cpu time = 00:20:48, elapsed time = 00:20:19, memory = 11961.79 (MB), peak = 13099.46 (MB)
    [INFO DRT-0195] Start 8th guides tiles iteration.
    [INFO DRT-0267] cpu time = 00:19:55, elapsed time = 00:19:52, memory = 11961.79 (MB), peak = 13099.46 (MB)

Of the 121 violations after the sixth pass, 61 lay in one 10 x 10 um square
at x = 50 to 60 um and y = 90 to 100 um, which is also the reddest spot of the
global route's congestion picture. A 5 x 5 um window there (x = 52 to 57 um,
y = 92 to 97 um) holds 100 cells with 14.1 um2 of cell area: 25 ``AO222x2``
and 25 ``AO221x1``, the write crossbar's data selection for bank pair 0
(``u_buffer.bank_pair[0].sram_high.write_data``), and 33 ``BUFx6f`` that
repair inserted on its inputs. The ECO's first route met the same spot: its
eighth pass took 28 minutes on one thread with 89 violations left.

The ECO's first round put in 10 clock-slew buffers and changed 457 cells, and
its route of 794 nets had 89 violations left after its ninth pass (16,661
after the first) and was in its tenth when the run was stopped, so that the
session could end with its work committed. No sign-off or own check ran on
run 038. The databases up to ``5_3_route.odb`` are kept in the build folder.

Not run on the repaired RTL: the layout to GDS, sign-off and the own checks
on a layout, and the hand-off views. Run on it: ``make bench-all`` (twelve
runs pass), ``make unit`` (the ports bench's four known misses at 16- and
32-byte packets, every other test passes), ``make model`` (14 of 14) and
``signoff run --only lock,design,bench,coverage,mutants`` at commit ef999a8
(five pass; the mutants' survivors are 2, 28, 91, 93 and 97).

Commit 14407fb folded the sending and awaiting of the credited packets of
``quota_credits`` and ``quota_open`` into two shared tasks. The plain bench
gave the same logs line for line, but sign-off's line-coverage build of the
bench then stopped in the first ``resets`` run, after ``usbcut`` began::

    %Error: /work/main/tb/ssb_tb.sv:1219: Null pointer dereferenced

The line reads ``drive_tx[k][0]`` behind a check that the queue is not empty,
and the same run passes in the plain build. The change was backed out
(4232c2d), and the coverage check passes again. The cause was not found, so
a later change to the bench can meet it again.

Survivor 93 is new. It inverts one bit of ``in_cells``' reset value in the
queue manager (drive 2, bit 0). ``in_cells`` counts only while the drive has
a packet admitted and not yet appended, and each admission clears it, so the
reset value is never read, and no input at the ports tells the mutant from the
design. It is listed here, and no test is added for it.

ECO round in a new session
--------------------------

To save the detailed route, the first round's route was tried in a session of
its own on the first round's repaired database (``5_4_repaired.odb``, 1,776
signal nets without wires), on 8 threads and then on 12. The router kept the
existing wires, and its first pass was at 20% with no violation after about
5 minutes, but it stopped on a pin without access of a flop that the round
had not touched::

    [ERROR DRT-1231] Pin drive_ports\[2\].u_drive_port.g_fifo\[3\].data\[35\]$_DFF_P_/SE does not have access point

The database gives that pin a preferred access point. A second route in the
same session, with the wires of the pin's net (``net3121``, 46 pins) removed,
and a route in a fresh session with that net's wires removed before it began,
both reached 30% of the first pass with 1,973,422 violations, and both were
stopped there. The ECO therefore stays in the detailed route's session, and
a change to it still routes the block again. The trial scripts were not kept.
