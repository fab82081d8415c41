.. ============================================================================
.. idle_breakdown_1_2_1.rst : idle power of release 1.2.1 by clock group
.. ============================================================================

===========================
Run idle-breakdown-1.2.1
===========================

1. Breakdown
============

Release 1.2.1 meets the idle-power target with 0.1 point to spare (14.9%,
2.163 of 14.525 mW at the typical corner, run fix-rev1). The idle and busy
power of its final layout (``build/vma_rev1/6_final.odb``, extracted
parasitics) were split by clock group with the activity of both windows
that ``make check-power-idle`` wrote in run fix-rev1. The command was

.. code-block:: text

   make power-breakdown

which runs ``scripts/power_breakdown.tcl`` once for each window. The script
walks ``core_clk`` from its port through buffers and inverters to the
first clock gate or register, files every gate and register behind a gate
under that gate, and files the spare cells under a group of their own. Its
total equals the check's figure to 0.1 uW in both windows. The last
breakdown (run idle-breakdown) was taken before the branch gates.

======================================================  =========  ======  =========
Group (dynamic power)                                   Idle, uW   Share   Busy, uW
======================================================  =========  ======  =========
free-running ``core_clk`` tree, port to first gate        1,714.71   79.3%   1,714.71
or register (178 cells)
clock-gate latches on free-running nets (66)                117.69    5.4%     172.74
clock-gate latches behind another gate (213)                  0.00    0.0%      50.47
gated registers and subtrees, gate open                       0.00    0.0%   8,474.42
gated registers and subtrees, gate closed                     2.58    0.1%      21.02
ungated ``core_clk`` registers (31)                         159.39    7.4%     196.19
``apb_pclk`` tree, gates and registers (89 cells)           154.57    7.1%     151.57
spare cells                                                   0.10    0.0%     107.12
everything else                                               4.39    0.2%   3,628.30
leakage of every standard cell                                9.17    0.4%       9.18
total                                                     2,162.61  100.0%  14,525.73
======================================================  =========  ======  =========

No clock gate passes an edge in the idle window. The latches on
free-running nets and the ungated registers are listed below by unit.

===============  ===============  =========  =================  =========
Unit             Latches on       Idle, uW   Ungated            Idle, uW
                 free nets                   registers
===============  ===============  =========  =================  =========
u_regs           31               55.21      0                  0.00
u_mac            17               30.33      0                  0.00
u_frame_mem      6                10.75      0                  0.00
u_raster         5                8.92       0                  0.00
u_binner         2                3.57       17                 86.97
u_bridge         2                3.56       11                 56.76
u_accum          1                1.78       0                  0.00
u_readout        1                1.79       0                  0.00
u_frame_start    1                1.78       1                  5.18
u_core_reset     0                0.00       2                  10.49
===============  ===============  =========  =================  =========

2. Free-running tree
====================

Each cell of the free-running tree is listed below by the branches below
it (the unit of every gate that it reaches, and "ungated" for registers
clocked from the tree) and by the stage that put it in.

==============================================  =====  =========
Cells feeding                                   Cells  Idle, uW
==============================================  =====  =========
several branches                                54     1,075.97
``u_regs`` alone                                19     157.57
``u_mac`` alone                                 10     155.00
``u_frame_mem`` alone                           4      65.65
``u_raster`` alone                              3      18.78
``u_binner`` alone                              2      12.93
``u_frame_start`` alone                         1      4.03
ungated registers alone                         73     219.21
no load (dummy loads)                           10     5.58
==============================================  =====  =========

==============================================  =====  =========
Kind of cell                                    Cells  Idle, uW
==============================================  =====  =========
tree buffers and repeaters                      60     1,017.79
tree builder's delay chains (``delaybuf_*``)    36     506.43
ungated registers' delay chains                 58     132.35
clock balance of the ECO stage                  12     52.56
dummy loads                                     10     5.58
==============================================  =====  =========

3. Findings
===========

The free-running tree draws 79% of the idle power, and 63% of it lies on
cells that feed several branches. The tree builder clusters the clock gates
of every unit by place, and the register file's byte gates lie among the
MAC lanes across the northern band, so the branches share buffers down to
the last levels. A branch gate can only stand where a subtree feeds one
branch (specification, section 5.2), which leaves 66 gate latches and most
of the trunk running. The cells that feed one branch alone (415 uW) are
those that the 2.50 ns rule of the clock-tree stage kept on the trunk.

Delay chains draw 692 uW. The tree builder pads the shallow branches with
chains of ``sg13g2_buf_8`` (up to seven stages at 8.8 uW each on the trunk
between the pin and the northern band), and each group of ungated registers
hangs on a chain of ``sg13g2_buf_2`` cells, 58 in all.

The ungated registers (159 uW), the ``apb_pclk`` tree (155 uW), the spare
cells and the leakage together draw 323 uW. They are fixed by the ports and
the crossings and change only with the RTL.

4. Not measured
===============

The breakdown uses the activity of one run of the workload at the typical
corner. The shares of other corners, and the ``apb_pclk`` group split into
tree and registers, were not read.
