.. ============================================================================
.. launch_balance.rst : response output launch paths and their model
.. ============================================================================

=====================
Run launch-balance
=====================

1. Scope
========

The Liberty agreement check counted 14 of 12,912 figures out on the layout
of run closure-third, all the minimum launch of ``w_apb_pready`` and
``w_apb_pslverr``. The register launch paths to both outputs were listed one
by one on that layout (macro alone, view parasitics, slow corner, functional
mode), and a fourth attempt balanced them with delay cells. The attempt
failed and is not kept.

2. Cause
========

``w_apb_pready`` leaves through one ``sg13g2_a21oi_2``. Its AND input takes
the inverted owner flag, its OR input a NOR of the response register and the
inverted owner flag. The model keeps one clock-to-output table for each
output edge and the top reads it for the earliest and the latest launch
alike, so every launch path to the output has to be of one length. The paths
were not, and the two delay cells of the third attempt had gone on the
response branch, which was already the longest.

The register launch paths without derates are listed below.

================================================  =============  ============
Path to ``w_apb_pready``                          Shortest (ns)  Longest (ns)
================================================  =============  ============
owner flag, inverter, AND input                   1.642          1.711
owner flag, inverter, NOR, OR input               1.767          1.786
response register, 2 delay cells, NOR, OR input   1.860          1.883
================================================  =============  ============

The model states 1.843 ns at the lightest load, close to the longest path,
and the shortest path lies 0.24 ns below it.

3. Attempt
==========

A pass in the ECO tried every input pin of those paths that no input port
reaches (so that the pass-throughs keep their length) with four pad cells
(``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``, ``sg13g2_buf_2``,
``sg13g2_buf_4``), and kept the cell that narrowed the spread of both output
edges most.

On the extracted parasitics of run closure-third it placed two cells and
narrowed ``w_apb_pready`` from 169 ps to 68 ps (rise) and 58 ps (fall),
latest analysis. Below that, the spread lies between the two edges of one
path. The owner flag's rising and falling edges reach the output 52 ps apart
through the same pins, and a delay cell adds to both. ``w_apb_pslverr``
leaves through a mux whose select carries both its shortest and its longest
path, so no pin could take a cell.

In the ECO stage itself, on placement estimates after the repair, none of the
20 trials on ``w_apb_pready`` and 8 on ``w_apb_pslverr`` narrowed the spread
(sum of both edges, 0.272 ns to between 0.317 and 0.887 ns, and 0.201 ns to
between 0.401 and 0.823 ns). The pass placed no cell.

.. code-block:: text

   trial _69226_/A2               sg13g2_buf_1           0.272 -> 0.318
   trial _69226_/B1               sg13g2_buf_1           0.272 -> 0.385
   launch pad w_apb_pready   spread 0.272 ns (both edges), no pad cell narrows it
   trial _69227_/A1               sg13g2_buf_1           0.201 -> 0.401
   launch pad w_apb_pslverr  spread 0.201 ns (both edges), no pad cell narrows it

4. Result
=========

Delay cells cannot bring these outputs within the 50 ps that the model
allows, since the spread left is between the edges of one path. The ECO no
longer pads the response branch. An output driven by one register through
one arc would agree with a one-table model, and that is an RTL change that
was not made. The item stays open in ``signoff/pending`` with four attempts.
