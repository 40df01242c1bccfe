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

Second run, alone
-----------------

The same command on the same files (sha256 of the GDS ``1d53f8b1...``, of
the DEF ``fb6bf710...``), started at 03:51 UTC on 21 December with only the
base GDS's run (``drc-02-extra-rules-base``) beside it, and with
``patience = 2`` in the configuration, which doubles each tool's time-out
from three to six hours. The rule decks started at 04:11, after the check
had held the GDS to the database; four ran at a time.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 04:38, 04:38
     - 0, 0
   * - extra5
     - metal rules (M1.c and on)
     - 05:01
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 05:06
     - 0
   * - wells, front, back
     - the main rules' decks
     - 05:16, 05:24, 05:34
     - 0, 0, 0
   * - extra0
     - front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - 08:12, after 4 hours
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 09:20, after 5 hours 9 minutes
     - not known

The markers are counted from each deck's report, ``drc/*.lyrdb``.

The check has given no verdict, so the extra rules are not passed on this
GDS: LU.c and LU.c1 are not checked. The run was left going when this
record was written; its time-out falls at 10:11.

What was seen of the latch-up deck: it runs on one core in the deck's flat
mode, as the check starts it, and its memory (3.2 GB) had not changed since
04:48. A stack trace taken at 07:35 showed it inside one flat interaction
step of the layout processor. The same deck in the kit's deep mode with four
threads, started by hand at 07:35 outside the sign-off command only to learn
whether it ends sooner, had not ended at 09:20 either.

The session that hosted the run ended between 09:29 and 09:39 UTC and
stopped it before its time-out, without a report.

Third run
---------

The same command on the same files, started at 09:41 UTC on 21 December
with only the base GDS's run beside it. The rule decks started at 10:01.
For the first 90 minutes, hand runs of the latch-up logic and of the own
deck (``drc-03-latchup-own-deck``) took four to eight further cores; from
11:18 the own deck's sign-off runs (``drc`` only) of the 105 MHz and base
configurations ran beside it.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 10:32, 10:33
     - 0, 0
   * - extra5
     - metal rules (M1.c and on)
     - 10:56
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 10:59
     - 0
   * - wells, front, back
     - the main rules' decks
     - 11:09, 11:15, 11:22
     - 0, 0, 0
   * - extra0
     - front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - running at 12:25
     - not known
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - running at 12:25
     - not known

The deck times repeat the second run's to within five minutes. The session
that hosted the run ended between 12:25 and 12:39 UTC and its machine was
shut down, which stopped the run before its LU.c and LU.c1 deck's time-out
(16:01), without a report: extra0 and extra4 were not seen to end.

Fourth run
----------

The same command, tried again on 21 December with version 1.6d of the
sign-off command, on the 105 MHz GDS rebuilt from the committed files on a
replaced machine (commit ``650d253``; ``drc-03-latchup-own-deck``, section
on the rebuilt GDS; sha256 ``c861d556...``), copied with its DEF to
``build/drc_inputs/r105``. It started at 13:03 UTC with the base
GDS's run beside it, and from 14:57 a ``drc``-only run of the raised
revision's configuration. This version runs the own deck first (13:03 to
13:23, no marker) and then starts the LU.c and LU.c1 deck first of the
kit's decks, at 13:40.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - own0
     - own deck: LU.c, LU.c1, macro_clearance
     - 13:23
     - 0, 0, 0
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 14:11, 14:12
     - 0, 0
   * - extra5
     - metal rules (M1.c and on)
     - 14:30
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 14:31
     - 0
   * - wells, front, back
     - the main rules' decks
     - 14:41, 14:45, 14:53
     - 0, 0, 0
   * - extra0
     - front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - 16:52, after 3 h 12 min
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 17:49, after 4 h 09 min
     - not known

The LU.c and LU.c1 deck again held 3.2 GB on one core throughout. A stack
trace was taken at 16:57 of the same deck in the base GDS's run
(``drc-02``), not of this one; it showed one flat interaction step of the
layout processor, as in the second run. So the retry has given no
verdict either. The run was left going when this record was written; its
time-out falls at 19:40.
