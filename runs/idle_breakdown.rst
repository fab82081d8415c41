.. ============================================================================
.. idle_breakdown.rst : idle power by clock group, and the branch gates
.. ============================================================================

=====================
Run idle-breakdown
=====================

1. Breakdown
============

Idle standard-cell power stood at 15.06% of full load after run
eco-clock-power (2.143 of 14.234 mW at the typical corner). The idle figure
was split by clock group on that layout (``build/vma/6_final.odb``, extracted
parasitics) with the idle activity that ``make check-power-idle`` writes
(``build/checks/power/idle.saif``, 468,362 to 518,366 ns of the workload
run). The command is given below.

.. code-block:: text

   CHECK_DB=build/vma/6_final.odb CHECK_ACTIVITY=build/checks/power/idle.saif \
     openroad -exit -no_init -threads 3 scripts/power_breakdown.tcl

The script walks each clock from its port. Buffers and inverters up to the
first gate or register form the trunk, and everything behind a gate is filed
under that gate. The dynamic power of each group is listed below, with
leakage on a line of its own. The total matches the check's figure.

======================================================  =========  ======  =========
Group (dynamic power)                                   Idle, uW   Share   Busy, uW
======================================================  =========  ======  =========
``core_clk`` trunk, port to first gate or register       1,447.54   67.5%   1,447.54
clock-gate latches (220 ``sg13g2_slgcp_1``)                385.33   18.0%     411.83
gated registers and subtrees, gate open                      0.00    0.0%   8,283.44
gated registers and subtrees, gate closed                    2.73    0.1%       8.65
ungated ``core_clk`` registers (29)                        148.22    6.9%     186.87
``apb_pclk`` tree and registers                            146.05    6.8%     143.04
everything else                                              4.63    0.2%   3,744.31
leakage of every standard cell                               8.70    0.4%       8.72
total                                                    2,143.19  100.0%  14,234.41
======================================================  =========  ======  =========

No fine gate passes a clock edge in the idle window. All 220 gates are
closed, while 41 of them pass edges in the busy window. What the idle state
costs is the clock reaching the gates, and the gates themselves, not the
registers behind them. The gates and their idle power (latch and closed
subtree) are listed below by unit.

===============  =====  =========
Unit             Gates  Idle, uW
===============  =====  =========
u_regs             177     310.87
u_frame_mem         18      32.28
u_mac               10      19.04
u_raster             7      12.52
u_bridge             3       4.26
u_binner             2       3.56
u_accum              1       1.96
u_frame_start        1       1.79
u_readout            1       1.76
===============  =====  =========

Each trunk buffer was also filed under the units of the gates and registers
that it feeds. The main lines of the report are given below.

.. code-block:: text

   u_regs                                       54 cells     631.35 uW
   u_frame_mem+u_raster+u_regs                   4 cells     107.56 uW
   u_frame_mem+u_regs                            4 cells      91.01 uW
   u_frame_start+u_mac+u_regs                    4 cells      86.37 uW
   u_binner+u_frame_mem+u_raster+u_regs          4 cells      61.08 uW
   u_binner                                     20 cells      51.36 uW
   u_mac+u_regs                                  5 cells      49.28 uW
   u_frame_mem                                  16 cells      48.19 uW
   (no load)                                    19 cells      11.00 uW

2. Branch gates
===============

The register file dominates, because its 177 gates are spread over the
northern band beside the MAC lanes. A branch gate near the clock root was
therefore put in front of the register file, the frame memory, the MAC and
the raster, each enabled by the exact OR of the enables below it (design
review L4). The binner keeps its ungated sensor input register at the pins,
the bridge its synchronizers and toggles and the frame-start unit its strobe
register, so the trunk runs to them anyway. The accumulator and the readout
have one gate each in the centre, near the clock root.

The trunk buffers that feed only units behind the new branch gates drew
957.4 uW, and the latches of the 212 gates that now sit behind a branch
374.7 uW. On the same tree, the idle power would fall to at most about
0.82 mW, about 6% of full load. Full load falls too, since the register file's
branch is closed between accesses. This is an estimate from the old tree, and
the figure comes from ``make check-power-idle`` on the rebuilt layout.

