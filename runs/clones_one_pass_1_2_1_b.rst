.. ============================================================================
.. clones_one_pass_1_2_1_b.rst : release 1.2.1 rebuilt after the switch
.. ============================================================================

============================
Run clones-one-pass-1.2.1-b
============================

1. Scope
========

Commit ``e5deb1d`` switched ``make signoff`` to release 1.3 and moved
release 1.2.1 to ``make signoff-1.2.1``. Release 1.2.1 must still build and
sign off as recorded in run clones-one-pass-1.2.1, and this run shows that
``make signoff-1.2.1`` does so after the switch. It is one clean clone of
commit ``42b55f4`` in a folder of its own (written CLONE in the log
excerpt), with ``build`` a link to an empty folder outside the checkout. The
command was

``SIGNOFF_FLAGS=--release make signoff-1.2.1``

The flow, fix, ECO and row stages ran with ``THREADS=8`` and ``signoff run``
at ``-j 8``, the counts of the manifest. The OpenROAD sessions of ``make -k
checks`` ran at 3 threads. The clone started at 22:58:23 UTC on 2026-12-28
(the date of its folder), and the log ended at 01:46:55 UTC on 2026-12-29.
The clean clone of run clones-one-pass-1.3 ran on the same machine until
23:35, and a CI run from 01:27 to 01:45.

2. Steps
========

``make signoff-1.2.1`` runs ``scripts/signoff_all.sh``: the base (release
1.2) from ``rtl/`` to its GDS and spare-cell map, the synthesis of the new
RTL, the fix stage with its GDS, views and spare-cell map, the macro's
sign-off and parasitics, the row to GDS on the fix's views, the row's
sign-off and parasitics, the own checks, and ``make check-build-1.2.1``.
Both sign-off runs go through ``scripts/signoff_pass.sh``, which counts any
verdict other than SIGNOFF PASS as a failed step. The log carries no time
stamps and the build folder was not kept, so the times of single steps were
not recorded.

3. Results
==========

The run ended with ``signoff_all: 0 steps failed`` after 10,112 s (2 h
48 min). Lines of the log are kept in ``runs/clones_one_pass_1_2_1_b.txt``.
The results are compared below with the clone of run clones-one-pass-1.2.1.

==============================  ========================  ========================
Figure                          clones-one-pass-1.2.1     clones-one-pass-1.2.1-b
==============================  ========================  ========================
commit                          ``0365867``               ``42b55f4``
command                         ``make signoff``          ``make signoff-1.2.1``
failed steps                    0                         0
``vma``                         SIGNOFF PASS, 32 checks   SIGNOFF PASS, 31 checks
``vma_pair``                    SIGNOFF PASS, 30 checks   SIGNOFF PASS, 29 checks
``vma`` setup / hold, slow      +0.543 / +0.022 ns        +0.543 / +0.022 ns
own CHECK lines passing         54                        54, same figures
build against the manifest      63 of 63 the same         63 of 63 the same
wall time                       6,363 s                   10,112 s
==============================  ========================  ========================

* ``signoff run --release`` of ``vma`` on the fix passed 31 checks, the
  frozen table against the base's ``6_final.odb`` (8 of 8), the rebuilt
  views (11 of 11) and the comparison with ``runs/signoff.csv`` (26 of 26)
  among them.
* Both levels list ``lock`` as not applicable, because the locked limits
  are not beside a clone's folder. This is the one check fewer at each
  level against run clones-one-pass-1.2.1.
* The 54 CHECK lines are those of run clones-one-pass-1.2.1, line for line
  and figure for figure. The scan shift passed on all eight chains,
  four-state reset on the RTL and the final netlist, the floorplan check and
  the TopMetal2 spacing of the row.
* ``make check-build-1.2.1`` found every file equal to the manifest: the 25
  base rows of release 1.2 and the 38 fix rows of run fix-rev1.

.. code-block:: text

   SIGNOFF PASS vma: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS vma_pair: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults
   CHECK clock_pin_hold_fast_func_ns 0.321 0.0 PASS
   CHECK power_idle_pct 14.9 15 PASS
   CHECK gds_layers_changed_outside_metal 0 0 PASS
   compare_build: PASS, 63 files the same
   signoff_all: 0 steps failed

4. Not run
==========

``make signoff-1.2.1`` runs no damaged case, so the log holds no FAIL line.
The damaged cases of release 1.2.1 (``make checks-bad``) were not run in
this clone. The lock comparison was not made, for the reason given above.
The run covers commit ``42b55f4`` alone, and a second clone was not built.
The longer wall time against run clones-one-pass-1.2.1 was not traced to
its steps. Other machines, tool versions and thread counts were not tried.
