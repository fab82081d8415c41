.. ============================================================================
.. cts_trunk_spacing.rst : core clock insertion against the 2.7 ns limit
.. ============================================================================

===============================
Run cts-trunk-spacing
===============================

1. Result
=========

With trunk repeaters every 200 um the core tree read 2.641 ns of insertion
after the tree and 2.800 ns at global route, both at the slow corner, against
the specification's 2.7 ns.

.. code-block:: text

   core_clk slow  sinks  4238  earliest  2.324  mean  2.456  insertion  2.800  skew  0.476 ns
            latest   u_frame_mem.g_bank[1].data_q[0]$_DFF_PN0_/CLK
   over 2.7: 46

2. Cause
========

The latest sinks were the read registers of bank 1 and the SRAM clock pins.
The read registers sit behind their own clock gate and two buffer levels, and
the tree builder balances the ungated SRAM pins to them with chains of up to
eight ``sg13g2_buf_16`` delay buffers. Everything rests on a trunk of two
repeaters for each of the first levels, at 0.11 to 0.14 ns each, and the
port drives 0.19 pF of wire to the first buffer at the tree's centre.

3. Fix
======

The trunk repeater distance was tried at 300 and 400 um, tree only, with
placement parasitics at the slow corner. 300 um saves one repeater on each
long branch. At 400 um the repeaters no longer hold the slew and the skew
rises to 0.6 ns. The flow now uses 300 um.

The table below compares the three spacings.

==========  ==========  ==========  ==========
Spacing     Earliest    Insertion   Skew
==========  ==========  ==========  ==========
200 um      2.275 ns    2.641 ns    0.367 ns
300 um      1.973 ns    2.324 ns    0.351 ns
400 um      1.900 ns    2.505 ns    0.606 ns
==========  ==========  ==========  ==========

After timing repair at 300 um the stage ended with a setup WNS of 0.174 ns and
a hold WNS of 0.100 ns at the fast corner.
