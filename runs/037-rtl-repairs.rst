Run 037: repairs of the reset, credit and quota logic, and a new layout
=======================================================================

Five faults of the RTL were shown at the ports from input that the
interface allows, and the flow's multicycle on ``scan_en`` was looser than
its reason. Each RTL fault was mended at its cause, and each has a test in the
bench that fails on the RTL before the repair (commit 4ba6f00) and passes
after it. The block was then laid out once, in run 037.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Cause and repair
     - Test, on the RTL before the repair
   * - A USB reset during a bulk-in packet dropped the first good packet after
       the link returned, uncounted, and a burst start waiting in the packer
       was taken inside the link-down, dropped and counted in
       ``CUT_PACKETS``.
     - The egress writer's drop state waited for the cut packet's last beat,
       which the packer withholds itself. The writer now ends the packet when
       the link is down and no beat comes, and the packer withdraws a waiting
       start on ``stop`` (477dad1).
     - ``usbcut`` in the ``resets`` run: 228 errors, for example
       ``CUT_PACKETS reads 2, expected 1`` and a 100-byte packet that never
       left.
   * - After a USB reset, a packet whose start was waiting in the packer left
       with no prime since the reset.
     - The same waiting start (477dad1).
     - ``usbprime`` in the second ``resets`` run: 36 errors, for example
       ``stream 90 starts a data packet with no prime since the usb reset``.
   * - After a core reset alone, packets started on old credits were taken
       and the packets on the restored credits were discarded.
     - The credit count was loaded when each restore event entered the egress
       path. The ``usb_out`` reader now keeps a void flag for each drive, set
       while the USB side flushes and cleared when that drive's restore event
       is taken; the ingress FIFO carries the flags with each first beat, and
       the queue manager refuses a packet whose drive's flag was set
       (170ad4c).
     - ``old_credits`` in the ``abort`` run: 58 errors, for example
       ``drive 0 has 4 credits outstanding, more than 3`` and
       ``ERR_NO_CREDIT`` reading 0 against 12.
   * - Quota writes accepted while credits were out let credited packets wait
       for cells, and ``usb_in`` deadlocked behind them.
     - The refusal check counted granted cells only. It now counts each
       drive's cells held, 16 for each credit outstanding and the rest of the
       packet in progress beyond the drive's share, and each drive in port's
       packet in progress (1a61fa2). The reference model follows (1a4d423).
     - ``quota_credits`` in the ``quota`` run: 24 errors, for example
       ``usb_in took 4 of 12 credited packets``.
   * - A credited packet caught by a USB reset was counted in
       ``ERR_NO_CREDIT``.
     - The ``usb_in`` writer counted every refusal, also one for the link
       being down. It now counts only refusals with the link up (0150872).
     - ``usbcredit`` in the ``malformed`` run: 30 errors,
       ``ERR_NO_CREDIT reads 1, expected 0``.

The bench allows twelve runs, so each new test runs after an existing test of
its topic in the same run (``+then=NAME``), with both resets held for the
minimum length between them. The first test of each run gives the same log as
before, line for line.

The multicycle from ``scan_en`` had no ``-to``, so at ``usb_clk`` it allowed 8
cycles (25.6 ns) where its reason allows one shift period (10 ns). Each clock
now has its own: 8 and 7 at ``core_clk``, 3 and 2 at ``usb_clk`` (df744a6).
``make scan-en-check`` reports the worst setup and hold from ``scan_en`` at
every corner on the routed block, and ``make signoff`` fails on a negative
slack (5776b89). On a placement of the RTL before the repairs (``make ci-place``,
estimated wires) it read:

