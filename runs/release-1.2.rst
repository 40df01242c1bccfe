release-1.2
===========

The release run of Azores-MV release 1.2: ``make -j2 signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit ``f467c9a`` with an
empty ``build/`` and an empty home folder, started at 23:19 UTC. It
synthesized the RTL frozen at ``6813543``, built the base layout to GDS, ran
the raised revision's ECO and the 105 MHz revision's two ECO rounds with
their equivalence proofs, wrote the hand-off views of all three revisions
with the pin order check against release 1.0, and ran a whole sign-off run
of each revision with the release bars, two side by side and the third
after them, then the project's own checks, the pin order selftests, the cell
census and the worst path of each timing group.

The base and raised runs ended ``SIGNOFF PASS``. The 105 MHz run was killed
by the kernel for want of memory 2,411 s in, after its IR drop check, while
two extra-rules DRC runs (``drc-extra-base`` and ``drc-extra-r105``) had
been started beside it; the make run therefore ended with exit 2 after 105
minutes, on its check of the 105 MHz verdict, with every own check passed.
The two DRC runs were stopped and the 105 MHz whole run was made again,
with the same command, in the same clone and build folder, beside one of
them: ``signoff run signoff/azores_mv_r105.toml --release`` from 01:05 UTC, 61 minutes, with an empty home folder as before. Every figure below and in the README comes from this run
and that rerun.

Verdicts
--------

::

   base (signoff/azores_mv.toml, --release), 30 passed:
   PASS  lock 3 of 3, design 14 of 14, size 2 of 2, bench 14 of 14, coverage 3 of 3, mutants 2 of 2
   PASS  gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 7 of 7
   PASS  slack 36 of 36, corners 12 of 12, clocks 16 of 16, electrical 19 of 19, parasitics 3 of 3
   PASS  placement 3 of 3, macros 11 of 11, grid 7 of 7, routing 6 of 6, antenna 1 of 1, power 4 of 4
   PASS  ir 2 of 2, drc 3 of 3, lvs 11 of 11, goals 4 of 4, record 17 of 17, constrained 19 of 19,
         exceptions 3 of 3, sdc 23 of 23
   SIGNOFF PASS azores_mv: 30 passed; not applicable: frozen, rebuilt, levels, faults

   raised (signoff/azores_mv_r90.toml, --release), 31 passed:
   PASS  the same checks, with frozen 6 of 6, goals 6 of 6 and record 18 of 18
   SIGNOFF PASS azores_mv_r90: 31 passed; not applicable: rebuilt, levels, faults

::

   105 MHz (signoff/azores_mv_r105.toml, --release, the rerun), 31 passed:
   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 14 of 14, coverage 3 of 3, mutants 2 of 2
   PASS  gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 7 of 7, frozen 6 of 6
   PASS  slack 36 of 36, corners 12 of 12, clocks 16 of 16, electrical 19 of 19, parasitics 3 of 3
   PASS  placement 3 of 3, macros 11 of 11, grid 7 of 7, routing 6 of 6, antenna 1 of 1, power 4 of 4
   PASS  ir 2 of 2, drc 3 of 3, lvs 11 of 11, goals 6 of 6, record 18 of 18, constrained 19 of 19,
         exceptions 3 of 3, sdc 23 of 23
   SIGNOFF PASS azores_mv_r105: 31 passed; not applicable: rebuilt, levels, faults

The killed first pass of the 105 MHz run had passed the same 27 checks, up
to and including ``ir``, before it was stopped.

The project's own checks all passed in the make run::

   pin_order: PASS, 186 pins in the same order in 4 revisions, every pin within its interface's stretch
   scan shift: 9 passed, 0 failed (base routed netlist; and again on the 105 MHz netlist)
   reset xcheck: 12 passed, 0 failed (base routed netlist; and again on the 105 MHz netlist)
   check_floorplan: all checks passed, base, raised and 105 MHz, each against release 1.0's reference
   check_floorplan: pass frozen: 15 macros and 188 pins against build/flow/6_final.def (raised, 105 MHz)
   sram advance: 15 passed, 0 failed (base 0.948 to 0.990 ns slow, 0.412 to 0.437 ns fast)
   sram advance: 15 passed, 0 failed (105 MHz 0.948 to 0.990 ns slow, 0.411 to 0.437 ns fast)
   selftest: the pin order check failed on a pin moved onto the west edge and on two exchanged pins, as it must
   selftest: both comparisons with release 1.0 failed on out_data[9] moved by 0.48 um, as they must
   census: pass, 496054 instances in 14 kinds, 8345 registers (base)
   census: pass, 496043 instances in 14 kinds, 8345 registers (105 MHz)

The selftest of the ECO round's convergence stop (``make
eco-r105-round-selftest``) was added after ``f467c9a``, in ``7ce0fcb``, and
is not part of this run. It passed on its own on the same round 1 input:
the round stopped before detailed routing on an accept_wns of 5 ns.

