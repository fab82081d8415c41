.. ============================================================================
.. own_checks_parasitics.rst : own checks timed without routed wires
.. ============================================================================

==============================
Run own-checks-parasitics
==============================

1. Cause
========

The own checks that time the routed macro (clock tree, APB budgets, R7
paths, idle power) extracted the layout in their own session and then read
the timer's figures. Extraction fills the database, not the timer, so those
checks timed every net as if it had no wire. At the core clock port the
check session saw 47 fF where sign-off sees 113 fF, and the root buffer took
0.114 ns against sign-off's 0.221 ns at the slow corner.

The shared loader (``scripts/check_common.tcl``) now writes the extracted
parasitics to a SPEF with sign-off's capacitance scaling for the corner
(1.12 slow, 1.00 typical, 0.88 fast) and reads it back. The same path then
reads 0.168 ns at the port and 0.223 ns at the root buffer, against
sign-off's 0.166 and 0.221 ns.

The flat timing and Liberty agreement checks read sign-off's own SPEF files
and were not affected.

2. Figures on the signed-off layout
===================================

All figures are on the layout of run eco-routed.

=================================  ==================  ==================  =======
Check                              Before (no wires)   After               Limit
=================================  ==================  ==================  =======
core insertion, slow               1.524 ns            2.664 ns            2.7 ns
core skew, slow                    0.421 ns            **0.918 ns**        0.6 ns
core insertion / skew, typical     0.963 / 0.265 ns    1.608 / 0.522 ns    2.7 / 0.6
core insertion / skew, fast        0.658 / 0.182 ns    1.021 / 0.310 ns    2.7 / 0.6
APB pass-through, request          0.577 ns            1.020 ns            1.5 ns
APB pass-through, response         0.696 ns            1.259 ns            1.5 ns
APB port to first register         1.153 ns            1.526 ns            2.4 ns
owner register to ``w_apb_``       1.411 ns            1.772 ns            2.4 ns
R7 paths, worst slack              3.180 ns            0.364 ns (bank 2)   0 ns
idle against full load             18.6%               **20.0%**           15%
full-load / idle power             12.638 / 2.349 mW   15.105 / 3.023 mW
=================================  ==================  ==================  =======

The earlier figures of the README and of runs final-pass and
signoff-final for these checks were wrong for the same reason.

3. Core clock skew
==================

At the slow corner the earliest sink is ``u_accum.rd_addr[6]`` at 1.746 ns
and the latest is a register-file byte, ``u_regs.g_word[35].g_byte[0]``, at
2.664 ns. Of the 4,238 sinks, 2,877 arrive more than 0.6 ns before the
latest one. The tree was built on placement estimates, where the clock-tree
stage read 0.566 ns of skew. On the extracted layout the register file's
byte gates, clustered by eight behind their own subtrees, arrive last, and
the accumulator and readout leaves first. The spread shrinks with the
corner (0.522 ns typical, 0.310 ns fast), so most of it is wire delay.

Balancing the register-file subtrees against the rest on extracted
parasitics needs the clock tree built again; delaying the early leaves by
ECO would take about 780 delay cells on the leaf nets. Neither was done in
this run, and the miss stands in ``signoff/pending``. Sign-off's clocks
check, which holds the registers on port paths to the mean arrival, passes,
and its own skew figure (0.874 ns) agrees with the corrected check.
