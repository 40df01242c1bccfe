drc-03-latchup-own-deck
=======================

The latch-up rules LU.c and LU.c1 of the kit's extra rules (the extension
of an abutted NWell tie, or substrate tie, beyond its contacts: 6 um at
most) on the release's hand-off GDS, by the own deck
``signoff/lu_abutted_ties.drc``, which stands in for the sign-off command's
run of these two rules.

Why an own deck
---------------

The sign-off command runs the kit's extra rules in nine decks and LU.c and
LU.c1 in one of their own, flat, on one core, with no progress output. On
both hand-off GDS that deck had not ended after 5 h 18 min
(``drc-01-extra-rules-r105``, ``drc-02-extra-rules-base``), past the
command's deck time-out of 3 hours on a die over 1 mm2 and near the doubled
time-out of 6 hours that ``signoff/azores_mv_drc.toml`` sets. The other
eight decks ended with no marker. ``tb/pending`` holds this as a
``tool:`` row.

To find where the time goes, a scratch copy of the deck that the command
writes for the two rules, with the time of each step printed, was run by
hand, outside the command, on three parts of the 105 MHz GDS (front-end layers only, written
by a short script into a scratch folder):

.. list-table::
   :header-rows: 1

   * - part
     - Activ shapes
     - time, flat, one core
     - result
   * - SRAM cell ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` alone
     - 1,984,978
     - 5 min 30 s
     - LU.c 0, LU.c1 0 (no abutted tie)
   * - SRAM cell ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` alone
     - 866,088
     - 3 min 49 s
     - LU.c 0, LU.c1 0
   * - the rest: standard cells, fill and the top cell, no macro
     - about 1.6 million
     - stopped after 118 min
     - had not reached the growth steps

In the rest, the tie strips of the standard cells and of the 432,153 fill
cells (each fill cell holds three Activ shapes and 16 contacts) join into
polygons as long as the rows (359 NWell tie and 358 substrate tie
polygons). There a flat selection of the contacts on P+ Activ took 26 min,
and the selection of the N+ Activ that touches an abutted substrate tie had
run 84 min when the run was stopped: each shape of a row is tested against
the row's whole tie polygon.
The whole die holds 28 million Activ shapes and 40 million contacts, 26
million and 31 million of them in the twelve 1P and three 2P SRAM macros.

The own deck
------------

``signoff/lu_abutted_ties.drc`` is written for this project, in KLayout's
DRC language. Its header states the rule as it judges it: abutted ties, the
contacts of the abutting diffusion that serve them, a front grown from
those contacts through uncovered Activ in 29 steps of 0.21 um (6.09 um),
and a marker for each bare part of an abutted tie that borders the fronts
and holds no contact of its own. It reads the layout in two ways:

- each macro cell once, flat, in its own coordinates, with its markers
  placed at each of its instances; the rule ``macro_clearance`` marks any
  front-end shape of the rest within 0.01 um of a macro's outline, and any
  two macro outlines that close, since then a macro could not be judged
  alone;
- the rest in tiles of 200 um with a 30 um border, on eight threads.

A front reaches at most 8.7 um, so every step that grows or compares nearby
shapes is exact in a tile. The steps that select whole polygons (a tie that
is abutted somewhere, a grown front that reaches a contact somewhere) see
only the part of a polygon inside the tile and its border; the row-long
tie strips are judged on that part. This is a limit of the deck, listed in
the README.

Its selftest (``make lu-deck-selftest``, a CI step) draws three layouts
(``tests/lu_deck/layouts.rb``) and requires, in tiles and flat: two LU.c
and two LU.c1 markers on the bad one (ties 6 and 12 um long beyond a source
contact 0.6 um from them), none on the good one (5 um, and 12 um with a
contact of their own), and three of each with one ``macro_clearance``
marker on the macro one (a macro cell with the 6 um pair, placed as drawn,
turned and mirrored, and an Activ box touching one outline). It failed, as
it must, on scratch copies of the deck that grow 12 um (one marker of each
rule on the bad layout instead of two, none on the macro layout), that grow
5 um (one marker of each rule on the good layout) or that leave out the
clearance check (no ``macro_clearance`` marker), and on a draft of the deck
that stopped on an error.

The kit's own deck (``sg13g2_maximal.drc`` in the kit, run by hand in flat
mode on one core, outside the sign-off command) gave the same markers on
the three test layouts, polygon for polygon: bad 2 and 2, good 0 and 0,
macro 3 and 3.

Results on the hand-off GDS
---------------------------

