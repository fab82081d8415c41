.. ============================================================================
.. release_1_2.rst : clean-clone rebuild of the macro with spare cells
.. ============================================================================

=====================
Run release-1.2
=====================

1. Scope
========

This run builds the layout of release 1.2 from synthesis, twice, and compares
the two builds file by file. Two clean clones of commit ``8942e82`` were
made, A and B, each in a folder of its own and with an empty build folder.
Both started at 10:35 UTC with ``make gds views`` at 8 threads, A on cores 0
to 7 and B on cores 7 to 14. The wall times are those of a shared machine.

A stopped in the ECO stage with GRT-0703 after 3,319 s (section 3), and the
``make release-views`` and ``make signoff`` that followed in A stopped on the
same error or were ended. B was ended in the same stage before it reached
that point. Both clones then
checked out commit ``c52f104``, which fixes that stop, and make went on from
the ECO stage. The earlier stages were kept by their content stamps, since
the commit changed none of their inputs. During the ECO stage both clones
checked out commit ``fc86b9e``, which fixes the clock ECO stop found in run
spare-cells, so the clock ECO and every later stage ran on the flow of that
commit. The second pass took 3,828 s in A and 3,878 s in B, from the ECO
stage to the views.

A then ran ``make release-views`` and ``SIGNOFF_FLAGS=--record make
signoff``, which signs off both levels and runs the own checks. B built the
macro and the row only.

2. Changes of the flow
======================

The changes against release 1.1 are described in the run records named
below. This run is the first to build them together from synthesis.

==================================  ==========================================  =====================
Change                              Effect                                      Run record
==================================  ==========================================  =====================
spare-cell groups                   41 groups, 779 cells, fixed at the          spare-cells
                                    floorplan, 82 scan flops on the
                                    ``core_clk`` chains
split buffers of the clock tree     numbered in the order of the net names      cts-repeat
clock-net repair left out           no stale driver list in ``repair_design``   cts-repeat
writers                             GDS without dates, SPEF date emptied,       stage-repeat
                                    Liberty timing groups sorted, candidate
                                    lists in name order
row writers                         the same for the row's GDS and SPEF         row-dac-margin
DAC output delay cells              44 cells resized to ``sg13g2_buf_1`` by     row-dac-margin
                                    the ECO
scan ports of chain 7               moved to the north edge beside              spare-cells
                                    ``apb_pclk``
clock ECO parasitics                taken from placement again after the        spare-cells
                                    hold repair
==================================  ==========================================  =====================

3. Stops and fixes
==================

The ECO stage of commit ``8942e82`` removed the 44 DAC output delay cells
inside its incremental global route. Each removal merges the cell's input
and output nets, and the global router then found no routing segment at
the pin of the merged net. A stopped as below.

.. code-block:: text

   extracted loads: 15 buffers above 80% of the limit
   DAC outputs: 44 delay cells, hold 0.089 ns (fast) 0.267 ns (slow)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 410 GRT-0703

Commit ``c52f104`` resizes each of these cells to ``sg13g2_buf_1`` in place
of removing it. A resized cell keeps its pins and nets, so the incremental
route has nothing to rebuild, and the ``dac_data`` path loses most of the
cell's delay. The ECO of the second pass printed the lines below.

.. code-block:: text

   before the repair: setup WNS 0.052 ns TNS 0.000 ns (slow), hold WNS -0.012 ns (fast) 0.084 ns (slow)
   DAC outputs: 44 delay cells, hold 0.089 ns (fast) 0.267 ns (slow)
   DAC outputs: delay cells resized, hold 0.089 ns (fast) 0.267 ns (slow)
   after the repair: setup WNS 0.538 ns TNS 0.000 ns (slow), hold WNS 0.015 ns (fast) 0.077 ns (slow)
   after the repair: 0 electrical violations

The worst DAC hold slack belongs to an output without a delay cell, so it
did not move. The clock ECO of commit ``fc86b9e`` inserted two hold buffers
and went on to the end; the earlier flow had stopped there with RSZ-0074 in
run spare-cells. The clock trim stage found the tree within its limits and
resized one frame-start delay cell only.

.. code-block:: text

   [INFO RSZ-0032] Inserted 2 hold buffers.
   frame start: hold WNS 0.035 ns (fast) 0.120 ns (slow) after the repair
   clock ECO: 4 new cells, wires of 5 nets cleared
   extracted: core_clk 1.962 to 2.519 ns at slow, mean 2.185 ns, skew 0.557 ns; setup WNS 0.620 ns (slow), hold WNS 0.020 ns (fast) 0.063 ns (slow)
   frame start: register at 2.014 ns, mean sink 2.185 ns
   clock trim: 1 cells resized, wires of 2 nets cleared

4. Repeat
=========

