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

Fourth run, alone
-----------------

The same command on the release run's base GDS (sha256 ``d50649b1...``, of
the DEF ``c072cdb5...``), started at 03:51 UTC on 21 December with only the
105 MHz GDS's run (``drc-01-extra-rules-r105``) beside it, and with
``patience = 2`` in the configuration, which doubles each tool's time-out
from three to six hours. The rule decks started at 04:11; four ran at a
time.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 04:38, 04:39
     - 0, 0
   * - extra5
     - metal rules (M1.c and on)
     - 05:02
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 05:06
     - 0
   * - wells, front, back
     - the main rules' decks
     - 05:17, 05:24, 05:33
     - 0, 0, 0
   * - extra0
     - front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - 08:10, after 4 hours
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

Fifth run
---------

The same command on the same files, started at 09:41 UTC on 21 December
with only the 105 MHz GDS's run beside it. The rule decks started at 10:01.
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
     - 10:34, 10:34
     - 0, 0
   * - extra5
     - metal rules (M1.c and on)
     - 10:56
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 11:01
     - 0
   * - wells, front, back
     - the main rules' decks
     - 11:10, 11:17, 11:23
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

Sixth run
---------

The same command, tried again on 21 December with version 1.6d of the
sign-off command, on the base GDS rebuilt from the committed files on a
replaced machine (commit ``650d253``; ``drc-03-latchup-own-deck``, section
on the rebuilt GDS; sha256 ``ff119f65...``), copied with its DEF to
``build/drc_inputs/base``. It started at 13:03 UTC with the 105 MHz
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
     - 14:29
     - 0
   * - extra3
     - LU.d1 (latch-up)
     - 14:31
     - 0
   * - wells, front, back
     - the main rules' decks
     - 14:40, 14:46, 14:52
     - 0, 0, 0
   * - extra0
     - front-end and fill rules (NW, PWB, NBL, Act, AFil and on)
     - 16:53, after 3 h 13 min
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 17:49, after 4 h 09 min
     - not known

The LU.c and LU.c1 deck again held 3.2 GB on one core throughout, and a
stack trace taken at 16:57 showed it inside one flat interaction step of
the layout processor, as in the second run. So the retry has given no
verdict either. The run was left going when this record was written; its
time-out falls at 19:40.

Seventh run
-----------

The same command, tried again on 22 December with version 1.6d, on the base
GDS rebuilt from the committed files at ``19f524f`` on another replaced
machine. Its DEF equals the release's (sha256 ``c072cdb5...``), and its GDS
(``752ea967...``) differs from the sixth run's only in the header dates. It
started at 23:56 UTC on 21 December, with ``rtl``-only sign-off runs and
simulations beside it for the first hour and a half.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - own0
     - own deck: LU.c, LU.c1, macro_clearance
     - 00:13
     - 0, 0, 0
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 01:01, 01:00
     - 0, 0
   * - extra5, extra3
     - metal rules, LU.d1
     - 01:20, 01:21
     - 0, 0
   * - wells, front, back
     - the main rules' decks
     - 01:32, 01:34, 01:46
     - 0, 0, 0
   * - extra0
     - front-end and fill rules
     - 03:49, after 3 h 13 min
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 04:08, after 3 h 32 min
     - not known

The kit's decks started at 00:36. The LU.c and LU.c1 deck held 3.2 GB on one
core throughout, as in every earlier run, so this retry gives no verdict
either. The run was left going when this record was written, and the end of
the session will stop it before its time-out at 06:36.

Eighth run
----------

The same command, tried again on 22 December with version 1.6d, on the base
GDS rebuilt from the committed files at ``adc7d28`` on another replaced
machine. Its DEF equals the release's (sha256 ``c072cdb5...``). It started at
06:23 UTC, with phase simulations of the RTL beside it for the first hour.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - own0
     - own deck: LU.c, LU.c1, macro_clearance
     - 06:41
     - 0, 0, 0
   * - extra2, extra1
     - LU.d, LU.a (latch-up)
     - 07:24, 07:25
     - 0, 0
   * - extra5, extra3
     - metal rules, LU.d1
     - 07:40, 07:43
     - 0, 0
   * - wells, front, back
     - the main rules' decks
     - 07:50, 07:57, 08:03
     - 0, 0, 0
   * - extra0
     - front-end and fill rules
     - 10:36, after 3 h 36 min
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 11:20, after 4 h 20 min
     - not known

The kit's decks started at 07:00. The LU.c and LU.c1 deck held 3.2 GB on one
core throughout, as in every earlier run, so this retry gives no verdict
either. Its time-out falls at 13:00, after the results of this session had to
be committed, so the run was left going when this record was written.

Ninth run
---------

The same command on release 1.3's base GDS (sha256 ``a0ac093a...``), from
the clone of the ``release-1.3`` run, started at 18:13 UTC on 22 December
with version 1.6d. The layout is new: the block was laid out again after the
register port's take was mended.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - own0
     - own deck: LU.c, LU.c1, macro_clearance
     - 18:20
     - 0, 0, 0
   * - extra2, extra1
     - LU.d, LU.a (latch-up)
     - 18:39, 18:41
     - 0, 0
   * - extra3, extra5
     - LU.d1, metal rules
     - 18:49, 18:49
     - 0, 0
   * - wells, front, back
     - the main rules' decks
     - 18:54, 18:56, 19:00
     - 0, 0, 0
   * - extra0
     - front-end and fill rules
     - not ended at 19:10, after 41 min
     - not known
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 19:10, after 41 min
     - not known

The kit's decks started at 18:29. At 19:10 the extra0 deck held 4.5 GB and
the LU.c and LU.c1 deck 3.2 GB, each on one core, as in the earlier runs.
Their time-outs of six hours fall after the end of the session, which will
stop them, so this run gives no verdict on those two decks. The marker
counts are the items of each deck's report database in the run's ``drc``
folder.

Tenth run
---------

The same command, tried again on 28 December with version 1.6d, on the base
GDS rebuilt from the committed files at ``c685b5c`` (which changes only a
document against release 1.3) on another replaced machine. Its DEF equals
release 1.3's (sha256 ``3eb98447...``); its GDS is ``5f2f702d...``. It
started at 15:31 UTC with nothing else heavy on the machine.

.. list-table::
   :header-rows: 1

   * - rule deck
     - rules
     - ended (UTC)
     - markers
   * - own0
     - own deck: LU.c, LU.c1, macro_clearance
     - 15:46
     - 0, 0, 0
   * - extra1, extra2
     - LU.a, LU.d (latch-up)
     - 16:27, 16:28
     - 0, 0
   * - extra5, extra3
     - metal rules, LU.d1
     - 16:51, 16:55
     - 0, 0
   * - wells, front, back
     - the main rules' decks
     - 17:03, 17:12, 17:17
     - 0, 0, 0
   * - extra0
     - front-end and fill rules
     - 19:36, after 3 h 33 min
     - 0
   * - extra4
     - LU.c, LU.c1 (latch-up)
     - not ended at 19:40, after 3 h 37 min
     - not known

The kit's decks started at 16:03. So on release 1.3's base layout 8 of the 9
rule decks have ended with no marker. The LU.c and LU.c1 deck held 3.2 GB on
one core throughout, as in every earlier run, so this retry gives no verdict
on it either. Its time-out of six hours falls at 22:03, after the results of
this session had to be committed, so the run was left going when this record
was written.
