.. ============================================================================
.. cts_apb_corner.rst : APB tree insertion and the placement of APB logic
.. ============================================================================

===============================
Run cts-apb-corner
===============================

1. Result
=========

The first clock-tree run met the core targets only in part and missed the APB
response budget by a wide margin. The tree used repeaters every 100 um.

.. code-block:: text

   core_clk slow+fast sinks  4238  earliest  2.433  mean  2.647  insertion  2.844  skew  0.411 ns
   apb_pclk slow+fast sinks    60  earliest  1.161  mean  1.211  insertion  1.261  skew  0.100 ns
   owner register to w_apb_  u_apb_port.prdata_q[10]/Q -> w_apb_prdata[10]: data 1.900 ns after a 1.178 ns clock

2. Cause
========

Global placement had put every ``apb_pclk`` register near x = 1,000 um, in the
middle of the northern band, rather than beside the clock pin and the west
pins. The APB tree therefore started with a 0.19 pF wire from the pin and two
balancing buffers (1.18 ns to the registers), and each response register
drove about 1 mm of wire to its OR gate (slew 0.78 ns). The core trunk took
eight ``sg13g2_buf_16`` stages to the fourth level, about 0.12 ns each.

An inclusive region around the north-west corner, given to the APB cells by
``dbRegion::addInst``, was ignored by global placement: the cells came out at
the same place.

3. Fix
======

Before global placement the APB cells (the 60 ``apb_pclk`` registers, their
clock gate and the OR gates in front of the ``w_apb_`` response ports) are
packed into every other row at the height of the response pins, 15 um inside
the west edge, and held fixed through global placement, as the port buffers
are. The 256 read registers are held the same way in the first row beside
their ``A_DOUT`` pin. The core trunk uses repeaters every 200 um.

The table below compares the two runs after the tree, with placement
parasitics at the slow corner.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
core_clk insertion              2.844 ns    2.554 ns
core_clk skew                   0.411 ns    0.405 ns
apb_pclk insertion              1.261 ns    0.875 ns
apb_pclk skew                   0.100 ns    0.019 ns
owner register to w\_apb\_      3.08 ns     1.89 ns
setup WNS                       -0.468 ns   -0.061 ns
==============================  ==========  ==========

The setup misses before the fix were flow-only paths from ``scan_en`` into the
scan enables. Sign-off holds ``scan_en`` constant in both modes, and the flow
now leaves those paths out of setup repair. The remaining -0.061 ns ran from
``id_strap`` at the south edge into the APB registers in the north-west corner
under the core-period bound of the other crossings. ``id_strap`` is tied at the
chip, so the SDC now holds its paths into the APB domain to one APB period.