Clone A's build was written to ``runs/build_manifest.txt`` (run
release-1.2, 56 outputs of both levels, with the tool versions and the thread
settings ``FLOW_THREADS``, ``ECO_THREADS`` and ``PAIR_THREADS`` at 8). The
two build folders were then compared by ``scripts/compare_build.py``, and
each was checked against the manifest. The comparison printed the lines
below, in which ``BUILD_A`` and ``BUILD_B`` stand for the two build folders.

.. code-block:: text

   compare_build: BUILD_A against BUILD_B, levels vma vma_pair
   same    vma/5_2_cts.def
   DIFFERS vma/5_3_grt.odb  sha256 437e900d72bf714d -> 87527b921b860f2c  bytes 39402895 -> 39402803
   same    vma/5_4_route.odb
   same    vma/views/vma_spare_map.txt
   same    vma_pair/6_final.gds
   compare_build: FAIL, 1 of 56 files differ
   first difference: vma/5_3_grt.odb

Every stage database, DEF, SPEF, GDS and view of both levels is the same in
A and B but the global-route database. Its 92 bytes of difference are
repeated entries in the pin lists of 20 access points, which the stage's
incremental pin access update writes a varying number of times (run
grt-access-points). The detailed router computes the access points again,
so the routing database and everything after it came out the same. The
manifest check passed for A (56 files the same) and failed for B on
``vma/5_3_grt.odb`` alone. ``make check-build-bad`` in A passed a
clock-tree database written again unchanged and failed, each on its file
alone, on one flop moved by three sites and on a GDS whose library date
alone was changed.

The clock-tree stage, which gave two databases from one input in run
release-1.0, gave the same ``5_2_cts.odb`` and ``5_2_cts.def`` in both
clones, as run cts-repeat had found for its fix. The release flow was not
built twice in one folder, and other thread counts were not tried here.

5. Figures
==========

The figures of release 1.1 and of this run are listed below. The flow
figures come from the stage logs, the others from the checks named in the
README's table.

=========================================  ======================  ======================
Figure                                     release-1.1             release-1.2
=========================================  ======================  ======================
instances at the floorplan                 33,364                  34,143, 779 spare
utilization at the floorplan               52.8%                   53.1%
scan chains 0 to 6, flops                  619 and 620             631 and 632
end of chain 7 from ``scan_out[7]``        2,439 um                193 um
ECO, setup slow / hold fast after repair   +0.370 / +0.036 ns      +0.538 / +0.015 ns
clock trim, ``core_clk`` latest / skew     2.628 / 0.553 ns        2.519 / 0.557 ns
views, setup slow / hold fast              +0.349 / +0.033 ns      +0.581 / +0.022 ns
sign-off, setup slow / hold fast           +0.348 / +0.033 ns      +0.570 / +0.022 ns
``core_clk`` insertion / skew, slow        2.623 / 0.554 ns        2.517 / 0.563 ns
clock-tree slew, typical, worst pin        108.7 ps                158.5 ps (fails)
register clock-pin slew, typical           92.8 ps                 92.7 ps
port buffers, farthest from its pin        12.8 um                 13.4 um
owner register to ``w_apb_`` outputs       1.853 ns                2.127 ns
R7 slack, worst bank                       +0.393 ns               +0.606 ns
gated flops                                98.5%                   98.6%
idle power against busy                    14.4%                   14.9%
routed instances                           41,129                  41,716
cell area (sign-off)                       652,828 um2             662,185 um2
power at typical (sign-off)                13.51 mW                13.65 mW
IR drop, ``vma``                           0.046%                  0.041%
``dac_data[60]`` arc, slow, 1 fF           3.499 ns                2.487 ns
slowest DAC arc, slow, 1 fF                3.499 ns                3.308 ns
                                           (``dac_data[60]``)      (``dac_data[38]``)
``w_apb_`` request hold arc, slow          0.096 ns                0.403 ns
row setup, slow                            +0.011 ns at            +0.030 ns at
                                           ``dac1_data[60]``       ``e_apb_paddr[7]``
row setup at the DAC outputs, slow         +0.011 ns               +0.182 ns
row hold, fast                             +0.121 ns               +0.101 ns
flat timing of the row, setup slow         +0.020 ns               +0.029 ns
Liberty figures out of 12,912              0                       0
``vma.gds``, bytes                         49,627,016              50,244,190
=========================================  ======================  ======================

6. Sign-off and checks
======================

Clone A ran ``SIGNOFF_FLAGS=--record make signoff`` after ``make
release-views``, each ``signoff run`` at ``-j 8``. The verdicts are listed
below.

=========================================  ==============================  =====================
Run                                        Verdict                         Name
=========================================  ==============================  =====================
``signoff run`` of ``vma``                 SIGNOFF PASS, 30 checks         signoff-release-1.2
``signoff run`` of ``vma_pair``            SIGNOFF PASS, 29 checks         pair-release-1.2
``signoff run --release`` of ``vma``       SIGNOFF PASS, 31 checks         release-bars-1.2
``signoff run --release`` of ``vma_pair``  SIGNOFF PASS, 30 checks         release-bars-1.2
=========================================  ==============================  =====================

