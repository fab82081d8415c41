.. ============================================================================
.. signoff_layout_first.rst : first timing and layout sign-off of vma
.. ============================================================================

===============================
Run signoff-layout-first
===============================

1. Result
=========

The first routed ``vma`` (trunk repeaters every 300 um, detailed routing clean
after two antenna rounds) was judged with
``signoff run signoff/vma.toml --only timing,layout``. Twelve checks passed
and three failed.

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 19 pins over; worst u_frame_mem.g_bank[7].u_sram.u_macro/B_DIN[17] 0.7243 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_frame_mem.g_bank[2].data_q[17]$_DFF_PN0_/Q 350.9 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_mac.g_lane[1].u_lane.gclk/X 32 (at most 8)
   FAIL  slack        38 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.035735 ns (at least 0), u_accum.rd_addr[9]$_DFF_PN0_/Q to u_frame_mem.g_bank[3].u_sram.u_macro/A_ADDR[7]; 6 of 9174 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.002427 ns (at least 0), same path; 2 of 9174 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 166.91 ps (at most 150), u_bridge.ack_toggle$_DFF_PN0_/CLK; 2 of 4282 pins over

The figures that passed are listed below.

===========================  ==============
Figure                       Value
===========================  ==============
setup slack, slow            0.204 ns
mean core_clk arrival, slow  1.792 ns
core_clk skew                0.349 ns
port skew                    0.191 ns
router violations            0
antenna                      clean
IR drop                      0.107% (1.28 mV)
power                        21.25 mW
utilization                  58.6%
===========================  ==============

2. Causes
=========

Fanout. The tree builder drove each cluster buffer of a small gated subtree
(MAC lanes, the vector register, the raster settings) straight from the
subtree's root, 16 or 32 of them, because at 300 um between repeaters such a
subtree got no level of its own.

Clock slew. A leaf of the ungated ``core_clk`` tree stood in the SRAM channel
at (544, 824) um and drove ``u_bridge.ack_toggle``, ``u_bridge.access_q`` and
``u_frame_start.e_frame_start``, about 850 um away.

Data slew and load. Repair at global route met the Liberty limits on the
estimated wires, but sign-off extracts with 12% more capacitance at the slow
corner, and the write-data nets to the SRAMs and two read-register outputs
ended 20% over.

Hold. Repair at global route kept 0.1 ns of margin, and the SRAM address
inputs lost 0.14 ns of it to extraction at the fast corner. The typical corner,
which the flow does not repair, followed within 3 ps.

3. Fix
======

After the tree is built, every clock buffer that drives more than eight pins
has its loads halved by position until each group holds eight, with a new
``sg13g2_buf_16`` at each group. On leaf nets, loads more than 250 um from the
driver are grouped (100 um at most across) and get a buffer beside them. This
split 25 nets with 65 buffers. Repair at global route keeps 20% slew and
capacitance margin.

For hold, a margin of 0.2 ns at global route was tried first. It put 2,557
endpoints under repair, and after ten minutes the first iteration had not
ended, so the run was stopped. The cause was fixed instead. The SRAM clock
pins were the latest sinks, each behind a chain of up to eight delay buffers
that balanced them to the gated read registers. Each SRAM pin now moves up its
chain while the arrival there stays above the mean sink arrival less 0.1 ns,
and no net gets more than eight loads. Moving every pin three buffers up was
tried before and made one SRAM the earliest sink (skew 0.694 ns in the
estimate). The bounded move took 10 of the 16 pins up, and the latest sink is
now a flip-flop. The hold margin stays at 0.1 ns.
