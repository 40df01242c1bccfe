eq-02-golden-x-dont-care
========================

The placed, scan-stitched netlist of ``place-05-four-taps`` was proved equal
to the RTL with ``make equiv``, in under a minute.

What the proof leaves out: the scan outputs (removed from both sides), the
shift path (``scan_en`` is held at 0), glitches on clocks and resets
(``control_rule: off``, because there are two clocks), the SRAMs' contents
(compared at their pins), and the value of every x that the RTL leaves open
at the two out-of-range array reads in the compositor.

The tool's own log lines for this run are kept in ``tools/logs/eq-02-golden-x-dont-care.txt``.
