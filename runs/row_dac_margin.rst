.. ============================================================================
.. row_dac_margin.rst : DAC output margin and repeatability of the row
.. ============================================================================

======================
Run row-dac-margin
======================

1. Result
=========

Release 1.1 left the row's setup slack at +0.011 ns at the slow corner, on
``dac1_data[60]``. The largest share of that path that does not serve the
function is a hold delay cell inside the macro, ahead of its output buffer,
which the final layout no longer needs. Removed in a trial on a copy of the
macro's final database, it gives the path back 0.62 ns at the row, and the
worst DAC output moves to ``dac1_update`` at +0.311 ns. The change belongs to
the macro flow and is not made here (section 4).

The row's own stages repeat bit for bit. Two rebuilds from synthesis, in two
checkouts at different paths, gave the same databases, DEF, netlist, SPEF and
GDS, and the databases equal those of release 1.1, which was built at 4
threads in a third path. Only the two writers that stamp a date had to change
(section 5).

2. The path to ``dac1_data[60]``
================================

The path was timed at the slow corner on the release-1.1 row layout with
sign-off's parasitics (run pair-release-1.1). The part inside the macro was
timed in a session of the macro's own, on its final database with the
parasitics of its slow view. The budget is the period less the uncertainty
and the 3.8 ns output delay, 4.283 ns, counted from the ``core_clk`` port.

==============================================  ==========  ==========
Segment                                         Delay (ns)  Time (ns)
==============================================  ==========  ==========
``core_clk`` port                               0.027       0.027
root buffer ``core_clk_root`` (buf_16)          0.146       0.173
branch buffer ``core_clk_u_vma1`` (buf_16)      0.153       0.326
pin buffer ``clock_pin_u_vma1_core_clk``        0.131       0.457
macro arc ``core_clk`` to ``dac_data[60]``      3.692       4.149
port buffer ``output431`` (buf_8) and wire      0.123       4.272
required                                                    4.283
==============================================  ==========  ==========

The macro arc is 3.499 ns at 1 fF in the slow view, and the row adds its
14.8 fF load and the 5% late derate. Inside the macro the same path reads as
follows.

==============================================  ==========
Segment inside ``vma``                          Delay (ns)
==============================================  ==========
clock insertion to ``dac_words[12]`` of lane 3  2.446
register, clock to Q (sdfrbpq_1)                0.420
hold delay cell ``hold17277`` (dlygate4sd3_1)   0.687
output buffer ``output193`` (buf_4) and wire    0.183
==============================================  ==========

Bit 60 is the worst of its siblings because it is one of 48 DAC bits, 32 to
79 (lanes 2 to 4), that carry a ``sg13g2_dlygate4sd3_1`` between the output
register and the output buffer, and its cell is among the slowest of them.
Their arcs at 1 fF lie between 3.30 and 3.50 ns, and those of the other 81 outputs
between 2.57 and 3.18 ns.

3. Causes at the row
====================

The row's share of the path is its clock, 0.457 ns over three
``sg13g2_buf_16`` stages, and its port buffer, 0.123 ns. Neither could be
cut without breaking a rule of the flow or of sign-off.

- Without port buffers on the 433 outputs that a macro pin drives straight,
  setup rose to +0.116 ns (run pair-macro-outputs), but sign-off's electrical
  check requires a buffer at every switching port, and it failed.
- Without the halfway buffers of the ``core_clk`` branches, the root drives
  both 1.1 mm branches into the pin buffers. The insertion at the macro pins
  rose from 0.40 to 0.45 ns to 0.45 to 0.55 ns on the first routing, and hold
  repair then stopped at its buffer limit (RSZ-0060).
- Without the ``core_clk`` pin buffers, the hold stage's rule for far-driven
  macro inputs put an ``sg13g2_buf_8`` back at each pin. The insertion fell
  by 0.012 ns only.
- At the slow corner no buffer of the library is faster than about 0.105 ns
  at this load, so the buf_8 that timing repair chose is near the floor.

The warning ``makeBufferedNet failed for driver u_vma0/dac_data[60]``
(RSZ-0075) comes from the setup repair in ``hold.tcl``. The net runs 29 um
from the macro pin at (3309.1, 1568.2) to ``output431/A`` and an antenna
diode. A session on the same routed database repeated the warning with
extracted parasitics, and gave none with placement estimates. The resizer
has no Steiner tree to rebuffer from when it runs on a read SPEF, so the
warning is the state of the session and not the net. With placement
estimates it made the same choice, an upsized port buffer, so the failed
buffering costs nothing.

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_vma1/dac_data[60]
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT

