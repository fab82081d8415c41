.. ============================================================================
.. final_pass.rst : rebuild after the SRAM clock gates, last pass
.. ============================================================================

===============================
Run final-pass
===============================

1. Result
=========

With each SRAM clock behind its own gate, ``vma`` was rebuilt from synthesis
to the hand-off views with ``make -f Makefile.flow``. The free-running part of
the core clock tree was cut from 316 buffers, nearly all ``sg13g2_buf_16``, to
185, mostly ``sg13g2_buf_8`` and ``sg13g2_buf_2``. Idle standard-cell power
fell from 38.2% to 19.6% of full load on the clock-tree database and 18.6%
on the final one, which still misses the 15% target.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_mem.g_bank[2].data_q[31]$_DFF_PN0_/Q 312.7 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: the same pin
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.50471 ns (at least 0), u_bridge.reg_addr[3]$_DFF_PN0_/Q to u_bridge.apb_rdata[9]$_DFF_PN0_/D; 2 of 9213 endpoints miss

The other thirteen checks of ``signoff run signoff/vma.toml --only
timing,layout`` pass (placement, antenna, parasitics, corners, grid, macros,
power, routing, constrained, clocks, exceptions, sdc, ir). Hold is positive at
every corner, at least 0.015 ns at the fast one.

The figures per stage are listed below (setup at the slow corner, hold at the
fast corner).

======================  =========  =========  ======================================
Stage                   Setup WNS  Hold WNS   Note
======================  =========  =========  ======================================
placement               0.265 ns   0.044 ns   ideal clocks, 34,732 cells synthesized
clock tree              0.127 ns   0.100 ns   skew 0.566 ns, insertion 2.564 ns
global route            -0.011 ns  0.083 ns   no overflow
routed, extracted       -0.505 ns  0.015 ns   sign-off, slow and fast corner
======================  =========  =========  ======================================

2. Idle power
=============

In the earlier tree the ungated trunk fed the SRAM clock pins, and the tree
builder balanced them to the gated read registers with chains of
``sg13g2_buf_16`` delay buffers. Those buffers toggle in idle too and drew
7.84 mW of the 8.69 mW idle power.

The tree is now built from ``sg13g2_buf_2``, ``_4`` and ``_8`` with an
``sg13g2_buf_8`` root. The tree builder takes the 220 clock gates for macros,
and they are clustered by eight within 150 um (it was two within 40 um, for
the SRAM pins). The 29 ungated registers had a sparse tree of their own,
delayed to the gated subtrees by a chain of nine ``sg13g2_buf_8``; each group
of them within 100 um now hangs on the nearest leaf net of the gates' tree
through a short chain of ``sg13g2_buf_2``. Inside the remaining delay chains
every buffer that drives only the next one is an ``sg13g2_buf_2``.

The table below compares the clock trees and the result of
``make check-power-idle`` (typical corner, workload simulation on the
netlist).

=============================  ====================  ========================
Figure                         Before                After (tree, final)
=============================  ====================  ========================
free-running core_clk buffers  316 (312 buf_16)      185 (109 buf_8, 73 buf_2)
gated core_clk buffers         1,190 (buf_16)        1,205 (buf_8, 28 buf_4)
full-load power                22.750 mW             15.246 mW, 12.638 mW
idle power                     8.686 mW              2.990 mW, 2.349 mW
idle against full load         38.2%                 19.6%, 18.6%
=============================  ====================  ========================

The remaining idle power is the free-running tree (about 2.3 mW on
placement parasitics: 78 delay buffers 0.84 mW, 40 leaf buffers 0.73 mW,
76 other tree buffers 0.71 mW) and the latches of the 220 clock gates
(0.58 mW). An experiment on the same placement that also made every
``sg13g2_buf_8`` of the free tree on a net shorter than 150 um an
``sg13g2_buf_4`` (51 cells) kept the skew at 0.548 ns and saved 0.29 mW,
not enough alone. The delay buffers go only without the tree builder's
insertion-delay balancing, which raised the skew to 1.2 ns.

3. Electrical
=============

The long write-data nets to the SRAM ``B_DIN`` pins and the bank 2 read
registers extract above their global-route estimate by more than the 20%
that the repair kept. Two changes address it. Global-route repair now keeps
35%. After detailed routing the design is extracted in a session of its own
(extraction rewrites the wires, which the router then rejects with DRT-1010)
at the nominal rules scaled by 1.11, the maximum RC that sign-off applies.
On the earlier routed database this check found exactly sign-off's 17 pins.
Pins over a limit are then repaired, and the touched nets routed again in
one ECO round.

On this build the extracted check after routing found one pin, and sign-off
agreed.

=============================  ==========  ==========
Figure, slow corner            Before      After
=============================  ==========  ==========
slew pins over                 13          0
capacitance pins over          4           1
worst capacitance              354.4 fF    312.7 fF
=============================  ==========  ==========

The ECO round itself is switched off. Its first run in the flow left the new
buffers' nets without guides, because the incremental global route was
started after the repair, and the stage stopped on unrouted nets. With the
order corrected, a trial on the earlier routed database routed every net,
but 18 pins were over afterwards against 17 before: ``repair_design`` sees
no wire on the nets it creates.

4. Port arcs
============

The frame-start register is placed in the row of ``e_frame_start`` beside its
port buffer. Each scan chain ends on the flop of its domain nearest its
``scan_out`` pin, taken out of the pool before the strips are cut, and starts
on the flop nearest its ``scan_in`` pin. The last flops now lie 88 to 106 um
from the ``core_clk`` chains' pins.

The table below gives the latest arrival at each port from the clock port
at the slow corner (views' parasitics, no mean-arrival reference).

==============  ==========  ==========
Port            Before      After
==============  ==========  ==========
e_frame_start   3.951 ns    2.411 ns
scan_out[0]     3.593 ns    2.326 ns
scan_out[1]     3.109 ns    2.323 ns
scan_out[6]     3.799 ns    2.358 ns
==============  ==========  ==========

5. Own checks
=============

The own checks pass on the final database, as listed below.

==============================  ===========  ===========
Check                           Measured     Limit
==============================  ===========  ===========
core_clk insertion, slow        1.524 ns     2.7 ns
core_clk skew, slow             0.421 ns     0.6 ns
core_clk skew, typical          0.265 ns     0.6 ns
core_clk skew, fast             0.182 ns     0.6 ns
APB pass-through, request       0.577 ns     1.5 ns
APB pass-through, response      0.696 ns     1.5 ns
APB input to register           1.153 ns     2.4 ns
APB register to output          1.411 ns     2.4 ns
read to sum register, slack     3.180 ns     0.0 ns
gated flops                     98.6%        90%
utilization, floorplan          53.0%        50 to 56%
==============================  ===========  ===========

6. Open
=======

- Setup at the slow corner misses by 0.505 ns on two register-read paths of
  the bridge (``reg_addr`` to ``apb_rdata``). ``reg_addr[3]`` drives 189 fF
  at 1.19 ns of slew, and two ``sg13g2_buf_1`` repair buffers drive over
  80 fF each. At global route the worst slack was -0.011 ns, so the
  extracted loads of this logic are again well above the estimate.
- One read register of bank 2 is 12.7 fF over its capacitance limit.
- Idle power is 18.6% against 15%. The remaining steps are smaller buffers
  on the short nets of the free tree and a trunk without the 78 delay
  buffers.
- DRC and LVS (``--only decks``) were not run on this GDS.
