place-02-fences-held
====================

The units were fenced into their zones by placement regions, and the fences
were kept through the timed global placement and ``repair_design``. Setup
broke down on the reset and link reset nets.

::

   timing: 11.561 ns period, setup WNS -10.071 ns, TNS -4475.41 ns, hold WNS -0.593 ns

The fences covered every row of the core, and the placer keeps every cell that
belongs to no fence outside all of them. The buffers that the timed placement
and ``repair_design`` add belong to no fence, so they were all crowded into
the halo strips that were left. The worst path ran from ``link_sample`` through
40 buffers, with slews up to 3.6 ns, to the input link's skid buffer reset
pins.

The fix keeps the fences for the first two placements, which add no buffers,
and releases them before the timed incremental placement. The units stay where
the fenced placement put them, and the repair buffers go where they are
needed.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - WNS at 90 MHz (ns)
     - cell area (um2)
   * - place-02-fences-held
     - -10.071
     - -4475.41
     - -10.521
     - 1,111,342
   * - place-03-fences-released
     - 1.288
     - 0.00
     - 0.838
     - 1,058,042

In ``place-03-fences-released`` the west units lie at the east end of the
west zone, under the input link pins, each bank slice lies in front of its
bank and the compositor lies in the east zone beside the output link. The RTL
changed by seven registers between the two runs.

The tool's own log lines for this run are kept in ``tools/logs/place-02-fences-held.txt``.
