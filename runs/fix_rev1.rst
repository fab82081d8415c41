Run fix-rev1: metal revision 1 on the release-1.2 layout
========================================================

Question
--------

Can the sticky saturation flag STATUS[10] DAC_SAT and INFO[15:12]
METAL_REV = 1 be built in metal and via layers alone on the release-1.2
layout, from its spare cells, so that the result proves equivalent to the
new RTL and keeps every timing, clock and power target?

What was run
------------

1. The base netlist ``6_final.v`` of release 1.2 was read for the nets the
   change needs, and each candidate was simulated over its inputs: every
   lane's two partial clamp decodes at its result bits (an A21OI that is
   high for a positive overflow and an O21AI that is low for a negative one
   while ``result_load`` is high), the inverted ``result_load`` copy
   ``net13910``, the output-load copy ``net14269``, the STATUS read decode
   ``_26738_`` (address 0x01), the INFO read decode ``_26718_`` (0x0F), the
   STATUS write with byte strobe 1 ``_30432_``, a copy of ``reg_wdata[10]``
   (``net14981``), the NOR of the sticky terms ``_30436_``, the inverted
   access ``_30128_`` at the branch-enable NAND3B ``_70276_``, and the read
   register inputs of group 0's bits 10 and 12. Nets already at the kit's
   fanout of eight were avoided: each lane's clamp is rebuilt from the
   inputs of the two decodes, which have one load each.
2. The patch was planned on the spare-cell map, then the RTL was written
   with exactly its two registers at 8 lanes.
3. ``flow/vma_rev1/fix.tcl`` on ``build/vma/6_final.odb``, three trials in
   folders of their own, then ``make fix fix-gds fix-views fix-spare-map``
   at 8 threads into ``build/vma_rev1``, the record build.
4. ``signoff run`` on the record build, ``make check-clock-tree``,
   ``make check-power-idle`` and ``make check-fix-layers`` on it.

Findings
--------

The first trial joined the set term to the sticky NOR ``_30436_`` ahead of
both the sticky-status gate and ``_70276_``. The NOR lies on the
address-decode path into the 31 copies of the register-file branch gate,
and sign-off's slack check failed by 0.675 ns at slow
(``u_bridge.u_apb_state_sync.q`` to ``u_regs.u_branch_gate.u_icg_22/GATE``,
27 endpoints). Its frozen check also showed that the ``layers`` key lists
layers that must not change, so it was dropped in favour of
``base_layers``.

The second trial took the set term into the NAND3B's access input through
a NOR with ``reg_access``, whose driver stands 440 um away. That new load
broke the antenna ratio at the NOR's input and took a spare diode. The
third trial ANDs the set term with ``_30128_``, which already ends at the
NAND3B, and met the antenna rule without a diode. Its first sign-off run
counted one added cell, the free tie-low cell of ``centre_12``, which had no
connection in the base. The INFO[12] multiplexer's constant input was then
left on its own tie-low net, and the record build adds no cell.

The record build used 38 spare cells in 13 groups and left 28 groups
untouched. Some lines of ``build/vma_rev1/reports/fix_patch.rpt`` are given
below (slack at slow on global-route parasitics).

.. code-block:: text

   north_13   flop_0       spare_north_13_flop_0            u_mac.clamp_seen
   north_13   oai21        spare_north_13_oai21             set term, output load and clamp (as NAND2)
   north_4    buffer       spare_north_4_buffer             set term to the register file
   north_2    nand2        spare_north_2_nand2              register-file branch enable, access or set
   centre_9   oai21        spare_centre_9_oai21             sticky-status gate enable (as NAND2)
   centre_9   flop_0       spare_centre_9_flop_0            u_regs.dac_saturated_q

   sat_set_n                                       new      953.7     3.369
   sat_sticky_enable                               new      114.3     3.942
   sat_lanes47_any                                 new      498.1     3.088
   clknet_1_0__leaf_u_regs.sticky_clk           change      112.7

The clock-tree check on the record build gave the moved flag flop's clock
pin the figures below. The latest ``core_clk`` sink stayed at 2.399 ns at
slow and the skew at 0.524 ns.

=======  ============  =========  ==============================
Corner   Arrival (ns)  Slew (ps)  Hold slack at D, func / shift
=======  ============  =========  ==============================
slow     2.366         39.4       0.927 / 0.927 ns
typical  1.478         24.5       0.540 / 0.540 ns
fast     0.988         16.1       0.321 / 0.321 ns
=======  ============  =========  ==============================

The clock-tree check's new damaged case puts three delay cells ahead of
that clock pin. On the layout of the third trial it read a hold slack at
the data input of -0.593, -0.460 and -0.374 ns at slow, typical and fast,
and ``make check-clock-tree-bad`` saw it fail, as it must.

The base synthesis stamp ``build/vma/1_synth.v.stamp`` lists the 17
SystemVerilog files and one include file of ``rtl/`` and none of
``rtl_rev1/``, so the base still builds from the release-1.2 source. The
fix's synthesis stamp lists the four files of ``rtl_rev1/`` in place of their
twins, with 13 files and the include file of ``rtl/``. The base's 25
stage outputs were found equal to release 1.2 when the manifest's fix rows
were written (``compare_build: PASS, 25 files the same``).

``make check-fix-layers`` found changes on Metal1 to Metal5 and Via1 to
Via4 alone, and none on the 25 other layers of the GDS (integration notes,
section 8.4).

Sign-off and the own checks on the record build are compared with the
release below (runs signoff-rebuild-1.2 and rebuild-1.2 against
signoff-rev1 and fix-rev1).

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.2.1
=====================================  ======================  ======================
setup, slow                            +0.573 ns               +0.543 ns
hold, fast / typical / slow            +0.022 / +0.062 /       +0.022 / +0.063 /
                                       +0.125 ns               +0.105 ns
power, typical (workload)              13.66 mW                13.70 mW
idle power against busy                14.9% (2.162 of         14.9% (2.163 of
                                       14.484 mW)              14.525 mW)
``core_clk`` insertion / skew, slow    2.399 / 0.524 ns        2.399 / 0.524 ns
APB port to first register             1.925 ns                1.927 ns
R7 paths, worst                        +0.606 ns               +0.605 ns
IR drop                                0.041%                  0.041%
cells added, removed, resized, moved   --                      0, 0, 0, 0
nets routed again                      --                      411
=====================================  ======================  ======================

The worst setup path now runs from ``u_bridge.u_apb_state_sync.q`` through
``_30128_``, ``_30432_``, ``_30436_`` and the sticky input of ``_70276_`` to
``u_regs.u_branch_gate.u_icg_22/GATE``. The path through the fix's NAND and
inverter has +1.522 ns there (run fix-patch-timing, which corrects the
first reading of this record). The worst hold at slow is the scan
input of the moved flag flop, +0.105 ns. The busy power rose by 0.04 mW,
since the lane clamps switch with the rounded words, and the idle power by
1 uW, which the check's one decimal does not show.

Not run or not checked
----------------------

The patch report's slack column is timed in the fix's own session, not a
sign-off figure: it gave +3.136 ns for ``_30128_``, while sign-off's worst
setup path of the macro, +0.543 ns, runs through that net to a branch
gate's enable. Run fix-patch-timing found the gate enables counted as
endpoints there and the column about 2.6 ns optimistic from that session's
parasitics, and times the patch on the final database instead. The toggle counts of the idle run were read for
the fix's 38 new and renamed nets in the record build (each switches at most once in the 50 us window), but the
1 uW rise of the idle figure was not broken down by cell or net. The fix
was built and checked at 8 threads only.