.. list-table:: scan_en slack at placement (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Setup
     - Hold
   * - ``core_clk``
     - slow
     - +7,294.5
     - +33.0
   * - ``core_clk``
     - fast
     - +7,980.1
     - +13.0
   * - ``usb_clk``
     - slow
     - +6,839.4
     - +1,033.3
   * - ``usb_clk``
     - fast
     - +7,525.1
     - +699.8

The bench's ``latency`` run now reports the core's part of the ready-to-FIFO
path at every phase of ``usb_clk`` against ``core_clk`` (468d9d7). On the RTL
before the repairs, at seeds 1 to 100, it printed 10 cycles at every seed, against 11 or 14 by the port method
before; the path is 8 cycles as built.

Layout
------

Run 037 is ``make signoff`` from a fresh clone of commit 2f67717 (the RTL
repairs and the new constraint) with an empty ``build/``, on 15 cores, 4
threads for most stages and 8 for routing. The flow is run 035's. Its stages,
from their logs:

.. list-table:: Run 037 by stage (slow-corner setup, fast-corner hold, ps)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup
     - Hold
     - Notes
   * - placement (``3_4_place``)
     - 82,566
     - +3.5
     - +10.1
     - SLVT 11.3%
   * - tree (``4_2_cts``)
     - 87,165
     - +20.5
     - +4.4
     - 2,607 clock buffers, 1,213 hold buffers
   * - global route and repair (``5_2_repair``)
     - 87,717
     - +14.6
     - +5.9
     - no overflow
   * - detailed route (``5_3_route``, before the ECO)
     - 87,717
     - +14.2
     - +3.3
     - 0 violations after 12 stubborn-tile passes (58,902 after the first)
   * - ECO round 1
     - 88,128
     - +15.0
     - +7.6
     - 6 clock-slew buffers, 418 cells changed, 718 nets routed again
   * - ECO round 2
     - 88,165
     - +14.4
     - +8.6
     - 1 clock-slew buffer, 37 cells changed, 64 nets routed again; hold goal
       of 8.3 ps met, no Vt swap needed after it

The detailed route took 75 minutes, its first pass 27, with a CI run beside
it for 28 minutes. Each ECO round's
detailed route went through every tile again (12,859 violations after the
first pass of round 1, 0 at its end).

The flow reached the GDS 5 hours 26 minutes after the start. Commit 2f67717
still had the reference model's old quota rule, so its own sign-off step would
have failed the ``quota`` run; that step was stopped as it began, and
``make -o build/flow/results/1_synth.v signoff SIGNOFF_ARGS=--record`` ran on
the same build at commit 79bc0a5. The flow's inputs are the same at both
commits: ``design.json`` differs only in its bench runs, and ``-o`` keeps that
from starting synthesis again. After sign-off, ``make signoff`` runs the own
checks through sub-makes, which do not inherit ``-o``: ``scan-check``,
``xcheck`` and ``xcheck-netlist`` passed, and ``floorplan-check-placed`` then
started synthesis again. It was stopped before it wrote a result (the netlist
and every database kept their dates), ``design.json`` was dated back before
the netlist, which ``make -n`` then showed to rebuild nothing, and the
remaining own checks ran one at a time on the same build. The synthesis
target depends on the whole of ``design.json``, so a change to its bench runs
alone starts the flow again; that is left as it is.

Sign-off::

    PASS  slack        36 of 36 items passed, 1108 s
    PASS  bench        16 of 16 items passed, 229 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2172 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail clock_skew_ns: 0.083101 (at most 0.0625)
    SIGNOFF OPEN ssb (not signed off): 27 passed; open: goals

.. list-table:: Run 037 against run 035
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 037
   * - setup, slow corner, func (ps)
     - +13.6
     - +14.4
   * - hold, fast corner (ps)
     - +8.5
     - +8.6
   * - core_clk skew, sign-off (ps)
     - 93.6
     - 83.1
   * - power, typical corner (mW, estimate)
     - 35.19
     - 35.34
   * - standard-cell power (mW, estimate)
     - 8.15
     - 8.30
   * - clock buffers and inverters
     - 2,714
     - 2,715
   * - hold cells
     - 1,809
     - 1,909
   * - IR drop VDD / VSS (estimate)
     - 1.08% / 0.95%
     - 1.59% / 1.00%
   * - cells at synthesis
     - 77,712
     - 78,824

``make scan-en-check`` on the routed block, with sign-off's parasitics::

    clock     corner         setup      hold   endpoints
    core_clk  slow         +6707.7     +70.7       16064
    core_clk  typical      +7199.2     +49.6       16064
    core_clk  fast         +7456.9     +37.5       16064
    usb_clk   slow         +6392.7   +1082.9        1553
    usb_clk   typical      +6846.2    +903.7        1553
    usb_clk   fast         +7083.6    +812.8        1553
    pass scan_en: no negative setup or hold slack from scan_en to either clock at any corner

The other own checks on this build: ``scan-check``, ``xcheck``,
``xcheck-netlist``, ``floorplan-check-placed`` (47.0% of the L), ``floorplan-check``
(10.7% SLVT, straps 29.4% and 23.4%), ``gds-check`` and ``ir-split`` pass;
``clock-check`` fails on insertion (289.0 to 373.9 ps at the slow corner) and
skew (84.9 ps), and ``power-breakdown`` on 2,715 clock buffers and 1,909 hold
cells, each in ``signoff/pending``. Their bad-input ``-case`` targets were not
run on this build.

The bench runs took 45 s in sign-off, beside the other checks, against the 40 s
that sign-off asks for; ``make bench-all`` gave 24 s for the twelve at a load
of about 9. The static drop on VDD rose from 1.08% to 1.59% at nearly the same
power; its cause was not looked into. Not run on this build:
``make model``, and the unit testbenches (``make unit``) on the final RTL
beyond the runs in the commits above.
