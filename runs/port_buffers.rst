.. ============================================================================
.. port_buffers.rst : a buffer at every port pin, shared tie cells, outline
.. ============================================================================

=================
Run port-buffers
=================

1. Cause
========

The Liberty models are written at an ideal input edge, but 79 feed-through
pins of the signed-off layout had no cell within 60 um, and
``w_apb_pprot[2]`` ran 851 um to its first buffer (run pair-views-second).
Timing repair had removed the port buffers that placement put at the pins.
Marking them as kept stopped hold repair (RSZ-3006, ODB-0383, RSZ-3009, run
passthrough-buffers-trial).

2. Fix
======

``hold_port_buffers`` (``flow/vma/common.tcl``) finds every switching signal
port by query and checks that its net reaches exactly one cell, a buffer
within 15 um of the pin, measured from the core edge. It moves a buffer back
that drifted up to 60 um, inserts one where a repair removed it, legalizes
only those cells and stops the stage (FLW-60) when a port still fails. It
runs after global placement and after every repair, and every
``repair_timing`` runs with ``-skip_buffer_removal``. Placement adds a buffer
at both ends of the 39 pin-to-pin paths that ``buffer_ports`` skips.
``check_floorplan.tcl`` holds the same rule and failed on a database with the
``w_apb_pwdata[31]`` buffer moved by 100 um.

The die and core are now the frozen figures. One tie cell serves up to eight
pins of one SRAM within 40 um, in place of one cell per pin.

3. Result
=========

The trial ran the earlier netlist (one gate level) through the ECO stage in
``build/flow_h3a``. The closure rebuild then ran the new netlist.

====================================  ==================  ============  ================
Figure                                Signed-off layout   Trial         Closure rebuild
====================================  ==================  ============  ================
tie cells                             2,059               315 (307      332 for 2,076
                                                          after scan)   pins
ports failing the rule at placement   68                  0             0 (366 ports,
                                                                        10.9 um worst)
setup WNS at placement                +0.265 ns           +0.258 ns     +0.148 ns
pass-through at placement,            1.400 / 1.487 ns    1.364 /       1.385 / 1.430 ns
request / response (1.5 ns)                               1.437 ns
utilization at floorplan              53.0%               52.6%         52.6%
====================================  ==================  ============  ================

In the trial the proc moved 3 buffers back after the tree and added none,
and found nothing to do after global routing. Detailed routing ended with 0
DRC and 0 antenna violations, and the ECO went from -0.616 ns (the bridge
read path, which the RTL change removes) to +0.020 ns.

4. Open
=======

Both ECO runs of the trial left three pins over a limit on extracted
parasitics: ``B_DIN[17]`` of banks 2 and 3 (0.63 against 0.60 ns slew) and
one placement buffer output (0.35 against 0.30 pF). The signed-off layout had
none. OpenSTA did not flag a tie net with 11 loads in a probe, so the limit
of 8 on tie cells is kept by the grouping, not by the timer.
