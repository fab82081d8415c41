.. ============================================================================
.. clones_one_pass_1_3.rst : release 1.3 built and signed off in one pass
.. ============================================================================

========================
Run clones-one-pass-1.3
========================

1. Scope
========

This run builds release 1.3 from committed files alone, in one pass, and
signs it off with the release bars: one clean clone of commit ``2986e7b``,
which holds the views, the sign-off figures and the release 1.3 rows of the
build manifest of run release-1.3, in a folder of its own (written CLONE in
the log excerpt), with ``build`` a link to an empty folder outside the
checkout. The command was

``SIGNOFF_FLAGS=--release FLOW_CPUS=7-14 ECO_CPUS=7-14 taskset -c 7-14 make signoff``

The flow, ECO and row stages ran at 8 threads and ``signoff run`` at
``-j 8``, the counts of the manifest. Other work ran on cores 0 to 6 at the
same time (sign-off of the record build, the damaged cases, a CI run and a
clone of release 1.2.1).

2. Steps and times
==================

``make signoff`` runs ``scripts/signoff_1_3.sh``: release 1.3 from the
release 1.2.1 RTL to its final database, GDS, views, spare-cell map and
picture, the macro's sign-off and parasitics, the row on the release 1.3
views, the row's sign-off and parasitics, the own checks, and ``make
check-build``. The times below are file dates of each step's last output,
counted from the start.

==========================================  =========
Step done                                   Time (s)
==========================================  =========
synthesis (``1_synth.v``)                           66
routed database (``5_4_route.odb``)              2,723
final GDS (``6_final.gds``)                      5,504
views                                            6,056
``signoff run --release`` of ``vma-1_3``         6,702
row GDS                                          6,809
``signoff run --release`` of ``vma_pair-1_3``    7,386
own checks and ``make check-build``              8,991
==========================================  =========

3. Results
==========

The run ended with ``signoff_1_3: 0 steps failed``, in 2 h 30 min. Lines
of the log are kept in ``runs/clones_one_pass_1_3.txt``.

* ``signoff run --release`` of ``vma-1_3`` ended SIGNOFF PASS, 30 checks,
  the comparison of the committed ``views_1_3/`` with the views just built
  and the comparison with ``runs/signoff.csv`` among them.
* ``signoff run --release`` of ``vma_pair-1_3`` on the release 1.3 views
  ended SIGNOFF PASS, 29 checks.
* In the clone both runs list ``lock`` as not applicable: the locked limits
  are not beside a clone's folder. The lock comparison passed in the runs on
  the record build (run release-1.3), from the same committed files.
* The own checks printed 49 CHECK lines that pass, with the figures of the
  record build (idle 6.5%, clock-tree path shift 0.071 ns, pins equal), and
  the one FAIL line of the pins' damaged case, which must fail. The scan
  shift passed on all eight chains, and four-state reset on the RTL and the
  final netlist.
* ``make check-build`` found all 57 release 1.3 files equal to the manifest
  (``compare_build: PASS, 57 files the same``): every stage from synthesis
  to the views, and the row.

.. code-block:: text

   SIGNOFF PASS vma-1_3: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS vma_pair-1_3: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults
   CHECK clock_tree_path_shift_ns 0.071 0.1 PASS
   CHECK power_idle_pct 6.5 15 PASS
   compare_build: PASS, 57 files the same
   signoff_1_3: 0 steps failed

4. Not run
==========

A second clone of release 1.3 was not built. The damaged cases of the own
checks are not part of ``make signoff``; they ran on the record build (run
release-1.3). Other machines, tool versions and thread counts were not
tried.
