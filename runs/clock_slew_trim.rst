Run clock-slew-trim: clock slew at the typical corner, mended in the clock trim stage
=====================================================================================

Question
--------

On the layout of run release-1.2, ``make check-clock-tree`` failed on one
figure: 5 of 8,401 clock-tree pins read more than 150 ps at the typical
corner, worst 158.5 ps at ``u_regs.u_branch_gate.u_icg_3/CLK``. What makes
that slew, and which change of the flow mends it without moving wires?

What was run
------------

1. One OpenROAD session for each corner (slow, typical, fast), each with
   that corner's Liberty files only, on ``6_final.odb`` of run release-1.2
   with the view parasitics of the same corner. Each reported the slew and
   arrival at every load of ``delaynet_8_core_clk``, then the tree figures
   and worst slacks, first as built, then with the net's driver
   ``delaybuf_8_core_clk`` swapped to ``sg13g2_buf_8`` and to
   ``sg13g2_buf_16``. Nothing was routed again: the figures keep the wires
   as routed, which is what a resize in the clock trim stage does.
2. The typical-corner power of ``delaybuf_8_core_clk`` in the same way
   (``report_power -instances``, default activity on the clock).
3. The clock trim stage (``flow/vma/eco_trim.tcl`` with its new clock slew
   section) run on ``5_6_eco_clock.odb`` of run release-1.2 in a folder of
   its own, at 4 threads.

Findings
--------

``delaybuf_8_core_clk`` is an ``sg13g2_buf_4`` on the free-running part of
the tree. Its loads are ``ANTENNA_190``, ``delaybuf_6_core_clk``, the clock
gate ``u_regs.u_branch_gate.u_icg_3`` and ``frame_start_delay17825``, the
delay cell that the clock ECO put in front of the frame-start repeater,
437 um east of the driver. The clock ECO judged the net on estimates that
carried no wire for the nets it changed.

================  =========  ==========  ==========  ==========
driver            corner     worst load  core_clk    hold WNS
                             slew (ps)   skew (ns)   (ns)
================  =========  ==========  ==========  ==========
sg13g2_buf_4      slow       263.3       0.563       +0.055
sg13g2_buf_8      slow       148.7       0.521       +0.125
sg13g2_buf_16     slow        94.5       0.534       +0.125
sg13g2_buf_4      typical    158.5       0.339       +0.042
sg13g2_buf_8      typical     93.9       0.332       +0.062
sg13g2_buf_16     typical     63.6       0.331       +0.062
sg13g2_buf_4      fast        96.6       0.209       +0.022
sg13g2_buf_8      fast        62.2       0.235       +0.022
sg13g2_buf_16     fast        46.0       0.228       +0.022
================  =========  ==========  ==========  ==========

With ``sg13g2_buf_8`` the latest core_clk sink at slow fell from 2.517 to
2.399 ns; setup WNS stayed +0.581 ns (slow), +2.112 ns (typical) and
+2.833 ns (fast). The buffer's power at typical rose from 29.19 to
33.71 uW, of which internal power 4.75 to 9.26 uW; switching power on its
output is unchanged.

The trial of the clock trim stage on the release's clock ECO database
printed::

  clock slew: delaybuf_8_core_clk sg13g2_buf_4 -> sg13g2_buf_8, loads 0.258 -> 0.145 ns at slow
  clock slew: 1 buffers upsized, worst buffer load 0.145 ns at slow, core_clk 1.962 to 2.405 ns, skew 0.443 ns
  frame start: register at 2.199 ns, mean sink 2.181 ns
  trimmed: core_clk 1.962 to 2.405 ns at slow, skew 0.443 ns; setup WNS 0.620 ns (slow), hold WNS 0.033 ns (fast) 0.126 ns (slow)

The frame-start delay cell then kept its size (``sg13g2_dlygate4sd3_1``),
where the release's trim had taken ``sg13g2_dlygate4sd2_1``: with the
faster branch, that size brought the register nearest its target, but
0.118 ns after it. The first pass of run rebuild-1.2, built so, missed setup
at the row's ``e_frame_start`` output by 0.082 ns, and the frame-start
section now takes the latest size that is not after the target.

Change
------

The clock trim stage, which reads extracted parasitics, now upsizes every
core_clk clock buffer whose loads read more than 0.22 ns at slow (the clock
ECO's own goal, about 140 ps at typical) by one size at a time, in name
order, until none does. The resized cells are legalized and their nets
routed again with the stage's other changes. The figures of the rebuilt
layout are in runs/rebuild_1_2.rst (run rebuild-1.2).

Not run
-------

The trial's trim output was not taken through the final stage or sign-off;
the rebuild does that. The idle-power check was not run on the trial.
