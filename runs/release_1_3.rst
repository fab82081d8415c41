.. ============================================================================
.. release_1_3.rst : release 1.3, layout revision named, record sign-off and manifest
.. ============================================================================

=================
Run release-1.3
=================

1. Aim
======

Run layout-1.3-d made the record build of release 1.3 in ``build/vma_1_3``
and signed it off. This run takes it to a release: the GDS and the views
name the layout revision, as the interface specification (section 4.1)
says, both levels are signed off again with ``--record`` on that build, the
views are committed in ``views_1_3/``, and the build manifest gets the
release 1.3 rows. ``make signoff`` and CI are switched to release 1.3.

2. Layout revision in the GDS and the views
===========================================

INFO.METAL_REV reads 1 in release 1.2.1 and in release 1.3, since both
have the same function. ``flow/vma_1_3/layout_revision.py`` names the
layout revision in the files themselves:

- the GDS: the stream is written as before, to ``6_stream.gds``, and a stage
  of its own rewrites its LIBNAME record to ``vma_layout_1_3`` into
  ``6_final.gds``; no other byte changes but the record's length, and the
  top cell stays ``vma``;
- the LEF, the netlist and both SDC files: a comment line at the top;
- the six Liberty files: the library's ``comment`` attribute, which the
  writer left empty;
- the spare-cell map: a comment line after its header line.

The pin map is left as written, since it must equal release 1.2.1's row
for row. The text reads "vma layout revision 1.3 (release 1.3), the release
1.2.1 function laid out anew; INFO.METAL_REV reads 1". The step is in the
views and spare-cell map recipes of ``Makefile.vma_1_3`` before each stage's
stamp, so make redoes it whenever the views are written. Each edit must find
its place exactly once: run a second time on named views, the script stopped
with ``vma_fast.lib: 0 places for the revision, not 1`` and exit status 1.

Checks made on the result (record build, before sign-off):

- the stream of the final DEF, ``6_stream.gds``, is byte-equal to the
  ``6_final.gds`` of run layout-1.3-d, so the stream repeats;
- KLayout's layout comparison of the old and the named GDS finds them the
  same (``LayoutDiff``, top cell ``vma`` in both);
- every text view equals the run layout-1.3-d view with the one added line
  or attribute, byte for byte (``cmp`` against a copy named by the script);
- the pin map is the same file as release 1.2.1's, SHA-256
  ``88065618...``.

3. Sign-off
===========

On the record build with the named GDS and views, ``signoff run
signoff/vma_1_3.toml -D build=build/vma_1_3 --record -j 6`` ended

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   SIGNOFF PASS vma-1_3: 30 passed; not applicable: frozen, levels, faults, record

The configuration now compares the committed views of ``views_1_3/`` with
those just built (``rebuilt``, 11 files), so the run has 30 checks against
29 in run layout-1.3-d. A first start of this run began before the views
were copied into ``views_1_3/`` and stopped at ``rebuilt`` (no file
``views_1_3/vma.lef``); it was ended and started again once they were there.

The row was built again on the named views (``make pair-1.3``, every stage
from the floorplan, since the LEF changed), and ``signoff run
signoff/vma_pair_1_3.toml --record`` ended

