.. ============================================================================
.. rebuild_1_2.rst : release 1.2 built twice from clean clones
.. ============================================================================

=====================
Run rebuild-1.2
=====================

1. Scope
========

This run builds the layout of release 1.2 again from synthesis, twice, in
two clean clones, each with an empty build folder of its own at a different
path. Clone A ran on cores 0 to 7 and clone B on cores 7 to 14, pinned by
``FLOW_CPUS`` and ``ECO_CPUS``, at 8 flow, ECO and row threads. Each ran::

  make gds views spare-map THREADS=8
  make synth-pair pair-gds

The machine ran nothing else of size, but the two clones shared core 7.

=====  ===============  ======================================  =========  =========
Pass   Commit           Stages                                  A, s       B, s
=====  ===============  ======================================  =========  =========
1      ``6be4b60``      synthesis to the row's GDS              5,272      5,371
2      ``97c9c52``      clock trim stage to the row's GDS       913        914
=====  ===============  ======================================  =========  =========

The first pass started at 15:02 UTC. Its row missed setup at
``e_frame_start`` (section 3), and both clones then checked out commit
``97c9c52``, which changes only the clock trim stage. Make kept every
earlier stage by its content stamps and built the second pass from the
clock trim stage on, starting at 17:31 UTC. No stage stopped, and no commit
was checked out while a stage ran.

2. Changes of the flow
======================

The changes against the flow of run release-1.2 (commit ``fc86b9e``) are
listed below. None changes a stage before global routing.

============================  ==========================================  ====================
Change                        Effect                                      Run record
============================  ==========================================  ====================
global-route stage            every pin access point destroyed before     grt-access-points
                              ``5_3_grt.odb`` is written
clock trim stage, slew        core_clk buffers whose loads read over      clock-slew-trim
                              0.22 ns at slow on extracted parasitics
                              take the next larger size
clock trim stage, frame       the frame-start delay cell takes the        this run, section 3
start                         latest size not after its target, not the
                              nearest
``make signoff``              the own checks run with ``make -k``         (none)
============================  ==========================================  ====================

3. Row miss of the first pass
=============================

