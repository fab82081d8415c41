.. ============================================================================
.. make_content_stamps.rst : stage rebuilds decided by content
.. ============================================================================

=========================
Run make-content-stamps
=========================

1. Cause
========

make decided every stage by file dates. A new checkout gives each source a
new date, so every stage was redone from synthesis. A build folder copied
back from the cache gets new dates in the order of the copy, so some stages
looked outdated and others did not.

2. Change
=========

Each stage now writes a stamp beside its first output. It holds the sha256
of every input and setting, then that of every output, in the format of
``sha256sum``. An input made by an earlier stage is represented by that
stage's stamp, so the digest of an output reaches every later stage. The
stamp of global routing from this run is shown below.

.. code-block:: text

   0fd87a279ec2f58a3223088be320c2222a3d8008660b719243a9e42750ef43fb  build/vma/5_2_cts.odb.stamp
   caaab3874b229a13ac79e365c66bc5dc7ef54639a742279236f77f4f10882cda  constraints/vma_func.sdc
   46924ca85ea22cafbdc30249bb4160f263372bcad950dad871915a69f46406bf  flow/vma/common.tcl
   6f9bca56e3953140a4dcdd81913f3fe79cec678d76c64fb45917f7d5680d936d  flow/vma/grt.tcl
   8e6e1be20deecf322fe42246dabcfcfa11746acc98c93e4b38689cc152691043  flow/vma/place_reports.tcl
   2a1875d74ef998fd140de7f76b3ef0118fa91f671deb2286bb41f94e8557d882  build/vma/5_3_grt.odb

One macro in the Makefile (``STAGE``) forms the head of every stage rule in
Makefile.flow and Makefile.pair, from synthesis to the views, the GDS, the
KLayout technology files and both pictures. Each recipe opens with
``STAGE_BEGIN``, which hashes the inputs before the tool starts, and closes
with ``STAGE_END``, which adds the outputs. The inputs are order-only
prerequisites, so make still builds a missing earlier stage first and stops
on a missing source, but it never compares dates. A stage is outdated when an
output or its stamp is missing, when an input or setting no longer matches
the stamp, or when an earlier stage is outdated. The lane count is a setting
of synthesis, and ``ECO_THREADS`` is one of the ECO stage. The checks of
Makefile.checks stay phony and have no stamps.

The input lists were completed in the same change. Every OpenROAD stage now
names ``common.tcl`` and the functional SDC, clock-tree synthesis and global
routing name ``place_reports.tcl``, the ECO stage names ``clock_power.tcl``
and the views name the shift-mode SDC. Each pair stage names its own script,
where the pair's floorplan used to depend on every pair script.
``synth-pair`` and ``pair-views`` now make their files only when these are
outdated. The variable for the macro's views in Makefile.pair was renamed,
because it replaced the one of Makefile.flow, and a views run in another
build folder copied its GDS into ``build/vma/views``.

A trial folder names the output that it starts from in ``STAGE_KEEP``. That
stage is then taken as it stands, and the next stage hashes the copied file
itself.

.. code-block:: text

   VMA_BUILD_DIR=build/NAME make VMA_BUILD=$PWD/build/NAME STAGE_KEEP=build/NAME/5_1_scan_chains.odb cts

3. Trial
========

The trial ran in a scratch clone of the repository whose ``build`` link
pointed to an empty folder. Short shell scripts came first on ``PATH`` in
place of ``openroad``, ``klayout`` and ``yosys``, and one replaced the ORFS
synthesis make through ``MAKE``. Each wrote the files that its script names,
with the time in them. ``generate_klayout_tech.py`` and the pair's ``sed``
ran as they are. The stand-ins are not kept in the repository. Every stage
goal of both levels was built from the empty folder (``synth`` to ``views``,
``final-image``, ``place-image``, ``synth-pair``, ``pair-views`` and
``pair-gds``), and the same cases were then run on the rules before the
change.

The table below gives the number of stage files that ``make -n --debug=b``
would remake over those 25 goals.

=====================================  ==========  ==============
Case                                   File dates  Content stamps
=====================================  ==========  ==============
After the build                        0           0
``touch`` of every committed file      26          0
``touch`` of ``flow/vma/grt.tcl``      17          0
Build folder copied back               12          0
Comment changed in ``grt.tcl``         17          17
=====================================  ==========  ==============

With the comment changed, make redid global routing, routing, the ECO stage,
the final stage, the GDS, the views and the final picture, then every pair
stage from the floorplan on, because the pair reads the macro's views.
Nothing before global routing ran. After that build ``make -n`` printed only
``Nothing to be done`` lines.

The mechanism was also run on the cases below.

* A stamp deleted with its output kept (``5_4_route``) made routing and every
  later stage outdated.
* ``route.tcl`` edited by the stand-in while routing ran left routing
  outdated after the run.
* A stage that failed left its output without a stamp, so it stayed
  outdated.
* ``VMA_LANES=4`` made synthesis and the floorplan outdated.
* In a trial folder that held only the scan-chain database, ``cts`` ran
  clock-tree synthesis alone, a second ``cts`` ran nothing, and ``grt`` then
  ran global routing alone.
* An up-to-date ``make -n`` over the 25 goals took 0.25 s.

A missing input and a stage declared after one that reads it both stop make.
In the lines below ``CLONE`` stands for the folder of the scratch clone.

.. code-block:: text

   make: *** No rule to make target 'CLONE/flow/vma/route.tcl', needed by 'CLONE/build/vma/5_4_route.odb'.  Stop.
   Makefile.flow:107: *** CLONE/build/vma/5_3_grt.odb is read by a stage declared before it.  Stop.

4. Open points
==============

No real tool ran in this trial. The recipes are the same as before apart
from their first and last lines.

Recipes are not hashed, so an edit to a recipe in a Makefile does not make
its stage outdated. The stage's stamp must be deleted by hand. Files of the
PDK and of ORFS are inputs only where they were before (the two KLayout
templates), so an update of either is not seen.

An output that is replaced by hand without its stamp is not seen, because
later stages read the stamp and not the file.

The databases in ``build/vma`` and ``build/vma_pair`` were built before the
stamps and have none, so the next ``make`` redoes every stage unless its
outputs are named in ``STAGE_KEEP``.
