.. ============================================================================
.. signoff_layout_second.rst : timing and layout sign-off after the clock fixes
.. ============================================================================

===============================
Run signoff-layout-second
===============================

1. Result
=========

With the clock fanout split, the far leaf sinks buffered and the SRAM clock
pins moved up their delay chains, fourteen of the fifteen timing and layout
checks pass. Only ``electrical`` fails, on slew and load.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 13 pins over; worst place15112/A 2.699 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_frame_mem.g_bank[2].data_q[29]$_DFF_PN0_/Q 354.4 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 4 pins over; worst u_frame_mem.g_bank[7].u_sram.u_macro/B_DIN[18] 0.4849 ns (at most 0.476)

The table below compares the two sign-off runs.

===========================  ===========  ===========
Figure                       First        Second
===========================  ===========  ===========
setup slack, slow            0.204 ns     0.313 ns
hold slack, fast             -0.036 ns    0.025 ns
hold slack, typical          -0.002 ns    0.067 ns
mean core_clk arrival, slow  1.792 ns     1.768 ns
core_clk skew                0.349 ns     0.429 ns
clock-pin slew, typical      166.9 ps     50.4 ps
port skew                    0.191 ns     0.278 ns
clock buffers over fanout 8  7            0
slew pins over, slow         19           13
capacitance pins over, slow  2            4
IR drop                      0.107%       0.095%
power                        21.25 mW     21.55 mW
===========================  ===========  ===========

2. Open
=======

The remaining pins are long data nets: the write data from the sum register
to the SRAM ``B_DIN`` pins of both stacks, two read registers of bank 2
driving their 1 mm nets to the centre, and one gate (``_57883_``) driving two
repair buffers at 2.7 ns of slew. Repair at global route with 20% margin did
not see them over the limit, because the global-route estimate of these nets
is lower than the extracted load by more than that. The next step is a repair
of these nets on extracted parasitics before detailed routing is closed, or a
larger margin for nets that run over the SRAM channels.

DRC and LVS (``--only decks``) have not been run on this GDS.
