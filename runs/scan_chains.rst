.. ============================================================================
.. scan_chains.rst : scan chains stitched by placement
.. ============================================================================

===============================
Run scan-chains
===============================

1. Result
=========

The scan flip-flops swapped in before the power grid are stitched after
detailed placement, within each clock domain. The 4,222 ``core_clk`` flops form
chains 0 to 6 and the 60 ``apb_pclk`` flops form chain 7. No chain ends on the
first stage of a synchronizer, and the placement stayed legal.

.. code-block:: text

   chain clock    length   wire um
   0     core_clk    603     17496
   1     core_clk    603     13182
   ...
   6     core_clk    604     18084
   7     apb_pclk     60      3119
   scan wire, flop to flop, 103673 um

2. Method
=========

The core flops are cut into seven vertical strips of equal count. Each chain
runs north through the west half of its strip and back south through the east
half, in horizontal bands whose height balances the wire across a band against
the wire between bands. Both ends therefore lie near the south-edge scan pins.
The six synchronizer first stages (four ``vma_sync``, two ``vma_reset_sync``)
are found by their register name, and the last flop of a chain that is no such
stage is moved to the end. Each scan port gets a buffer at its pin, and the
tie cells that drove ``scan_out`` in the RTL are removed.

Adding the scan load to a flop output that already drove eight pins broke the
fanout limit on 48 nets, which ``repair_design`` buffered.

3. Constraints
==============

``scan_in[7]`` and ``scan_out[7]`` belong to chain 7 and are now timed against
``apb_pclk`` in both modes, where the SDCs had timed every scan port against
``core_clk``.

4. Not checked
==============

The chains are not yet flushed in simulation. The order file
``reports/5_1_scan_chains.txt`` lists every flop of every chain for that test.