With ``delaybuf_8_core_clk`` upsized, the frame-start register's branch
arrived earlier, and the frame-start section of the clock trim stage, which
then took the delay cell size nearest its target, kept
``sg13g2_dlygate4sd3_1`` and clocked the register at 2.199 ns against a
target of 2.081 ns. The macro passed sign-off (setup +0.573 ns), but the
row's recording sign-off ended::

  fail output_setup/func/slow_1p08V_125C -0.08184 ns (at least 0), u_vma1/e_frame_start to e_frame_start; 1 of 433 endpoints miss, by 0.08184 ns in all
  SIGNOFF FAIL vma_pair (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, goals, faults, record

The row adds its clock root (0.457 ns to the macro's ``core_clk`` pin at
slow) and the output buffer (0.139 ns) to the macro's 3.368 ns arc, and its
output budget counts from an ideal edge. A register later than the target
therefore costs the row its output margin. The section now takes the latest
size that is not after the target. The second pass printed::

  clock slew: delaybuf_8_core_clk sg13g2_buf_4 -> sg13g2_buf_8, loads 0.258 -> 0.145 ns at slow
  clock slew: 1 buffers upsized, worst buffer load 0.145 ns at slow, core_clk 1.962 to 2.405 ns, skew 0.443 ns
  frame start: register at 2.199 ns, target 2.081 ns
  frame start: frame_start_delay17825 as sg13g2_dlygate4sd3_1 gives 2.199 ns
  frame start: frame_start_delay17825 as sg13g2_dlygate4sd2_1 gives 1.883 ns
  frame start: frame_start_delay17825 as sg13g2_dlygate4sd1_1 gives 1.796 ns
  frame start: frame_start_delay17825 as sg13g2_buf_2 gives 1.668 ns
  frame start: register at 1.883 ns, mean sink 2.181 ns
  trimmed: core_clk 1.883 to 2.405 ns at slow, skew 0.522 ns; setup WNS 0.620 ns (slow), hold WNS 0.033 ns (fast) 0.126 ns (slow)

The delay cell is ``sg13g2_dlygate4sd2_1``, as in run release-1.2, so the
layout differs from that run's in ``delaybuf_8_core_clk`` and the fillers
and wires around it. The frame-start register is now the earliest
``core_clk`` sink, 0.286 ns before the mean register arrival at slow in
sign-off, against sign-off's limit of 0.5 ns for port registers. The row's
``e_frame_start`` output has +0.208 ns.

The row's first recording run was started beside the macro's. Its DRC found
no passing report of the macro with which to take it as a black box,
checked both macros flat, and had not ended after 42 minutes, where the
black-box check takes under 10. It was stopped. Every later row sign-off
ran after the macro's had passed.

4. Build comparison
===================

After each pass, ``make compare-build`` in A against B's build folder
ended::

  compare_build: PASS, 56 files the same

Every stage database, DEF, GDS, SPEF file and view of both levels is equal
by SHA-256 between the two clones, ``vma/5_3_grt.odb`` included. The files
up to ``vma/5_2_cts.def``, whose inputs did not change, are also equal to
those in the manifest of run release-1.2, built in another session at other
paths. ``runs/build_manifest.txt`` was then written from A's build by
``make build-manifest RELEASE_RUN=rebuild-1.2`` in a third clean clone of
``97c9c52``, so that its source line names that commit with no local
change.

5. Sign-off and release commit
==============================

In A, ``make release-views`` copied the views into ``views/``, and
``signoff run --record`` wrote the figures of both levels to
``runs/signoff.csv``, first the macro's, then the row's::

  SIGNOFF PASS vma: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS vma_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

These are runs signoff-rebuild-1.2 and pair-rebuild-1.2. ``record`` does not
apply in a recording run. The views, the manifest, ``runs/signoff.csv`` and
an empty ``signoff/pending`` were committed as the release commit
``2a614c6``. Its changes against ``97c9c52`` are those files and run
records only, none of them an input of a build stage.

Before that, ``make -k checks check-scan check-reset-x check-floorplan
pair-tm2`` ran on B's build. Every check passed except
``check-flat-timing`` and ``check-liberty-agreement``, which stopped
because the row's sign-off parasitics, which ``make signoff`` writes after
the row's sign-off, did not exist yet.

6. make signoff at the release commit
=====================================

Both clones pulled the release commit ``2a614c6`` into their checkouts and
ran ``make signoff`` on their builds at 18:26 UTC, clone A with
``SIGNOFF_FLAGS=--release`` and clone B without. Make found every stage up
to date by its content stamps and built nothing. The results are listed
below.

=======================================  ==============================  ==============================
Step                                     Clone A (``--release``)         Clone B
=======================================  ==============================  ==============================
``signoff run`` of ``vma``               SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
``signoff run`` of ``vma_pair``          SIGNOFF PASS, 30 checks         SIGNOFF PASS, 30 checks
``rebuilt`` of ``vma``                   11 of 11 items                  11 of 11 items
``record``, ``vma`` / ``vma_pair``       26 of 26 / 20 of 20 items       26 of 26 / 20 of 20 items
own checks                               47 CHECK lines, all PASS        47 CHECK lines, all PASS
``make check-build``                     56 files the same               56 files the same
failed steps                             0                               0
wall time                                2,004 s                         2,558 s
=======================================  ==============================  ==============================

Each log ends::

  compare_build: PASS, 56 files the same
  signoff_all: 0 steps failed

The own checks gave the same figures in both clones. The flat timing of the
row, which needs the row's sign-off parasitics, passed with setup +0.029,
+1.228 and +1.901 ns and hold +0.125, +0.062 and +0.021 ns at slow, typical
and fast (shift mode +16.029 ns setup at slow). ``make
check-liberty-agreement`` found 0 of 12,912 figures outside 3% or 50 ps.

7. Figures
==========

The figures below are those of runs signoff-rebuild-1.2 and
pair-rebuild-1.2 and of the own checks on B's build, against run
release-1.2.

==========================================  ============================  ============================
Figure                                      release-1.2                   rebuild-1.2
==========================================  ============================  ============================
``vma`` setup, slow                         +0.570 ns                     +0.573 ns
``vma`` hold, fast / typical / slow         +0.022 / +0.042 / +0.055 ns   +0.022 / +0.062 / +0.125 ns
``vma`` power, typical                      13.65 mW                      13.66 mW
cell area                                   662,185 um2                   662,194 um2
placed instances                            41,708                        41,708
core_clk insertion / skew, slow             2.517 / 0.563 ns              2.399 / 0.524 ns
core_clk insertion / skew, typical          1.562 / 0.339 ns              1.506 / 0.334 ns
core_clk insertion / skew, fast             1.027 / 0.209 ns              1.014 / 0.236 ns
worst clock-tree pin, typical               158.5 ps                      92.7 ps
clock-tree pins over 150 ps, typical        5 of 8,401                    0 of 8,401
idle power                                  14.9% (2.157 of 14.479 mW)    14.9% (2.162 of 14.484 mW)
port-register spread, core_clk, slow        0.214 ns                      0.286 ns
row setup, slow                             +0.030 ns                     +0.030 ns
row ``e_frame_start`` setup, slow           +0.071 ns                     +0.208 ns
row DAC outputs, slow                       +0.182 ns                     +0.182 ns
row hold, fast                              +0.101 ns                     +0.101 ns
clones equal                                55 of 56                      56 of 56
==========================================  ============================  ============================

The APB budgets (1.082, 1.228, 1.925 and 2.127 ns), the R7 paths (+0.606
ns at bank 6), gated flops (98.6%), utilization (53.1% at the floorplan),
the scan chains and the spare cells are unchanged.

8. Not run, and limits of this run
==================================

* Neither clone of this run was built from synthesis at the release
  commit. Both were built from empty folders at ``6be4b60`` and from the
  clock trim stage on at ``97c9c52``, and ran ``make signoff`` at the
  release commit on those builds, where make found every stage up to date
  by its content stamps. The build in one pass, from an empty folder, of a
  commit with the release commit's stage inputs is run clones-one-pass-1.2
  (``runs/clones_one_pass_1_2.rst``).
* The idle-power share was not broken down by cell group.
* The wall times are those of two clones sharing core 7.
