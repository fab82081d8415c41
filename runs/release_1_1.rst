.. ============================================================================
.. release_1_1.rst : rebuild of the macro with the unate APB response outputs
.. ============================================================================

=====================
Run release-1.1
=====================

1. Scope
========

Run apb-response-arc had rebuilt ``vma`` from synthesis with the APB response
outputs formed through unate two-input gates (review row L7) and narrowed the
Liberty agreement misses from 14 to 6, but its sign-off failed on one SRAM
read register output at 305.5 fF against 300 fF. This run applies that RTL
change and the ECO passes of that run again, adds the passes below, and
rebuilds the layout from the ECO stage on. It ends with both levels signed off
and every own check passing (section 6).

The stages from synthesis to detailed routing were not run again: their
inputs are the same in content as in run apb-response-arc (the RTL of commit
``f1328f6`` and the unchanged flow scripts), so make took them from that
run's build by their content stamps. The ECO stage, the clock ECO, the new
clock trim stage, the final stage, the GDS and the views were run here at 8
threads (``ECO_THREADS`` = 8).

2. Changes of the flow
======================

Long extracted nets (ECO and clock ECO)
   The load repair estimates the nets it looks at from placement, and a
   routed net that detours round an SRAM stack reads well above its estimate.
   Every signal net whose extracted capacitance at the slow corner, scaled as
   sign-off scales it, exceeds 80% of its driver's Liberty limit (90% in the
   clock ECO) now gets an ``sg13g2_buf_4`` beside its driver for its loads
   farther than 100 um (``flow/vma/extracted_loads.tcl``). In the ECO stage
   this put 18 buffers on 18 nets, 14 of them SRAM read register outputs
   (``u_frame_mem.g_bank[*].data_q``), 80% to 96% of their limit. The clock
   ECO found none above 90%.

Delay cells set on the extracted layout (clock ECO)
   The ECO's delay-cell pass chooses its cells on placement estimates, and
   the ECO then routes every net again. The clock ECO now reads each delay
   cell's own delay on the extraction of the ECO's result and takes a cell
   out where that narrows the spread between the latest and the earliest
   launch (``flow/vma/launch_trim.tcl``). It took the ``sg13g2_buf_1`` off the
   response branch of ``w_apb_pready`` and expected the spread to fall from
   0.106 to 0.013 ns at slow; the views gave 0.013 ns (section 4).

Repair buffers of the clock ECO
   The clock ECO's load repair split a fanout of nine with an
   ``sg13g2_buf_1`` for eight loads. The ninth load was an antenna diode that
   the ECO's reroute had added to a buffer's net on a MAC path. In the first
   views of this run (section 3) the buffer drove 127 fF at 0.80 ns of slew
   and the path missed setup by 4 ps. The repair's buffers now take
   ``sg13g2_buf_4`` at least.

Frame-start delay cells (clock ECO)
   Each delay cell in front of the frame-start register's tap repeater now
   takes the size among ``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and
   ``sg13g2_buf_2`` that brings the register nearest its target (the mean
   sink less 0.1 ns). Two ``sg13g2_dlygate4sd3_1`` had overshot by 0.30 ns,
   and the row's ``e_frame_start`` output missed its budget by 0.269 ns in
   flat timing at slow (section 3).

Clock trim stage (new, ``5_7_eco_trim``)
   A changed clock net carries neither its extraction nor a placement
   estimate in the clock ECO: the frame-start tap's net, 418 um of new wire,
   read 8 fF there against 113 fF in the views. The register file's subtree
   below it therefore came out 0.07 ns later than the clock ECO saw, and
   ``make check-clock-tree`` read 2.701 ns of insertion and 0.632 ns of skew
   at slow (limits 2.7 and 0.6). The new stage extracts the clock ECO's
   result and trims the clock arrivals by resizing cells only, which keeps
   every net as routed, so the extracted figures hold for each choice
   (``flow/vma/eco_trim.tcl``). While the latest sink is above 2.63 ns, a
   delay buffer of the tree builder on its path whose sinks all arrive after
   the mean sink takes the next larger size; the frame-start delay cells take
   the size nearest their target.

3. First views
==============

The first build of this run had the long-net buffers and the delay-cell trim,
but not the last three changes. The ECO stage read setup +0.370 ns at slow
and hold +0.036 ns at fast after its repair, with no slew or capacitance
violation, and one fanout of nine (``place14906/X``, an antenna diode added
by the reroute). The views read setup -0.003 ns at slow, on the path through
the clock ECO's ``sg13g2_buf_1`` described above.

With that buffer at ``sg13g2_buf_4`` (second views), the views read setup
+0.350 ns at slow and hold +0.033 ns at fast. ``signoff run`` of ``vma`` on
the second views first stopped at ``rebuilt``, since the committed views had
not been copied from the build (the run was ended), and then ended **SIGNOFF
PASS**, 30 checks, after ``make release-views``. The own checks on those
views found the Liberty agreement at 0 of every corner, idle power at 14.3%,
and three misses: ``core_clk`` insertion 2.701 ns and skew 0.632 ns at slow
(``make check-clock-tree``), and the row's ``e_frame_start`` output at
-0.269 ns in flat timing at slow (``make check-flat-timing``). All three came
from the clock ECO's frame-start tap, as section 2 describes, and the last
two changes were made for them.

4. Last views
=============

The last build ran the clock ECO with its two new rules, the new clock trim
stage, the final stage and the views. The clock ECO gave the frame-start
register two delay cells (``sg13g2_dlygate4sd3_1`` and ``sd2``) and the repair
buffer ``sg13g2_buf_4``. The clock trim stage read the extraction of the
clock ECO as below, resized two delay buffers of the tree and found the
frame-start register 5 ps from its target, so left its cells alone.

