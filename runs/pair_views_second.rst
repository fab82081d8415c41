.. ============================================================================
.. pair_views_second.rst : vma_pair on the repaired views, flat timing
.. ============================================================================

===========================
Run pair-views-second
===========================

1. Result
=========

``vma_pair`` was rebuilt (``make synth-pair pair-gds``, two minutes) on the
views of run eco-routed. The views now carry sign-off's capacitance at each
corner and the on-chip variation of their setup and hold arcs. Sign-off's
timing and layout groups pass on the new layout, and flat timing of the row
passes at every corner. The Liberty agreement still fails.

.. code-block:: text

   signoff run signoff/vma_pair.toml --only timing,layout
   15 passed: setup_slack_ns=0.34011 hold_slack_ns=0.10491

=============================  ====================  ====================
Check                          Before                After
=============================  ====================  ====================
flat setup, slow               -1.348 ns             0.003 ns
flat hold, fast                0.015 ns              0.015 ns
flat setup / hold, typical     0.991 / 0.075 ns      1.462 / 0.075 ns
Liberty figures out, slow      251                   147
Liberty figures out, typical   126                   82
Liberty figures out, fast      218                   53
=============================  ====================  ====================

2. Flat timing
==============

The earlier miss came from the reference of the top's port delays, not from
the layout. The row's constraints counted them from the mean clock arrival
at the registers. Sign-off and the flow leave hardened macros out of that
mean, so at a top without registers of its own it is the clock port's edge.
A flat netlist has the macros' registers, and there the same constraints
counted from about 1.9 ns later at the slow corner. The input of
``sensor1_valid`` then arrived 1.9 ns late on top of the 1.785 ns of hold
delay that the top adds at its macro inputs.

Both row SDCs now name the clock ports directly, which is what the flow and
sign-off read anyway, and every timing session of the row uses one
reference. The worst flat path is now the macro's own bridge read path
(0.003 ns, as at the macro's sign-off).

The top's hold delay cells on the macro inputs (0.711 ns at the fast corner
and 1.785 ns at slow on ``sensor1_valid``) are what this reference demands,
since a macro's capture clock arrives about 0.87 ns after the port edge at
the fast corner. Derived from the earlier session's figures (+1.022 ns with
the cells and a reference 0.874 ns later), flat hold at that input would be
about -0.56 ns without them.

3. Liberty agreement
====================

The figures outside 3% or 50 ps fall into the classes below (slow corner).

=================================================  =====  ============================================
Class                                              Count  Cause
=================================================  =====  ============================================
APB pass-through, west and east ports              83     input edge at heavily loaded macro pins
APB capture into ``u_vma1``                        31     the same, and a 0.215 ns clock edge at the pin
``sensor0_data`` capture                           16     top hold delay cells driving the macro pin
scan inputs                                        9      the same
resets                                             4      hold delay cell driving 0.208 pF, 1.31 ns edge
other                                              4      one minimum launch taken from the slowest arc
=================================================  =====  ============================================

``write_timing_model`` writes each arc at an ideal input edge, with tables
over the output load only. The pass-through pins carry about 0.125 pF,
mostly a 0.117 pF wire to the first repeater 855 um inside the macro. In the
flat layout that repeater sees a 0.47 ns edge and takes 0.350 ns, against
0.194 ns at an ideal edge, about 0.16 ns for each macro. Characterising the
inputs at the edge of the top's ``sg13g2_buf_2`` gave more figures out (211
at slow), and so did clock pins at the top's edge (645).

The fix belongs to the macro: a repeater at each pass-through and APB input
pin, so that the pin carries little more than one cell input, and strong
drivers at the top. It needs the macro placed and routed again and was not
done in this run.

4. Not run
==========

The whole sign-off run of the row on this layout is run
signoff-whole-second.