4. Cause in the macro
=====================

The 48 delay cells were put in by the hold repair of the macro's clock-tree
stage, on placement estimates with a 0.1 ns margin. On the clock-tree
database the estimate had the register of bit 60 launch at 0.87 ns against
a port reference of 1.01 ns at the fast corner, which left about 0.03 ns
without the cell. The clock ECO stages and extraction then moved both. On
the final layout the register launches at 0.945 ns against a reference of
0.906 ns, and the port's hold slack is 0.460 ns with the cell.

The table below gives the hold slack of the macro's own constraints, at its
final layout with its view parasitics, before and after taking each cell's
delay out.

=============================  ==============  ==============
Figure, 48 padded DAC bits     fast corner     slow corner
=============================  ==============  ==============
hold slack with the cells      0.406 to 0.460  0.980 to 1.161
delay of one cell, min         0.245 to 0.277  0.567 to 0.677
hold slack without the cells   0.158 to 0.199  0.398 to 0.523
=============================  ==============  ==============

The macro flow must take these cells out once the layout is extracted, for
example in the ECO stage: every delay cell on a path to an output port whose
extracted hold slack at both corners, less the cell's own delay, stays above
the ECO's hold margin of 0.03 ns is removed with ``remove_buffers``, and its
net is routed again with the rest of the ECO. The clock-tree stage could
instead leave output ports out of its hold repair, so that only the
extracted stages pad them.

A trial was made in a scratch copy outside the repository. The 48 cells were
removed from a copy of the macro's final database, the wires were left as
they were, the three functional views were written again with the macro's
own view script, and the row was rebuilt on them. The macro's own view
sessions kept their worst slacks (setup 0.349 ns at slow, hold 0.033 ns at
fast). The figures below are therefore estimates, since the merged nets were
not routed again.

=============================  ==================  =====================
Figure, slow corner            pair-release-1.1    pair-unpadded-views
=============================  ==================  =====================
``dac1_data[60]`` slack        +0.011 ns           +0.636 ns
worst DAC output slack         +0.011 ns           +0.311 ns (dac1_update)
setup slack of the row         +0.011 ns           +0.032 ns (e_frame_start)
hold slack of the row, fast    +0.121 ns           +0.121 ns
``dac_data[60]`` arc at 1 fF   3.499 ns            2.875 ns
=============================  ==================  =====================

The row's worst endpoint then becomes ``e_frame_start``, whose 4.2 ns output
delay leaves 3.883 ns and which these cells do not reach.

5. Repeatability of the row
===========================

The row was built from synthesis to GDS twice, once in each of two
checkouts with build folders of their own, both at 8 threads. Each file was
compared by SHA-256.

==========================================  ==========  =============
File                                        Before fix  After fix
==========================================  ==========  =============
``1_synth.v``, ``vma_ports.sv``             same        same
``2_floorplan`` to ``6_final`` databases    same        same
``6_final.def``, ``6_final.v``              same        same
``6_route``, ``6_hold``, ``6_final`` SPEF   differ      same
``6_final.gds``                             differ      same
interim abstract (LEF, three Liberty)       same        same
==========================================  ==========  =============

The SPEF files differed only in their ``*DATE`` line, and the GDS in the
date records that the stream writer puts on the library and on each of its
267 structures. The flow now empties the SPEF date line, and rewrites the
GDS without date records (``clear_gds_dates.py``). A layout comparison of
the rewritten GDS against the original found them equal. The marker of the
interim abstract named its source by file date, and now names it by
checksum. The databases of both rebuilds are byte for byte those of release
1.1, built at 4 threads in a third folder, so the thread count is pinned at
8 without cost in time or quality.

6. Not done or not checked
==========================

- The macro change of section 4 was not made in the macro flow, and its
  trial did not route the merged nets again. The macro's own sign-off, its
  Liberty agreement and the flat timing of the row were not run on it.
- The clean rebuild that gave +0.036 ns was not reproduced. The row's
  databases repeat on fixed views, so that figure came from other views.
- The generated ``pair.lyt`` in the scratch folder holds absolute LEF paths
  and differs between checkouts. It is not a hand-off file.
- Only the functional mode was timed in the trials.
