eq-02-golden-x-dont-care
========================

The placed, scan-stitched netlist of ``place-05-four-taps`` was proved equal
to the RTL with ``make equiv``, in under a minute.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   the run starts from a reset ... golden_x: dont_care ... control_rule: off ...
   boxes, compared at their pins alone: 15

What the proof leaves out: the scan outputs (removed from both sides), the
shift path (``scan_en`` is held at 0), glitches on clocks and resets
(``control_rule: off``, because there are two clocks), the SRAMs' contents
(compared at their pins), and the value of every x that the RTL leaves open
at the two out-of-range array reads in the compositor.
