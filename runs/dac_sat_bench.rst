.. ============================================================================
.. dac_sat_bench.rst : saturation-flag tests on release 1.2 and metal revision 1
.. ============================================================================

==================
Run dac-sat-bench
==================

1. Scope
========

Release 1.2.1 (metal revision 1) adds STATUS.DAC_SAT and INFO.METAL_REV. The
bench at commit 66f771f models both and adds nine tests. Each of them was run
alone through ``scripts/run_bench.sh`` (Verilator 5.046) on two sets of RTL,
at 8 and at 4 lanes, as listed below.

========================  ====================================================
RTL                       Files
========================  ====================================================
release 1.2               the design's file list with ``vma_regs.sv``,
                          ``vma_mac_lane.sv``, ``vma_mac.sv`` and ``vma.sv``
                          taken from ``rtl/``, built in a work folder from a
                          copy of ``designs/vma.json`` (not kept)
metal revision 1          the design's file list, which takes these four
                          files from ``rtl_rev1/``
========================  ====================================================

The whole bench, the sign-off coverage and the sign-off mutants were then run
on the metal revision 1 RTL.

2. Release 1.2 RTL
==================

Every new test fails on the release-1.2 RTL at both lane counts. Each test
also reports the two reads of INFO that every test makes at its start,
because METAL_REV reads 0 there. The first other failure of each test at 8
lanes is shown below. At 4 lanes the lines are the same apart from the cycle
numbers.

.. code-block:: text

   sat_clamp    BENCH FAIL vma cycle 1039: gate 0 above +32,767: STATUS[10] read 0, expected 1
   sat_exact    BENCH FAIL vma cycle 1533: gate 2 at 32,767 + 1/2: STATUS[10] read 0, expected 1
   sat_partial  BENCH FAIL vma cycle 2330: cancelling products, gate 6 at 32,768: STATUS[10] read 0, expected 1
   sat_clear    BENCH FAIL vma cycle 1089: set: STATUS[10] read 0, expected 1
   sat_collide  BENCH FAIL vma cycle 1197: read, update offset -4: DAC_SAT read 0, expected 1
   sat_enable   BENCH FAIL vma cycle 1094: after ENABLE fell: STATUS[10] read 0, expected 1
   sat_reset    BENCH FAIL vma cycle 1039: set: STATUS[10] read 0, expected 1
   info_rev     BENCH FAIL vma cycle 588: INFO read 00000801 with pslverr 0, expected 00001801 (METAL_REV 1, LANES 8, ID 1)
   saturate     BENCH FAIL vma cycle 3105: read of STATUS returned 00000003: STATUS bit 10 read 0, model holds 1 over the access
                vma_tb: 399 of 768 updates clamped, DAC_SAT read 1 0 times and 0 165 times

The number of failures that each test reported is given below.

=============  ======================  ======================
Test           8 lanes                 4 lanes
=============  ======================  ======================
sat_clamp      40                      40
sat_exact      10                      10
sat_partial    4                       4
sat_clear      20                      20
sat_collide    65                      65
sat_enable     8                       8
sat_reset      8                       8
info_rev       6                       6
saturate       94                      107
=============  ======================  ======================

The release-1.2 RTL has no way to report a clamped word, so the change of
the RTL after freeze is needed for this function. The tests whose purpose is
a word that must not set the flag (sat_exact, sat_partial) fail there on the
cases in which the flag must be set.

3. Metal revision 1 RTL
=======================

All nine tests pass at both lane counts. The whole bench, with the new tests
in the run ``dac_sat,saturate``, passes as well. Its twelve runs took 12.45 s
at 8 lanes and 14.23 s at 4 lanes. The sustained run clamped 399 of its 768
updates and read DAC_SAT 93 times as 1 and 72 times as 0 at 8 lanes, 108 and
93 times at 4 lanes, with every read and clear checked against its access
cycle.

The sign-off runs are listed below. Both used 4 jobs on cores 8 to 11.

