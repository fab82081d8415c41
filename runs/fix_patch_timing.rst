.. ============================================================================
.. fix_patch_timing.rst : setup slack through the patch of release 1.2.1
.. ============================================================================

==========================
Run fix-patch-timing
==========================

1. Cause
========

The patch report of the fix stage (``build/vma_rev1/reports/fix_patch.rpt``,
run fix-rev1) gives each net that the fix routed again the worst setup
slack through it at the slow corner. It showed +3.136 ns on ``_30128_``,
``_30432_`` and ``_30436_``, while sign-off's worst setup path of the macro,
+0.543 ns at slow (run signoff-rev1), runs through all three nets to the
enable of a register-file branch gate, ``u_regs.u_branch_gate.u_icg_22/GATE``.

The column was not short of endpoints. The kit's clock gate
(``sg13g2_slgcp_1``) has a setup arc on GATE in its Liberty, and the timer
lists the enable as an endpoint with or without inferred gating checks. The
patch report shows this itself, because ``_30436_``, ``sat_branch_busy`` and
``sat_branch_idle`` reach clock gate enables alone (section 4) and still
carry +3.136 and +3.369 ns there. The error lies in the parasitics of the
fix's session, which had just routed 112 nets incrementally. In this run the
path through ``_30128_`` was timed again in new sessions on the same
database, with the flow's constraints, and read as follows.

=============================================  ==========  ======================
Parasitics                                     Slack (ns)  Endpoint
=============================================  ==========  ======================
none, pin loads alone                          +5.262      ``u_icg_22/GATE``
fix session, global route (run fix-rev1)       +3.136      not reported
global route, estimated in a new session       +0.319      ``u_icg_22/GATE``
placement estimate                             +0.198      ``u_icg_22/GATE``
extracted, read back per corner (section 3)    +0.543      ``u_icg_22/GATE``
=============================================  ==========  ======================

The last row reads the constraints as sign-off does, the others as the
flow does. The patch report's figure lies between the one without wires and
the one with a complete global-route estimate, so part of the design was
most likely timed without wire parasitics in that session.

2. Change
=========

``make fix-patch-timing`` runs ``flow/vma_rev1/patch_timing.tcl`` on the
fix's final database. The database is loaded as the own checks load it
(``scripts/check_common.tcl``), that is extracted with the kit's rules and
read back from a SPEF with sign-off's capacitance scale of 1.12 at slow,
under the functional constraints as sign-off reads them. Inferred
clock-gating checks are turned on as in sign-off. For every spare cell of
the patch report, every release cell whose pin the patch moved and every
net of the report, the new report lists the worst setup slack of the paths
through it, beside the patch report's figure, with the endpoint and whether
that endpoint is a clock gate enable. The full worst path follows the
tables.

Two CHECK lines end the run. ``patch_setup_slack_ns`` holds the worst slack
to 0 ns, and ``patch_gate_enable_ends`` counts the objects whose worst path
ends at a gate enable, which must be at least one. The report is written to
``build/vma_rev1/reports/fix_patch_timing.rpt``, or to
``FIX_PATCH_TIMING_REPORT`` where that is given. The fix stage and its
patch report are unchanged.

3. Results
==========

The report ran on the database of run fix-rev1, the same file that sign-off
read in run signoff-rev1 (sha256 ``b4017435cc4b2d08``), in about 30 s at 3
threads. It printed these lines.

.. code-block:: text

   worst 0.543 ns through cell _70276_, from u_bridge.u_apb_state_sync.q$_DFF_PN0_/Q to u_regs.u_branch_gate.u_icg_22/GATE (clock gate enable)
   4 objects lie on a path of this slack
   17 of 154 objects end their worst path at a clock gate enable
   CHECK patch_setup_slack_ns 0.543 0.0 PASS
   CHECK patch_gate_enable_ends 17 1 PASS

The worst path has the same arrival (8.303 ns), required time (8.846 ns)
and slack as the worst path in sign-off's setup report at slow. The four
objects on it are the NAND3B ``_70276_``, whose B input the patch moved, and
the nets ``_30128_``, ``_30432_`` and ``_30436_``, which each took a spare
cell as a new load. The path runs from ``_69754_`` through ``_70074_``,
``_70080_``, ``_70181_`` and ``_70185_`` into the NAND3B's sticky input. It
does not pass the set term, whose branch through ``spare_north_2_nand2`` and
its inverter to the NAND3B's access input has +1.522 ns. Run fix-rev1, the
README, the integration notes (section 8.4) and the release note of 1.2.1
place the worst path on the set term.

The same script on the release-1.2 database (``CHECK_DB``) gives +0.657 ns
on the same path, with the same clock arrivals. The new loads and routes of
``_30432_`` and ``_30436_`` slow ``_70181_`` and ``_70185_`` by 0.425 ns
together. The routed-again ``_30128_`` speeds ``_69754_`` up by 0.248 ns,
and the data arrives 0.113 ns later in all.

The table compares the patch report's slack column with the new report for
the nets of the worst paths.

===========================================  ============  ===========  ======================================
Net                                          Patch report  New report   Endpoint in the new report
===========================================  ============  ===========  ======================================
``_30128_``, ``_30432_``, ``_30436_``        +3.136 ns     +0.543 ns    ``u_regs.u_branch_gate.u_icg_22/GATE``
``sat_set_n``, ``sat_branch_idle``           +3.369 ns     +1.522 ns    ``u_regs.u_branch_gate.u_icg_22/GATE``
``sat_sticky_enable``                        +3.942 ns     +2.793 ns    ``u_regs.u_sticky_gate.u_icg/GATE``
``sat_capture``                              +3.088 ns     +0.808 ns    ``spare_north_13_flop_0/D``
``sat_lane7_clamp``                          +3.088 ns     +0.881 ns    ``spare_north_13_flop_0/D``
``u_regs.dac_saturated_q``                   +6.012 ns     +5.892 ns    ``u_regs.group_q[90]`` data input
worst of the patch                           +3.088 ns     +0.543 ns    ``u_regs.u_branch_gate.u_icg_22/GATE``
===========================================  ============  ===========  ======================================

4. Damaged case
===============

``make fix-patch-timing-bad`` adds
``set_disable_timing -from CLK -to GATE [get_lib_cells */sg13g2_slgcp_1]``
to a copy of the functional constraints, which removes the enable checks of
every clock gate, and requires the report to fail on
``patch_gate_enable_ends``. It printed these lines.

.. code-block:: text

   CHECK patch_setup_slack_ns 0.808 0.0 PASS
   CHECK patch_gate_enable_ends 0 1 FAIL
   fix_patch_timing: failed on the damaged input, as it must
   worst 0.808 ns through cell spare_north_13_mux2, from u_mac.stage_gate_last[1]$_DFF_PN0_/Q to spare_north_13_flop_0/D (data endpoint)

The worst path through the patch moved to the clamp register's data input,
and ``_30128_`` read +3.857 ns at the flag flop's data input.
``_70276_``, ``_30436_``, ``sat_branch_busy``, ``sat_branch_idle`` and
``sat_sticky_enable`` had no timed path left.

5. Not run
==========

The fix stage was not run again, so the nets that lacked parasitics in its
session were not identified. The report covers setup at the slow corner in
functional mode. Hold, the typical and fast corners and the scan-shift
mode were not reported for the patch, and sign-off covers them for the
whole macro. The target is not part of ``make checks`` or ``make signoff``.
The run wrote its reports to a folder of its own through
``FIX_PATCH_TIMING_REPORT``, so ``build/vma_rev1`` stays as run fix-rev1
left it. The documents that place the worst path on the set term were not
changed in this run.
