.. ============================================================================
.. apb_response_arc.rst : APB response outputs through unate two-input gates
.. ============================================================================

=======================
Run apb-response-arc
=======================

1. Scope
========

The Liberty agreement check counted 14 of 12,912 figures out on the release
layout (run release-1.0), all the earliest launch of ``w_apb_pready`` and
``w_apb_pslverr``. Run launch-balance had shown that delay cells could not
close them, since both outputs left through a selection whose select was
the owner flag, and the flag's rising and falling edges reached each output
through the same pins up to 52 ps apart. This trial changed the RTL of the
response outputs, added a delay-cell pass to the ECO, rebuilt ``vma`` from
synthesis and built ``vma_pair`` on its views. The rebuilt layout did not
pass sign-off (section 7), so neither the change nor its views are in the
release. The changes are described here so that they can be made again.
Run release-1.1 made them again, with further ECO passes, and its layout is
release 1.1.

2. Change
=========

In the trial, each output is the east input under the forward flag (the inverted
owner flag) ORed with one response register. The response registers take
the owner flag's next value into account, so they hold 0 in every cycle in
which the instance does not own the access. Every register path to the
outputs is then unate and enters a gate at an input of its own.

The RTL of the response outputs read as follows in the trial. ``owner_next``
is the owner flag's next value, and the OR is a two-input cell behind a
wrapper (section 3).

.. code-block:: systemverilog

   ready_q  <= respond ? owner_next : 1'b0;
   error_q  <= respond ? owner_next & respond_error : 1'b0;

   assign forward    = !owner;
   assign pass_ready = forward & e_apb_pready;
   vma_response_gate u_ready_gate (.response(ready_q), .forwarded(pass_ready), .out(w_apb_pready));

The outputs are the same in every cycle as before. A miter of the old and
the new ``vma_apb_port`` was proved equal by k-induction (SymbiYosys,
``smtbmc``, depth 4, reset free after the first cycle), with the owner
flags, the launch and wait flags and the read data equal and the new
response registers equal to the old ones ANDed with the owner flag. The same
miter failed on a damaged new port whose response register took 1 instead
of the owner flag's next value. The miter was run once and is not part of
the repository. Both benches passed 12 of 12 on the changed RTL, as did the
runs at ``LANES`` = 4, ``check-reset-x`` on the RTL, and the sign-off steps
``design``, ``bench``, ``mutants``, ``equiv``, ``rtl``, ``gatesim`` and
``lvs`` of ``vma``.

3. Trials
=========

Three forms of the same logic were synthesized and judged on the ECO's
estimates (slow corner, no derates, latest launch of any register less
earliest launch of any, both output edges) before the last was kept.

``(forward & e) | ready`` as written
   Synthesis mapped each output to an ``sg13g2_a21o`` cell, the owner flag
   through an inverter to ``A1`` and the response register to ``B1``. The
   ``B1`` fall delay of that cell has three values by the state of ``A1`` and
   ``A2`` (0.100, 0.123 and 0.137 ns in the first table entry of
   ``sg13g2_a21o_1`` at the slow corner), so one register path carries a
   spread of its own. On the routed database of this form the delay-cell pass
   took ``w_apb_pready`` from 0.135 to 0.061 ns and ``w_apb_pslverr`` from
   0.240 to 0.084 ns, the response register's fall alone spanning 1.686 to
   1.747 ns. The build was stopped after the ECO stage.

The forwarded nets marked ``keep``
   Synthesis kept the nets but still formed ``w_apb_pready`` from an
   ``sg13g2_o21ai_1`` beside them and left a NOR2 cell with no load at the
   floorplan. Not built further.

A two-input OR cell behind a wrapper (kept)
   A wrapper ``vma_response_gate`` holds one ``sg13g2_or2_1``, as
   ``vma_clock_gate`` holds the clock gate, and the own bench build gets a
   behavioural model of the cell. Synthesis forms the forwarded input with an
   ``sg13g2_nor2b_1`` from the owner flag. Every arc on the register paths
   has one delay per edge. On the global-route database one ``sg13g2_buf_2``
   at the OR input of each response register took the spread from 0.110 to
   0.018 ns (``w_apb_pready``) and from 0.129 to 0.035 ns
   (``w_apb_pslverr``), and to 0.007 and 0.013 ns at the fast corner.

4. The delay-cell pass
======================

The layout of the kept form was built from synthesis to views once
(``5_4_route.odb`` is shared by the builds below), and its ECO stage was run
three times.

First ECO
   Delay gates and buffers, measured on the ECO's parasitics: extracted for
   the routed nets, placement estimates for the nets that the repair or a
   delay cell changes. The pass placed a delay gate and a buffer on each
   response branch and read the spread as 0.068 ns (``w_apb_pready``) and
   0.062 ns (``w_apb_pslverr``). The views of that layout and the row built
   on them gave 14 of 12,912 figures out, the largest the earliest falling
   launch of ``w_apb_pslverr`` at slow, 1.988 ns flat against 2.162 ns in the
   model (114.8 ps over). On the final layout with the view parasitics the
   spreads were 0.103 and 0.192 ns.

Second ECO
   The forwarding gate moved beside the OR cell first, since on this layout
   it sat 74 um away and drove 25 fF, which made its rising output 58 ps
   slower than its falling one; and buffers only, since a delay gate's fall
   is about 30 ps slower than its rise. On the same mixed parasitics the pass
   placed three and four buffers and read 0.032 and 0.015 ns; the final
   layout read 0.220 and 0.139 ns, the response branches now the later ones.
   The mixed parasitics had put each buffer's delay at about a third of what
   the extracted layout showed.

   Placement estimates on every net, read on the final layouts of the first
   and the second ECO, gave 0.135 / 0.187 ns and 0.234 / 0.130 ns against the
   extracted 0.103 / 0.192 ns and 0.220 / 0.139 ns.

