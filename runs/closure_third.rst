.. ============================================================================
.. closure_third.rst : clock ECO on the routed layout of closure-second
.. ============================================================================

====================
Run closure-third
====================

1. Cause
========

The layout of run closure-second signed off as a macro (run signoff-second),
but the row built on its views missed setup at ``e_frame_start`` by 0.165 ns
in sign-off and by 0.154 ns in flat timing. The frame-start register of
``u_vma1`` sits at its east pin. The tree had left it on the register tree
behind a seven-buffer delay chain and a far-sink repeater, so it was clocked
0.4 ns after the mean sink, and the budget of ``e_frame_start`` counts from
the mean arrival. The same layout had one pin inside the tree at 214.3 ps at
typical against 150 ps, at the far end of a 480 um net behind the frame
memory's branch-gate copy.

2. Fix
======

A scripted stage (``flow/vma/eco_clock.tcl``) runs on the routed database of
the ECO stage and its last extraction. It moves the register's repeater to
the free-running net within 500 um whose arrival brings the register nearest
the mean sink arrival less 0.1 ns, and sizes the repeater to
``sg13g2_buf_8`` for the longer wire. Every tree net read above 0.22 ns at
slow gets a repeater halfway to its loads farther than 200 um. Four nets lost
their wires and were routed again.

.. code-block:: text

   frame start: repeater clkbuf_repeater_11 on clkbuf_3_5_0_core_clk_regs (479 um), register arrival 2.477 -> 2.226 ns, mean sink 2.366 ns
   long clock net clknet_gate_3: 0.304 ns at slow, repeater at (1871, 544) um for 1 loads
   [INFO DRT-0199]   Number of violations = 0.

Two earlier versions of the stage stopped on their own checks: the register
itself had no free-running net with a spare load within 200 or 400 um, so
the repeater moves instead. The incremental detailed route began at 2,783
violations, most of them on untouched nets, and ended at none after four
iterations, in 4 minutes.

3. Result
=========

The table below compares the figures of both layouts.

==================================  ===============  ===============
Figure                              closure-second   closure-third
==================================  ===============  ===============
row setup at ``e_frame_start``      -0.165 ns        passes
flat setup of vma_pair, slow        -0.154 ns        +0.015 ns
core insertion, slow                2.598 ns         2.662 ns
core skew, slow                     0.489 ns         0.597 ns
worst tree pin slew, typical        214.3 ps         164.9 ps
idle power                          13.0%            13.1%
sign-off of ``vma``                 PASS             PASS
==================================  ===============  ===============

The repeater's tap also feeds the copy of the MAC branch gate that clocks
the ``coordinate`` registers, which now arrive 0.064 ns later and set the
insertion. The earliest sink is an SRAM clock pin of bank 7 at 2.065 ns,
which leaves 3 ps of the 0.6 ns skew limit. The tree pin over 150 ps is the
same one. The repeater meant for the middle of its net stands beside the
driver, at (1862.9, 782.5) um, since ``insert_buffer`` did not place it at the
location it was given, so the pin still hangs on 480 um of wire and gained only
the stronger driver. The net runs from the channel above SRAM bank 6
(y 782 um) to the channel below bank 5 (y 302 um) across the east stack, and
its midpoint lies in the 15 um gap between banks 5 and 6. A trial of the
stage that set the repeater's location there explicitly stopped on a check
of its own: legalization had moved the repeater 246 um, since the gap holds
no legal site. That trial was not kept. Clocking the bank-5 subtree from the
south, in the clock-tree stage, was not tried, because each change of the
macro needs both whole sign-off runs again, and the skew has 3 ps left.

4. Not checked
==============

The stage decides on the extraction of the ECO stage and on placement
estimates for the nets it changes. Its figures above are from the own checks
and sign-off on the new layout.
