.. ============================================================================
.. layout_1_3_c.rst : release 1.3, attempt 3 (padding behind the gates), stopped
.. ============================================================================

=====================
Run layout-1.3-c
=====================

Attempt 3 aimed at the clock-tree path of attempt 2 (run layout-1.3-b),
which lies up to 0.256 ns later than release 1.2.1 against a bound of
0.1 ns. On placement parasitics the latest sinks of attempt 2 were the
directly clocked registers of the MAC, behind the copy of the 1 ns delay
chain that the tree builder puts at the clock pin, 0.25 ns after the MAC
lanes. The ECO clock stage of commit ``04012c9`` therefore takes stages of
such copies out, however long their nets, while the tree window holds.
The attempt restarted attempt 2's routed database in a folder of its own
(``make final-1.3 VMA_13_BUILD=build/vma_1_3_a3`` with ``STAGE_KEEP`` on
its ``5_4_route.odb``).

The stage's log shows that the change did not reach its aim. On the
extracted layout the latest sinks lie in the register file's main subtree
and the MAC's, and the window took out two stages without moving the
latest sink.

.. code-block:: text

   clock power: before, fast 0.881 to 1.131 ns, slow 2.067 to 2.704 ns
   clock power: late branches, fast 0.867 to 1.097 ns, slow 2.000 to 2.579 ns
   clock power: 2 padding stages out behind the branch gates, fast 0.857 to 1.097 ns, slow 2.000 to 2.579 ns

The run was stopped there, since its layout could differ from attempt 2
by two buffers at most. What limits the clock-tree path is the branch gate
at the root, whose delay every sink below it carries, and the ECO stage's
late-branch step, which stops at 2.57 ns at slow because no single
upsizing gains 1% of the summed lateness. The next attempt needs a faster
path from the pin to the first split, such as a trunk on Metal5 with a
non-default rule, or a gate that takes the place of a tree stage instead of
adding one; the clock-tree trials b16, d500 and pin (run cts-idle-trials)
showed that the tree builder's own settings gain 0.05 ns at most.
