.. ============================================================================
.. place_dpl_channel_blockage.rst : legalization failure in the SRAM channels
.. ============================================================================

===========================================
Run place-dpl-channel-blockage
===========================================

1. Result
=========

The first full-size placement of ``vma`` stopped in detailed placement. Global
placement had converged (overflow 0.099), but 862 cells could not be
legalized. All of them were tie cells of the SRAM inputs of banks 0, 1, 4 and 5
and repair buffers beside them, in the lower pin channels.

.. code-block:: text

   Diamond Move Failure:            862
   Rip-up and replace Failure:      862
   [INFO DPL-0034] Detailed placement failed on the following 862 instances:
   [ERROR DPL-0036] Detailed placement failed.

2. Cause
========

Each pin channel carries a placement blockage at 60% maximum density, so that
global placement leaves wiring room at the SRAM pins. The rows in the channels
exist and the failing cells lay inside them after global placement. With the
partial blockages deleted from the same database, detailed placement legalized
every cell (largest displacement 11.4 um). The detailed placer therefore treats
a partial blockage as a full one.

3. Fix
======

The channel blockages are removed after global placement, which is the only
step that honours their density limit. The hard blockages between the backs of
the SRAM pairs stay.

The table below compares the two runs.

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Cells not legalized        862             0
Largest displacement       --              240 um
HPWL change in legalizing  --              +2%
=========================  ==============  ==============
