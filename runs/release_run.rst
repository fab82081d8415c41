.. ============================================================================
.. release_run.rst : clean-clone make signoff of release 1.0
.. ============================================================================

=====================
Run release-1.0
=====================

1. Scope
========

``make signoff`` ran in a fresh clone with an empty ``build/`` (a link to an
empty cache folder), at 8 flow threads and ``signoff run -j 8``, with
``SIGNOFF_FLAGS=--record``. It rebuilt ``vma`` from synthesis to GDS and
views, ran the sign-off command on both levels, and ran every own check. The
run is recorded here in the order it happened, since it needed two
invocations.

2. First invocation
===================

The clone was made at commit ``c1bc993``. While the flow was in global
routing, the clock ECO script was changed (commit ``8ceb45e``, run
clock-detour) and pulled into the clone, so the stage that reads it ran
with it. The stages of ``vma`` took the times below (8 threads).

======================  ========  ======================  ========
Stage                   Minutes   Stage                   Minutes
======================  ========  ======================  ========
synthesis               0.9       global route            17.9
floorplan to PDN        0.4       detailed route          15.5
placement               5.3       ECO                     22.7
scan chains             0.3       clock ECO               10.3
clock tree              6.7       final, GDS, views       11.7
======================  ========  ======================  ========

From an empty folder to the views took 91.6 minutes. The results were as
follows.

* ``signoff run`` on ``vma`` ended SIGNOFF FAIL, on ``rebuilt`` alone
  (29 checks passed). The committed views were still those of the layout of
  run closure-third. The views of this run were committed (``09a39a7``) and
  pulled into the clone, and a second ``signoff run --record`` of ``vma``
  ended **SIGNOFF PASS**, 30 checks (run signoff-release, 28 minutes).
* ``vma_pair`` was built on the interim abstract of the macro's clock-tree
  database instead of the routed views. Makefile.pair exports
  ``PAIR_VIEWS``, and the calling ``make signoff`` had set it when
  ``build/vma/views`` did not yet exist. Its sign-off failed on slack, LVS
  (the macro cell of the row's GDS was empty) and levels. The invocation was
  stopped during the own checks.

3. Second invocation
====================

``scripts/signoff_all.sh`` now unsets ``PAIR_VIEWS`` (commit ``1edd4de``).
``make signoff`` was run again in the same clone. The content stamps found
every ``vma`` stage up to date, so the macro was not rebuilt. The row was
rebuilt on the routed views, and every sign-off run and own check ran again.
It took 60 minutes and ended with one failed step, the own checks. The
results are listed below.

==================================  ==========================================
Step                                Result
==================================  ==========================================
``signoff run`` of ``vma``          SIGNOFF PASS, 30 checks, setup +0.010 ns
                                    at slow, hold +0.028 ns at fast
``signoff run`` of ``vma_pair``     SIGNOFF PASS, 29 checks, setup +0.021 ns,
                                    hold +0.183 ns
``--release`` of both levels        SIGNOFF PASS, 31 and 30 checks
scan, reset, floorplan, TopMetal2   pass
clock tree                          insertion 2.690 ns, skew 0.583 ns at slow,
                                    slew 99.3 ps at typical
idle power                          13.2% (1.871 of 14.165 mW)
flat timing of ``vma_pair``         setup +0.010 ns, hold +0.028 ns
Liberty agreement                   FAIL, 14 of 12,912 figures out
==================================  ==========================================

.. code-block:: text

   CHECK core_clk_insertion_slow_ns 2.690 2.7 PASS
   CHECK core_clk_skew_slow_ns 0.583 0.6 PASS
   CHECK clock_slew_typ_func_ps 99.3 150 PASS
   CHECK power_idle_pct 13.2 15 PASS
   CHECK liberty_disagreements 14 0 FAIL
   make signoff rc=2 wall=3594 s

Against the figures the README gave before (layout of run closure-third),
setup at slow moved from +0.088 ns to +0.010 ns and hold at fast from
+0.032 ns to +0.028 ns. The release layout is a different one: its clock
tree came out of a stage that does not repeat (section 4), the ECO no longer
pads the response branch, and the clock ECO places its repeater west of the
SRAM stack. The worst setup path is now a register-bridge write flag into a
branch clock-gate enable. The row's setup went from +0.006 ns to +0.021 ns.

4. Reproducibility
==================

The clock-tree stage was run a second time on the ``5_1_scan_chains.odb`` of
this run, with the same script and 8 threads. The two databases differ
(SHA-256 ``b7ebd83c...`` and ``dcc6fbb5...``), and a rerun of the stage in
another folder stopped with signal 11. Every stage before it gave identical
databases in both folders. A rebuild from a clean clone therefore does not
reproduce the committed views bit for bit, and ``rebuilt`` of sign-off fails
on such a rebuild until its views are committed. The cause inside the tree
builder was not looked into.
