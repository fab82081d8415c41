.. ============================================================================
.. pair_clock_roots.rst : macro insertion at the pair's ports, clock roots
.. ============================================================================

=======================
Run pair-clock-roots
=======================

1. Views
========

The routed ``vma`` views do not exist yet. The figures below rest on an
interim abstract written from a copy of the macro's clock-tree database
(``5_2_cts.odb`` of the macro flow, written 19:44:52 on the day of the run):
``write_abstract_lef -bloat_occupied_layers`` for the LEF, and
``write_timing_model`` at slow, typical and fast, one corner a session, with
clocks propagated. It has no GDS and no signal routing, so every figure is an
estimate. The earlier runs used the abstract of the placed database, whose
clocks were ideal.

The clock-tree abstract differs from the placed one in the figures below, at
the slow corner.

=======================================  ==============  ===============
Liberty figure                           placed, ideal   clock tree
=======================================  ==============  ===============
``core_clk`` pin capacitance             1.118 pF        0.147 pF
``core_clk`` insertion, min and max      none            1.80, 2.24 ns
``sensor_data[7]`` setup, hold           0.47, -0.37 ns  -0.89, 0.97 ns
``dac_data[0]`` clock to output, 1 fF    (ideal clock)   2.58 ns
=======================================  ==============  ===============

2. Result
=========

With the clock-tree abstract and a balanced tree from
``clock_tree_synthesis``, hold at ``u_vma0``'s APB inputs missed by up to
1.03 ns, because the tree gave ``u_vma0/apb_pclk`` the 0.90 ns latency of
the 2.2 mm branch to ``u_vma1``.

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -1.0332 ns (at least 0),
        w_apb_pwdata[13] to u_vma0/w_apb_pwdata[13]; 30 of 120 endpoints miss

No path runs between registers of the two macros on ``apb_pclk`` (the
pass-through is combinational, each owner answers from its own registers), so
the two ``apb_pclk`` pins need no balance. ``cts.tcl`` now gives each clock one
``sg13g2_buf_16`` root at its pin, a second buffer beside the ``apb_pclk``
root for the far branch, and repeaters only on branches over 1,500 um. The
``core_clk`` root sits on the line where the macros meet, so its branches stay
alike for the frame-start hop. Two hold misses that ``repair_timing`` left
(RSZ-0064) get a ``sg13g2_dlygate4sd1_1`` at the pin where the setup paths
through it keep 0.3 ns.

The table below shows the sign-off figures (timing and layout groups).

=============================  =================  =================
Figure                         pair-cts-abstract  pair-clock-roots
=============================  =================  =================
``apb_pclk`` at u_vma0, slow   0.90 ns            0.20 ns
setup slack, slow              -0.932 ns          -0.812 ns
setup slack, typical           (not kept)         0.629 ns
setup slack, fast              (not kept)         1.435 ns
hold slack, slow               -1.033 ns          0.128 ns
hold slack, typical            -0.733 ns          0.017 ns
hold slack, fast               -0.549 ns          -0.027 ns
standard-cell area             13,154 um2         13,252 um2
=============================  =================  =================

3. Open
=======

The pair has no registers of its own, so its port delays count from the clock
edge at its clock ports. Each macro's Liberty arcs include the macro's own
insertion (1.8 to 2.2 ns at slow), which the macro's own sign-off counts from
the mean arrival instead. At the pair every macro output therefore reaches its
port 2 ns later, and every macro input needs about 2 ns more hold. The ring
absorbs the hold with 272 hold buffers and two delay cells, but the outputs
below miss their budgets at the slow corner, and no buffer in the ring can
recover them.

==================  ========  ===================================
Endpoint            Slack     Budget
==================  ========  ===================================
``scan_out[6]``     -0.812    half a core period, functional mode
``scan_out[14]``    -0.809    half a core period, functional mode
``scan_out[0]``     -0.273    half a core period, functional mode
``scan_out[8]``     -0.266    half a core period, functional mode
``e_frame_start``   -0.191    4.2 ns outside
==================  ========  ===================================

``w_apb_paddr[3]`` keeps a hold miss of 0.027 ns at the fast corner. Its hold
window at ``u_vma0`` and the 1.5 ns pass-through budget leave no room for a
further delay cell in this abstract.

The power and drop checks could not run, since the abstract has no GDS.
