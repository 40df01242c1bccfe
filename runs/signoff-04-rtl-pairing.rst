signoff-04-rtl-pairing
======================

The sign-off comparison of the routed netlists with the RTL (the ``rtl``
check) left every register of ``u_line_input`` unpaired, under one
``[[retimed]]`` entry for ``u_line_input.*``. That entry was written when the
per-flow frame state was a set of two-index register arrays, which the check's
RTL reader flattened to one index. Since the clock gating of release 1.1 the
state is held in the registers of the generate block ``g_flow``, and the entry
took out ``in_ready``, the head and skid registers, ``beats_left``,
``li_data``, ``li_desc`` and ``status_event`` as well, for which its reason
did not hold.

The layouts are the three revisions rebuilt from the committed files at
``19f524f`` (``make eco-r105``, ``make eco eco-equiv``): the same DEF as the
release's base layout (sha256 ``c072cdb5...``), 37,309 placed cells. Each run
below is ``signoff run CONFIG --only rtl -j 4`` with an output folder of its
own and an empty home folder. The runs with scratch configurations changed
only the ``[[retimed]]`` entries of the base configuration and are not
committed.

Finding the registers that do not pair
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``[[retimed]]`` entries (base)
     - ``rtl`` check
   * - none
     - FAIL, "468 of 8318 registers' next states differ from the RTL", all in
       ``u_line_input``
   * - the generate block's ``held_state``, ``held_chroma_phase``,
       ``held_chroma_row``, ``held_first`` and ``held_buffer`` (scratch)
     - FAIL, "12 differences from the RTL in 64 random runs of 20000
       cycles: u_line_input.frame_field[0] in cycle 5, ...", every other
       item passed
   * - the same, also under their RTL reader names (scratch)
     - FAIL, the same 12 differences
   * - the RTL reader names alone (scratch)
     - FAIL, the same 468 registers as with no entry
   * - the five groups and ``frame_field``
     - PASS, 7 of 7 items, 260 of 29,535 compare points on random cycles
   * - the five groups, ``frame_field``, ``held_luma_*``, ``li_*``,
       ``beats_left``, ``burst_used`` and ``status_event`` (scratch)
     - PASS, 258 of 29,512 points on random cycles

The points list of the second run names the cause::

   only in the RTL: u_line_input.chroma_phase[9]
   only in the final netlist: u_line_input.g_flow[10].held_chroma_phase[1]

The RTL reader gives each of these flops the name of the flattened array that
it drives as well as its own, and the check uses the array's name for 204 of
them: ``frame_state`` (24), ``chroma_phase`` (96), ``chroma_row`` (60),
``frame_first`` (12) and ``frame_buffer`` (12). Flow f's bit b of an 8-bit
group is bit 8 (11 - f) + b of the array. ``held_luma_phase`` and
``held_luma_row`` keep their generate-block names and pair. The netlist names
all of them after the generate block. A list in RTL names alone does not
excuse them, so the entry names the registers as the generate block does.

``frame_field`` pairs by name, but it loads under the flow states of those
registers, and with it paired the random runs reported it different in cycles
5 and 6 of 12 runs. The flow's own equivalence proof of the routed base
netlist against the RTL (``make eco-equiv``, whose netlist is the base's,
run again on this build and proved equal) starts from reset with the
registers free and covers the whole unit, so such a difference can come only
from a state that no reset reaches. ``frame_field`` is listed under a second
entry with that reason.

The rtl check on each revision
------------------------------

With the two entries in ``signoff/azores_mv.common.toml``, which all three
revisions include::

   PASS  rtl          7 of 7 items passed, 393 s       (base)
   PASS  rtl          7 of 7 items passed, 390 s       (raised, 90 MHz)
   PASS  rtl          7 of 7 items passed, 406 s       (105 MHz)
         note: not a full proof: 260 of 29535 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - item
     - base, raised and 105 MHz alike
   * - ports
     - the same port bits as the RTL
   * - outputs
     - 69 of 69 proved
   * - registers
     - 8110 of 8370 next states proved
   * - clocks, resets
     - 8346 of 8346 proved
   * - macros
     - 4404 of 4404 macro inputs proved
   * - random
     - 0 differences in 64 runs of 20,000 cycles

The 260 points that rest on the random runs are the same in the three
revisions: the ``u_hfilter`` products and third stage (61 ``luma_product``,
47 ``chroma_product``, 15 ``stage3_luma``), 56 ``u_vaccum`` term registers,
and the compositor's ``blend_word`` (32), ``border_offset`` (21),
``alarm_offset`` (21), ``rq_addr`` (5) and ``tag`` (2). At release 1.2, with
the whole unit excused, the check gave 256 of 29,512 points on random cycles.

The other exceptions of the configurations were read against the present
RTL and flow. The crossing schemes name registers and synchronizers that are
still there. The reason of the ``[[inserted]]`` entry said that the scan flops
were stitched by location, which the clock gating changed to clock leaf by
clock leaf, and now says so.

Not run: the whole sign-off runs, which are unchanged but for this check.
