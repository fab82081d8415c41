.. ============================================================================
.. pair_tm2_spacing.rst : TopMetal2 spacing of the pair's grid
.. ============================================================================

=======================
Run pair-tm2-spacing
=======================

1. Result
=========

The pair's grid carries the supply on TopMetal2: a ring of two 10 um lines
6 um apart, and horizontal straps 10 um wide at a 60 um pitch with 20 um
between a VDD and a VSS strap. ``scripts/check_tm2_spacing.py`` measures the
kit's rule TM2.bR (5 um beside a line wider than 5 um over a parallel run of
more than 50 um) on the merged TopMetal2 of the pair's GDS. It passes.

.. code-block:: text

   $ make pair-tm2
   TopMetal2 polygons       56
   wide parts               56  (wider than 5.0 um)
   violations                0  (space under 5.0 um over a run of more than 50.0 um)
   TM2 spacing: PASS

``make pair-tm2-bad`` adds two 10 um straps 3 um apart over 200 um below the
die to a copy of the GDS. The check must exit with 1 there, and does.

.. code-block:: text

   $ make pair-tm2-bad
   TopMetal2 polygons       58
   wide parts               58  (wider than 5.0 um)
   violations                1  (space under 5.0 um over a run of more than 50.0 um)
     space  3.000 um  run   200.000 um  at (100.000, -30.000) to (300.000, -27.000)
   TM2 spacing: FAIL
   check_tm2_spacing failed on two wide straps 3 um apart, as it must

TopMetal2 covers 34.3% of the die, inside the kit's density range of 25% to
70%. The figures are the same on the GDS of the interim abstract, whose
``vma`` cells are empty, and on the GDS with both macros by their routed GDS,
since ``vma`` draws nothing on TopMetal2.

The kit's own KLayout deck (``run_drc.py --mp=4 --no_density
--disable_extra_rules``, which executes TM2.bR among the recommended rules)
was run on both GDS files, as listed below.

=============================================  ==========  ========
GDS                                            Violations  Run time
=============================================  ==========  ========
interim, ``vma`` cells empty                   0           107 s
both macros by their routed GDS                0           1,520 s
=============================================  ==========  ========

The density rules and the deck's extra rules were not run, and the antenna
deck was not run.

2. Cases
========

The first version passed the bad copy. It measured the separation between
all TopMetal2 and the wide parts alone, and KLayout's two-layer separation
check reports nothing where the two layers overlap, which they always do.
The check now takes every space or notch under 5 um with a projected run of
more than 50 um on TopMetal2 itself, and keeps those with an edge along a
wide part. It was run on the small layouts listed below before the pair.

==========================================  ========
Layout                                      Result
==========================================  ========
two 10 um lines 3 um apart, run 200 um      FAIL
two 10 um lines 6 um apart, run 200 um      PASS
two 10 um lines 3 um apart, run 40 um       PASS
two 5 um lines 3 um apart, run 200 um       PASS
10 um and 2 um lines 3 um apart, run 200    FAIL
10 um lines 3 um apart, overlapping 30 um   PASS
missing file                                exit 2
==========================================  ========
