release-1.3
===========

The release run of Azores-MV release 1.3: ``make -j2 signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit ``72a8d4a`` with an
empty ``build/`` and an empty home folder, from 17:09 to 18:03 UTC on
22 December (54 minutes, make exit 0). It synthesized the RTL with the
register port's mended take (commit ``6522f24``), built the base layout to
GDS with the slew margin of 40% (commit ``8c0c4e8``), ran the raised
revision's ECO and the 105 MHz revision's ECO round with their equivalence
proofs, wrote the hand-off views of all three revisions with the pin order
check against release 1.0, ran a whole sign-off run of each revision with
the release bars, two side by side and the third after them, then the
project's own checks, the selftests, the cell census and the worst path of
each timing group.

Commits after ``72a8d4a`` change documents, comments and this record only;
one of them (``e5d73af``) changes the comment at the head of
``flow/eco/r105-round-1.tcl``, which makes the round a new stage without
changing its settings. Made again in the working tree at that commit, the
round gave a routed DEF equal to the release run's (sha256 ``133a47da...``),
and its netlist was proved equivalent again.

Why the block was laid out again
--------------------------------

The mended take is one more term in ``rtl/reg_port.sv``, so synthesis, the
layout and both ECOs were made again. ``make bench-reg-reset``
(``verif/reg_reset_tb.sv``, 48 trials at each rated ``clk_core`` period)
showed the fault and the mend: on the RTL before the mend the abandoned
write was lost in 40 of 48 trials at 86.5 MHz and in 48 of 48 at 90 and
105 MHz; on the mended RTL in none, with the second write's ``reg_ack`` at
most 27 ``clk_reg`` edges after ``rst_core_n`` rose (25 at 105 MHz).

The first layout of the mended RTL, with the slew margin of 30%, failed one
item of sign-off's electrical check (a sign-off run of slack, clocks and
electrical):

::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_vaccum.g_acc[0].u_acc_sram.u_macro/B_ADDR[0] 0.5978 ns (at most 0.5952)

The pin ends a wire of about 950 um from one ``sg13g2_buf_4`` to the
address pins of two accumulator SRAMs, which the router's extraction read
at 0.50 ns. Commit ``8c0c4e8`` raises the margin to 40%; the layout then has
37,180 cells, and the same checks passed (19 of 19 electrical items). With
the margin of 30% the base layout at 9.524 ns had missed by 0.163 ns, and
round 1 had resized 1 cell; that layout was not signed off.

Before the release run, ``--record`` runs of the three revisions in the
working tree, on layouts equal to the release run's DEF for DEF, wrote their
figures to ``runs/signoff.csv`` (commit ``72a8d4a``). Each ended ``SIGNOFF
PASS`` (29, 30 and 30 checks, with lock passed and record not applicable),
and their figures equal the release run's but for the simulation time.

Verdicts
--------

::

   base (signoff/azores_mv.toml, --release), 29 passed:
   PASS  design 14 of 14, size 2 of 2, bench 14 of 14, coverage 3 of 3, mutants 2 of 2
   PASS  gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 7 of 7
   PASS  slack 36 of 36, corners 12 of 12, clocks 16 of 16, electrical 19 of 19, parasitics 3 of 3
   PASS  placement 3 of 3, macros 11 of 11, grid 7 of 7, routing 6 of 6, antenna 1 of 1, power 4 of 4
   PASS  ir 2 of 2, drc 4 of 4, lvs 11 of 11, goals 4 of 4, record 17 of 17, constrained 19 of 19,
         exceptions 3 of 3, sdc 23 of 23
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS azores_mv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   raised (signoff/azores_mv_r90.toml, --release):
   SIGNOFF PASS azores_mv_r90: 30 passed; not applicable: lock, rebuilt, levels, faults

   105 MHz (signoff/azores_mv_r105.toml, --release):
   SIGNOFF PASS azores_mv_r105: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare. In the ``--record`` runs it passed (3 of 3
for the base, 2 of 2 for the others), and ``signoff lock`` in the working
tree gives ``LOCK PASS``. The ``drc`` check's four items are the own deck
for LU.c and LU.c1, the GDS against the database (wires and cells) and the
kit's main deck of 590 rules.

