.. ============================================================================
.. grt_apb_targets.rst : APB repair bounds with propagated clocks
.. ============================================================================

===============================
Run grt-apb-targets
===============================

1. Result
=========

With the SRAM leaves fixed, setup repair at global route stopped on an APB
output and gave up on the rest.

.. code-block:: text

   0* |  ... |   -0.723 |  -25.6 |  -15.6 |  103 | u_raster.oversize_q$_DFF_PN0_/D
   final | ... |   -0.546 |  -20.2 |  -11.9 |   56 | w_apb_prdata[11]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The SDC figures showed the same output well inside its budget
(``pass-through, response 1.154 ns``, budget 1.5 ns).

2. Cause
========

The flow steers repair with ``set_max_delay`` bounds for the row's APB
budgets. Once the tree is built, the SDC counts port delays from the mean
``apb_pclk`` arrival (0.863 ns at the slow corner), and the timer adds that
arrival to the start of a bound from an input port. A bound that ends on a
register gets the register's own clock arrival back, but one between two
ports does not. The pass-through bounds were therefore 0.863 ns tighter than
1.5 ns, which left 0.64 ns for 2.2 mm of wire.

3. Fix
======

The two pass-through bounds are widened by the mean ``apb_pclk`` arrival
(``mean_clock_arrival``), which is 0 before the tree. The register bounds are
unchanged. The report of the owner register now counts from the clock edge at
the pin, so that its figure includes the clock insertion.

The table below shows the stage after the fix.

=============================  ==========  ==========
Figure at global route         Before      After
=============================  ==========  ==========
Setup WNS, slow                -0.546 ns   -0.114 ns
Setup TNS, slow                -11.9 ns    -0.114 ns
Pass-through, request          1.003 ns    1.269 ns
Pass-through, response         1.154 ns    1.042 ns
Request to first register      1.637 ns    1.740 ns
Owner register to w\_apb\_     2.007 ns    2.007 ns
=============================  ==========  ==========

Both owner figures include the 0.86 ns clock insertion.
