drc-01-extra-rules-r105
=======================

The kit's extra DRC rules on the 105 MHz revision's hand-off GDS, from the
release run ``release-1.2`` (``build/eco/r105/6_final.gds``, copied with its
DEF to ``build/drc_inputs/r105``)::

   signoff run signoff/azores_mv_drc.toml -D revision=r105 \
     -D def=build/drc_inputs/r105/6_final.def -D gds=build/drc_inputs/r105/6_final.gds \
     --only drc --out build/signoff/drc-extra-r105

The configuration runs the main and the extra rules, which a release of a
block over 10,000 cells leaves out. It started at 00:30 UTC, beside the
release run's whole sign-off runs, and had not ended when this record was
written, after 2.5 hours.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended
     - markers
   * - extra1, extra2, extra3
     - LU.a, LU.d, LU.d1 (latch-up)
     - 01:25, 01:25, 01:54
     - 0, 0, 0
   * - extra5
     - 47 metal rules (M1.c and on)
     - 01:49
     - 0
   * - wells, front, back
     - the main rules' decks
     - 02:04, 02:13, 02:21
     - 0, 0, 0
   * - extra0
     - 149 front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - still running after 2.5 hours
     - not known
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - still running after 2.5 hours
     - not known

The markers come from each deck's report in ``drc/*.lyrdb``, which lists
none. The check itself has not given its verdict, so the extra rules are
not passed on this GDS. The main rules passed on the same GDS in the
release run's whole sign-off run (``drc`` 3 of 3).

A first run on the same layout, from the working build, was stopped at
23:20 UTC after 25 minutes, before any deck ended, to leave memory to the
release run.
