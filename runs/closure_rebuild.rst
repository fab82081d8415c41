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

4. Sign-off and own checks
==========================

The final stage names every port's net after its port. Without that, the
written netlist joined two ports of 23 pin-to-pin paths by name and left
their input buffers on an unconnected wire, and sign-off's structure check
failed (23 undriven buffer inputs, 23 outputs with fighting drivers). With
it, structure passes.

The whole ``signoff run`` of ``vma`` on this layout (run signoff-closure)
fails slack, electrical, rtl and equiv:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst u_frame_mem.g_bank[2].u_sram.u_macro/B_DIN[14] 0.7073 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.055257 ns ... to u_raster.y_span[26]$_DFF_PN0_/D
   FAIL  rtl          4 of 6 items passed
   FAIL  equiv        4 of 6 items passed
         fail registers: 10 of 4311 registers' next states differ from the synthesised netlist:
              u_frame_mem.g_bank[2].u_sram_gate.u_icg, u_frame_mem.g_bank[3].u_sram_gate.u_icg, u_mac.coordinate[0], ...

The equivalence miss is a fault of the clock-tree stage of run
branch-gate-tree. A branch gate's direct sinks with no buffer between them
and a mixed tree net stay on the free-running clock. For a fine gate that is
harmless, but ``u_mac.mac_busy`` and ``u_mac.coordinate``, which the RTL
clocks straight from the MAC branch gate, reach ``core_clk`` through the
ungated registers' tap chain (``clkbuf_ungated_9_*``) and lose their gating.
The bench and the gate-level simulation passed, so no run drove the
difference to a port. Only registers may never leave their gate. The stage
must give such sinks a gate copy of their own, and the layout must be
rebuilt from the clock tree.

Structure, placement, crossings, grid, routing, antennas, clocks, sdc,
constrained, exceptions, power, IR, LVS, gate-level simulation and the bench
pass. The own checks on this layout are listed below.

==============================  ================================  ==========
Check                           Figure                            Limit
==============================  ================================  ==========
core insertion / skew, slow     2.390 / 0.446 ns                  2.7 / 0.6
clock-tree slew, typical        100.4 ps (slow 160.7, fast 63.2)  150 ps
gated flops                     98.3%                             90%
APB pass-through                1.180 / 1.242 ns                  1.5 ns
APB to register, register out   1.473 / 1.896 ns                  2.4 ns
R7 worst slack                  +0.614 ns (bank 1)                0
idle against full load          15.6% (2.309 / 14.818 mW)         15%
flat setup, slow / typ / fast   -0.055 / +1.229 / +1.909 ns       0
flat hold, slow / typ / fast    +0.118 / +0.078 / +0.022 ns       0
Liberty figures out, func       79 / 65 / 7 of 2,148 each         0
Liberty figures out, shift      86 / 71 / 13 of 2,156 each        0
==============================  ================================  ==========

The Liberty agreement improved from 1,484 figures out on the earlier layout
(run liberty-every-figure) to 321. No pass-through figure is out (166 at slow
before). What remains is mostly input capture at slow (62: the
``w_apb_paddr[10:11]`` owner decode and ``apb_presetn``, up to 285 ps), the
minimum launch of ``w_apb_pready``, and reset and scan captures.

The idle figure rose from 15.06%. By clock group (``scripts/power_breakdown.tcl``),
the gate latches fell from 385 to 289 uW, but the free-running trunk rose from
1,448 to 1,655 uW and the ungated registers from 148 to 195 uW: the tree is
now built to 0.13 ns slew and 2.39 ns insertion, and the 2.50 ns rule of the
branch-gate placement left 124 of the register file's gate pins on the trunk.

The row was rebuilt on the new views and its whole ``signoff run`` (run
pair-closure) passed 26 checks, slack, electrical, structure, equivalence,
bench and gate-level simulation among them. It was stopped after 63 minutes
in DRC, so drc, lvs, levels, goals, faults and record were not judged; levels
would fail, since the macro is not signed off.

5. Next
=======

The read multiplexer needs a real pipeline stage (a registered group select
ahead of the final selection), which is an RTL change and a further rebuild.
The ECO stage needs to repair what extraction shows, then route only what it
changed: destroying the wires of the nets that stop the router with DRT-1231
and routing again, as the tool notes advise, in place of the full reroute
that moves every other net.
The clock-tree stage must keep every register behind its branch gate. The
idle figure needs the register file's branch gated high in the tree, at a
cost in insertion that the present margin (2.390 against 2.7 ns) can carry.
