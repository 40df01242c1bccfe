place-04-derived-outline
========================

The outline was derived from the synthesized netlist at 52% utilization
(design plan, section Floorplan): 6.692 mm2 of macros and 0.979 mm2 of cells
with their scan twins give a core of 14.752 mm2, so the core grew from 7950.72
to 8080.32 um in width at the same 1825.74 um height. The extra 130 um all
went to the east zone.

::

   outline: die 8099.52 x 1840.86 um, core 8080.32 x 1825.74 um
   timing: 11.561 ns period, setup WNS 0.211 ns, TNS 0.00 ns, hold WNS -0.605 ns
   timing: 11.111 ns period, setup WNS -0.239 ns, TNS -1.45 ns
   check_floorplan: pass utilization: 52.5% (cells 1.057 mm2, macros 6.692 mm2, core 14.753 mm2), target 52 +- 5%

Every failing endpoint at 90 MHz, and the 93 worst at 86.5 MHz, are recovery
checks from the single top-level register ``link_sample`` to the reset pins
of the input link's skid buffer in ``u_line_input``. The same register also
resets the output link's flops in ``u_compositor``, so its net spans the block
from the input link pins (about 2.0 mm) to the output link in the east zone
(7.1 to 7.6 mm). The path takes 9.1 ns, mostly in a chain of 50 small repair
buffers, against 9.33 ns after the 1.88 ns recovery time.

.. list-table::
   :header-rows: 1

   * - run
     - core width (um)
     - setup WNS (ns)
     - WNS at 90 MHz (ns)
     - worst path
   * - place-03-fences-released
     - 7950.72
     - 1.288
     - 0.838
     - tile SRAM read into the bank capture register
   * - place-04-derived-outline
     - 8080.32
     - 0.211
     - -0.239
     - ``link_sample`` to ``u_line_input`` skid buffer reset

The RTL fix is one link reset register for each link, one beside the input
link and one beside the output link, each sampling the synchronized core
reset. The next paths, the tile SRAM reads into the capture registers, have
0.83 ns of slack at 90 MHz.

Hold is not repaired at this stage. Its worst figure comes from the SRAM input
pins under ideal clocks, which the clock tree's early SRAM branches are meant
to cover. Nothing was routed, so overflow and DRC counts are not available.
