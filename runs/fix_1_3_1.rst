.. ============================================================================
.. fix_1_3_1.rst : release 1.3.1, held request of the register bridge off the APB reset
.. ============================================================================

=================
Run fix-1.3.1
=================

1. Question
===========

The 27 flip-flops of the register bridge's held request (``held_addr``,
``held_write``, ``held_wdata``, ``held_strb``) were cleared by the APB
reset in release 1.3. An APB reset in the core cycle before the core side
captures an owned request therefore hands the core an access that was never
issued: at zero delay a read of CTRL, and with the reset reaching the held
bits at different times any mix of address, write flag, data and strobes,
such as the write of 0x0003 meant for STATIC0 landing in CTRL and setting
ENABLE and FREE_RUN. That breaks the interface specification, section 9.2
("No core register changes as a result of an APB reset"), and section 9.3,
which holds the request stable while it crosses.

Can the held request be taken off the APB reset in metal and via layers
alone on the release 1.3 layout, so that the result proves equal to the
mended RTL, keeps every target of release 1.3, and signs off at both
levels?

2. What was run
===============

1. ``rtl_1_3_1/vma_reg_bridge.sv``: the held request's ``always_ff`` on
   ``held_clk`` without a reset. It is loaded only on a launch, and no
   launch happens while the APB domain is in reset (the launch waits for
   ``apb_known``, which the APB reset clears). The held reply already had
   no reset. ``designs/vma_1_3_1.json`` and ``designs/vma_pair_1_3_1.json``
   name the file in place of its ``rtl/`` twin, and ``make synth-1.3.1``
   synthesises the mended function into ``build/vma_1_3_1/1_synth.v`` for
   sign-off's equivalence (41,787 cells, as release 1.3; nothing places
   it).
2. ``make check-bridge-reset`` and ``make check-bridge-reset-bad``: the
   bridge alone in Icarus Verilog with the kit's clock-gate latch, core
   clock 120 MHz, APB clock 50 MHz, an owned write of 0x0003 to STATIC0
   (word 0x10) and, after the reset, a read of it claimed in the first
   cycle after the reset ends. Its capture edge c5 lies at 287.488 ns. The
   APB reset (100 ns) is placed at 401 times from c5 - 40.05 ns to
   c5 + 39.95 ns in 0.2 ns steps, the core reset at 161 times in 0.5 ns
   steps. Each point fails on an access that was not issued, on a held
   request or reply that changes at any time but its own launch, or on a
   recovery read that is refused, not performed, or answered wrongly.
3. ``flow/vma_1_3_1/fix.tcl`` (``make fix-1.3.1``) on
   ``build/vma_1_3/6_final.odb`` at 8 threads: each held flop's
   ``RESET_B`` leaves the net ``apb_rst_n_sync`` and joins the nearest
   tie-high net that has a load left under the kit's fanout limit of eight,
   nearest pairs first; a free spare tie-high cell serves only where none
   is left. The changed nets lose their wires, and
   ``global_route -start_incremental`` / ``-end_incremental`` and
   ``detailed_route`` route them again, followed by the antenna check
   (with the spare diodes as the repair, which was not needed).
4. ``make gds-1.3.1 views-1.3.1 spare-map-1.3.1 image-1.3.1`` and ``make
   release-views-1.3.1`` into ``views_1_3_1/``; the GDS library is
   ``vma_layout_1_3_1`` (``flow/vma_1_3_1/layout_revision.py``).
5. ``signoff run signoff/vma_1_3_1.toml --record`` with ``[frozen]``
   against the release 1.3 database, ``make pair-1.3.1`` (the row on the
   release 1.3.1 views), ``signoff run signoff/vma_pair_1_3_1.toml
   --record``, the parasitics of both levels, and the own checks:
   ``make -k checks-1.3.1`` (``check-fix-layers`` against the release 1.3
   GDS among them), ``make checks-bad-1.3.1``, ``check-scan-1.3.1``,
   ``check-reset-x-1.3.1``, ``check-pins-1.3.1`` and its damaged case, and
   ``check-clock-tree-path-1.3.1``.

