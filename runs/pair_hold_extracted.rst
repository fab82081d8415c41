.. ============================================================================
.. pair_hold_extracted.rst : hold repair on the extracted routed layout
.. ============================================================================

=========================
Run pair-hold-extracted
=========================

1. Result
=========

Hold at the macros' inputs could not be repaired from estimates. Before the
fix the flow repaired hold after the clock roots on placement estimates, and
then after global routing on routing estimates. Sign-off then found the
``sensor`` inputs short of hold at every corner.

.. code-block:: text

   FAIL  slack   fail hold/func/slow_1p08V_125C: -0.53589 ns (at least 0),
                 sensor0_data[7] to u_vma0/sensor_data[7]; 34 of 104 endpoints miss

2. Cause
========

Both estimates misjudge the last clock stage, the net from the root buffer
into a macro clock pin. The same routed database gave the arrival at
``u_vma0/core_clk`` at the fast corner as listed below.

=============================  ==================  ============
Parasitics                     arrival at the pin  hold slack
=============================  ==================  ============
placement estimate             1.536 ns            -1.254 ns
extracted (IHP rules)          0.351 ns            -0.203 ns
global-routing estimate        (no violation)      0.20 ns
=============================  ==================  ============

The placement estimate gave the last stage 1.27 ns of wire delay, the
extracted layout 0.08 ns. A session that has once estimated parasitics also
keeps the estimate over a later extraction, and ``repair_timing`` then stops
with EST-0104 (inconsistent parasitics state).

3. Fix
======

Hold is now repaired in a stage of its own (``hold.tcl``) on the first routed
layout. A fresh session extracts with the platform's IHP rules, writes the
SPEF and reads it back once for each corner, repairs setup and hold, removes
every signal and clock wire and saves the placement. ``route.tcl`` then
routes the whole design again in another session. The ring is small, so the
second routing takes about 15 s.

The table below shows the sign-off result with the same placed-database
abstract.

=============================  ================  ===================
Figure                         pair-diode-edges  pair-hold-extracted
=============================  ================  ===================
hold slack, slow               -0.536 ns         0.152 ns
hold slack, fast               -0.466 ns         0.018 ns
setup slack, slow              0.241 ns          0.019 ns
hold buffers                   0                 34
=============================  ================  ===================

The setup slack at the slow corner is left on ``sensor_valid``, whose setup
arc in this abstract is 4.34 ns because the macro's input cone was not yet
repaired. The abstract of the macro's clock-tree database replaces it in
``pair_clock_roots.rst``.
