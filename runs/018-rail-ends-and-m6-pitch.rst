Run 018: rail ends and the M6 pitch
===================================

Run 015 left the whole-grid drop with the clock tree at 3.98% on VDD and
5.05% on VSS (own analysis, 60 mW estimate, typical-only memory views). Its
worst pins were read from the voltage files, and fell into three groups:

.. code-block:: text

   VSS 5.05%  clkload396                           (191.0, 117.5)  row start beside a descriptor memory
   VSS 4.85%  clkbuf_0_..g_fifo[3].entry_clock     (10.0, 83.4)    drive strip
   VDD 3.98%  rebuffer3845, clkbuf_memory_1        (134.3, 130.1)  row start beside a next-pointer table

Causes
------

Rows beside the memories start at the macro halo, 2 um from the macro. The
pdngen memory grid had the same 2 um halo, inside which the core grid may
place nothing, and the via stack of an M7 strap that crosses the row end
reaches into it. The failed-via report listed 275 such stacks, all of them
at row ends beside macros. There the first stack of one net can stand up to
5.6 um into the row, and every cell before it hangs on a one-sided M1 rail
(70 ohm/um). The memory leaf buffers are placed exactly there, beside the
clock pins, and were BUFx12f.

In the drive strip the VSS current crosses 25 to 35 um to the nearest VSS
bump column on the M6 straps. Along one row the drop rose from 1% at x = 30
um to 3% at the west edge, with 1.8% more under three clock buffers of the
drive port FIFO gates between two VSS stacks. Note that the mesh-alone
figure of the earlier runs made the M1 rails ideal as well, so the rails
carried current sideways for free and that figure understates the mesh.

Changes
-------

- The memory grid's halo is 1 um, half the row halo, so stacks at row ends
  are built. Failed stacks fell from 275 to 11 (all at the notch edge).
- Memory leaf buffers are BUFx4f. Each drives one clock pin a few microns
  away.
- The M6 straps repeat every 10 rows instead of 14, VSS five rails above
  VDD, which gives the drive strip 40% more sideways conductance.

Both grids were built from the same netlist through the clock tree in
build folders of their own, and analysed with ``make ir-cts``:

.. list-table::
   :header-rows: 1

   * - item
     - grid of run 015
     - halo and leaf buffers only
     - all three changes
   * - VDD whole grid, with the tree
     - 3.98% (151 pins over 3%)
     - 3.92% (134)
     - 3.52% (57)
   * - VSS whole grid, with the tree
     - 5.05% (805 pins over 3%)
     - 4.85% (766)
     - 4.29% (42)
   * - failed via stacks
     - 275
     - 11
     - 11
   * - M6 tracks taken by straps
     - 21.0%
     - 21.0%
     - 29.4%
   * - core_clk setup / hold after the tree
     - +2.7 / +7.4 ps
     - not taken
     - +2.7 / +7.4 ps

The halo alone moved the worst figures little, because the drive strip
still held the worst VSS pins. The denser M6 straps removed most of the
pins over 3%. The three changes are kept, and run 019 takes them to routing.

What remains
------------

With this estimate the worst pins still miss 3% on both rails: VSS at the
drive port 1 clock buffers (4.29%) and under a bank controller's response
clock buffer beside pair 2 (4.06%), and VDD at the same row start beside
the next-pointer table (3.52%), where the VDD rail is fed from one side over
3.8 um. The M6 share now stands 0.6 points under its 30% limit, so the M6
pitch cannot be reduced further. The estimate rests on one activity for
every data net and on typical-only memory views. Sign-off's ir check, with
the power of the simulated workload, decides.
