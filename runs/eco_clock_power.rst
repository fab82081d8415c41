.. ============================================================================
.. eco_clock_power.rst : free-running clock tree sized for idle power
.. ============================================================================

==========================
Run eco-clock-power
==========================

1. Result
=========

This is the third attempt at the idle-power target, after the SRAM clock
gates and the smaller tree buffers of run final-pass. The ECO stage now
sizes the free-running part of the core clock tree on the extracted layout
(``flow/vma/clock_power.tcl``) before its clock balance and timing repair.
Idle power fell from 20.2% to 15.1% of full load, just over the 15% target,
and skew, insertion, setup and hold all improved.

=============================  ==================  ==================  =======
Figure                         eco-clock-balance   eco-clock-power     Limit
=============================  ==================  ==================  =======
idle / full load (typical)     3.071 / 15.193 mW   2.143 / 14.234 mW
idle against full load         20.2%               **15.1%**           15%
core skew, slow                0.501 ns            0.468 ns            0.6 ns
core insertion, slow           2.689 ns            2.578 ns            2.7 ns
skew typical / fast            0.318 / 0.231 ns    0.280 / 0.170 ns    0.6 ns
setup, slow (sign-off)         +0.055 ns           +0.065 ns           0
hold, fast (sign-off)          +0.007 ns           +0.039 ns           0
clock balance cells            194                 15
hold buffers of the ECO        129                 6
=============================  ==================  ==================  =======

Sign-off's slack, electrical, clocks and sdc groups passed on the result
before it was taken into the flow.

2. Method
=========

The script walks the tree from the ``core_clk`` port through its buffers to
the first clock gate or register, so gated subtrees and the ``apb_pclk``
tree are left alone. Every change is kept only if, at every loaded corner,
the latest sink stays under 2.60 ns, the skew under 0.55 ns, the clock slew
under 0.25 ns and no fanout grows. In order, it removes the branches that
fed only the tree builder's dummy loads (20 buffers and 3 inverters), speeds
up late branches, takes 13 stages out of delay chains where both nets are
under 30 um, and then gives each buffer, leaves first, the smallest size
that passes. 175 cells changed: the free-running tree went from 185
buffers (109 ``sg13g2_buf_8``) to 151 (26 ``sg13g2_buf_8``, 19 ``_4``, 25
``_2`` and 81 ``_1``). Nets that lost a pin lose their wires and are routed
again with the rest.

In the stage's own reading the slow-corner sinks went from 1.739 to
2.651 ns before to 2.035 to 2.579 ns after, so the clock balance that
follows needed only 15 delay cells.

3. Open
=======

Idle power is 15.1% (15.06%) against 15%. What remains is the free-running
tree at the slew limit on the accumulator and readout branches and the
latches of the 220 clock gates. The figure stands in ``signoff/pending``.

On the row rebuilt from these views, flat timing passes at every corner
(setup +0.065 ns at slow, hold +0.039 ns at fast). The Liberty agreement
reads 171, 107 and 53 figures out at slow, typical and fast (147, 83 and 53
before), in the classes of run pair-views-second: APB pass-through arcs,
APB captures, and the ``sensor0_data`` and scan captures behind the top's
hold delay cells.
