.. ============================================================================
.. grt_sram_clock_clusters.rst : SRAM clock leaves and hold at global route
.. ============================================================================

===============================
Run grt-sram-clock-clusters
===============================

1. Result
=========

The first global route had no overflow, but after repair one SRAM still
missed hold at the fast corner and one register path missed setup.

.. code-block:: text

   Total          1592225        364650           22.90%             0 /  0 /  0
   at global route: setup WNS -0.795 ns (slow), hold WNS -0.169 ns (fast), -0.127 ns (slow)
   setup at slow corner  WNS -0.549 ns  TNS -0.549 ns
   hold at fast corner   WNS -0.219 ns (propagated clocks)
   u_frame_mem.g_bank[2].u_sram.u_macro/A_ADDR[2]    2.06    1.84   -0.22 (VIOLATED)

2. Cause
========

The tree builder had clustered SRAM clock pins across the channels. The leaf
buffer of ``g_bank[2]``'s ``A_CLK`` stood at y = 302 um, beside bank 1, and
drove 0.22 pF up to the pin at y = 767 um. The pin saw a slew of 0.418 ns and
a wire delay of 0.165 ns at the fast corner, so the SRAM clocked late and its
address hold of 0.58 ns was missed. ``g_bank[5]`` had the mirror case. The
setup miss, ``u_raster.oversize_q`` (29 cells from a configuration register),
was left by ``repair_timing -skip_last_gasp``.

A second fault hid the hold repair's result: it ran inside an incremental
global route, reported the endpoints as fixed and inserted no buffer. Run on
its own after the parasitics were estimated again, the same command added 24
buffers and met hold.

3. Fix
======

The tree is built with ``-macro_clustering_size 2`` and
``-macro_clustering_max_diameter 40``, so an SRAM's two clock pins (29 um
apart) share one leaf and no leaf crosses a channel. The global-route stage
repairs design rules inside an incremental route, then estimates the routed
parasitics again and repairs setup (without skipping the last pass) and hold,
and routes the moved nets incrementally after legalization.

The table below compares the runs at global route, after repair.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Overflow                     0           0
Setup WNS, slow              -0.549 ns   -0.114 ns
Hold WNS, fast               -0.219 ns   0.091 ns
Hold WNS, slow               0.042 ns    0.246 ns
Largest SRAM clock slew      0.418 ns    0.048 ns
===========================  ==========  ==========

The "after" figures are those of the run after the fix in
``grt_apb_targets.rst``, which was needed before setup repair could finish.
