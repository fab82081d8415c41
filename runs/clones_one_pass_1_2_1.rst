.. ============================================================================
.. clones_one_pass_1_2_1.rst : release 1.2.1 built and signed off in one pass
.. ============================================================================

============================
Run clones-one-pass-1.2.1
============================

1. Scope
========

This run builds release 1.2.1 from committed files alone, in one pass, and
signs it off with the release bars: one clean clone of commit ``0365867``,
which holds the views, sign-off figures and build manifest of run fix-rev1,
in a folder of its own, with ``build`` a link to an empty folder outside the
checkout. The command was

``SIGNOFF_FLAGS=--release FLOW_CPUS=7-14 ECO_CPUS=7-14 taskset -c 7-14 make signoff``

The flow, fix, ECO and row stages ran at 8 threads and ``signoff run`` at
``-j 8``, the counts of the manifest. The clone started at 00:47:17 UTC.
For its first 15 minutes the own checks of the record build ran on cores 0
to 7, which share core 7 with it.

2. Steps and times
==================

``make signoff`` runs ``scripts/signoff_all.sh``: the base (release 1.2)
from ``rtl/`` to its GDS and spare-cell map, the synthesis of the new RTL,
the fix stage with its GDS, views and spare-cell map, the macro's sign-off
and parasitics, the row to GDS on the fix's views, the row's sign-off and
parasitics, the own checks, and ``make check-build``. The times below are
the file dates of each step's last output, counted from the start.

==========================================  =========
Step done                                   Time (s)
==========================================  =========
base synthesis (``build/vma/1_synth.v``)           47
base GDS (``build/vma/6_final.gds``)            3,736
synthesis of the new RTL                        3,774
fix stage (``build/vma_rev1/6_final.odb``)      4,011
fix GDS                                         4,018
fix views and spare-cell map                    4,366
``signoff run --release`` of ``vma``            4,869
row GDS                                         4,955
``signoff run --release`` of ``vma_pair``       5,346
own checks and ``make check-build``             6,363
==========================================  =========

3. Results
==========

The run ended with ``signoff_all: 0 steps failed``. Lines of the log are
kept in ``runs/clones_one_pass_1_2_1.txt``.

* ``signoff run --release`` of ``vma`` on the fix ended SIGNOFF PASS, 32
  checks, the frozen table against the base's ``6_final.odb`` and the
  comparison with ``runs/signoff.csv`` among them.
* ``signoff run --release`` of ``vma_pair`` on the fix's views ended
  SIGNOFF PASS, 30 checks.
* The own checks printed 54 CHECK lines, all PASS, the same lines with the
  same figures as on the record build of run fix-rev1.
* ``make check-build`` found all 63 files equal to the manifest: the 25 base
  rows of release 1.2 and the 38 fix rows of run fix-rev1
  (``compare_build: PASS, 63 files the same``).

.. code-block:: text

   SIGNOFF PASS vma: 32 passed; not applicable: levels, faults
   SIGNOFF PASS vma_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults
   CHECK clock_pin_hold_fast_func_ns 0.321 0.0 PASS
   CHECK power_idle_pct 14.9 15 PASS
   CHECK gds_layers_changed_outside_metal 0 0 PASS
   compare_build: PASS, 63 files the same
   signoff_all: 0 steps failed

4. Not run
==========

A second clone was not built, so the two-clone comparison of release 1.2
was not repeated for the fix rows. They were compared with the record
build, which ran in another checkout on other cores. Other machines, tool
versions and thread counts were not tried.
