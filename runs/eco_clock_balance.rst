.. ============================================================================
.. eco_clock_balance.rst : core clock balanced on the extracted layout
.. ============================================================================

===========================
Run eco-clock-balance
===========================

1. Result
=========

Once the own checks read the wire parasitics (run own-checks-parasitics),
the core clock skew of the signed-off layout read 0.918 ns at the slow
corner against the 0.6 ns target. The ECO stage now balances the tree on
the extracted layout before its timing repair, and the skew falls to
0.501 ns.

=============================  ===============  ===============  =========
Figure (``check-clock-tree``)  Before           After            Limit
=============================  ===============  ===============  =========
skew, slow                     0.918 ns         0.501 ns         0.6 ns
insertion, slow                2.664 ns         2.689 ns         2.7 ns
skew / insertion, typical      0.522 / 1.608    0.318 / 1.667    0.6 / 2.7
skew / insertion, fast         0.310 / 1.021    0.231 / 1.102    0.6 / 2.7
=============================  ===============  ===============  =========

Sign-off on the new database (``--only slack,electrical,clocks,sdc``)
passed all four groups, with setup +0.055 ns at slow and hold +0.007 ns at
fast.

2. Method
=========

Every core clock sink is traced back through the tree's buffers to its
clock gate, or to the clock port for the 29 ungated registers, whose group
is then their leaf buffer. With the extracted parasitics at the slow
corner, each group whose earliest sink lies more than 0.45 ns before the
latest sink of the tree (2.651 ns, a register-file byte) gets delay cells
(``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_2``)
right behind its gate, or ahead of its leaf buffer, until it is within
0.45 ns, and never past the latest sink. Behind a gate they stop with the
gate in idle. 194 cells went into 192 groups. The estimate in the stage
read 0.449 ns of skew, before the new nets were routed.

Timing repair then resized seven cells, removed one buffer, added seven
buffers for fanout and load, and added 129 hold buffers, since the later
capture clocks need more hold margin from the register file. The whole
design was routed again in about 20 minutes on six threads.

3. Open
=======

Insertion at the slow corner is now 11 ps under its limit, and hold at the
fast corner has 7 ps to spare.
