.. ============================================================================
.. cts_idle_trials.rst : clock-tree trials for the idle power of release 1.3
.. ============================================================================

======================
Run cts-idle-trials
======================

1. Method
=========

Each trial ran the clock-tree stage of release 1.3
(``flow/vma_1_3/stage.tcl`` with ``VMA_STAGE=cts``) with one variant of
the stage script, at 4 threads, on one placed and stitched database of the
release 1.2.1 netlist (the release flow to ``5_1_scan_chains`` at 8
threads). ``make check-power-idle`` then ran on each clock-tree database
(``CHECK_DB``), with placement parasitics and the check's own windows, and
``scripts/check_clock_tree.tcl`` on some. The first row is the release
1.2.1 stage script on the same placement, the baseline that every change is
judged against. Release 1.2.1's own clock-tree database carries the release
1.2 function, whose INFO read the bench of release 1.2.1 refuses, so the
check cannot run on it.

The free-running load is the stage's own estimate (C V^2 f at 1.2 V and
120 MHz). Insertion and skew are the stage's last reading at slow, on
placement parasitics and before the ECO stage, which took release 1.2.1
from 2.784 / 0.897 ns there to 2.399 / 0.524 ns at sign-off.

2. Results
==========

===========  =========================================  =========  =======  ===============  =======  =================
Trial        Change against the release 1.2.1 stage     Free load  Latches  Idle / busy, mW  Idle     Insertion / skew
===========  =========================================  =========  =======  ===============  =======  =================
base         none                                       5.807 pF   72       2.114 / 14.745   14.3%    2.685 / 0.769 ns
265          branch gates within 2.65 ns (was 2.50)     4.737 pF   56       2.007 / 14.655   13.7%    2.799 / 0.883 ns
1e9          branch gates at every single-branch point  4.619 pF   53       2.002 / 14.652   13.7%    2.799 / 0.883 ns
h250         gates above lone delay chains, delay-cell  5.799 pF   72       2.023 / 14.645   13.8%    2.685 / 0.769 ns
             chains for the ungated registers
h1e9         both of the above with 1e9                 4.548 pF   53       1.874 / 14.514   12.9%    2.799 / 0.883 ns
root         branch gates kept on the clock at their    2.823 pF   11       0.951 / 13.724   6.9%     3.396 / 0.979 ns
             sinks' centre, the tree builder's nesting
port         as root, gates at the clock pin            2.958 pF   11       --               --       3.457 / 1.007 ns
port2        as port, other loads behind a pin buffer   3.081 pF   11       1.134 / 13.988   8.1%     3.930 / 1.215 ns
d0, d5       root with -delay_buffer_derate 0 and 0.5   2.823 pF   11       --               --       3.391 / 0.974 ns
split        tree built as release 1.2.1, each branch   3.307 pF   11       1.077 / 14.163   7.6%     3.533 / 1.351 ns
             split off at the root with copied buffers
split2       split, gate at the first copy              --         11       --               --       3.644 / 1.505 ns
split3       split, a gate beside each root load        3.317 pF   13       1.021 / 14.027   7.3%     2.847 / 0.666 ns
b16          split3, ``sg13g2_buf_16`` as root and      --         --       --               --       3.050 / 0.973 ns
             tree buffer
d500         split3, buffers every 500 um (was 300)     --         --       --               --       2.800 / 0.671 ns
pin          d500, gates at the clock pin, each with    --         --       --               --       2.798 / 0.673 ns
             an ``sg13g2_buf_16``
===========  =========================================  =========  =======  ===============  =======  =================

3. Findings
===========

Gating each branch where a subtree feeds it alone (rows 265 to h1e9) gains
about 1.4 points at this stage. The tree builder clusters the gates of all
branches by place, so the shared trunk stays, and the 2.50 ns rule of
release 1.2 matters little once the copies at the leaves are counted.

A branch with a tree of its own cuts the free-running load by half and the
idle power to 7 to 8%. Left to the tree builder with the gates in place
(root, port, port2), the nested trees reach the gates through a root that
the far ungated registers pull west, and the builder pads the centre up to
3.4 ns. Its ``-delay_buffer_derate`` option does not change that padding.

Building the tree as in release 1.2.1 and then copying each branch's part
of it from the root (split) keeps the builder's good tree. The first two
forms placed the gate at one place for a branch that two root loads reach
(the trunk and the chain of the directly clocked registers at the pin), so
the clock went there and back. With a gate beside each root load (split3)
the insertion at this stage is 2.847 ns, 0.16 ns over the release 1.2.1
stage, and the skew 0.666 ns, 0.10 ns under it. Split3 is attempt 2 of
release 1.3, after the h1e9 stage of attempt 1.

Attempt 2 came out about 0.2 ns later than release 1.2.1 on the final
layout (run layout-1.3-b), and the last three trials looked for that time in
the tree builder's settings. A larger root buffer made the tree slower, and
wider buffer spacing or gates at the pin gained 0.05 ns at most, too little
to take to a layout.

The trials also showed that the stage's insertion trim took the last
``sg13g2_buf_2`` of an ungated register's chain as a delay buffer, which
left a delay cell driving the register (0.59 ns from one cell in split).
Attempt 2 trims tree-builder delay buffers alone.

4. Not run
==========

The trials stopped at the clock-tree stage. Routing and the ECO stages
were run only for the attempts taken to the full layout.
