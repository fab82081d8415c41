.. ============================================================================
.. closure_second.rst : vma rebuilt with every branch sink gated
.. ============================================================================

=====================
Run closure-second
=====================

1. Scope
========

``vma`` was rebuilt from synthesis with three changes against run
closure-rebuild: the register file's read multiplexer in two register stages
(review row L5), a clock-tree stage that puts every sink of a branch behind a
gate of its branch, and an ECO stage that buffers shared SRAM inputs at each
SRAM and pads the owner response branch of ``w_apb_pready``. Every stage ran
pinned at 8 threads on CPUs 6 to 13, the ECO stage included.

2. Stages
=========

The figures of each stage are listed below, from the stage logs and reports.
The route and ECO figures are on extracted parasitics, the others on
placement estimates.

==================  ============  ============  ===============  ===========
Stage               Setup, slow   Hold, fast    Core insertion   DRC
==================  ============  ============  ===============  ===========
placement           +0.350 ns     +0.078 ns     ideal            --
clock tree          +0.056 ns     +0.101 ns     2.800 ns         --
global route        +0.012 ns     +0.094 ns     --               --
detailed route      +0.340 ns     +0.038 ns     2.760 ns         0
ECO                 +0.128 ns     +0.035 ns     2.584 ns         0
==================  ============  ============  ===============  ===========

The floorplan holds 33,178 standard cells (488,034 um2, 52.8% of the frozen
core), and the routed layout 57.8%. The read path of the register file, which
was -1.037 ns routed in run closure-rebuild, no longer appears among the worst
paths. Before the ECO the routed layout had 5 electrical violations. The ECO put
358 buffers on the 170 SRAM input nets that join two or more SRAMs, and ended
with none.

3. Branch sinks
===============

The tree is built with the branch gates off the clock, and the gates return
at the top of every subtree that feeds one branch alone. Sinks of a branch
that hang on a mixed leaf net now get a gate copy of their own, clocked from
the first net nearer the root that has a spare load and is early by the
gate's 0.18 ns. The stage then checks every branch sink.

.. code-block:: text

   branch gate u_mac.u_branch_gate.u_icg: 15 gates on the tree, 10 of them for leaf sinks
   branch gate u_regs.u_branch_gate.u_icg: 33 gates on the tree, 28 of them for leaf sinks
   free-running core_clk tree after  the branch gates: 152 buffers,  64 gate latches, 5.758 pF (0.995 mW)
   branch sinks: 251, clocked from another gate: 0

On the closure-rebuild layout ``make check-branch-gates`` finds 152 sinks
clocked from the port (among them ``u_mac.mac_busy`` and the gates of SRAM
banks 2 and 3), and 0 on this one. The copies left the free-running tree
with 64 gate latches in place of 162, and idle power fell from 15.6% to
13.0% of full load.

The copies cost insertion: 2.800 ns at the clock-tree stage, against 2.664 ns
for the tree of run branch-gate-tree. The latest sinks were the MAC's
``coordinate`` registers behind a copy that hung on the register tree after
its seven-buffer delay chain. A trial that estimated a copy at 0.38 ns, with
the slew buffer the stage adds behind it, crashed in ``repair_design``
(signal 11 in ``RepairDesign::repairDriver``) and was not pursued. The ECO's
clock sizing brought the latest sink to 2.584 ns. Its skew pass, which speeds
up late branches, weighed every sink later than the earliest plus 0.55 ns for
each candidate buffer, and had not ended after 25 minutes, so it was removed:
the clock balance that follows delays the early subtrees instead (34 cells,
sinks from 2.103 to 2.584 ns).

4. ECO routing
==============

A trial on the closure-rebuild database routed only the nets of new, moved
or resized cells. Each incremental detailed route stopped with DRT-1231 on
untouched pins near the SRAM input buffers, or left up to 81,561 violations,
in three attempts (a retry in the same session, retries in new sessions, and
a retry with the failing cells' nets cleared as well). The stage therefore
keeps clearing every signal wire and routing from the global routes, which
took 18 minutes here and ended with no violation.

5. Sign-off and own checks
==========================

The whole ``signoff run`` of ``vma`` on this layout (run signoff-second)
ended SIGNOFF PASS, with 30 checks passed and frozen, levels, faults and
record not applicable.
The own checks on this layout are listed below.

==============================  ==================================  ==========
Check                           Figure                              Limit
==============================  ==================================  ==========
core insertion / skew, slow     2.598 / 0.489 ns                    2.7 / 0.6
core insertion / skew, typ      1.626 / 0.289 ns                    2.7 / 0.6
clock-tree slew, typical        **214.3 ps** at one repeater input  150 ps
clock-tree slew, fast           **166.9 ps** at the same pin        150 ps
branch sinks behind their gate  0 of 251 elsewhere                  0
gated flops                     98.5%                               90%
APB pass-through                1.049 / 1.228 ns                    1.5 ns
APB to register, register out   1.394 / 1.974 ns                    2.4 ns
read register to sum register   +1.003 ns worst (bank 2)            0 ns
idle power                      13.0% (1.840 of 14.127 mW)          15%
utilization                     52.8% at the floorplan              50 to 56%
flat setup of vma_pair, slow    **-0.154 ns** on ``e_frame_start``  0 ns
flat hold of vma_pair           +0.163 / +0.085 / +0.031 ns         0 ns
Liberty agreement               **14 of 12,912 figures out**        0
==============================  ==================================  ==========

The flat figures are of the row rebuilt on this layout's views, and the hold
figures are at slow, typical and fast. The row's flat setup miss is the
frame-start register of ``u_vma1``, which now hangs on the register tree
behind the seven-buffer delay chain and a far-sink repeater, so its clock
arrives about 2.65 ns after the port, among the latest sinks. The 14 Liberty
figures are all the minimum launch of ``w_apb_pready`` (both edges) and
``w_apb_pslverr`` (falling), where the model reads up to 169 ps later than
flat timing at slow. The ECO padded the response branch to the owner
branch's shortest path (two cells on ``w_apb_pready``), which did not change
the count. On the layout of run closure-third the response branch's minimum
arrival at the pin (1.720 ns) already lies above the owner branch's longest
path at minimum delays (1.627 ns), while the model's minimum lies near the
maximum launch (1.879 ns), so the cause is in how the writer forms this arc.

The clock slew miss is one net: the frame memory's branch-gate copy drives an
``sg13g2_buf_8`` (``clkbuf_gate_3``), which reaches its repeater
``clkbuf_repeater_16`` over 480 um. Sign-off's clock-pin slew passes, since
the pin is inside the tree. A repeater at the middle of that net mends it, by
an ECO on the routed database, which was not run.
