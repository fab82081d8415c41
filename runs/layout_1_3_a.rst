.. ============================================================================
.. layout_1_3_a.rst : release 1.3, attempt 1 (gates at single-branch points)
.. ============================================================================

=====================
Run layout-1.3-a
=====================

1. Change
=========

Attempt 1 of release 1.3 took the clock-tree stage of trial h1e9 (run
cts-idle-trials) to the final layout, from the release 1.2.1 netlist, at 8
threads (``make final-1.3`` at commit ``67de615``). Against the release
1.2.1 stage, it gates each branch at the top of every subtree that feeds
that branch alone whenever the latest sink below stays within the
specification's 2.7 ns (release 1.2 kept 2.50 ns), moves gates above delay
chains that feed them alone, and builds the ungated registers' delay
chains of delay cells. The ECO stage sizes the clock tree through the
branch gates as well. No RTL changed.

2. Result
=========

The figures below come from ``make check-power-idle`` and
``scripts/check_clock_tree.tcl`` on the final database, and from the ECO
stages' logs. Sign-off was not run on this layout.

=====================================  ==================  ==================
Figure                                 Release 1.2.1       Attempt 1
=====================================  ==================  ==================
idle / busy power, typical             2.163 / 14.525 mW   1.879 / 14.276 mW
idle against busy                      14.9%               **13.2%**
free-running tree, idle                1,714.71 uW         1,464.47 uW
gate latches on free nets, idle        117.69 uW (66)      94.82 uW
``core_clk`` insertion / skew, slow    2.399 / 0.524 ns    2.447 / 0.469 ns
setup / hold after the ECO stage       +0.538 / +0.015 ns  +0.322 / +0.010 ns
=====================================  ==================  ==================

Idle fell by 0.28 mW and full load by 0.25 mW, 1.7 points in all, close to
the 1.4 points of the clock-tree stage. The target of 12% was missed. The
free-running tree still draws 78% of the idle power, 966 uW in tree
buffers and 392 uW in the tree builder's delay chains, because the builder
clusters the gates of all branches by place and the branches share the
trunk down to its last levels. The ungated registers' chains of delay
cells draw 104 uW in 24 cells, against 132 uW in 58 buffers.

3. Followed
===========

Attempt 2 (run layout-1.3-b) keeps the tree that the builder makes and
splits each branch off at the root with copies of the shared buffers,
which the clock-tree trials put at 7.3% at that stage.
