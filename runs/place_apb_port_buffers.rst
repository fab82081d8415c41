.. ============================================================================
.. place_apb_port_buffers.rst : APB pass-through and port register budgets
.. ============================================================================

===============================
Run place-apb-port-buffers
===============================

1. Result
=========

With the SDC alone every APB path met its 8 ns outside delay with room to
spare, but three of the four budgets that a row of four instances needs were
missed at the slow corner.

.. code-block:: text

   pass-through, request       1.914 ns  budget 1.5 ns  w_apb_paddr[7] -> e_apb_paddr[7]
   pass-through, response      2.280 ns  budget 1.5 ns  e_apb_prdata[12] -> w_apb_prdata[12]
   request to first register   2.570 ns  budget 2.4 ns  w_apb_psel -> u_apb_port.launch/D
   owner register to w_apb_    1.648 ns  budget 2.4 ns  u_apb_port.owner/Q -> w_apb_pready

2. Cause
========

Two faults added up. First, the SDC leaves the pass-through 3.4 ns, so no
repair step worked on these paths, and a 2.2 mm path kept two small repeaters
(``buf_2`` driving 0.17 pF and ``buf_4`` driving 0.23 pF). Second, global
placement put the input buffer of ``e_apb_prdata[11]`` at x = 1,351 um, midway
on its two-pin net, so the port itself drove 0.15 pF of wire.

3. Fix
======

The flow adds the row's budgets as ``set_max_delay`` bounds (1.5 ns for each
pass-through direction and 2.4 ns for each port-register path, each plus the
outside delays and the 0.6 ns uncertainty, which the timer subtracts from such
a bound too), runs ``repair_timing`` after detailed placement, and removes the
bounds before any report. Port buffers are placed at their pins and held fixed
through global placement.

The table below shows the budgets at each step.

==========================  ========  ==================  ===================
Budget (slow corner)        SDC only  Bounds and repair   Port buffers at pins
==========================  ========  ==================  ===================
Pass-through, request       1.914 ns  1.333 ns            1.399 ns
Pass-through, response      2.280 ns  1.528 ns            1.471 ns
Request to first register   2.570 ns  2.158 ns            1.843 ns
Owner register to w_apb\_   1.648 ns  1.322 ns            1.576 ns
Setup WNS, all paths        0.157 ns  0.172 ns            0.141 ns
==========================  ========  ==================  ===================

The register figures hold ideal clocks. The budget of the owner register
includes the ``apb_pclk`` insertion delay, which is still to come from the
clock tree.
