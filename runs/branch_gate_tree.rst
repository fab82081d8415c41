.. ============================================================================
.. branch_gate_tree.rst : clock tree with the branch gates of the new RTL
.. ============================================================================

=====================
Run branch-gate-tree
=====================

1. Cause
========

The RTL now has a branch gate in front of the register file, frame memory,
MAC and raster gates (run idle-breakdown). Left to the tree builder, the two
gate levels came out badly: on a test database with the four gates in front
of the old fine gates, the builder padded the tree with delay chains up to
17 stages deep, for 3.2 to 3.5 ns of insertion and 1.2 ns of skew at slow,
and the branch gates sat 4 to 11 stages below the port.

2. Method
=========

The CTS stage takes each branch gate off the clock and moves its loads onto
its input net, so the builder sees the same sinks as with one gate level.
After the tree is built, every tree buffer is labelled with the branches of
the sinks below it. Walking from the pin, each group of loads of a net that
feed one branch alone gets a gate of that branch at the group's centroid:
the original cell first, then copies named after it on the same enable and
scan-enable nets. A group whose latest sink plus 0.18 ns would pass 2.50 ns at
slow is split one level down. Sink pins with no buffer in between stay on the
free-running trunk.

3. Result
=========

All runs started from the placed and stitched database of the closure
rebuild (``build/vma/5_1_scan_chains.odb``), at 6 threads. The free-running
load is C V^2 f at 1.2 V and 120 MHz.

==========================================  ===============  ====================  ================
Figure                                      Gates bypassed   Gate at every         With the 2.50 ns
                                                             single-branch point   rule (taken)
==========================================  ===============  ====================  ================
free-running buffers                        192              84                    138
gate latches on free nets                   219              48                    162
switched load                               8.32 pF          4.52 pF               6.60 pF
                                            (1.44 mW)        (0.78 mW)             (1.14 mW)
gates, frame mem/MAC/raster/register file   --               4 / 7 / 1 / 11        3 / 3 / 1 / 4
insertion / skew, slow                      --               2.782 / 0.711 ns      2.664 / 0.593 ns
==========================================  ===============  ====================  ================

The first column's tree was already late before any gate went back: its
latest sinks were the bridge registers at 2.71 ns and the register file at
2.59 ns. Without the rule a MAC copy at a leaf made the sequencer registers
the latest sinks, and that run stopped in ``repair_design`` with signal 11 on
a buffer that had been destroyed while its driver stayed. Such dummy-load
buffers are now removed only with their driver.

The stage taken gives, on placement estimates, a worst clock slew of 0.129 ns,
setup +0.091 ns and hold +0.100 ns at fast after 293 hold buffers. The latest
sink is an ungated binner register on the trunk
(``u_binner.sample_data[13]``), not a branch sink. Gate clock arrivals are
0.92 to 1.37 ns (register file), 1.32 to 1.53 ns (frame memory), 1.56 to
2.10 ns (MAC) and 1.61 ns (raster).

4. Open
=======

Insertion and skew miss the stage's own aims of 2.5 and 0.45 ns, though not
the limits. The rule shuts most of the register file's branch off, since 124
of its sink pins stay on the free-running trunk. The second construction
considered, one gate per branch at the root with the levels built one by one
(``clock_tree_synthesis -clk_nets``), was not tried. The equivalence of the
copies with the RTL's single gate is left to sign-off's equivalence check.
