.. ============================================================================
.. clones_one_pass_1_2.rst : release 1.2 built and signed off in one pass
.. ============================================================================

==========================
Run clones-one-pass-1.2
==========================

1. Scope
========

This run builds release 1.2 from committed files alone, in one pass, and
signs it off: two clean clones of commit ``5b436d2``, each with an empty
build folder of its own at a different path, each running ``make signoff``
once. Commit ``5b436d2`` differs from the release commit ``2a614c6`` in
documents, run records and the layout picture only (``git diff --stat
2a614c6 5b436d2`` lists README.md, doc/ and runs/), so every stage input is
that of the release commit.

=====  ===================  ================================
Clone  Cores (``taskset``)  Command
=====  ===================  ================================
A      0 to 7               ``SIGNOFF_FLAGS=--release
                            FLOW_CPUS=0-7 ECO_CPUS=0-7
                            taskset -c 0-7 make signoff``
B      7 to 14              ``FLOW_CPUS=7-14 ECO_CPUS=7-14
                            taskset -c 7-14 make signoff``
=====  ===================  ================================

Each checkout lay in a folder of its own, with ``build`` a link to an empty
folder outside the checkout. In the commands and log lines quoted below,
``CLONE_A`` and ``CLONE_B`` stand for the folders of the two checkouts.
The flow, ECO and row stages ran at 8 threads and ``signoff run`` at
``-j 8``, the counts of the manifest. Both started at 19:35:46 UTC and
shared core 7; the machine ran nothing else.

2. Steps and times
==================

``make signoff`` runs ``scripts/signoff_all.sh``: the macro to GDS with its
views and spare-cell map, the macro's sign-off and parasitics, the row to
GDS, the row's sign-off and parasitics, the own checks, and ``make
check-build``. The times below are seconds from the start, read from the
modification times of each step's last output.

===============================================  ========  ========
Step ended                                       A, s      B, s
===============================================  ========  ========
synthesis (``vma/1_synth.v``)                    35        35
macro GDS (``vma/6_final.gds``)                  4,102     4,056
macro views (``vma/views/vma_slow.lib``)         4,161     4,117
``signoff run`` of ``vma``                       5,069     5,790
row GDS (``vma_pair/6_final.gds``)               5,164     5,888
``signoff run`` of ``vma_pair``                  5,560     6,351
own checks and ``make check-build``, all done    6,602     7,308
===============================================  ========  ========

From an empty folder to both levels signed off and compared took 1 h 50
min in clone A and 2 h 2 min in clone B. B's macro sign-off ran beside A's
row build and own checks.

3. Results
==========

=======================================  ==============================  ==============================
Step                                     Clone A (``--release``)         Clone B
=======================================  ==============================  ==============================
``signoff run`` of ``vma``               SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
``signoff run`` of ``vma_pair``          SIGNOFF PASS, 30 checks         SIGNOFF PASS, 30 checks
``rebuilt`` of ``vma``                   11 of 11 items                  11 of 11 items
``levels`` of ``vma_pair``               1 of 1 items                    1 of 1 items
``record``, ``vma`` / ``vma_pair``       26 of 26 / 20 of 20 items       26 of 26 / 20 of 20 items
own checks                               47 CHECK lines, all PASS        47 CHECK lines, all PASS
``make check-build``                     56 files the same               56 files the same
failed steps                             0                               0
=======================================  ==============================  ==============================

``make compare-build COMPARE_WITH=CLONE_B/build``, run in clone A
after both ended, printed ``compare_build: PASS, 56 files the same``. The
47 CHECK lines of the two logs are the same lines.

Each log holds these lines, with the 56 ``same`` lines between the first
and the second (clone A shown; B's differ only in their paths)::

  compare_build: CLONE_A/build against CLONE_A/runs/build_manifest.txt
    (run rebuild-1.2, source 97c9c52094ca69d3ff354fbdcfa17f2e438da5a7),
    levels vma vma_pair
  compare_build: PASS, 56 files the same
  signoff_all: 0 steps failed

The sign-off summaries, the same in both clones::

  SIGNOFF PASS vma: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS vma_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

4. Figures
==========

The figures equal those of runs signoff-rebuild-1.2, pair-rebuild-1.2 and
clones-rebuild-1.2, as the bytes do.

==========================================  ==========================
Figure                                      clones-one-pass-1.2
==========================================  ==========================
``vma`` setup / hold, sign-off              +0.573 / +0.022 ns
``vma`` power, typical                      13.66 mW
cell area                                   662,194 um2
``vma_pair`` setup / hold, sign-off         +0.030 / +0.101 ns
core_clk insertion / skew, slow             2.399 / 0.524 ns
core_clk insertion / skew, typical          1.506 / 0.334 ns
core_clk insertion / skew, fast             1.014 / 0.236 ns
clock-tree slew, slow / typical / fast      145.7 / 92.7 / 59.2 ps
idle power                                  14.9%
gated flops                                 98.6%
APB budgets                                 1.082 / 1.228 / 1.925 /
                                            2.127 ns
R7, worst bank                              +0.606 ns (bank 6)
utilization at the floorplan                53.1%
flat setup, slow / typical / fast           +0.029 / +1.228 / +1.901 ns
flat hold, slow / typical / fast            +0.125 / +0.062 / +0.021 ns
Liberty figures out                         0 of 12,912
==========================================  ==========================

5. Not run, and limits of this run
==================================

* Both clones ran on one machine with one set of tool versions, those of
  the manifest. A build on another machine or with other tool versions was
  not run.
* Both clones ran at the manifest's thread counts. No other count was
  tried in this run.
* The step times are those of two clones sharing core 7, and overlap.

6. Log excerpt
==============

``runs/clones_one_pass_1_2_a.txt`` holds the step headers, the verdict of
every sign-off check, the sign-off summaries, the 47 CHECK lines and the
build comparison from clone A's log, taken by ``grep``. Clone B's log holds
the same verdict, summary and CHECK lines, with their times taken off, in
another order, since the checks end in another order.