The project's own checks all passed in the make run::

   pin_order: PASS, 186 pins in the same order in 4 revisions, every pin within its interface's stretch
   scan shift: 9 passed, 0 failed (base routed netlist; and again on the 105 MHz netlist)
   reset xcheck: 12 passed, 0 failed (base routed netlist; and again on the 105 MHz netlist)
   check_floorplan: all checks passed, base, raised and 105 MHz
   check_floorplan: pass frozen: 15 macros and 188 pins against reference/release-1.0/floorplan.def
   sram advance: 15 passed, 0 failed (base 0.940 to 0.992 ns slow, 0.405 to 0.447 ns fast)
   sram advance: 15 passed, 0 failed (105 MHz 0.941 to 0.993 ns slow, 0.405 to 0.447 ns fast)
   selftest: both comparisons with release 1.0 failed on out_data[9] moved by 0.48 um, as they must
   selftest: the round stopped before detailed routing on an accept_wns of 5 ns, as it must
   selftest: the own latch-up deck gave the expected markers
   census: pass, 495836 instances in 14 kinds, 8345 registers (base)
   census: pass, 495835 instances in 14 kinds, 8345 registers (105 MHz)

ECOs
----

::

   eco: start 11.111 ns period, setup WNS 1.764 ns, TNS 0.00 ns, hold WNS 0.124 ns, TNS 0.00 ns
   eco: round 1 before: 9.524 ns period, setup WNS -0.389 ns, TNS -0.389 ns, hold WNS 0.104 ns
   eco: round 1 after global route: 9.524 ns period, setup WNS 0.149 ns, TNS 0.000 ns, hold WNS 0.104 ns
   eco: round 1 routing: 0 router DRC violations, 0 antenna violations
   eco: round 1 changes: 0 added, 0 removed, 2 resized, 0 moved, 8 nets rerouted
   eco: round 1 after, flow extraction: 9.524 ns period, setup WNS 0.178 ns, TNS 0.000 ns, hold WNS 0.124 ns

The raised revision's ECO times on the flow's extraction and changed no
cell. The 105 MHz round times on sign-off's extraction of the base layout,
whose one failing end is the recovery of ``u_line_input.head_valid`` from
``u_core_reset.sync_stage2`` (-0.389 ns). It resized
``u_core_reset.sync_stage2`` from ``sg13g2_sdfrbpq_1`` to ``_2`` and
``load_slew42057`` from ``sg13g2_buf_2`` to ``_4``. Both netlists were
proved equivalent to the RTL (exit 0). The goal check counted 0.005% of the
placed cells changed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, 11.561 ns
     - raised, 11.111 ns
     - 105 MHz, 9.524 ns
   * - sign-off setup figure (recovery included)
     - +1.649 ns
     - +1.199 ns
     - +0.170 ns
   * - worst setup without recovery
     - +1.917 ns (``scan_in[1]``)
     - +1.647 ns (``scan_in[1]``)
     - +0.170 ns (``u_hfilter`` luma product)
   * - worst register-to-register setup
     - +2.207 ns
     - +1.757 ns
     - +0.170 ns
   * - tile SRAM read to capture
     - +2.249 ns
     - +1.799 ns
     - +0.213 ns
   * - worst clock gate enable, setup
     - +3.520 ns
     - +3.070 ns
     - +1.483 ns
   * - reset recovery, ``clk_core``
     - +1.649 ns
     - +1.199 ns
     - +0.739 ns
   * - hold WNS, fast / slow corner
     - +0.104 / +0.294 ns
     - +0.104 / +0.294 ns
     - +0.104 / +0.294 ns
   * - workload power (typical corner)
     - 24.27 mW
     - 25.25 mW
     - 29.43 mW
   * - of it, clock network and macros
     - 6.30 and 8.03 mW
     - 6.55 and 8.36 mW
     - 7.63 and 9.75 mW
   * - static IR drop, worst rail
     - 0.060%
     - 0.062%
     - 0.072%
   * - placed cells, cell area
     - 37,180, 844,518 um2
     - same layout
     - 37,180, 844,525 um2
   * - rtl check: compare points on random cycles
     - 256 of 29,535
     - 256 of 29,535
     - 256 of 29,535

Worst paths by group are in ``build/paths/worst_paths.tsv`` of the run
(``make worst-paths``); the rows above come from it.

Extra DRC rules
---------------

The kit's extra rules were started on this run's base GDS (sha256
``a0ac093a...``) at 18:13 UTC with ``signoff/azores_mv_drc.toml``. By 19:00
the own deck and 7 of the 9 kit decks had ended with no marker; the
front-end and fill deck and the LU.c and LU.c1 deck had not ended at 19:10.
The record ``drc-02-extra-rules-base``, ninth run, gives each deck. Its tenth
run, on the same layout rebuilt at ``c685b5c``, ended the front-end and fill
deck with no marker; the LU.c and LU.c1 deck had not ended after 3 h 37 min.
