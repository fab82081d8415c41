.. ============================================================================
.. passthrough_buffers_trial.rst : port buffers kept on the APB feed-throughs
.. ============================================================================

=================================
Run passthrough-buffers-trial
=================================

1. Aim
======

Most Liberty disagreements of the row come from the APB pass-through pins
(run pair-views-second). In the signed-off layout, 79 signal pins have no
cell within 60 um: ``e_apb_paddr[1:0]``, ``pprot``, ``pstrb[3:2]``, and
``pwdata`` and ``prdata`` bits 16 to 31, which run from pin to pin with no
logic. ``w_apb_pprot[2]`` runs 851 um to one ``sg13g2_buf_8`` that drives
``e_apb_pprot[2]`` over 1.38 mm. The trial placed the macro again, in a
folder of its own, with buffers kept at those pins.

2. What was tried
=================

- ``buffer_ports`` with ``sg13g2_buf_4`` and ``setDoNotTouch`` on the port
  buffers before global placement: the timing-driven placer stopped, since
  it could not buffer a net into a kept cell (RSZ-3006).
- The same after global placement: ``global_connect`` skips kept cells, so
  684 supply pins of buffers that the placer had added stayed open
  (ODB-0383, FLW-0004). Connecting the supplies first cured it.
- The placer had already taken the buffers off the feed-through ports. A
  buffer was inserted again at each pin whose nearest cell lay over 60 um
  away (73 ports). The first version also buffered the two clock ports, and
  the clock tree then came out at 5.64 ns of insertion and 3.57 ns of skew;
  with the clock ports left out, placement met setup with +0.344 ns.
- Hold repair after the clock tree then stopped on ``core_rst_n``, whose
  only load was a kept port buffer (RSZ-3009).

3. Result
=========

The trial was stopped there, and the flow is unchanged. A next attempt
would keep the buffers by ``repair_timing -skip_buffer_removal`` at every
stage instead of marking them, and put the buffers back at the feed-through
pins after global placement as above. It needs the macro placed and routed
again (about 100 minutes) and both levels signed off again.
