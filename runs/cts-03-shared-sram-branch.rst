cts-03-shared-sram-branch
=========================

With the taps balanced, each region's SRAM clock pins hung on one buffer
that was fed from the stop, or from the pad of the tap's chain that gave
the advance. The tile SRAMs came out in the window at both corners, the
accumulator SRAMs did not at the fast corner.

::

   sram: 11 hold cells on 12 SRAM input pins
   sram: cts clock advance 0.936 to 1.039 ns slow, 0.335 to 0.484 ns fast

   u_vaccum.g_acc\[0\].u_acc_sram.u_macro   0.951   0.335
   u_vaccum.g_acc\[2\].u_acc_sram.u_macro   0.953   0.337

The west branch buffer stood at the middle of the three accumulator SRAMs'
clock pins, 1.1 mm from the west stop, and drove pins up to 700 um away. Its
two wires took 0.36 ns at the slow corner and 0.33 ns at the fast one,
because wire delay does not scale with the corner, while the registers'
side of the advance is mostly cells, which are about 2.2 times faster at the
fast corner. The advance therefore fell from 0.95 to 0.34 ns there.

Each SRAM now gets a branch of its own: a buffer in the first row in front of
its clock pins, fed from the stop over a line of repeaters with one at its
start, no stretch longer than 450 um. The branch's delay is then cells, and
the advance keeps 0.43 of its slow-corner value at the fast corner. The
branch is stepped along the tap's chain, padded where it must be, and its
first and last buffers are sized for the last part of a step.

.. list-table::
   :header-rows: 1

   * - run
     - advance slow (ns)
     - advance fast (ns)
     - hold cells on SRAM pins
   * - cts-03-shared-sram-branch
     - 0.936 to 1.039
     - 0.335 to 0.484
     - 11
   * - cts-04-placement-estimates
     - 0.912 to 0.989
     - 0.400 to 0.503
     - 0

Both runs judged the tree on the placement's wire estimate, which
``cts-04-placement-estimates`` shows to be wrong for the trunk.
