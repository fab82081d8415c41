.. ============================================================================
.. pair_first_route.rst : first routed vma_pair, three layout faults
.. ============================================================================

=======================
Run pair-first-route
=======================

1. Result
=========

The first routed ``vma_pair`` had no router violations and no global routing
overflow, but the sign-off layout and timing groups failed on three faults of
the layout. The macros were represented by the interim abstract written from
the placed ``vma`` database (ideal clocks, no GDS).

.. code-block:: text

   FAIL  routing      fail shorts: 4 shorts: VDD to the obstruction of u_vma0 on Metal1
                      at 1177.680 1568.590 um, ... VSS to the obstruction of u_vma1 on
                      Metal1 at 3412.080 60.590 um
   FAIL  parasitics   fail slow_1p08V_125C: 89 of 1271 loaded nets have no or partial
                      parasitics (unrouted or open?): mid_frame_start, mid_paddr[0], ...
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 49 pins over; worst
                      input82/X 1083 fF (at most 600)

2. Cause
========

Antenna diodes. ``place.tcl`` puts a diode beside every macro input that the
ring drives. It chose the macro edge from the pin centre, which lies 0.5 um
inside the macro, so every west, east and south pin was taken for a north
pin. The diode of ``u_vma1/sensor_data[15]`` was placed 1.5 mm away at the
north edge, and its net ran around the macro. The total wire length was
304 mm where the ring needs about 50 mm.

Rail shorts. The macros sit on row boundaries, so the outer Metal1 rail of the
row that meets a macro's north or south edge lies half over the macro's
Metal1 blockage.

Abutted nets. The 89 nets between the macros join where the east pins of
``u_vma0`` touch the west pins of ``u_vma1``. The router draws nothing for
them, so extraction finds no wire.

3. Fix
======

The diode edge is now found from the pin's own box against the macro's box.
The rows that meet the macros' north and south edges are cut (a halo of
0.5 um in y). A Metal3 patch exactly the size of the two abutted pins is
drawn on each net between the macros, which adds no metal to the merged
layout and gives extraction a wire. The routing check traces pins and wires
and passes with the patches.

The table below compares the sign-off figures before and after the fix.

=============================  ================  ================
Figure                         pair-first-route  pair-diode-edges
=============================  ================  ================
wire length                    303,880 um        50,760 um
routing shorts                 4                 0
nets without parasitics        89                0
capacitance violations, slow   49                0
setup slack, slow              0.127 ns          0.241 ns
hold slack, worst corner       -0.338 ns         -0.536 ns
=============================  ================  ================

Hold became worse because the hold buffers of the first run had been sized
to the placement estimate of the clock latency, which was too large, and the
new run repaired on global-routing estimates that found no violation. The
record ``pair_hold_extracted.rst`` follows this up.
