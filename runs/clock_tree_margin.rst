.. ============================================================================
.. clock_tree_margin.rst : clock port buffers, slew repair and insertion trim
.. ============================================================================

=====================
Run clock-tree-margin
=====================

1. Cause
========

The signed-off layout met the clock limits with little to spare: 2.578 ns of
insertion against 2.7 ns at slow, and a clock-pin slew of 144.8 ps against
sign-off's 150 ps at typical. The tree builder fed the root buffer straight
from the ``core_clk`` port over 0.8 mm of wire, which gave the worst tree
slew (347 ps at slow), and it padded the ungated registers' taps and a few
gated branches with chains of delay buffers.

2. Fix
======

The CTS stage (``flow/vma/cts.tcl``) now puts one ``sg13g2_buf_8`` at each
clock port, removes buffers that drive only the tree builder's dummy loads
(the old ungated tree, 49 cells), holds every tree net to 0.13 ns at both
loaded corners by upsizing and by repeaters on long nets, takes padding
chains out while the skew stays within 0.40 ns, and upsizes gated buffers on
the latest path. ``check-clock-tree`` reads the slew at every tree pin in both
modes at every corner.

3. Result
=========

Both trials started from the same placed database of the earlier netlist
(one branch level, placement estimates, ``build/flow_h3b``), with the
figures taken by ``check-clock-tree``.

==================================  ==================  ==================
Figure                              Old stage           New stage
==================================  ==================  ==================
insertion, slow                     2.589 ns            2.457 ns
skew, slow                          0.594 ns            0.452 ns
insertion / skew, typical           1.706 / 0.360 ns    1.632 / 0.298 ns
worst tree slew, slow / typ / fast  347 / 296 / 268 ps  152.6 / 115.7 / 112.1 ps
free-running core_clk buffers       185                 140
hold buffers                        192                 154
setup WNS, slow                     +0.127 ns           +0.124 ns
==================================  ==================  ==================

With 0.3 pF put on the ``core_clk`` port, ``check-clock-tree`` failed as it
must (``CHECK clock_slew_typ_func_ps 322.6 150 FAIL``).

The slew limit of the check is 150 ps at typical and fast. At slow it is the
SRAM clock pins' Liberty maximum of 595 ps, since the tree reads 152.6 ps
there. The ECO stage was not run on this trial.