.. code-block:: text

   extracted: core_clk 2.075 to 2.702 ns at slow, mean 2.398 ns, skew 0.627 ns; setup WNS 0.311 ns (slow), hold WNS 0.035 ns (fast) 0.103 ns (slow)
   late subtree: latest 2.702 ns at u_regs.g_word[65].g_byte[0].byte_q[4]$_DFF_PN0_/CLK, delaybuf_7_core_clk sg13g2_buf_4 -> sg13g2_buf_8
   late subtree: latest 2.631 ns at u_regs.g_word[10].g_byte[1].byte_q[1]$_DFF_PN0_/CLK, delaybuf_19_core_clk sg13g2_buf_4 -> sg13g2_buf_8
   late subtree: 2 buffers resized, core_clk 2.075 to 2.628 ns at slow, skew 0.553 ns
   frame start: register at 2.299 ns, target 2.294 ns

The figures of the three builds are listed below (views at slow and fast,
own checks at slow).

==================================  ===========  ===========  ===========
Figure                              First views  Second       Last views
                                                 views
==================================  ===========  ===========  ===========
setup, slow (views)                 -0.003 ns    +0.350 ns    +0.349 ns
hold, fast (views)                  +0.033 ns    +0.033 ns    +0.033 ns
``core_clk`` insertion / skew       not run      2.701 /      2.623 /
                                                 0.632 ns     0.554 ns
flat setup of ``vma_pair``          not run      -0.269 ns    +0.020 ns
Liberty figures out of 12,912       not run      0            0
idle power                          not run      14.3%        14.4%
``vma`` sign-off                    not run      PASS         PASS
==================================  ===========  ===========  ===========

5. Launch spread
================

The register launches of the two response outputs, on the final layout with
the parasitics of the views, without derates, as the models are written:

.. code-block:: text

   w_apb_pready  slow rise u_apb_port.owner     1.641 to 1.654 ns
   w_apb_pready  slow rise u_apb_port.ready_q   1.649 to 1.649 ns
   w_apb_pready  slow fall u_apb_port.owner     1.713 to 1.719 ns
   w_apb_pready  slow fall u_apb_port.ready_q   1.709 to 1.709 ns
   w_apb_pslverr slow rise u_apb_port.error_q   1.674 to 1.674 ns
   w_apb_pslverr slow rise u_apb_port.owner     1.686 to 1.698 ns
   w_apb_pslverr slow fall u_apb_port.error_q   1.765 to 1.765 ns
   w_apb_pslverr slow fall u_apb_port.owner     1.758 to 1.763 ns

The spread of the latest less the earliest launch is 0.013 ns for
``w_apb_pready`` and 0.024 ns for ``w_apb_pslverr`` at slow (0.005 and
0.013 ns at fast), against 0.103 and 0.024 ns in run apb-response-arc.

6. Sign-off and checks
======================

The layout of the last views was signed off at both levels, each
``signoff run`` at ``-j 8`` (``-j 7`` for the ``--release`` run of ``vma``),
after ``make release-views`` had copied the views into ``views/``.

=========================================  ==============================  =====================
Run                                        Verdict                         Name
=========================================  ==============================  =====================
``signoff run`` of ``vma``                 SIGNOFF PASS, 30 checks         signoff-release-1.1
``signoff run --release`` of ``vma``       SIGNOFF PASS, 31 checks         release-bars-1.1
``signoff run`` of ``vma_pair``            SIGNOFF PASS, 29 checks         pair-release-1.1
``signoff run --release`` of ``vma_pair``  SIGNOFF PASS, 30 checks         release-bars-1.1
=========================================  ==============================  =====================

Sign-off of ``vma`` read setup +0.348 ns at slow, hold +0.033 ns at fast,
port skew 0.306 ns, clock-pin slew 92.8 ps at typical, IR drop 0.046%
(0.55 mV), power 13.51 mW at typical, no DRC marker and no router
violation. Sign-off of ``vma_pair`` read setup +0.011 ns at slow (at
``dac1_data[60]``), hold +0.121 ns at fast, IR drop 0.021% and mutants
96.7% / 95.0%.

Every own check passed: ``make checks`` (clock tree, branch gates, gated
flops, APB budgets, R7 paths, utilization, idle power, flat timing, Liberty
agreement), ``make check-scan``, ``make check-reset-x``, ``make
check-floorplan`` and ``make pair-tm2``. Their figures are in the README's
table. The Liberty agreement check printed the table below.

.. code-block:: text

   Figures outside 3% or 50 ps, by class
   mode   corner figures  pass-through input capture output launch         clock         reset          scan        unread   out
   func   slow      2148             0             0             0             0             0             0             0     0
   func   typ       2148             0             0             0             0             0             0             0     0
   func   fast      2148             0             0             0             0             0             0             0     0
   shift  slow      2156             0             0             0             0             0             0             0     0
   shift  typ       2156             0             0             0             0             0             0             0     0
   shift  fast      2156             0             0             0             0             0             0             0     0

Not run here: a clean-clone ``make signoff``. The stages up to detailed
routing were reused from run apb-response-arc, and the clock-tree stage does
not repeat from the same input, so a clean rebuild gives another tree and
its own figures.

Weaknesses left as they are. The clock ECO still chooses on clock nets
without wire, and only the trim stage, which resizes but adds nothing, sets
the result right; a tap whose error needs a new cell would go through. The
shares of 80% and 90% of the capacitance limit rest on one rebuild, in which
no net came out of the ECO's reroute above 90%. Setup at the row keeps
+0.011 ns at ``dac_data[60]``.
