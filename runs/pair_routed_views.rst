.. ============================================================================
.. pair_routed_views.rst : vma_pair on the routed vma views
.. ============================================================================

========================
Run pair-routed-views
========================

1. Views
========

This run uses the views that the macro flow wrote from the routed ``vma``
(``build/vma/views``, written 20:45 to 20:48 on the day of the run), copied
before the run: the abstract LEF, the Liberty models at slow, typical and
fast, and the GDS. The GDS of the pair holds both macros by that GDS. The
SRAMs' GDS brings eight empty cells of the kit's own (``RM_IHPSG13_2P_BITKIT``),
which the merge is told to accept.

The macro's figures that set the pair's port timing are listed below, at the
slow corner.

=======================================  ============
Liberty figure                           Value
=======================================  ============
``core_clk`` insertion, min and max      1.36, 1.76 ns
``core_clk`` pin capacitance             0.127 pF
``e_frame_start`` clock to output        4.07 ns (10 fF)
``scan_out[6]`` clock to output          3.47 ns (14 fF)
``sensor_data[7]`` setup, hold           -1.06, 1.14 ns
=======================================  ============

2. Changes
==========

Two changes followed from the first run on these views, whose worst output
was ``e_frame_start`` at -0.849 ns. The single ``core_clk`` root drove both
1.1 mm branches and left 0.57 ns of slew at the macro pins, so each branch now
gets a ``sg13g2_buf_16`` halfway to its pin. Hold repair had used up the last
picosecond of the APB pass-through (``e_apb_pwdata[3]`` at -0.0014 ns), so it
now keeps a setup margin of 0.1 ns.

The table below shows the sign-off figures (timing and layout groups) before
and after.

==================================  ===============  ===============
Figure                              first run        after
==================================  ===============  ===============
``core_clk`` slew at u_vma1         0.573 ns         0.126 ns
``core_clk`` arrival at u_vma1      0.477 ns         0.386 ns
setup slack, slow                   -0.849 ns        -0.758 ns
setup slack, typical                (not kept)       0.898 ns
setup slack, fast                   (not kept)       1.849 ns
hold slack, slow                    (not kept)       0.343 ns
hold slack, typical                 (not kept)       0.174 ns
hold slack, fast                    0.089 ns         0.088 ns
endpoints short of setup            6                4
hold buffers                        264              230
placed cells                        (not kept)       1,409
==================================  ===============  ===============

Every other check of the two groups passes: placement, routing (no router
violation, no open or short), antenna, parasitics, electrical, grid, macros,
clocks, constraints, exceptions, SDC, power and drop.

3. Open
=======

The four endpoints below miss at the slow corner. The pair has no registers
of its own, so its port delays count from the clock edge at its clock port,
while each macro arc carries the macro's own insertion.

==================  ========  =====================================
Endpoint            Slack     Cause
==================  ========  =====================================
``e_frame_start``   -0.758    the macro's arc alone, 4.07 ns, exceeds
                              the 3.88 ns that the 4.2 ns outside
                              delay leaves
``scan_out[6]``     -0.137    macro arc 3.47 ns, ring 0.58 ns
``scan_out[14]``    -0.094    the same chain of ``u_vma1``
``scan_out[1]``     -0.037    macro arc and ring
==================  ========  =====================================

``e_frame_start`` cannot be met by the ring. ``scan_out`` would need the
``core_clk`` arrival at the macros below about 0.29 ns, against 0.39 to
0.43 ns now.

The power (0.43 mW) and the static drop (0.033%, 0.39 mV) hold the ring's
cells alone: sign-off notes that the macros count only with what their
Liberty states, which is no power. The macros' own power run, or a
``macro_mw`` figure in the configuration, is needed before the drop means
anything for the 1.0% share of the pair.