The deck ran inside the sign-off command, as an own deck of the ``drc``
check, in ``drc``-only runs of the 105 MHz and base configurations, each
with its own output::

   signoff run signoff/azores_mv_r105.toml --only drc --out build/signoff/lu-r105
   signoff run signoff/azores_mv.toml --only drc --out build/signoff/lu-base

They read the working build's GDS, which equal the release's hand-off GDS
(``build/drc_inputs``, sha256 ``1d53f8b1...`` and ``d50649b1...``) record
for record except the dates in 395 and 393 library and cell headers. The
raised revision's GDS equals the base's in the same way, and its DEF is the
base's byte for byte.

.. list-table::
   :header-rows: 1

   * - GDS
     - deck ran (UTC)
     - LU.c
     - LU.c1
     - macro_clearance
   * - 105 MHz
     - 11:18 to 11:36, 18 min
     - 0
     - 0
     - 0
   * - base
     - 11:26 to 11:44, 18 min
     - 0
     - 0
     - 0

Both ran with two extra-rules runs (``drc-01``, ``drc-02``) beside them.
The deck's log (``drc/own0.log``) gives each part's count, the same on both
GDS but for the serving contacts of the standard cells (the 105 MHz
revision's resized cells):

.. list-table::
   :header-rows: 1

   * - part
     - LU.c: abutted tie polygons, serving contacts
     - LU.c1: abutted tie polygons, serving contacts
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (12 placed)
     - 0, 0
     - 0, 0
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (3 placed)
     - 0, 0
     - 1, 640
   * - the rest, in tiles (polygons counted in tile parts)
     - 1,521, 70,190 (base 70,172)
     - 5,041, 19,102

Each run's ``drc`` check passed with 4 of 4 items: ``own/lu_abutted_ties``
("3 rules ran", no marker), the GDS held to the database (wires and cells),
and the kit's main rules (590 rules, 0 markers). The check took 3,284 s on
the 105 MHz GDS and 3,194 s on the base GDS; each verdict is ``SIGNOFF
PARTIAL``, as ``--only`` gives. The sign-off command notes that the SRAM
macros are black boxes to its decks; the own deck reads the GDS it is given
and judges the drawn SRAM cells.

Two first versions read the whole layout in tiles, SRAM cells too. On the
105 MHz GDS with four threads they were stopped after 26 and 15 minutes,
the second before it had finished its layer classes (the boolean steps on
the 26 million Activ shapes of the SRAM arrays). Judging each SRAM cell
once instead took 5 minutes for both cells.

On the rebuilt GDS, all three configurations
--------------------------------------------

On 21 December the machine was replaced and the build folder started
empty. ``make eco-r105`` and ``make eco eco-equiv`` at commit ``650d253``
rebuilt the three layouts from the committed files (9 min 29 s and 48 s);
their figures equal the release run's (496,054 and 496,043 instances in the
base and 105 MHz GDS; ECO rounds of 26 and 3 resized cells, 9 and 1 moved,
63 and 7 nets rerouted). The GDS files differ from the release's in their
header dates, so their sha256 differ: base ``ff119f65...``, 105 MHz
``c861d556...``, raised ``b994afc7...``. The raised revision's DEF is the
base's byte for byte (``c072cdb5...``). The sign-off command was version
1.6d.

The own deck then ran three times inside the sign-off command: as the own
deck of the extra-rules runs of the base and 105 MHz GDS (``drc-01``,
``drc-02``, fourth and sixth runs), and in a ``drc``-only run of the raised
revision's configuration::

   signoff run signoff/azores_mv_r90.toml --only drc --out build/signoff/lu-r90

.. list-table::
   :header-rows: 1

   * - GDS
     - deck ran (UTC)
     - LU.c
     - LU.c1
     - macro_clearance
   * - base (extra-rules run)
     - 13:03 to 13:23, 20 min
     - 0
     - 0
     - 0
   * - 105 MHz (extra-rules run)
     - 13:03 to 13:23, 20 min
     - 0
     - 0
     - 0
   * - raised (``drc``-only run)
     - 14:57 to 15:12, 15 min
     - 0
     - 0
     - 0

The counts in each log equal those of the first two runs above (rest:
1,521 abutted NWell tie parts with 70,172 serving contacts on the base and
raised GDS and 70,190 on the 105 MHz GDS; 5,041 substrate tie parts with
19,102). The raised revision's ``drc`` check passed with 4 of 4 items
(``own/lu_abutted_ties`` "3 rules ran", the GDS held to the database, the
kit's main rules with 0 markers) in 3,031 s, verdict ``SIGNOFF PARTIAL`` as
``--only`` gives, with the two extra-rules runs beside it.
