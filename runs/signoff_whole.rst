.. ============================================================================
.. signoff_whole.rst : whole sign-off runs of vma and vma_pair
.. ============================================================================

=====================================================
Runs signoff-whole-first to -fourth
=====================================================

1. vma
======

The first whole run (``signoff run signoff/vma.toml``, on the database of
run final-pass) ended SIGNOFF OPEN: 27 checks passed, and slack,
electrical and record were open. After the ECO stage of run eco-routed the
second whole run, with ``--record``, ended SIGNOFF PASS, and its figures are
in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 171 s
   PASS  electrical   19 of 19 items passed, 171 s
   PASS  lvs          10 of 10 items passed, 442 s
   PASS  gatesim      22 of 22 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1411 s
   SIGNOFF PASS vma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the passing run are listed below.

=================================  ================================
Figure                             Value
=================================  ================================
setup, slow corner (func)          +0.003 ns
hold, fast corner (func)           +0.015 ns
setup / hold, shift mode           +18.141 / +0.015 ns
core clock latency (mean, slow)    1.906 ns
clock skew (sign-off's figure)     0.874 ns
clock-pin slew, typical            74.9 ps
IR drop                            0.084%
power (workload)                   14.36 mW
placed cells, cell area            42,000, 644,281 um2
utilization                        57.6%
wire length                        2.634 m
=================================  ================================

After the clock balance of run eco-clock-balance, the third whole run, again
with ``--record``, ended SIGNOFF PASS with 29 checks, and replaced the
figures in ``runs/signoff.csv``: setup +0.055 ns, hold +0.007 ns, mean
core clock latency 2.308 ns at slow, sign-off's skew figure 0.477 ns
(0.874 ns before), clock-pin slew 77.6 ps, power 14.44 mW, 42,323 placed
cells and 57.8% utilization.

After the clock-tree sizing of run eco-clock-power, the fourth whole run,
with ``--record``, ended SIGNOFF PASS with 29 checks, and its figures are
now those of ``runs/signoff.csv``: setup +0.065 ns, hold +0.039 ns, mean
core clock latency 2.198 ns at slow, sign-off's skew figure 0.435 ns,
clock-pin slew 144.8 ps at typical (limit 150 ps), power 13.49 mW, IR drop
0.087%, 41,984 placed cells and 57.6% utilization. DRC took 1,460 s.

The DRC and LVS decks treat the kit's SRAM as a black box, and density was
not checked. The whole run took about 25 minutes on six threads, most of it
in the DRC deck.

2. vma_pair
===========

The first whole run of the row, on its previous layout, failed on its
testbench: gatesim (a reset that never fell from a random start), coverage
(69.9% of lines) and mutants (22 of 30). LVS stayed open, since the macro
had no passing run of its own. The other 21 checks that had finished passed.
That run was stopped during its DRC deck once the layout it judged had been
replaced; its front, back, well and five of its six extra rule groups had
reported no violation.

The second whole run, on the layout of run pair-views-second with the
new testbench and ``--record``, ended SIGNOFF PASS. With ``vma`` signed off,
DRC and LVS take the macro as a black box that passed its own run, and
``levels`` passes.

.. code-block:: text

   PASS  slack        24 of 24 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  gatesim      14 of 14 items passed, 255 s
   PASS  lvs          10 of 10 items passed, 270 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vma_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Setup is +0.340 ns and hold +0.105 ns. The power figure (29.06 mW) counts
the macros by their Liberty models only.

The row was rebuilt on the views of run eco-clock-balance, and its third
whole run with ``--record`` ended SIGNOFF PASS with 29 checks again (setup
+0.193 ns, hold +0.105 ns). Rebuilt once more on the views of run
eco-clock-power, its fourth whole run ended SIGNOFF PASS with 29 checks
(setup +0.340 ns, hold +0.105 ns), and its figures are those of
``runs/signoff.csv``.

3. Not covered
==============

Both decks leave the kit's SRAM unchecked inside, and density is not checked
at either level. Sign-off does not judge idle power or the Liberty agreement,
which the own checks measure (``signoff/pending``).