Third ECO (kept)
   The pass estimates every net from placement before it measures. On the
   routed database it moved both forwarding gates beside their OR cells and
   placed one ``sg13g2_buf_4`` and one ``sg13g2_buf_1`` on the
   ``w_apb_pready`` response branch and one ``sg13g2_buf_1`` on the
   ``w_apb_pslverr`` one, and read 0.054 and 0.016 ns at slow. The final
   layout read 0.103 and 0.024 ns with the view parasitics. The owner flag's
   rising launch of ``w_apb_pready`` came out 0.08 ns earlier than the
   estimate, so the response branch is now the later one by about 0.09 ns,
   one buffer too many.

.. code-block:: text

   launch w_apb_pready   rise u_apb_port.owner$_DFF_PN0_   1.642 to 1.655 ns
   launch w_apb_pready   rise u_apb_port.ready_q$_DFF_PN0_ 1.744 to 1.745 ns
   launch w_apb_pready   fall u_apb_port.owner$_DFF_PN0_   1.714 to 1.719 ns
   launch w_apb_pready   fall u_apb_port.ready_q$_DFF_PN0_ 1.803 to 1.803 ns
   launch w_apb_pslverr  rise u_apb_port.error_q$_DFF_PN0_ 1.652 to 1.652 ns
   launch w_apb_pslverr  rise u_apb_port.owner$_DFF_PN0_   1.664 to 1.676 ns
   launch w_apb_pslverr  fall u_apb_port.error_q$_DFF_PN0_ 1.741 to 1.741 ns
   launch w_apb_pslverr  fall u_apb_port.owner$_DFF_PN0_   1.734 to 1.739 ns

5. Clock ECO
============

The views of the first two ECO builds read hold -0.19 ns at slow and
-0.15 ns at fast. The clock ECO had moved the frame-start register's tap to
the only free-running net with a spare load within 500 um, which clocked it
at 1.26 ns against a mean sink of 2.27 ns, after the ECO stage had repaired
hold. With hold repaired again in the clock ECO, the first ``signoff run``
failed ``clocks`` (port skew of the frame-start register, 1.008 ns against
0.5 ns) and ``electrical`` (one SRAM read register output at 305.5 fF against
300 fF). In its last form the trial's clock ECO put delay gates in front of
the tap's repeater until the register was within 0.25 ns of its target (two
gates, 2.574 ns estimated), repaired hold once more, put a delay gate at a
scan data input that the repair left short (-0.024 ns), and repaired loads on
the extracted parasitics. Only the stages from the clock ECO on were run
again after each change. Port skew and hold then passed.

6. Delay-cell pass as kept
==========================

The pass of the third ECO, in order: the timing derates are removed, since
the model is written without them; every net is estimated from placement;
for each output, the registers in its fan-in are found; the cell in front of
the OR input on the latest register's path moves beside the OR cell when it
drives that input alone; then, while the earliest launch of either edge is
more than 20 ps before the latest, a buffer (``sg13g2_buf_1``, ``_2`` or
``_4``, whichever narrows the spread most) goes at the OR input of the
earliest branch, and one that narrows nothing is taken out again.

7. Result
=========

The figures below are of the rebuilt layout after the third clock ECO.

===============================================  ==================  ==================
Figure                                           Release 1.0         Trial
===============================================  ==================  ==================
Liberty figures outside 3% or 50 ps              14 of 12,912        6 of 12,912
Largest, ps over                                 116.7               36.4
Setup, slow (views)                              +0.010 ns           +0.097 ns
Hold, fast (views)                               +0.028 ns           +0.034 ns
``signoff run`` of ``vma``                       SIGNOFF PASS        fails electrical
===============================================  ==================  ==================

The six figures out are the earliest launch of ``w_apb_pready``, rising and
falling at slow and rising at typical, in both modes. ``w_apb_pslverr``
agrees at every corner.

.. code-block:: text

   func slow launch apb_pclk w_apb_pready min rise: flat 1.810 ns, model 1.901 ns, 36.4 ps over
   func slow launch apb_pclk w_apb_pready min fall: flat 1.880 ns, model 1.957 ns, 20.4 ps over
   func typ launch apb_pclk w_apb_pready min rise: flat 1.123 ns, model 1.180 ns, 7.1 ps over

``signoff run`` of ``vma`` failed ``electrical`` on one pin, and passed every
other check that had run when it was stopped (lock, rebuilt, design, size,
structure, placement, antenna, bench, crossings, coverage, grid, parasitics,
slack, corners, exceptions, constrained, clocks, sdc, macros, routing and
power). DRC, LVS, IR and the levels were not reached on this layout. On the
first views of the third ECO, the sign-off had passed LVS, equivalence, gate
simulation, RTL and mutants as well, and on the second IR drop.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_mem.g_bank[1].data_q[8]$_DFF_PN0_/Q 305.5 fF (at most 300)

That output drives the scan data input of the next bank's read register,
470 um away across the west SRAM stack, and an inverter 490 um away, over
0.30 pF of wire. The clock ECO's load repair, with a margin above the
sign-off's 1.12 capacitance scale, did not buffer it. The ``vma_pair``
sign-off was not run to its end, since it needs the macro signed off first.

8. Next steps
=============

* Buffer the long scan hop of ``u_frame_mem.g_bank[1].data_q[8]`` by rule in
  the ECO stage.
* Set the delay cells of ``w_apb_pready`` from the extracted layout after the
  ECO's reroute: the response branch launches about 0.09 ns after the owner
  flag's branch there, one ``sg13g2_buf_1`` too many.
* Rebuild, sign off both levels, and commit the views with the RTL change.
