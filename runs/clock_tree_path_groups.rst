.. ============================================================================
.. clock_tree_path_groups.rst : what sets the clock-tree path of release 1.3
.. ============================================================================

===============================
Run clock-tree-path-groups
===============================

An analysis of the clock-tree path miss of release 1.3 attempt 2 (run
layout-1.3-b). No layout was built. The run read two layouts: release
1.2.1 (the metal fix's ``6_final.odb`` with its slow-corner view SPEF, and
release 1.2's ``5_2_cts.odb``) and attempt 2 (``6_final.odb`` and
``5_2_cts.odb`` of its build folder). It put every ``core_clk`` register
clock pin in a group, named by the gate nearest the clock port on its path
("ungated" where there is none), and read the latest rise arrival (max), the
earliest (min), the fall arrivals, and the delay of the delay buffers
(``delaybuf_*`` and delay cells) on each path. The timing is that of the
functional constraints at the slow corner, with the derates that the views
apply. Extracted figures equal the Liberty models' clock-tree path of each
layout to the picosecond (release 1.2.1 1.642 / 2.339 ns, attempt 2
1.898 / 2.543 ns).

Earliest and latest sinks
=========================

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Earliest (ns)
     - Sink
     - Latest (ns)
     - Sink
   * - Release 1.2.1
     - clock tree, placement estimates
     - 1.669
     - MAC lane 2 ``partial_high[13]``
     - 2.741
     - register file word 76
   * - Release 1.2.1
     - views, extracted
     - 1.642
     - ``e_frame_start``
     - 2.339
     - register file word 26
   * - Attempt 2
     - clock tree, placement estimates
     - 1.935
     - accumulator ``wr_data[18]``
     - 2.802
     - binner ``sensor_data_q[11]`` (ungated)
   * - Attempt 2
     - views, extracted
     - 1.898
     - register file word 5
     - 2.543
     - MAC ``coordinate[14]``

The earliest sink moves by about the same from the clock-tree stage to the
views on both layouts (-0.027 and -0.037 ns), so the stage predicts it. The
latest does not: release 1.2.1 lost 0.402 ns on the way, attempt 2 only
0.259 ns. Judged at the clock-tree stage, attempt 2 was +0.266 ns on the
earliest sink and +0.061 ns on the latest; in the views it was +0.256 and
+0.204 ns.

Where the delay comes from
==========================

On attempt 2's extracted layout the register file's main branch reaches its
gate at the root, ``u_regs.u_branch_gate.u_icg_2``, at 0.341 ns, through
the port buffer and two repeaters (release 1.2.1 reached its root buffer at
0.257 ns through one). The gate takes 0.178 ns and the copied root buffer
(``sg13g2_buf_8``) 0.176 ns, so that the branch leaves the root 0.36 ns
later than release 1.2.1's root buffer (0.751 against 0.388 ns). The
branches' delay chains absorb part of that: the register file's main
branch has at least 0.268 ns of delay buffers on every path, and the MAC's
directly clocked registers 1.027 ns (the copied chain at the clock pin).
Other paths have none: 18 of the MAC branch's and 81 of the raster's sinks
that arrive after 2.38 ns have no delay buffer between them and the root.

.. code-block:: text

   group (attempt 2, extracted, slow)     sinks  rise min-max (ns)  delay buffers (ns)
   u_regs.u_branch_gate.u_icg_2            1523  1.898-2.514        0.268-0.576
   u_mac.u_branch_gate.u_icg_2             1645  1.947-2.496        0.000-0.357
   u_raster.u_branch_gate.u_icg             359  2.018-2.514        0.000-0.636
   u_frame_mem.u_branch_gate.u_icg          330  1.943-2.521        0.000-0.670
   u_mac.u_branch_gate.u_icg                 37  2.096-2.543        1.027
   ungated                                   31  2.146-2.508        0.425-1.079
   u_accum.u_gate.u_icg                     212  1.997-2.369        0.280
   u_readout.u_gate.u_icg                   201  2.025-2.404        0.280

The fall figures of the Liberty models are set by other sinks than the
rise figures: the ungated registers' chains of delay cells (slower on the
falling edge) set attempt 2's latest fall arrival, 2.585 ns against
2.338 ns in release 1.2.1.

Release 1.2.1's earliest sinks at the clock-tree stage (MAC lane branches
at 1.669 ns) carry no delay buffer there; in its views the same branch
carries 0.637 ns, put in after the clock-tree stage. The ECO stages'
balance of the early subtrees on the extracted layout, not the tree
builder, therefore sets the earliest sinks of the final layout. How that
balance picks its target was not read for this run.

What follows for the next attempt
=================================

- Taking delay out of the branches' chains at the clock-tree stage alone
  may not move the final earliest sink, since the ECO stages pad early
  subtrees after it. The latest sinks, and with them the
  mean, must come earlier first: the unbuffered paths of the MAC, raster and
  frame-memory branches, the ungated chains (on both edges), and the MAC's
  copied chain at the pin.
- The second repeater between the port buffer and the root gates costs
  about 0.1 ns on every branch.
- The clock-tree stage's estimates of the latest sink do not predict the
  views (a difference of 0.14 ns between the two layouts), so each idea is
  to be confirmed on the extracted layout of the ECO stages.

Views one corner at a time
==========================

The views of both attempts and of release 1.2.1 are written one corner and
one mode per session, without the input driver: the make recipe starts one
``openroad`` session for each corner and mode, and ``flow/vma/view_corner.tcl``
(read for this run) loads only that corner's Liberty libraries and reads
the constraints with ``set_driving_cell`` ignored. So the fast model is not
written with the slow delays loaded. The session logs do not list the
libraries read, and were not used as evidence.