Before the release run, a ``--record`` run of the 105 MHz layout (commit
``3c5a3a9``, whose layout equals the release run's DEF for DEF) wrote its
figures to ``runs/signoff.csv``. The base and raised rows are those of
release 1.1, whose layouts these are.

Layouts
-------

The base layout is release 1.1's: its routed DEF equals the one of the
``release-1.1`` run line for line but for the header, and the raised
revision's DEF equals the base's. The 105 MHz layout equals the DEF of
``eco-r105-rounds``. Synthesis was run again because the tools' make
include changed, and gave the same netlist.

The 105 MHz revision's two ECO rounds in the release run:

::

   eco: round 1 after global route: 9.524 ns period, setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.116 ns
   eco: round 1 changes: 0 added, 0 removed, 26 resized, 9 moved, 63 nets rerouted
   eco: round 2 after global route: 9.524 ns period, setup WNS 0.103 ns, TNS 0.000 ns, hold WNS 0.116 ns
   eco: round 2 changes: 0 added, 0 removed, 3 resized, 1 moved, 7 nets rerouted
   eco: rounds 1 to 2 against the start: 0 added, 0 removed, 29 resized, 10 moved of 37309 placed, 0.10 % changed (goal 4 %)

Each round's netlist was proved equivalent to the RTL (``make
eco-r105-equiv``, exit 0 for both).

.. list-table:: Per round, sign-off figures (runs ``signoff-r105-round-N`` of ``eco-r105-rounds``)
   :header-rows: 1

   * - round
     - setup WNS
     - TNS
     - hold WNS
     - added
     - removed
     - resized
     - moved
     - nets rerouted
     - share
   * - start (base at 9.524 ns)
     - -0.380 ns
     - -2.544 ns
     - +0.116 ns
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0%
   * - 1
     - +0.069 ns
     - 0
     - +0.117 ns
     - 0
     - 0
     - 26
     - 9
     - 59
     - 0.094%
   * - 2
     - +0.104 ns
     - 0
     - +0.117 ns
     - 0
     - 0
     - 29
     - 10
     - 66
     - 0.105%

The counts are sign-off's frozen figures against the base layout, over all
rounds so far; the start row is the round's own timer on sign-off's
extraction.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, 11.561 ns
     - raised, 11.111 ns
     - 105 MHz, 9.524 ns
   * - setup WNS, slow corner, 5% OCV
     - +1.430 ns (``scan_in[2]`` into ``u_hfilter``)
     - +1.160 ns (the same path)
     - +0.104 ns (``u_reg_bank_west`` read multiplexer)
   * - worst register-to-register setup
     - +1.658 ns
     - +1.208 ns
     - +0.104 ns
   * - tile SRAM read to capture
     - +2.291 ns
     - +1.841 ns
     - +0.254 ns
   * - worst clock gate enable, setup
     - +3.655 ns
     - +3.205 ns
     - +1.618 ns
   * - reset recovery, slow corner
     - +3.114 ns
     - +2.664 ns
     - +1.077 ns
   * - hold WNS, fast / slow corner
     - +0.117 / +0.240 ns
     - +0.117 / +0.240 ns
     - +0.117 / +0.240 ns
   * - workload power (typical corner)
     - 23.81 mW
     - 24.77 mW
     - 28.87 mW
   * - of it, clock network and macros
     - 5.88 and 8.03 mW
     - 6.11 and 8.36 mW
     - 7.12 and 9.75 mW
   * - static IR drop, worst rail
     - 0.049%
     - 0.051%
     - 0.059%
   * - placed cells, cell area
     - 37,309, 843,888 um2
     - same layout
     - 37,309, 843,955 um2
   * - cells changed by the ECO
     - not applicable
     - 0 (0%)
     - 29 resized and 10 moved (0.105%)
   * - SRAM clock advance, slow / fast
     - 0.948 to 0.990 / 0.412 to 0.437 ns
     - same layout
     - 0.948 to 0.990 / 0.411 to 0.437 ns

Extra DRC rules
---------------

The kit's extra rules, which ``--release`` leaves out at this size, were
started on the release run's base and 105 MHz GDS with
``signoff/azores_mv_drc.toml`` (records ``drc-01-extra-rules-r105`` and
``drc-02-extra-rules-base``). Neither run had ended when this record was
written. On the 105 MHz GDS, 7 of the 9 rule decks ended with no marker
(extra1, extra2, extra3, extra5, front, back and wells), and extra0 and
extra4 were still running. On the base GDS, 6 of 9 decks ended with no
marker in a first run, which was stopped for memory, as were two later
ones. Later runs of the same GDS files, alone on the machine, are recorded
in the same two records. The deck of LU.c and LU.c1 never ended in them;
the own deck that stands in for those two rules, added after this release, is
recorded in ``drc-03-latchup-own-deck``.

Not checked
-----------

- DRC density, and the inside of the SRAM macros, which are black boxes to
  DRC and LVS.
- Glitch power: the workload's activity comes from a run without cell
  delays.
- 256 of 29,512 compare points of the RTL check rest on 20,000 random
  cycles at every level.
- The raised revision's GDS was not checked with the extra rules; its
  layout is the base's.
