.. ============================================================================
.. place_id_strap_crossing.rst : instance ID strap timed as an APB input
.. ============================================================================

================================
Run place-id-strap-crossing
================================

1. Result
=========

The first legal placement met every core path but failed two endpoints at the
slow corner by up to 4.1 ns.

.. code-block:: text

   setup at slow corner  WNS -4.085 ns  TNS -8.024 ns
   Startpoint: id_strap[1] (input port clocked by apb_pclk)
   Endpoint: u_bridge.apb_rdata[1]$_DFF_PN0_ (clocked by core_clk)
   Path Group: path delay
                           10.000   10.000 v input external delay
                                    12.024   data arrival time
                            8.333    8.333   max_delay

2. Cause
========

``id_strap`` was constrained against ``apb_pclk`` at half its period (10 ns),
since the APB port compares it with ``paddr[11:10]``. The register file also
returns it in a core-domain status word, so the strap reaches core registers as
well. That path is an APB-to-core crossing, whose bound of one core period
(8.333 ns) is less than the 10 ns input delay alone.

3. Fix
======

The strap is static and is now constrained against ``core_clk`` at half the
core period (4.167 ns). Its core paths are timed as ordinary core inputs, and
its paths into the APB domain fall under the core-to-APB crossing bound, which
leaves them 4.2 ns.

The table below compares the runs.

==========================  ==========  ==========
Figure (slow corner)        Before      After
==========================  ==========  ==========
Setup WNS                   -4.085 ns   +0.157 ns
Setup TNS                   -8.024 ns   0.000 ns
Failing endpoints           2           0
==========================  ==========  ==========
