.. ============================================================================
.. clock_detour.rst : long clock net round the east SRAM stack
.. ============================================================================

===================
Run clock-detour
===================

1. Scope
========

One pin inside the ``core_clk`` tree, ``clkbuf_repeater_16/A``, read
164.9 ps at the typical corner against 150 ps on the layout of run
closure-third. Three trials of the clock ECO stage were run on that layout's
ECO database (``5_5_eco.odb`` of commit ``e6d11ac``), each followed by
``check_clock_tree.tcl`` on its result.

2. Cause
========

``clkbuf_gate_3`` sits in the channel above SRAM bank 6 at y = 782 um and
reaches ``clkbuf_repeater_16`` in the channel below bank 5 at y = 302 um. No
layer that the router uses crosses an SRAM, so the wire ran round the east
SRAM stack on Metal2 and Metal3. The view SPEF at typical gives the net below.

.. code-block:: text

   *D_NET clock_repeater_eco_net_017536 0.174992
   R total 853.135 ohm over 16 segments
   NEW Metal2 ( 1525920 307020 ) ( * 741600 )

That is about 1,160 um of wire for a 480 um straight line, and the earlier
repeater stood beside the driver, so all of it hung on one ``sg13g2_buf_8``.
The midpoint of the straight line lies in the 15 um gap between banks 5 and
6, where there is no row.

3. Trials
=========

The trials are listed below.

=====================================================  ==================  ===============  ====================
Trial                                                  Slew, typical (ps)  Skew, slow (ns)  Insertion, slow (ns)
=====================================================  ==================  ===============  ====================
closure-third, repeater beside the driver              164.9               0.597            2.662
first repeater where ``insert_buffer`` put it          206.7               0.909            3.018
repeater beside the driver and one west of the stack   91.6                0.622            2.683
one repeater west of the stack, level with the middle  92.0                0.574            2.683
=====================================================  ==================  ===============  ====================

``insert_buffer`` ignores its location. In the second trial it left the
first repeater at the far end of the net (y = 287 um), so the whole detour
hung on ``clkbuf_gate_3``. Every repeater's place is now set by hand before
legalization, which moved the kept one 0.3 um. With two repeaters the bank 5
subtree became the latest of the tree. One repeater, 20 um west of the stack
at y = 544 um, splits the detour into two halves of about 580 um and passes
every clock-tree figure at every corner.

4. Result
=========

The clock ECO stage keeps the last trial (commit ``8ceb45e``). The figures
of the released layout are those of the release run.