.. code-block:: text

   SIGNOFF PASS vma_pair-1_3: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` and left it as it
was: every figure equals that of run layout-1.3-d. The worst paths are
these:

================================  ===========================================================
Figure                            Path
================================  ===========================================================
macro setup, slow, +0.313 ns      ``u_frame_mem.g_bank[6].data_q[1]`` to
                                  ``u_accum.wr_data[30]`` (an R7 path)
macro hold, fast, +0.013 ns       ``u_readout.rd_addr[4]`` to ``A_ADDR[2]`` of the bank 0 SRAM
row setup, slow, +0.042 ns        ``w_apb_paddr[5]`` to ``e_apb_paddr[5]`` (APB pass-through)
row hold, fast, +0.088 ns         ``w_apb_paddr[6]`` to ``u_vma0/w_apb_paddr[6]``
row DAC outputs, slow, +0.503 ns  ``dac1_update``
SRAM pin slew, slow, 0.367 ns     ``A_REN`` of the bank 1 SRAM (limit 0.595 ns)
================================  ===========================================================

Mutants: ``vma-1_3`` 30 of 30 and 20 of 20 control mutants caught,
``vma_pair-1_3`` 29 of 30 and 19 of 20 (one set aside in each), as for
release 1.2.1. Coverage 605 of 605 lines and 203 of 203 branches.

4. Views and manifest
=====================

``make release-views-1.3`` copied the 11 views that a chip team reads into
``views_1_3/`` (commit ``e5deb1d``). ``make build-manifest-1.3
RELEASE_RUN=release-1.3`` at that commit wrote 57 release 1.3 rows (41 of
``build/vma_1_3``, 16 of the row's folders) and kept the 25 base and 38 fix
rows of release 1.2.1 (commit ``2986e7b``). On the record build:

.. code-block:: text

   make check-build         compare_build: PASS, 57 files the same
   make check-build-1.2.1   compare_build: PASS, 63 files the same

The views of the release, as ``scripts/release_manifest.sh
build/vma_1_3/views`` printed them, are listed in the release note, section
6.

5. Switch
=========

At commit ``e5deb1d``:

- ``make signoff`` runs ``scripts/signoff_1_3.sh``: release 1.3 from the
  sources, sign-off of both levels, the own checks and ``make check-build``
  on the release 1.3 rows. ``make signoff-1.2.1`` runs
  ``scripts/signoff_all.sh`` for release 1.2.1, whose last step is ``make
  check-build-1.2.1``. A trial folder (``VMA_13_BUILD``) is not compared
  with the manifest, and the script's summary says so.
- CI runs the function checks under the release 1.3 names (the design
  files are those of release 1.2.1) and two new steps on the committed
  views: ``make check-pins-1.3`` and ``make check-clock-tree-path-1.3``
  with ``views_1_3/`` against ``views/``.
- No file that a release 1.2.1 stage reads changed: ``make -n`` on ``gds
  spare-map fix-synth fix fix-gds fix-views fix-spare-map`` found nothing to
  do, and ``make check-build-1.2.1`` read 63 of 63.

6. Damaged cases
================

``make checks-bad-1.3`` runs the damaged case of every own check of
``make checks-1.3`` on the release 1.3 layout, and the scan check's. Its
first pass, with the damaged cases of release 1.2.1 as they stood, showed
two that do not fit this layout:

- The clock-tree check's third case delays the clock pin of the flop that
  metal revision 1 moved, ``spare_centre_9_flop_0``, and must fail on that
  pin's hold. In release 1.3 the flop is an unused spare whose data input
  has no timed path, so the check failed on insertion, skew and a missing
  pin instead, and the case was refused ("failed, but not on a measured
  clock_pin_hold_fast_func_ns"). The case now takes the DAC_SAT flag
  register, ``u_regs.dac_saturated_q``, which release 1.3 synthesises.
- The idle-power check's damaged Liberty scales the clock buffer's internal
  power by 5. On release 1.3 the check then read 7.2% and passed
  ("power_idle: passed the damaged input"), since idle has 8.5 points of
  margin. The scale is a setting now, 5 for release 1.2.1 and 100 for
  release 1.3, with which the check read 15.6% (28.131 mW busy, 4.382 mW
  idle) and failed.

The scan check had no damaged case. ``make check-scan-1.3-bad`` ties the
clock pin of the second flop of chain 0 low in a copy of the final netlist
(``tests/cases/stop_scan_clock.py``): the chain's wiring still traces, and
the shift must come out wrong on chain 0 alone.

The second pass of ``make checks-bad-1.3`` (without the scan case, run on
its own before it joined the target) gave:

.. code-block:: text

   clock_tree: failed on the damaged input, as it must
   clock_slew: failed on the damaged input, as it must
   moved_sink: failed on the damaged input, as it must      (hold at D -0.845 ns, slow)
   branch_gates: failed on the damaged input, as it must
   gated_flops: failed on the damaged input, as it must
   gated_flops_spare: failed on the damaged input, as it must
   apb_budgets: failed on the damaged input, as it must
   r7_paths: failed on the damaged input, as it must
   utilization: failed on the damaged input, as it must
   power_idle: failed on the damaged input, as it must      (15.6% against 15)
   flat_timing: failed on the damaged input, as it must
   liberty_agreement: failed on the damaged input, as it must
   liberty_agreement: the scaled pass-through is among the figures out, as it must be

   SCAN chain 0: 631 flops, 694 of 694 bits wrong, first 1 after 0 shifts
   SCAN chain 1: 632 flops, pattern out after exactly 632 shifts
   ...
   SCAN FAIL 1 chains
   check_scan_shift: failed on the damaged netlist, on chain 0, as it must

The release 1.2.1 damaged cases are unchanged by default.

7. Not done here
================

- The own checks were not run again on the named views; the clean clone of
  run clones-one-pass-1.3 ran them.
- Hold at fast and the SRAM pin slew got worse against release 1.2.1, and
  their paths were not traced beyond the endpoints above.
