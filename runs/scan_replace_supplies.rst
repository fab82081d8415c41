.. ============================================================================
.. scan_replace_supplies.rst : scan_replace crash on connected supply pins
.. ============================================================================

=============================
Run scan-replace-supplies
=============================

1. Result
=========

``scan_replace`` crashed on the floorplanned database, before any power grid
existed.

.. code-block:: text

   Signal 11 received
    2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)
    3# dft::ScanReplace::scanReplace(odb::dbBlock*)

2. Cause
========

The floorplan stage connects every supply pin to ``VDD`` and ``VSS`` by
``global_connect``. On a netlist read afresh, without supply connections, the
same command swapped all 4,281 flip-flops (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``). The crash comes from the connected supply pins, not from
the grid.

3. Fix
======

The scan stage disconnects the supply pins, swaps the flip-flops and connects
the supplies again. The stage order stays floorplan, scan, power grid,
placement.

The table below compares the runs.

=======================  ==========  =================
Figure                   Before      After
=======================  ==========  =================
Scan flip-flops          crash       4,281 of 4,281
Unconnected supply pins  --          0
=======================  ==========  =================