Sign-off of ``vma`` read setup +0.570 ns at slow and hold +0.022 ns at
fast, port skew 0.214 ns in functional mode (0.322 ns in shift mode against
1.2 ns), register clock-pin slew 92.7 ps at typical, IR drop 0.041%
(0.49 mV), power 13.65 mW at typical, mutants 30 of 30 and 20 of 20, line
and branch coverage 100%, no DRC marker and no router violation. LVS
compared 155,630 instances and 42,155 nets, the SRAM a black box. Sign-off
of ``vma_pair`` read setup +0.030 ns at slow (``w_apb_paddr[7]`` to
``e_apb_paddr[7]``), hold +0.101 ns at fast, IR drop 0.021% and mutants
96.7% / 95.0%.

The row's thinnest setup path carries two ``sg13g2_dlygate4sd3_1`` of the
row's hold repair in front of the first macro:

.. code-block:: text

   8.0064 ^ w_apb_paddr[7] (in)
   8.5943 ^ hold718/X (sg13g2_dlygate4sd3_1)
   9.3211 ^ hold719/X (sg13g2_dlygate4sd3_1)
  10.3434 ^ u_vma0/e_apb_paddr[7] (vma)
  11.2099 ^ u_vma1/e_apb_paddr[7] (vma)
  11.3702 ^ e_apb_paddr[7] (out)
           0.0298   slack (MET)

The hold arcs of the ``w_apb_`` request inputs rose from 0.096 to 0.403 ns
at slow and from 0.055 to 0.181 ns at fast, so the row pads these inputs
more than in release 1.1. The row's DAC outputs now have +0.182 ns, at
``dac1_data[38]``. Its output delay cell also drives the scan input of
``u_mac.g_lane[1].u_lane.sum[35]``, so the ECO, which takes only cells with a
single load, left it as an ``sg13g2_dlygate4sd3_1``.

``make check-scan``, ``make check-reset-x``, ``make check-floorplan`` and
``make pair-tm2`` passed in ``make signoff``. ``make checks`` then stopped
at ``make check-clock-tree``, which failed on the clock slew at the typical
corner (section 7):

.. code-block:: text

   clock slew typ func: 8401 pins, 5 over the limit, 0 unreadable, worst 158.5 ps at u_regs.u_branch_gate.u_icg_3/CLK (sg13g2_slgcp_1)
   CHECK core_clk_insertion_slow_ns 2.517 2.7 PASS
   CHECK core_clk_skew_slow_ns 0.563 0.6 PASS
   CHECK clock_slew_typ_func_ps 158.5 150 FAIL

The other checks of ``make checks`` were run after it on the same build
folder and passed. Branch gates held 251 of 251 sinks, gated flops were
98.6% with the 82 spare flops behind their gates, and the APB budgets read
1.082, 1.228, 1.925 and 2.127 ns. R7 slack was +0.606 ns at worst (bank 6),
utilization 53.1% at the floorplan, and idle power 14.9% of 15% (2.157 of
14.479 mW). Flat timing of the row read +0.029 ns setup at slow and
+0.021 ns hold at fast, and the Liberty models agreed with it, 0 of 12,912
figures out at every corner and mode.

7. Failed or not checked
========================

* ``make check-clock-tree`` failed. Five clock-tree pins are over 150 ps at
  the typical corner, the worst ``u_regs.u_branch_gate.u_icg_3/CLK`` at
  158.5 ps. All five are pins of ``delaynet_8_core_clk``, the net of the
  ``sg13g2_buf_4`` ``delaybuf_8_core_clk``, onto which the clock ECO hung
  the frame-start register's delay cell in this run. The clock trim stage
  only resizes the frame-start delay cell and the late delay buffers, so it
  left the driver as it was. The item is listed in ``signoff/pending``.
* ``make checks`` stopped at that check. The checks after it were run in a
  second session on the same build folder, from a checkout whose check
  scripts are those of ``fc86b9e``.
* The global-route database differs between the clones (section 4). The fix
  was not in the flow of this run.
* The ECO stage of both clones ran on commit ``c52f104`` and every later
  stage on ``fc86b9e``, and the clones changed commit while the ECO stage
  ran. A clean build of one commit in one pass was not made.
* ``make signoff`` of clone B at the release commit was not run. B built the
  macro and the row, and its files were compared with A's.
* The ``dac_data[38]`` delay cell, which the ECO leaves, was not taken out
  by hand or by another rule, and the row's hold padding on the ``w_apb_``
  request inputs was not looked into.
* Idle power passed with 0.1% to spare, and its rise from 14.4% was not
  broken down.
* No metal-only fix was made on the layout, so the spare cells and the rules
  of the integration notes, section 8, were not tried on a change.
* The wall times are those of a machine shared with other runs.
