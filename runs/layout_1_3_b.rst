.. ============================================================================
.. layout_1_3_b.rst : release 1.3, attempt 2 (branches split at the root)
.. ============================================================================

=====================
Run layout-1.3-b
=====================

1. Change
=========

Attempt 2 of release 1.3 took the clock-tree stage of trial split3 (run
cts-idle-trials) to the final layout, from the release 1.2.1 netlist, at 8
threads, in a build folder of its own (``make final-1.3
VMA_13_BUILD=build/vma_1_3_a2`` at commit ``ee8af7e``, with the ECO clock
stage of commit ``922a9f9``). The tree builder builds the tree of release
1.2.1. Then each branch is split off at the root: every load of the root
net that reaches a branch gets a gate of that branch beside it, and every
tree buffer that feeds that branch and others is copied on the branch's
side (148 copies). The free-running tree keeps only the paths to the gates
outside the branches and to the ungated registers. The ECO clock stage
first stopped on this layout (FLW-0063), since no free-running net with a
spare load lies within 500 um of the frame-start register at the east pin.
It now leaves the register on the tap that the clock-tree stage gave it.
No RTL changed.

2. Result
=========

The power and clock figures come from ``make check-power-idle``, ``make
power-breakdown`` and ``scripts/check_clock_tree.tcl`` on the final
database, the Liberty figures from ``scripts/check_clock_tree_path.py`` on
its views against the committed views of release 1.2.1, and the sign-off
figures from ``signoff run signoff/vma_1_3.toml -D
build=build/vma_1_3_a2`` (run signoff-1.3-b) and the row built on these
views (run pair-1.3-b).

=====================================  ==================  ==================
Figure                                 Release 1.2.1       Attempt 2
=====================================  ==================  ==================
idle / busy power, typical             2.163 / 14.525 mW   0.950 / 13.629 mW
idle against busy                      14.9%               **7.0%**
free-running tree, idle                1,714.71 uW         604.99 uW
gate latches on free nets, idle        117.69 uW           23.30 uW
ungated registers, idle                159.39 uW           160.01 uW
``apb_pclk`` tree, idle                154.57 uW           145.16 uW
``core_clk`` insertion / skew, slow    2.399 / 0.524 ns    2.603 / 0.445 ns
insertion / skew, typical              1.507 / 0.334 ns    1.617 / 0.264 ns
insertion / skew, fast                 1.014 / 0.236 ns    1.088 / 0.182 ns
clock slew, typical                    92.7 ps             94.6 ps
Liberty clock-tree path, slow          1.642 / 2.339 ns    1.898 / 2.543 ns
(min / max, rise)
largest shift of that path, any        --                  **+0.256 ns** at
corner                                                     slow (bound 0.1)
=====================================  ==================  ==================

The idle power fell to 7.0% of full load, and full load itself by
0.9 mW, since the register file's branch, closed between accesses, no
longer shares its trunk with the MAC. The free-running tree keeps 28
shared cells (399 uW), the ungated registers' chains (40 cells, 204 uW)
and the tree builder's delay chains ahead of the gates outside the
branches (11 cells, 83 uW).

Sign-off of the layout ended SIGNOFF PASS with 29 checks (run
signoff-1.3-b, recorded in ``runs/signoff.csv`` as ``vma-1_3``), equiv and
rtl proving every point against the release 1.2.1 RTL. The own checks on
the layout passed but the clock-tree path: scan shift through all eight
chains at their exact lengths, four-state reset on the RTL and the final
netlist, the floorplan, pins and outline equal to release 1.2.1 (386 LEF
pins and map rows, and the damaged case refused), branch gates (0 faults),
gated flops 98.6%, the APB budgets, the R7 paths and the utilization. The
figures that sign-off and those checks give are compared with release
1.2.1 below.

=====================================  ==================  ==================
Figure                                 Release 1.2.1       Attempt 2
=====================================  ==================  ==================
setup, slow                            +0.543 ns           +0.002 ns
hold, fast / typical / slow            +0.022 / +0.063 /   +0.023 / +0.069 /
                                       +0.105 ns           +0.141 ns
power, typical (workload)              13.70 mW            12.78 mW
cell area                              662,194 um2         659,569 um2
APB pass-through request / response    1.082 / 1.228 ns    1.109 / 1.254 ns
APB port to first register             1.927 ns            1.939 ns
owner register to ``w_apb_`` outputs   2.127 ns            1.833 ns
R7 paths, worst                        +0.605 ns           +0.513 ns (bank 6)
gated flops                            98.6%               98.6%
utilization at the floorplan           53.1%               53.2%
=====================================  ==================  ==================

The setup margin is the worse figure. The worst path runs from
``u_mac.coordinate[3]`` to ``u_mac.g_lane[5].u_lane.partial_low[22]``: the
MAC's directly clocked registers launch late behind their copy of the
padding chain, and the lanes capture about 0.25 ns earlier. The APB
figures moved by up to 0.027 ns with the later tree, and R7 lost 0.092 ns
for the same reason.

The row was rebuilt on these views (``make pair-1.3``) and signed off as
``vma_pair-1_3``: SIGNOFF PASS with 29 checks (run pair-1.3-b, recorded),
the macro's own report naming it clean. Flat timing of the row on both
levels' extracted parasitics and the Liberty agreement passed at every
corner and mode.

=====================================  ==================  ==================
Figure                                 Release 1.2.1       Attempt 2
=====================================  ==================  ==================
row setup / hold (sign-off)            +0.030 / +0.101 ns  +0.043 / +0.088 ns
row DAC outputs, slow                  +0.182 ns           +0.570 ns
row ``e_frame_start``, slow            +0.208 ns           +0.173 ns
row mutants, all / control             96.7% / 95.0%       96.7% / 95.0%
flat setup, slow / typ / fast          +0.028 / +1.228 /   +0.002 / +1.216 /
                                       +1.901 ns           +1.880 ns
flat hold, slow / typ / fast           +0.105 / +0.063 /   +0.141 / +0.069 /
                                       +0.022 ns           +0.023 ns
Liberty against flat timing            0 figures out       0 figures out
=====================================  ==================  ==================

The row's ``e_frame_start`` lost 0.035 ns and its hold 0.013 ns with the
later tree. The flat setup at slow is the macro's own MAC path above.

3. Miss
=======

The gate at the root adds its delay to every branch sink, and the clock
balance of the ECO stage brings the other sinks along, so the whole tree
arrives about 0.2 ns later than in release 1.2.1. The latest sinks are the
MAC's and register file's directly clocked registers, behind the copy of
the 1 ns delay chain that the tree builder put at the clock pin to balance
them against the gated subtrees (``u_mac.coordinate[2]`` at 2.732 ns on
placement parasitics, against 2.484 ns for the MAC lanes). The Liberty
clock-tree path, which the chip balances its tree to, moved by up to
0.256 ns at slow, and the bound is 0.1 ns. It stands in
``signoff/pending``.

.. image:: vma_1_3_b_final.png
   :width: 600

The picture is the routed layout of attempt 2, drawn by ``make image-1.3``.

4. Not run
==========

The layout was not built as the record build in ``build/vma_1_3``, no
manifest rows were written, and no clean clone rebuilt it. The damaged
cases of the own checks (``make checks-bad``) were not run on this layout,
save that of the pin comparison. After release 1.2.1's configurations moved their shared parts into
``signoff/vma_common.toml`` and ``signoff/vma_pair_common.toml``, both
levels of release 1.2.1 were signed off again on the record build: ``vma``
SIGNOFF PASS with 32 checks and ``vma_pair`` with 30, the record check
passing on both.
