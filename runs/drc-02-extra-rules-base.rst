drc-02-extra-rules-base
=======================

The kit's extra DRC rules on the base revision's hand-off GDS, ``signoff run
signoff/azores_mv_drc.toml --only drc`` with its own output
(``build/signoff/drc-extra-base``). The configuration runs the main and the
extra rules, which a release of a block over 10,000 cells leaves out.

No run on this GDS has ended. Three were started in this release. The first
two were stopped for memory so that whole sign-off runs could go on beside
them, and the third had not ended when this record was written:

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - started
     - stopped
     - rule decks that ended
   * - 1
     - the working build's base layout, equal to release 1.1's
     - 21:54 UTC
     - 23:45, beside the release run's first two whole runs
     - extra1 (LU.a), extra2 (LU.d), extra3 (LU.d1), extra5 (47 metal
       rules), front and wells: 0 markers each
   * - 2
     - the release run's base GDS
     - 00:30
     - 01:42, by a memory guard, beside the 105 MHz whole run made again
     - none
   * - 3
     - the release run's base GDS
     - 02:06
     - not ended when this record was written
     - none yet

The decks that had not ended in run 1 were extra0 (149 front-end and fill
rules), extra4 (the latch-up rules LU.c and LU.c1) and back, after 90
minutes each. The 105 MHz layout, which differs from the base by 29 resized
cells and their 70 rerouted nets, is checked in ``drc-01-extra-rules-r105``.

Both GDS runs beside a whole sign-off run took the machine past its 48 GB:
a whole run reached about 20 GB at DRC and LVS, and each extra-rules run 11
to 15 GB. One of the release run's whole runs was killed so
(``release-1.2``).
