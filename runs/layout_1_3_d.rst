.. ============================================================================
.. layout_1_3_d.rst : release 1.3, attempt 4 (trunk and padding chains in the ECO stage)
.. ============================================================================

=====================
Run layout-1.3-d
=====================

1. Aim
======

Attempt 2 (run layout-1.3-b) met the idle target at 7.0% but its Liberty
clock-tree path lay up to +0.256 ns from release 1.2.1, against the 0.1 ns
bound. Its whole tree arrived about 0.2 ns late at slow, with the same
spread as release 1.2.1 (run clock-tree-path-groups). Attempt 4 keeps
attempt 2's layout up to the routed database and changes only the ECO
stage's sizing of the free-running tree, ``flow/vma_1_3/clock_power.tcl``.

2. Cause
========

The placement estimate takes 2.49 ohm and 0.145 fF per um for a clock net
(the platform's wire values). The routed and extracted trunk nets of
attempt 2 read 0.86 to 0.90 ohm and 0.14 fF per um (maximum RC):

==========================  ======  ===========  ============
Net                         Wire    Resistance   Capacitance
==========================  ======  ===========  ============
``clknet_port_core_clk``    447 um  446 ohm      64.3 fF
``clknet_repeater_1``       232 um  199 ohm      32.9 fF
``clknet_repeater_9``       ~250 um 426 ohm      36.8 fF
==========================  ======  ===========  ============

On the estimate the trunk from the clock pin to the root gates looked slow
enough for two repeaters, 0.24 ns from the port buffer's output to the gates
at slow. The padding chains at the pin (the MAC's and the register file's
directly clocked registers) were matched to that tree.

A side session on attempt 2's final database and its extracted parasitics
(slow, no derate) joined the trunk nets by hand and gave the joined net a
pi model of 0.7 ohm and 0.16 fF per um. With the second repeater out the
root gates' clock pins moved from 0.379 to 0.273 ns, and with both out (the
port buffer then drives the whole trunk) to 0.169 ns, while the pin-side
gates on the port buffer's net became later, the latest sink from 2.543 to
2.569 ns. The script was not kept.

3. Change
=========

Commit ``dbd1175`` changes the ECO stage of release 1.3 only:

- **Trunk.** The buffers from the port buffer that each feed more than
  half of their driver's clock pins, up to the first split, are taken out
  on trial, every set of them. The set whose tree gives the lowest mean
  sink arrival over the corners is kept, if the slew at the joined net's
  loads stays within the 0.15 ns target; a joined net's driver may take a
  larger buffer for it.
- **Joined nets.** The timer drops the routed parasitics of a net whose
  pins change. A net that the stage joins gets a pi model and Elmore delays
  from its pins' places, with 0.90 ohm and 0.145 fF per um, and gets it
  again before every reading of the arrivals, since a resized load drops
  it. Later estimates of changed clock nets in the session take the same
  wire values. The model reaches the slow corner's analysis only; at the
  fast corner a joined net reads its pins' load alone.
- **Late branches.** Besides upsizing, the step may take out a stage of a
  delay chain on a late path whatever the length of its nets. It aims at
  2.35 ns (was 2.40 ns), a change must take 0.5% of the summed lateness off
  (was 1%), and it makes at most 60 changes (was 40).
- **Both edges.** The stage's window reads the falling edge too, less half
  the period, since the models report both edges.

4. First pass
=============