3. Findings
===========

Bridge
------

.. code-block:: text

   make check-bridge-reset (release 1.3.1 bridge)
   apb_reset  401 points: 32 not issued, 127 dropped, 242 performed as issued, 0 wrong,
              0 recovery failures, 0 with a held value changed outside its launch
   core_reset 161 points: 0 not issued, 97 dropped, 64 performed as issued, 0 wrong,
              0 recovery failures, 0 with a held value changed outside its launch
   bridge_reset: PASS

   make check-bridge-reset-bad (release 1.3 bridge)
   apb_reset  401 points: 32 not issued, 127 dropped, 200 performed as issued, 42 wrong,
              0 recovery failures, 369 with a held value changed outside its launch
   apb_reset wrong accesses for reset times c5-8.25 to c5-0.05 ns
   apb_reset  c5-8.25 ns: WRONG [core access: write 0 addr 00 wdata 0000 strb 00,
              performed at c5+8.33 ns], UNSTABLE [held request changed outside a launch ...]
   check_bridge_reset failed on the release 1.3 bridge, as it must

With the release 1.3 bridge, every APB reset after the launch clears the
held request at once (369 points), and the 42 that start in the core cycle
before c5 give the core the cleared request as an access. With the mended
bridge no held value moves under either reset, so the time at which the
reset reaches each held bit no longer matters; the simulation does not
model such per-bit arrival times.

Patch
-----

No cell was added, moved, resized or removed but for one: the free
tie-high cell of spare group ``north_9``, which had no connection in
release 1.3, now drives four of the flops, and sign-off's frozen check
counts it as added. The other 23 flops joined the tie-high nets of five
tie cells of the design (``tie_113``, ``tie_115``, ``tie_116``,
``tie_126``, ``tie_131``), each left at eight loads or fewer. Lines of
``build/vma_1_3_1/reports/fix_patch.rpt``:

.. code-block:: text

   north_9    tie_high   spare_north_9_tie_high           held request reset, tied high

   u_bridge.held_addr\[1\]$_DFF_PN0_   sg13g2_sdfrbpq_1  tie_net_131            tie_131                  9.48
   u_bridge.held_wdata\[13\]$_DFF_PN0_ sg13g2_sdfrbpq_1  tie_net_115            tie_115                107.04
   u_bridge.held_wdata\[14\]$_DFF_PN0_ sg13g2_sdfrbpq_1  held_reset_tie_north_9 spare_north_9_tie_high  99.24

   tie_net_115                                        137.9      6
   held_reset_tie_north_9                             108.6      4
   apb_rst_n_sync                                      59.8      2

The longest new connection runs 107 um between cell origins, and the
longest changed net is ``tie_net_115`` at 137.9 um. 15 nets were routed
again by the script: the six tie nets, the APB reset's distribution nets
that lost the 27 loads, and ``apb_rst_n_sync``. Detailed routing ended
without violations, and the antenna check found none, so no spare diode was
used. Sign-off's frozen check counts 599 nets routed again, since the
router also moved neighbouring wires.

Sign-off
--------

