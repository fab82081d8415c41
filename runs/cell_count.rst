.. ============================================================================
.. cell_count.rst : first synthesis at both lane counts
.. ============================================================================

=======================
Run cell-count
=======================

1. Result
=========

``make cell-count`` synthesized ``vma`` at ``LANES`` = 8 and 4 with ABC_AREA
and counted the cells after the buffers that ABC inserts were removed. The
lines of its log are given below.

.. code-block:: text

   LANES=8  cells 33109 (with ABC buffers 41799)  macros 8  flip-flops 4282  clock gates 212  cell area 481843 um2
   LANES=4  cells 23537 (with ABC buffers 25121)  macros 8  flip-flops 3677  clock gates 208  cell area 365299 um2

2. Decision
===========

The plan estimates about 32,000 standard cells. 33,109 at 8 lanes lies 3.5%
above it and 23,537 at 4 lanes 26% below, so ``LANES`` stays at 8. Cell counts
are estimates, and no function was added or removed to approach one.

The floorplan adds 2,059 tie cells for the SRAMs' tied inputs (bit masks, BIST
and the unused write data of port A), which gives 35,166 cells at placement.
The final synthesis, after the SRAM clock gates, gives 34,732 cells (run
final-pass).