3. Synthesis of the change
==========================

The RTL with the branch gates and the registered read multiplexer (design
review L5) was synthesized in ``build/rtl_h1``. The figures are given below
against the synthesis of the frozen RTL in ``build/vma``. Cell counts come from
``flow/vma/cell_count.tcl`` and the share from ``scripts/check_gated_flops.tcl``
on the netlists.

=============================  ============  =============
Figure                         Frozen RTL    Branch gates
=============================  ============  =============
cells without ABC buffers      32,675        32,866
cells with ABC buffers         41,213        41,483
flip-flops                     4,282         4,300
clock gates                    220           224
cell area                      479,570 um2   481,039 um2
gated flops                    98.6%         98.5%
=============================  ============  =============

The gates rose by four branch gates and the read register's gate, less the
MAC sequencer's gate, whose enable became the branch enable. The flops rose by
the 16-bit read register, its error bit and the bridge's reply strobe.

The enable paths were timed on the netlist at the slow corner with ideal
clocks and no wires. A branch gate takes its clock 1 to 1.5 ns early, so its
slack must cover that and the wires. The results are listed below.

========================================  =========  =================================
Endpoint                                  Slack, ns  Start of the worst path
========================================  =========  =================================
``u_raster.u_branch_gate`` enable         3.696      ``sensor_valid``
``u_frame_mem.u_branch_gate`` enable      5.366
``u_regs.u_branch_gate`` enable           6.056
``u_mac.u_branch_gate`` enable            6.708
worst register-group gate enable          3.504      ``sensor_valid``, at
                                                     ``u_raster.u_y_acc_gate``
``u_bridge.reg_addr`` to read register    5.382
read register to the reply register       7.640
========================================  =========  =================================

The old path from ``u_bridge.reg_addr`` to the reply register had 5.261 ns on
the frozen netlist. Without wires the two are alike, since the miss of run
final-pass came from the loads and the wire back to the bridge, which the read
register now cuts off. The routed figure needs the rebuilt layout.

4. Function
===========

The bench passed every run of ``make bench`` and ``make bench PAIR=1`` on the
RTL but ``+test=reset_access``, and the workload and settle runs at ``LANES`` =
4 passed. ``signoff run signoff/vma.toml --only lock,design,bench`` passed
lock and design, and 15 of the 16 bench runs. The bench prints
``apb_access_min_cycles`` and ``apb_access_max_cycles`` of 10, as the
interface specification gives for the RTL at 50 MHz and 120 MHz (section 3.2).
The four-state reset simulation passed on the RTL and on the new netlist.

``+test=reset_access`` fails with 20 APB errors, at both levels, on the
frozen RTL as on this one. In each, the core reset starts 2 to 38 ns before
the edge that sets pready, later than the two-stage synchronizer can carry it
to the APB side, and the access ends with pslverr 0. The core reset also
clears the held reply while its acknowledge crosses, so such a read returns
0 and such a refused write returns pslverr 0. The run stays in as a miss.

The cover assertions of ``vma_regs`` and ``vma_raster`` were seen to fail
once each, on a copy of the RTL with ``advance`` left out of the raster's
control enable and on one whose CTRL write enable did without
``reg_access``.

5. Open
=======

- ``+test=reset_access`` fails as described in section 4, on the frozen RTL
  too. The interface specification (section 9.1) gives no window for a core
  reset that starts shortly before pready, and the held reply is lost to it.
- No layout was built. Idle power, insertion delay, skew and the read path's
  slack on silicon parasitics come from the rebuild.
- Each branch gate adds about 0.17 ns to its trunk stage at the slow corner
  (specification, section 5.1), while the insertion of run eco-clock-power was
  2.578 ns against 2.7 ns.
- ``make check-gated-flops-bad`` bypasses the gates named ``u_regs.g_word``.
  Behind a branch gate those flops still trace to a gate, so the damaged
  netlist passes at 98.5%. With the branch gate bypassed too, it fails at
  66.4%.
- The clock tree builder's 19 dummy-load inverters (``clkload*``) remain on
  the free-running trunk of run eco-clock-power, at 11.0 uW in idle.
