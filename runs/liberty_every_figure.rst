.. ============================================================================
.. liberty_every_figure.rst : the agreement check compares every figure
.. ============================================================================

==========================
Run liberty-every-figure
==========================

1. Cause
========

``scripts/pair_timing.tcl`` kept only the worst path to each output, so
register launch figures were not compared where an input-port path was
worse (the maximum launch of ``w_apb_prdata``, ``w_apb_pready`` and
``w_apb_pslverr``), and the views were written in functional mode only.

2. Fix
======

The script now writes one figure for every pass-through pair, each input's
setup and hold for each capture clock, each output's maximum and minimum
launch for each clock, and the clock insertion, each for the rising and the
falling edge, in both modes. A path end of any other kind is counted as
unread, which fails the check. The macros' crossing bounds are removed before
the figures are taken, so that both sides are measured under the same
constraints. ``check_liberty_agreement.py`` prints the count out of 3% or
50 ps by class (pass-through, input capture, output launch, clock, reset,
scan, unread) for each mode and corner and writes every figure to a CSV
file. The views stage writes shift-mode Liberty files, one session for each
corner and mode.

3. Result
=========

On the views of run eco-clock-power and the signed-off row, the new check
reads the counts below. The old method read 171 / 107 / 53 on the same
inputs, so the figures are not comparable with it.

======  ===================  ===================
Mode    slow / typ / fast    total
======  ===================  ===================
func    373 / 257 / 106      736
shift   377 / 261 / 110      748
======  ===================  ===================

At slow in functional mode the classes are pass-through 166, input capture
136, output launch 38, clock 2, reset 3 and scan 32. A trial row with each of
its hold delay cells handing over to a buffer at the macro pin took the
``core_rst_n`` capture from 277 ps to 9 ps over, and the total to 1,444. With
the ``e_apb_prdata[0]`` to ``w_apb_prdata[0]`` arc scaled by 1.5 in both
modes' views the check failed as it must, the damaged arc 606 to 743 ps over.
What remains lies inside the macro's port structure, which the closure
rebuild changes.
