.. ============================================================================
.. closure_rebuild.rst : vma rebuilt from synthesis with the closure changes
.. ============================================================================

=====================
Run closure-rebuild
=====================

1. Scope
========

``vma`` was rebuilt from synthesis with every closure change at once: the
branch clock gates and the registered register-file read path in the RTL, the
frozen outline, a buffer at every port pin through every repair, shared SRAM
tie cells, a buffer at each clock port, the clock tree of run
branch-gate-tree, and the ECO stage. The stages ran pinned at 8 threads up to
scan stitching, 6 threads for the clock tree (the database of run
branch-gate-tree) and 12 threads from global routing on, the ECO stage
included.

2. Stages
=========

The figures of each stage are listed below, from the stage logs and reports
(``build/vma/*.log``, ``build/vma/reports``). Area is standard-cell area.

==================  ============  ============  =========  ===========  ==========
Stage               Setup, slow   Hold, fast    Overflow   DRC          Area, um2
==================  ============  ============  =========  ===========  ==========
placement           +0.148 ns     +0.081 ns     --         --           592,772
clock tree          +0.091 ns     +0.100 ns     --         --           633,999
global route        +0.028 ns     +0.101 ns     0          --           638,164
detailed route      -1.037 ns     -0.012 ns     --         0            --
ECO, first          -0.043 ns     +0.042 ns     --         0            --
ECO, second         -0.025 ns     +0.037 ns     --         0            --
==================  ============  ============  =========  ===========  ==========

The route and ECO figures are on extracted parasitics, the others on
placement estimates. Placement put 366 port buffers within 10.9 um of their
pins; after the tree 384 ports, clock ports included, were within 14.7 um,
and no later stage had to put one back. Floorplan utilization is 52.6% of the
frozen core (33,196 cells before placement), with 332 tie cells for the 2,076
constant pins.

3. The routed miss
==================

On the routed layout the register-file read path missed setup by 1.037 ns
at slow: ``u_bridge.reg_addr[2]`` drives 0.267 pF with a 1.68 ns edge into a
decoder of ``sg13g2_nand3_1`` and ``sg13g2_nor2_1`` cells, and the path ends
at ``u_regs.reg_rdata[9]``. Registering the read multiplexer moved the
capture register from the bridge into the register file but left the whole
multiplexer in one cycle, so the path kept its length. It reads +0.148 ns at
placement and +0.028 ns at global route, because the decoder's wires are
longer once routed.

The ECO stage repairs it on extracted parasitics (the repair's own reading
was +0.119 ns), but then routes every net again along the global routes, and
the new wires moved the figures back:

.. code-block:: text

   before the repair: setup WNS -1.037 ns TNS -1.416 ns (slow), hold WNS -0.012 ns (fast)
   after the repair: setup WNS -0.043 ns TNS -0.048 ns (slow), hold WNS 0.042 ns (fast)
   after the repair: 11 electrical violations

The second run kept margins of 25% on slew and capacitance and 0.2 ns on
setup, and repaired the loads again after the hold repair. It ended at
-0.025 ns on a raster path (``u_raster.y_span[26]``, a ``sg13g2_buf_1``
driving 0.105 pF) and nine SRAM ``B_DIN`` pins over the 0.60 ns slew limit
(0.61 to 0.71 ns). Each of those nets joins three or four SRAMs of one stack
from one ``sg13g2_buf_4``. The repair estimates unchanged nets from placement,
which reads these slews below the limit, so no margin reaches them.

4. Next
=======

The read multiplexer needs a real pipeline stage (a registered group select
ahead of the final selection), which is an RTL change and a further rebuild.
The ECO stage needs to repair what extraction shows, then route only what it
changed: destroying the wires of the nets that stop the router with DRT-1231
and routing again, as the tool notes advise, in place of the full reroute
that moves every other net.
