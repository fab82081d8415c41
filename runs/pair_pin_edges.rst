.. ============================================================================
.. pair_pin_edges.rst : sharp clock and reset edges at the macro pins
.. ============================================================================

=====================
Run pair-pin-edges
=====================

1. Cause
========

The macro's Liberty views are written at an ideal input edge (run
liberty-capture-diagnosis). In the row built on the closure views (run
pair-closure) the last ``apb_pclk`` repeater sat 0.086 ns of wire from the
clock pin of ``u_vma1``, and one ``sg13g2_buf_2`` drove ``apb_presetn`` of both
macros over 0.332 pF. The first cell behind these pins was slower in flat
timing than in the model, and 305 figures were outside 3% or 50 ps.

2. Fix
======

The row flow now buffers every macro input by rule. The placement stage puts
an ``sg13g2_buf_8`` just outside the macro edge at each input that is driven
from more than 50 um away or that shares its net with the other macro (both
resets and both scan controls of each macro), and repairs the wires up to
those buffers at a 0.4 ns slew limit. The clock stage places the ``apb_pclk``
root beside the pin of ``u_vma0``, where it serves as that pin's buffer, and
puts an ``sg13g2_buf_16`` at every other macro clock pin. A further buffer at
the pin of ``u_vma0`` cost 45 ps of hold at its APB inputs in a first trial and
was dropped. Hold repair runs the input rule again, and every stage from
placement on prints the worst clock and reset edge at the macro pins.

3. Result
=========

The table below gives the edge at the first cell behind each pin, in ns, at
the slow corner with the sign-off parasitics of both levels.

==============  ==============  ==============  ==============  ==============
Pin             u_vma0 before   u_vma0 after    u_vma1 before   u_vma1 after
==============  ==============  ==============  ==============  ==============
core_clk        0.095           0.029           0.051           0.029
apb_pclk        0.035           0.035           0.189           0.030
core_rst_n      0.048           0.041           0.057           0.030
apb_presetn     1.048           0.029           1.136           0.029
scan_en         1.101           0.029           1.092           0.030
scan_mode       1.145           0.033           1.152           0.032
==============  ==============  ==============  ==============  ==============

The Liberty agreement check on the same macro views, netlist and parasitics
counted the figures out as below.

=====================================  =======  =======  =====  =====  ====  =====
Row and views                          capture  launch   clock  reset  scan  total
=====================================  =======  =======  =====  =====  ====  =====
row of run pair-closure                182      71       4      32     16    305
pin buffers                            0        16       0      18     0     34
pin buffers, bounds lifted in views    0        16       0      0      0     16
=====================================  =======  =======  =====  =====  ====  =====

The 16 left are the minimum launch of ``w_apb_pready`` (both edges) and
``w_apb_pslverr`` (falling), whose model has one table for two branches of
different length. Sign-off timing of the row was unchanged (setup +0.015 ns,
hold +0.089 ns), detailed routing ended with no violation, and the area grew
by 535 um2 (11 pin buffers and 8 repeaters). The flat setup miss of -0.055 ns
is inside the macro of the closure layout.

4. Not checked
==============

The stages ran by hand in a scratch folder on copies of the closure views,
not through make. The TopMetal2 spacing check and sign-off power, IR, grid
and macros were not run on this row.