The first pass (build folder ``build/vma_1_3_a4``, ``make final-1.3`` with
``STAGE_KEEP`` on a copy of attempt 2's routed database, at 8 threads) had
the trunk and late-branch changes without the model's renewal and read the
rising edge alone. The ECO stage saw 1.719 to 2.343 ns at slow, and the
extracted layout after the route 2.070 to 2.880 ns. A resized load had
dropped the model of its net, so a joined net read its pins' load alone,
and the smaller-buffer pass then slowed the MAC's pin-side subtree. The
trim stage took four of its delay buffers back up, to 2.633 ns.

==================================  ==================  ==================
Liberty clock-tree path, shift      Attempt 2           First pass
==================================  ==================  ==================
slow, min / max (rise)              +0.256 / +0.204 ns  +0.175 / +0.226 ns
typical, min / max (rise)           +0.164 / +0.111 ns  +0.103 / +0.081 ns
fast, min / max (rise)              +0.116 / +0.074 ns  +0.063 / +0.023 ns
==================================  ==================  ==================

The model's renewal and the falling edge went into commit ``dbd1175``.
The first pass was not signed off.

5. Record build
===============

``build/vma_1_3`` was built with ``make`` from commit ``dbd1175`` at 8
threads. Its stages up to the routed database are byte-equal to attempt
2's (SHA-256 of ``5_2_cts.odb`` and ``5_4_route.odb``). The ECO stage's
log:

.. code-block:: text

   clock power: before, fast 0.881 to 1.165 ns, slow 2.067 to 2.774 ns
   clock power: trunk without clkbuf_repeater_1, ..., mean sink 1.633 ns, slew 0.133 ns
   clock power: trunk without clkbuf_repeater_9, ..., mean sink 1.620 ns, slew 0.112 ns
   clock power: trunk without clkbuf_repeater_1 clkbuf_repeater_9, drivers sg13g2_buf_16,
                mean sink 1.524 ns, slew 0.158 ns
   clock power: late branches, fast 0.612 to 0.998 ns, slow 1.754 to 2.430 ns
   clock power: after, fast 0.612 to 0.997 ns, slow 1.754 to 2.429 ns
   clock balance: 4 cells, sinks from 1.986 to 2.429 ns at the slow corner
   extracted: core_clk 1.959 to 2.426 ns at slow, mean 2.237 ns, skew 0.466 ns;
              setup WNS 0.338 ns (slow), hold WNS 0.036 ns (fast) 0.198 ns (slow)

(The "before" window reads both edges, hence 2.774 against the 2.704 ns of
attempt 2's rising edge.) Taking both trunk repeaters out would have
gained another 0.1 ns of mean arrival, but the joined net's slew, 0.158 ns
with the port buffer at ``sg13g2_buf_16``, is past the target, so one
repeater went. The late-branch step took out 18 stages of delay chains
and upsized 12 buffers, and the stage changed 163 cells in all. The
estimate of the ECO stage and the extraction after the route now agree
within 0.03 ns at both ends of the window.

=====================================  ==================  ==================
Figure                                 Attempt 2           Attempt 4
=====================================  ==================  ==================
idle / busy power, typical             0.950 / 13.629 mW   0.882 / 13.574 mW
idle against busy                      7.0%                **6.5%**
extracted ``core_clk`` window, slow    2.162 to 2.603 ns   1.959 to 2.426 ns
(trim stage, derated)
Liberty clock-tree path, slow, min /   1.898 / 2.543 ns    1.713 / 2.363 ns
max (rise)
largest shift of that path, any        +0.256 ns           **+0.071 ns** (slow,
corner (bound 0.1)                                         min, rise)
=====================================  ==================  ==================

``make check-clock-tree-path-1.3`` on the record build's views:

.. code-block:: text

   slow  min_clock_tree_path  rise   1.713 ns, release   1.642 ns, shift +0.071 ns
   slow  min_clock_tree_path  fall   1.689 ns, release   1.676 ns, shift +0.013 ns
   slow  max_clock_tree_path  rise   2.363 ns, release   2.339 ns, shift +0.024 ns
   slow  max_clock_tree_path  fall   2.329 ns, release   2.338 ns, shift -0.009 ns
   typ   min_clock_tree_path  rise   1.080 ns, release   1.029 ns, shift +0.051 ns
   typ   max_clock_tree_path  rise   1.485 ns, release   1.471 ns, shift +0.014 ns
   fast  min_clock_tree_path  rise   0.723 ns, release   0.684 ns, shift +0.039 ns
   fast  max_clock_tree_path  rise   1.008 ns, release   0.993 ns, shift +0.016 ns
   CHECK clock_tree_path_shift_ns 0.071 0.1 PASS

``make check-pins-1.3``: 386 LEF pins and 386 map rows equal to release
1.2.1, ``CHECK pins_differing 0 0 PASS``. ``make check-power-idle``:
``CHECK power_idle_pct 6.5 15 PASS`` (busy 13.574 mW, idle 0.882 mW).

6. Sign-off
===========

``scripts/signoff_1_3.sh`` with ``SIGNOFF_FLAGS=--record`` ran sign-off,
the row and the own checks on the record build. ``signoff run
signoff/vma_1_3.toml -D build=build/vma_1_3 --record`` ended **SIGNOFF
PASS vma-1_3: 29 passed**, and the row rebuilt on the record build's views
(``make pair-1.3``) **SIGNOFF PASS vma_pair-1_3: 29 passed**; both wrote
their figures to ``runs/signoff.csv``. The script still listed both
sign-off steps as failed: ``scripts/signoff_pass.sh`` compared the whole
verdict line with "SIGNOFF PASS", and the command names the run after the
verdict. The script now reads the line's first two words, and a stand-in
with a passing verdict line (``make signoff-pass-good``) shows it.

=====================================  ==================  ==================
Figure                                 Attempt 2           Attempt 4 (record)
=====================================  ==================  ==================
setup, slow                            +0.002 ns           +0.313 ns
hold, fast / typical / slow            +0.023 / +0.069 /   +0.013 / +0.086 /
                                       +0.141 ns           +0.197 ns
power, typical (workload)              12.78 mW            12.72 mW
cell area                              659,569 um2         659,453 um2
``core_clk`` insertion / skew, slow    2.603 / 0.445 ns    2.424 / 0.470 ns
insertion / skew, typical              1.617 / 0.264 ns    1.521 / 0.292 ns
insertion / skew, fast                 1.088 / 0.182 ns    1.030 / 0.209 ns
clock slew, typical                    94.6 ps             99.1 ps
APB pass-through request / response    1.109 / 1.254 ns    1.094 / 1.280 ns
APB port to first register             1.939 ns            1.895 ns
owner register to ``w_apb_`` outputs   1.833 ns            1.833 ns
R7 paths, worst                        +0.513 ns (bank 6)  +0.313 ns (bank 6)
gated flops                            98.6%               98.6%
row setup / hold (sign-off)            +0.043 / +0.088 ns  +0.042 / +0.088 ns
row DAC outputs, slow                  +0.570 ns           +0.503 ns
flat setup / hold, slow                +0.002 / +0.141 ns  +0.039 / +0.197 ns
Liberty against flat timing            0 figures out       0 figures out
=====================================  ==================  ==================

The own checks passed: scan shift through all 4,483 scan flops
(``check_scan_shift: PASS``), four-state reset on the RTL and the final
netlist, the floorplan, branch gates (0 faults), gated flops, the APB
budgets, the R7 paths, utilization (53.2%), idle power, flat timing and
the Liberty agreement. Hold at fast fell from +0.023 to +0.013 ns and the
R7 paths from +0.513 to +0.313 ns with the shortened pin-side chains; the
ECO stage's hold repair keeps a 0.03 ns margin on its own estimate. The
DAC figure is the worst ``dac*`` endpoint of the row's slow setup report;
the row's ``e_frame_start`` margin was not read from this run.

7. Not done here
================

- The manifest rows of the release 1.3 build, ``signoff run --release``,
  the clean-clone ``make signoff`` and the switch of ``make signoff`` and CI
  to release 1.3 were not run in this run.
- The closest margin of the clock-tree path is the earliest sink at slow,
  +0.071 ns against 0.1 ns: the ECO stage's clock balance sets it, at the
  latest sink less 0.45 ns.
- The fast corner's window in the ECO stage reads a joined net with its
  pins' load alone, so it is optimistic for the trunk and the shortened
  chains; the extracted fast window was not compared with it.
