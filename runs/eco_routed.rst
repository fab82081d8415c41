.. ============================================================================
.. eco_routed.rst : setup and load repair on the routed vma
.. ============================================================================

=======================
Run eco-routed
=======================

1. Result
=========

The first whole sign-off run of ``vma`` (run signoff-whole-first) ended
SIGNOFF OPEN on two items, both seen only on extracted parasitics. The new
stage ``5_5_eco`` (``flow/vma/eco.tcl``, ``make eco``) repairs them on the
routed database, and sign-off's timing and electrical checks then pass.

.. code-block:: text

   before  FAIL  slack        setup/func/slow_1p08V_125C: -0.50471 ns, u_bridge.reg_addr[3] to u_bridge.apb_rdata[9]
           FAIL  electrical   capacitance: u_frame_mem.g_bank[2].data_q[31] 312.7 fF (at most 300)
   after   setup_slack_ns=0.002919 hold_slack_ns=0.01473, no electrical item over its limit

The figures below are at the slow corner for setup and the fast corner for
hold. The stage's own figures come from its extraction, which scales both
resistance and capacitance by 1.11, so they read about 40 ps better than
sign-off's.

=====================  ==============  =================  ================
Figure                 Before          After (own)        After (sign-off)
=====================  ==============  =================  ================
setup WNS              -0.458 ns       0.039 ns           0.003 ns
setup TNS              -0.652 ns       0                  0
hold WNS (fast)        0.041 ns        0.042 ns           0.015 ns
pins over a limit      1               0                  0
=====================  ==============  =================  ================

2. Cause and repair
===================

The read mux of the register file hangs on ``u_bridge.reg_addr``. On the
routed layout a ``sg13g2_sdfrbpq_1`` drove 188 fF with a 1.19 ns edge, and
two ``sg13g2_buf_1`` repeaters drove 84 and 119 fF further on. Global-route
estimates had put the path at -0.011 ns. ``repair_timing`` on the extracted
parasitics resized five cells and removed one buffer. ``repair_design``
inserted seven buffers on three fanout nets and the overloaded read
register output. The 41,987 other cells were locked while the eleven
changed ones were legalized (at most 71.5 um of movement).

3. Routing after the repair
===========================

Two trials failed before the stage took its present form.

- With only the wires of the changed cells and their neighbours removed, the
  detailed router stopped on pins of untouched nets that found no access
  point beside the old wires (DRT-1231, first at
  ``u_regs.g_word[34].g_byte[1].byte_q[2]/SCD``).
- Removing the wires of each such net in turn and routing again left 31,542
  violations at 80% of the second pass, and the trial was stopped.

The stage now clears every signal wire, keeps the global routes, and routes
the design again. That took 21 minutes on six threads
(``ECO_THREADS``, fixed so that the result repeats), with no violation
after the third pass and no antenna violation.

4. Not checked here
===================

Sign-off's checks other than slack, electrical and clocks were not run on
this database in this run. The whole run that follows the stage is run
signoff-whole-second.