==========================================  ==============================================
Run (``--out``)                             Result
==========================================  ==============================================
``build/signoff/vma-cov``                   lock, design (12 runs, nothing inside the
(``--only lock,design,bench,coverage``)     design), bench 16 of 16 items, coverage:
                                            lines 100% (605 of 605), branches 100%
                                            (203 of 203); runs 22.1 s in the command
``build/signoff/vma-mutants``               30 of 30 caught (5 proved equivalent), 20 of
(``make mutants THREADS=4``)                20 control mutants caught, 187 s
==========================================  ==============================================

Two of the drawn mutants lie in the new logic, the negative clamp bound of a
lane (``'rounded < -22'sd32768' stuck at 0``) and a bit of the negative
saturated word, and the run ``dac_sat,saturate`` caught both.

4. Mutants of the new logic
===========================

The draw gives the new logic few mutants, so the changes below were also made
by hand in a copy of ``rtl_rev1/`` and run against the nine tests.

====================================================  =====  =============================
Change                                                Lanes  Tests that failed
====================================================  =====  =============================
second gate of a lane replaces the first's clamp      4      6 of 9
first gate of a lane alone counts                     4      4 of 9
set term without the output-load qualifier            8      none, see below
set term without the output-load qualifier            4      7 of 9
clamp at > +32,766                                    8      3 of 9
clamp at < -32,767                                    8      2 of 9
clearing write wins against a set                     8      sat_collide
clear without ``pstrb[1]``                            8      none, then sat_collide
clear from ``pwdata[8]``                              8      7 of 9
clear whatever ``pwdata[10]``                         8      sat_clear
set term left out of the sticky-gate enable           8      8 of 9
clamp from lane 3 alone                               8      8 of 9
set one edge early                                    8      sat_collide
set one edge late                                     8, 4   sat_collide
a CTRL write with ENABLE 0 clears the flag            8      6 of 9
flag 1 after reset                                    8      sat_clamp, sat_reset
METAL_REV 0                                           8      9 of 9
====================================================  =====  =============================

At 8 lanes the capture register holds 1 only in the cycle before the output
load, so the output-load qualifier changes no output there.

The clear without ``pstrb[1]`` first survived. The sticky-bit gate opens only
for a STATUS write with ``pstrb[1]`` = 1 or for a set term, so such a write
reaches the flag only in a cycle in which another sticky bit is set.
sat_collide now also sweeps a write of 1 with ``pstrb[1]`` = 0 against a
refused strobe that sets START_MISSED, from 6 cycles before its access cycle
to 2 after, and the change then failed there.

5. Result
=========

The outcome of each test on both sets of RTL is given below.

=============  ===========  ===========  ==================  ==================
Test           1.2, 8       1.2, 4       revision 1, 8       revision 1, 4
=============  ===========  ===========  ==================  ==================
sat_clamp      fail         fail         pass                pass
sat_exact      fail         fail         pass                pass
sat_partial    fail         fail         pass                pass
sat_clear      fail         fail         pass                pass
sat_collide    fail         fail         pass                pass
sat_enable     fail         fail         pass                pass
sat_reset      fail         fail         pass                pass
info_rev       fail         fail         pass                pass
saturate       fail         fail         pass                pass
=============  ===========  ===========  ==================  ==================

6. Not checked
==============

``make lanes4`` still repeats only the workload and settle runs, so the whole
bench at 4 lanes was run by hand here. The sign-off coverage and mutants build
the design at 8 lanes only, and the two-gate capture of the 4-lane build is
counted by neither. The hand-made changes of section 4 cover it.

The bench of ``vma_pair`` reads INFO through the same model. Its design file
still lists the release-1.2 files, so each of its eight runs fails on
METAL_REV (INFO read 00000800 and 00000801). With the four files of
``rtl_rev1/`` in its list, in a work folder, all eight runs passed (13.24 s).

Simulation on the netlists, equivalence and the layout were not run.
