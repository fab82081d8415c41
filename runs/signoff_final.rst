.. ============================================================================
.. signoff_final.rst : sign-off of the final vma and vma_pair layouts
.. ============================================================================

=======================
Run signoff-final
=======================

1. Result
=========

The final ``vma`` database of run final-pass was signed off group by group,
and ``vma_pair`` was rebuilt on its views and run through timing and layout.
Neither level had a whole run in one command, so ``runs/signoff.csv`` is not
recorded yet.

The results per group are listed below.

==========================================  ==========================================
Checks (``--only``)                         Result
==========================================  ==========================================
vma timing, layout                          13 pass; slack and electrical fail
vma decks                                   drc and lvs pass (density not checked)
vma size, structure, crossings, equiv, rtl  all pass
vma gatesim                                 22 of 22 pass (synthesized and final)
vma lock, design, bench, coverage, mutants  all pass (CI, clean clone)
vma_pair timing, layout                     all 15 pass
==========================================  ==========================================

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.50471 ns, u_bridge.reg_addr[3] to u_bridge.apb_rdata[9]; 2 of 9213 endpoints miss
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_mem.g_bank[2].data_q[31] 312.7 fF (at most 300)
   PASS  lvs          10 of 10 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  rtl          7 of 7 items passed, 223 s
   PASS  gatesim      22 of 22 items passed, 240 s
   vma_pair: setup_slack_ns=0.55231 hold_slack_ns=0.12013

2. Own checks on the final layouts
==================================

The project's own checks gave the figures below.

=============================  ==============================  =========
Check                          Figure                          Verdict
=============================  ==============================  =========
check-scan                     7 chains of 603/604, one of 60  pass
check-reset-x                  no unknown output (final)       pass
check-clock-tree               skew 0.421 ns, insertion 1.524  pass
check-apb-budgets              0.577 / 0.696 / 1.153 / 1.411   pass
check-power-idle               18.6% of full load              fail
check-flat-timing              setup -1.348 ns at slow         fail
check-liberty-agreement        251 at slow, 126 at typical     fail
=============================  ==============================  =========

3. Diagnosis
============

The bridge's read path fans ``reg_addr`` out to the whole register file. At
global route it had -0.011 ns, and the extracted load came out well above the
estimate, so repair never saw the miss. An ECO round on the routed database,
which the flow holds but does not run, is the next step.

Flat timing of the row fails on ``sensor1_valid``: the top adds up to 2.4 ns
of hold buffers on the macro's inputs to meet hold arcs that carry the macro's
clock insertion, and inside the macro ``sensor_valid`` reaches the frame
counter without a register. The macro's own sign-off does not see this
because it counts port budgets from its mean clock arrival. The cause of the
Liberty disagreements was not diagnosed on the final views.

Sign-off's ``clock_skew_ns`` figure reads 0.878 ns, while check-clock-tree
reads 0.421 ns from the latest arrival at every sink. The two definitions
were not reconciled, and the sign-off clocks check passes.