.. code-block:: text

   signoff run signoff/vma_1_3_1.toml -j 7 --record
   PASS  frozen       7 of 7 items passed   (cells added 1, removed 0, resized 0, moved 0; 599 nets rerouted)
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed, 4558 s
   SIGNOFF PASS vma-1_3_1: 31 passed; not applicable: levels, faults, record

   signoff run signoff/vma_pair_1_3_1.toml -j 7 --record
   SIGNOFF PASS vma_pair-1_3_1: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` as new rows. An
earlier run of the macro's layout and logic checks alone (``--only``, 14
checks) passed on the same database before the views were built.

================================  ==================  ==========================================
Figure                            Release 1.3         Release 1.3.1
================================  ==================  ==========================================
macro setup, slow                 +0.313 ns           +0.312 ns, ``u_frame_mem.g_bank[6].data_q[1]``
                                                      to ``u_accum.wr_data[30]``
macro hold, fast                  +0.013 ns           +0.013 ns, ``u_readout.rd_addr[4]`` to the
                                                      bank 0 SRAM's ``A_ADDR[2]``
timed endpoints                   28,370              28,316
power, typical (workload)         12.72 mW            12.72 mW
IR drop                           0.032%              0.032% (0.39 mV)
coverage, lines / branches        605 / 203           599 / 201, all covered
mutants, ``vma``                  30 / 20 caught      30 / 20 caught
row setup / hold                  +0.042 / +0.088 ns  +0.042 / +0.088 ns
row DAC outputs, slow             +0.503 ns           +0.503 ns (``dac1_update``)
mutants, ``vma_pair``             29 / 19 caught      29 / 19 caught
================================  ==================  ==========================================

The 54 timed endpoints fewer were not listed pin by pin; the change that
removes timed checks is the 27 reset pins now tied high. The largest
change in the Liberty views is 0.026 ns at slow, on the setup arc of
``w_apb_pwdata[14]`` (0.543 ns against 0.517 ns), whose input wire the
router moved; the clock-tree path moved by at most 0.001 ns.

Own checks
----------

``make -k checks-1.3.1`` gave 48 CHECK lines, all PASS, among them:

.. code-block:: text

   CHECK core_clk_insertion_slow_ns 2.423 2.7 PASS
   CHECK core_clk_skew_slow_ns 0.470 0.6 PASS
   CHECK clock_slew_typ_func_ps 99.1 150 PASS
   CHECK apb_pass_request_ns 1.094 1.5 PASS
   CHECK apb_pass_response_ns 1.280 1.5 PASS
   CHECK apb_input_register_ns 1.894 2.4 PASS
   CHECK apb_register_output_ns 1.835 2.4 PASS
   CHECK r7_bank6_slack_ns 0.312 0.0 PASS
   CHECK utilization_floorplan_pct 53.2 50.0-56.0 PASS
   CHECK flat_setup_slack_slow_ns 0.039 0.0 PASS
   CHECK flat_hold_slack_fast_ns 0.013 0.0 PASS
   CHECK liberty_disagreements 0 0 PASS
   CHECK gds_layers_changed_outside_metal 0 0 PASS

The idle-power check of that pass held the figure to the 15% of release
1.2.1; ``checks-1.3.1`` now holds it to release 1.3's 12%, and the check
was run again with that limit: ``CHECK power_idle_pct 6.5 12 PASS``
(0.882 of 13.574 mW). The layer comparison with the release 1.3 GDS found
changes on Metal1 to Metal5 and Via1 to Via4 alone (Metal2 1,368 um2 and
Metal3 956 um2 of shapes changed, the most), none on the 25 other layers.

``check-scan-1.3.1``: every chain out after exactly its length (631, 632
and 60 flops). ``check-reset-x-1.3.1``: no unknown control output after
reset on the mended RTL and the final netlist. ``check-pins-1.3.1``: 386
pins and the pin map equal to release 1.2.1's. ``check-clock-tree-path-1.3.1``:
largest shift +0.070 ns (bound 0.1 ns).

``make checks-bad-1.3.1`` saw each of its 14 damaged cases fail as it
must, the idle power at 15.6% against 12% and the scan case on chain 0
alone, and ``check-pins-1.3.1-bad`` failed on one moved pin.

``make build-manifest-1.3.1 RELEASE_RUN=fix-1.3.1`` found the 41 rows of
the release 1.3 macro equal and wrote 39 release 1.3.1 rows; ``make
check-build-1.3.1`` then read 39 of 39 the same.

4. Not run or not checked
=========================

- The simulation does not model the reset reaching each held bit at its
  own time. It checks instead that no held bit changes under either reset,
  and sign-off's equivalence proves the layout's held flops to have no
  active reset.
- The fix was built at 8 threads only.
- No clean clone has rebuilt release 1.3.1 in one ``make signoff``.
