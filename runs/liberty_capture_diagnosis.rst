.. ============================================================================
.. liberty_capture_diagnosis.rst : causes of the Liberty agreement misses
.. ============================================================================

================================
Run liberty-capture-diagnosis
================================

1. Scope
========

On the layout of the closure rebuild (commit ``c106f73``), and on the row
built on its views (run pair-closure), the Liberty agreement check counted 321 of
12,912 figures outside 3% or 50 ps. Each class was traced by reporting the
flat path (both netlists, sign-off's parasitics) beside the model's path,
and the macro's own path in a session set up as ``view_corner.tcl`` sets it
up (view parasitics, no input driver). The same check at two timer threads
gave the same 321. All figures below are from the slow corner in the
functional mode unless stated.

2. Causes
=========

2.1 Slow edges at the macro pins
--------------------------------

``write_timing_model`` writes every setup, hold and clock insertion arc at
an ideal input edge, as scalars. The row drives the APB clock of ``u_vma1``
and the APB reset of both macros with slow edges, and the first cell behind
each of these pins then takes longer in the flat netlist than the model
allows.

The last ``apb_pclk`` repeater of the row, ``wire588``, drives 0.216 pF,
and 0.086 ns of wire lie between it and the clock pin of ``u_vma1``. The
macro's port clock buffer there sees a 0.189 ns edge and is 77 ps slower
than in ``u_vma0``, which sees 0.035 ns.

.. code-block:: text

   0.189  0.086  0.558 ^ u_vma1/clkbuf_port_apb_pclk/A (sg13g2_buf_8)
          0.198  0.756 ^ u_vma1/clkbuf_port_apb_pclk/X (sg13g2_buf_8)
   0.035  0.004  0.150 ^ u_vma0/clkbuf_port_apb_pclk/A (sg13g2_buf_8)
          0.121  0.271 ^ u_vma0/clkbuf_port_apb_pclk/X (sg13g2_buf_8)

Every register of ``u_vma1`` in the APB domain is clocked about that much
later than the model says. This accounts for 58 of the 62 input capture
figures, in which the model's setup figure lies 54 to 78 ps above the flat
one. It also accounts for the clock figure (1.453 ns flat, 1.350 ns model),
the 4 scan figures of ``scan_in[15]``, and the maximum launch of
``w_apb_prdata`` at the typical corner, where the model is 68 ps early.

``apb_presetn`` is driven by one ``sg13g2_buf_2`` (``input5``) over 0.332 pF
to both macros, a 1.05 ns edge at each pin. Hold repair in the macro placed a
delay cell at that pin ahead of the port buffer, and the delay cell is the
most edge-sensitive cell on the path.

.. code-block:: text

   0.332  1.047  0.732 11.326 ^ input5/X (sg13g2_buf_2)
          1.048  0.017 11.343 ^ u_vma0/hold16869/A (sg13g2_dlygate4sd3_1)
          0.064  0.932 12.275 ^ u_vma0/hold16869/X (sg13g2_dlygate4sd3_1)

The same cell takes 0.587 ns behind a 0.035 ns edge at the top. This is
every reset figure of ``apb_presetn``. Its recovery into ``apb_pclk`` is
285 ps over. In shift mode the scan bypass takes it to the synchronizer of
the other domain, and its setup there is 477 ps over, of which 150 ps is the
missing variation of section 2.3. In the macro, 25 input pins have a delay
cell as their first cell (``apb_presetn``, ``core_rst_n``, ``scan_en``,
``scan_in[0:5]`` and 16 ``sensor_data`` bits).

2.2 Instance straps
-------------------

``claim`` compares ``w_apb_paddr[11:10]`` with ``id_strap`` through an
``sg13g2_xnor2_1``. The view is written with the straps free, so the model
takes the slower of both senses through it. The row ties the straps (0 and
1), the timer propagates the tie constants, and only one sense remains.

.. code-block:: text

   id_strap free:  _73015_/Y ^ 0.163  _73019_/Y v 0.232  _73021_/Y ^ 0.131  launch/D  9.482
   id_strap = 1:   _73015_/Y v 0.121  _73019_/Y ^ 0.139  _73021_/Y v 0.118  launch/D  9.334

The model's ``w_apb_paddr[11]`` setup arc is therefore 144 ps above the
flat path of either instance (148.6 ps over with the clock edge above), and
the hold arcs of both bits are up to 120 ps below it. No model written from
this layout can meet the tied flat within 50 ps on both instances, because
the four instance IDs of the chip use both senses.

2.3 Bounded crossings without on-chip variation
-----------------------------------------------

``view_corner.tcl`` adds the derated share of each check to the model, but
measures it only on check path ends. The crossing bounds (``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``) turn the setup paths
of a crossing into path-delay ends and remove its hold paths, so 16 arcs
of each shift view and 8 of each functional view kept the value without
derates. ``write_timing_model`` itself ignores the bounds, since the shift
model at the slow corner written with them and without them was the same
file. The setup arc of ``apb_presetn`` into ``core_clk`` was -0.665 ns,
where the derated path gives -0.514 ns.

.. code-block:: text

   path_delay u_bridge.u_apb_state_sync.meta$_DFF_PN0_/D core_clk
              role setup data 1.061 margin 0.336 target_clk 1.911

This was the whole miss of ``core_rst_n`` into ``apb_pclk`` in shift mode
(111 ps over on hold, 11 ps on setup), and 150 ps of the ``apb_presetn``
setup figure into ``core_clk``. It had also hidden 150 ps of the slow edge
in the hold figure of ``apb_presetn`` into ``core_clk``, which was 78 ps
over before the fix and is 229 ps over after it.

2.4 One clock-to-output table for both paths
--------------------------------------------

A model arc has one table for each edge, written from the latest path. The
owner mux behind ``w_apb_pready`` and ``w_apb_pslverr`` has a short branch
from ``pready_q`` (through ``_69520_`` and ``_69521_``) and a long one from
``owner`` (through ``_69519_`` as well). The model's minimum launch is the
long branch at the early derate, 1.959 ns against 1.800 ns flat, so a top
reading the model sees the response data leave up to 160 ps later than it
does. This is the only class that stays once the other causes are removed.

3. Fix
======

The table below gives, for each class, where the fix belongs.

=============================  ===================  ==========================================
Class                          Fix in               Change
=============================  ===================  ==========================================
captures into ``u_vma1``,      row layout           last ``apb_pclk`` repeater placed at the
clock, scan, ``prdata``                             macro's clock pin, as at ``u_vma0``
launch
``apb_presetn`` reset          row and macro        a reset buffer at each macro pin in the
                               layout               row, and the port buffer first at every
                                                    macro pin, with hold delay behind it
``w_apb_paddr[11:10]``         comparison           straps released in both sessions of the
                                                    check, or one view for each instance ID
crossing arcs                  view writer          bounds lifted while the derated share is
                                                    measured
``w_apb_pready`` and           macro layout         short launch branch padded to the long
``w_apb_pslverr`` minimum                           one, within 50 ps at the slow corner
launch
=============================  ===================  ==========================================

The view writer cannot mend the edges, because the row gives 0.035 ns at
one macro and 0.189 ns at the other, and a model has one value for both. An
earlier trial with the row's own driver at every input gave more figures
out (run pair-views-second). The straps are a question of what the check
compares. One view serves all four instances, so it must bound both senses
of the comparator, and a flat row with two tied IDs shows only one of them.
Releasing the tie cells in both sessions compares the view with what it
describes. Four views for each corner and mode, with ``id_strap`` held by
case analysis, would keep the tied row as it is, but would need a separate
cell name for each ID in the row's netlist. The proposed change releases the
straps only for the port figures, so flat timing of the row is unchanged.

``view_corner.tcl`` now lifts the crossing bounds, and in functional mode
the ``id_strap`` bound, before the margins are measured. The views were
written with it to a scratch folder from the same layout. The parasitics
are identical to those of the released views, and only the
crossing arcs differ (8 values in each functional view and 16 in each shift
view). The changes to ``view_corner.tcl`` and ``scripts/pair_timing.tcl``
are in the commit that adds this record. ``view_sdc.tcl`` needs no
change, but the integration notes should give the edge that the views
assume at each pin.

4. Result
=========

The agreement check was run on the same netlists and parasitics for each
step below. The last row assigns a 0.035 ns edge, the one at ``u_vma0``'s
clock pin at the slow corner, in the flat sessions of every corner to the
four first cells behind slow pins (``u_vma1`` ``apb_pclk``, ``u_vma0``
``core_clk`` at 0.095 ns, and both ``apb_presetn`` delay cells). It
estimates the layout fixes, which were not built.

======================================  ==============  ==============  =====
Views and check                         func s/t/f      shift s/t/f     Total
======================================  ==============  ==============  =====
views of the layout, check as is        79 / 65 / 7     86 / 71 / 13    321
bounds lifted in the view writer        79 / 65 / 7     82 / 69 / 11    313
and straps released in the check        77 / 62 / 4     80 / 66 / 8     297
and sharp edges at the four pins        3 / 3 / 2       3 / 3 / 2       16
======================================  ==============  ==============  =====

At the slow corner the classes go as below.

======================  ========  ==============  ==============
Class (func, slow)      As is     Views, straps   Sharp edges
======================  ========  ==============  ==============
input capture           62        60              0
output launch           10        10              3
clock                   1         1               0
reset                   2         2               0
scan                    4         4               0
======================  ========  ==============  ==============

With the straps released, ``w_apb_paddr[11]`` setup is 4.7 ps over, which
is the clock edge of section 2.1, and the hold figures of both bits differ
by 2 to 11 ps. The 16 figures left are the minimum launch of
``w_apb_pready`` (both edges) and ``w_apb_pslverr`` (falling).

With the ``e_apb_prdata[0]`` to ``w_apb_prdata[0]`` arc scaled by 1.5 in
the new views, the check with released straps failed as it must, with 327
figures out and the damaged arc 516 and 565 ps over at the typical
corner.

5. Not checked
==============

The check ran outside make, with two timer threads, on copies of the
netlists and parasitics of this layout. Neither layout fix was built, so the
last row of the table rests on assigned edges and not on new wires and
cells. The padded launch branch was not tried, and neither were views for
each instance ID. The four-instance row was not timed. The reset class of
``core_rst_n`` is clean here only because the row drives that pin through
its own buffer. Of the other 24 pins with a delay cell first, only
``scan_en`` has a slow edge in this row (1.09 ns), and case analysis holds
it in both modes.
