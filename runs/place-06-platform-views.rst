place-06-platform-views
=======================

The early sign-off run could not read the placed DEF of
``place-05-four-taps``.

::

   ERROR placement    0 of 1 items passed, 3 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the layout with the flow platform's copy of the IHP views, and
that technology LEF names its TopVia1 rule ``viagen56``, not ``viaTop1Array``,
and has a TopMetal1 pitch of 2.28 um, not 3.28 um. The grid's Metal5 to
TopMetal1 vias in the DEF were generated from the other rule. The platform's
standard-cell Liberty also differs from the kit's in its footprints and some
pin capacitance ranges.

The flow now takes every view as sign-off does: the platform's technology LEF,
cell LEF, cell Liberty and tile SRAM views, and the kit's views of the
accumulator SRAM, which the platform lacks. The TopMetal1 tracks follow the
2.28 um pitch.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - WNS at 90 MHz (ns)
     - hold WNS (ns)
     - early sign-off
   * - place-05-four-taps
     - 0.859
     - 0.589
     - -0.643
     - DEF not read
   * - place-06-platform-views
     - 0.864
     - 0.594
     - -0.629
     - SIGNOFF PARTIAL, sdc, constrained and exceptions pass

The placed netlist of this run is equal to the RTL (``eq-03-platform-views``,
same job as ``eq-02-golden-x-dont-care``). The flow's own checks and the
floorplan check pass, and the floorplan check fails on the same DEF with
bank 4 turned through 180 degrees.
