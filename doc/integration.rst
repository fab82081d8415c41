.. ============================================================================
.. integration.rst : placing four vma macros in the chip
.. ============================================================================

============================
manila-vma integration notes
============================

1. Macro and row
================

The chip places four ``vma`` macros in one row, abutted from west to east, all
in orientation R0. Each macro steps eight gate DACs and bins one charge
sensor. The APB bus and the frame-start strobe pass through every macro and
connect from one macro to the next by abutment, with no routing between them.
``vma_pair``, the two-instance test top, is built in the same way and proves
the abutment, the chains and the timing models.

1.1 Outline and pins
--------------------

The macro is 2,234.40 um wide and 1,508.22 um tall, so a row of four is
8,937.60 um x 1,508.22 um (LEF of run rebuild-1.2). Every west pin has its
east twin at the same height, layer and size. The signal pins are listed
below by edge, with positions from the macro's lower-left corner.

=====  =========  ====  ========================================================
Edge   Layer      Pins  Signals
=====  =========  ====  ========================================================
west   Metal3     89    ``w_apb_`` (54 in, 34 out) and ``w_frame_start``, from
                        y = 1,448.16 um (``w_apb_psel``) down to 1,226.40 um
                        (``w_frame_start``) at a 2.52 um pitch
east   Metal3     89    ``e_apb_`` and ``e_frame_start``, twins of the west pins
north  Metal4     133   ``apb_pclk`` (x = 39.84 um), ``apb_presetn``
                        (x = 45.12 um), ``scan_in[7]`` and ``scan_out[7]`` of
                        the APB chain, ``dac_data`` (word g above MAC lane g),
                        ``dac_update``
south  Metal4     73    ``core_clk`` (x = 1,117.44 um), ``core_rst_n``,
                        ``sensor_``, ``axis_``, ``id_strap``, the other scan
                        ports
=====  =========  ====  ========================================================

West and east pins are 1.0 um x 0.2 um and north and south pins 0.2 um x
1.0 um, all on the routing tracks. The pin map (``vma_pins.txt``) gives the
centre of every pin. ``VDD`` and ``VSS`` are TopMetal1 straps (section 6.1).

1.2 Order and instance ID
-------------------------

The position of a macro in the row, counted from the west end, must equal its
instance ID, which the chip ties on the ``id_strap`` pins. Each instance owns
the APB window selected by ``paddr[11:10]`` and gets a start delay of
R - 1 - ID, where R is the number of instances. The settings for a row of four
are listed below.

========  ============  =============  ===========  ===========================
Position  Origin x, um  id_strap[1:0]  START_DELAY  APB window (byte address)
========  ============  =============  ===========  ===========================
0 (west)  0.00          00             3            0x000 to 0x3FF
1         2,234.40      01             2            0x400 to 0x7FF
2         4,468.80      10             1            0x800 to 0xBFF
3 (east)  6,703.20      11             0            0xC00 to 0xFFF
========  ============  =============  ===========  ===========================

``id_strap[0]`` and ``id_strap[1]`` are at x = 1,021.44 um and 1,026.24 um on
the south edge. ``vma_pair`` ties each with its own tie cell beside the pin.
The constraints time ``id_strap`` as a ``core_clk`` input with half a core
period (4.167 ns) of external delay, and hold its paths into the
``apb_pclk`` domain to one APB period (``set_max_delay 20`` with clock latency
ignored). The Liberty writer drops that bound and gives the pins ordinary
setup and hold arcs to both clocks (setup up to 1.821 ns to ``apb_pclk`` at
the slow corner in the views of run rebuild-1.2). This is harmless
because the pins are tied and never switch.

2. APB chain
============

2.1 Connection
--------------

The APB master drives the west pins of position 0. Each instance passes every
request signal east through buffers only, and ORs its read data onto the
response coming from the east (interface specification, section 3.1). At the
east end of position 3 the chip ties ``e_apb_prdata`` to 0, ``e_apb_pready``
to 1 and ``e_apb_pslverr`` to 1, so an access to an ID without an instance
ends at once with an error and never hangs. The east request outputs of
position 3 are left open.

2.2 Response time
-----------------

The pass-through has no register, so an instance adds no wait state to an
access that it passes on. An access to position 3 therefore takes as many
``apb_pclk`` cycles as one to position 0. Its wait states are those of the
owner's register bridge (interface specification, section 3.2), which crosses
to ``core_clk`` and back through a fixed number of register stages. The most
wait states of an owned access, and the longest access with its setup phase,
are given below.

.. code-block:: text

   W_max    = ceil((N_core + 4) x T_core / T_apb) + N_apb + 1
   t_access = (W_max + 2) x T_apb

The four core periods added to ``N_core`` cover the wait for the first edge
that samples the request, one late synchronizer decision and the two crossing
paths, which the constraints hold to one core period each. The final 1 is a
late synchronizer decision in the APB domain. The terms, taken from the RTL of
the bridge and the APB port, are listed below.

========  ========  ==========================================================
Term      Value     Meaning
========  ========  ==========================================================
T_core    8.333 ns  ``core_clk`` period
T_apb     20 ns     ``apb_pclk`` period
N_core    7         ``core_clk`` cycles from the edge that first samples the
                    request toggle to the edge that flips the acknowledge
                    toggle (second synchronizer stage, two delay stages, the
                    captured request, the register file's two read stages,
                    the held read data with the acknowledge)
N_apb     5         ``apb_pclk`` cycles from the edge that first samples the
                    acknowledge toggle to the edge that completes the access
                    (second synchronizer stage, two delay stages, the owner's
                    response register, the cycle in which the master sees
                    pready)
W_max     11        wait states
t_access  260 ns    longest access to any position in the row
========  ========  ==========================================================

Within each cycle the request and the response cross the instances between
the master and the owner. The delays are listed below against their limits
for an owner at position 3, measured on the slow corner of the macro by
``make check-apb-budgets`` (run rebuild-1.2).

================================================  ==========  ==========
Segment (slow corner)                             Limit, ns   Actual, ns
================================================  ==========  ==========
request pass-through, per instance                3.0         1.082
``w_apb_`` input to the owner's first register    2.4         1.925
request at the owner, three instances crossed     11.4        5.171
owner register to ``w_apb_`` outputs, with the    2.4         2.127
``apb_pclk`` insertion
response pass-through, per instance               3.0         1.228
response at the master, three instances crossed   11.4        5.811
================================================  ==========  ==========

Together with the master's own 8 ns (the APB port delays), either direction
fits the 19.4 ns that one ``apb_pclk`` period leaves after its setup
uncertainty (manila-vma specification, section 6.4). In the row built on the
views of run rebuild-1.2, every pass-through figure of the models agrees
with the flat layout of ``vma_pair``, as does every other figure
(``make check-liberty-agreement``, 0 of 12,912 figures out, run
clones-rebuild-1.2), and so do the views of release 1.2.1 in the row built
on them (run fix-rev1).
On the earlier views of run eco-routed, whose pass-through inputs carried
long wires, each hop was about 0.16 ns slower than its model (run
pair-views-second).

3. Frame-start chain
====================

The chip drives ``w_frame_start`` of position 0, and ``e_frame_start`` of each
position drives ``w_frame_start`` of the next by abutment. ``e_frame_start``
of position 3 is left open. Each instance registers the strobe once before
passing it on, and its start delay takes out the hops. The cycles for a strobe
at position 0 in cycle t are listed below (interface specification, sections
5.4 and 8).

========  ===========  =======================  ======================
Position  START_DELAY  Strobe at w_frame_start  First step cycle
========  ===========  =======================  ======================
0         3            t                        t + 6
1         2            t + 1                    t + 6
2         1            t + 2                    t + 6
3         0            t + 3                    t + 6
========  ===========  =======================  ======================

Every enabled instance therefore steps its first pixel in cycle t + R + 2. An
instance with CTRL.ENABLE at 0 ignores the strobe and still passes it on. An
instance whose core domain is in reset passes no strobe, so the instances east
of it miss that start.

The hop between neighbours is one ``core_clk`` cycle from the register beside
``e_frame_start`` to a register behind ``w_frame_start``. Its arcs in the
models, and its slack after the clock uncertainty with both ``core_clk`` pins
at one arrival, are listed below (views of run rebuild-1.2). The load is the
neighbour's ``w_frame_start`` pin, 3.3 fF at the slow corner, 3.2 fF at the
typical corner and 3.1 fF at the fast corner.

=========================================  =======  =======  =======
Figure, ns                                 Slow     Typical  Fast
=========================================  =======  =======  =======
``core_clk`` to ``e_frame_start``          2.89     1.76     1.14
``w_frame_start`` setup                    0.45     0.23     0.12
``w_frame_start`` hold                     0.07     0.10     0.09
setup slack of the hop                     4.75     6.09     6.83
hold slack of the hop                      2.63     1.53     0.94
=========================================  =======  =======  =======

One register captures ``w_frame_start`` and drives ``e_frame_start``. The
clock trim stage clocks it ahead of the other registers. Its log gives the
register 1.883 ns at the slow corner against a mean sink arrival of 2.181 ns
(run rebuild-1.2), where run release-1.2 gave 2.014 ns. The earlier clock
shortened the clock-to-output arc by 0.13 ns and lengthened the setup arc by
0.12 ns at the slow corner, so the slack of the hop stayed as it was.

The hold slack is the most by which the east neighbour's ``core_clk`` pin may
lag the west one's, including the chip's own on-chip variation. At the fast
corner it is 0.94 ns.

4. Clocks and resets
====================

4.1 Insertion and skew
----------------------

``core_clk`` (120 MHz) enters at the centre of the south edge and feeds a
balanced, gated tree. ``apb_pclk`` (50 MHz,
asynchronous to ``core_clk``) enters at the west end of the north edge and
feeds a short tree in the north-west corner. The arrivals inside the macro
are listed below. The sink columns come from ``make check-clock-tree``
(latest arrival at every sink, with the 5% late derate of the constraints),
the mean register arrival from sign-off, which applies no derate to it, and
the last column from the clock-tree path of the Liberty models, which count
from an ideal edge at the pin without derate. All figures belong to one
layout, run rebuild-1.2, and its sign-off, run signoff-rebuild-1.2. A rebuild
replaces the table as a whole.

========  =======  ========  ========  ======  =============  ===============
Clock     Corner   Earliest  Latest    Skew    Mean register  Liberty min /
                   sink, ns  sink, ns  ns      arrival, ns    max, ns (rise)
========  =======  ========  ========  ======  =============  ===============
core_clk  slow     1.875     2.399     0.524   2.072          1.642 / 2.339
core_clk  typical  1.173     1.506     0.334   1.307          1.028 / 1.470
core_clk  fast     0.778     1.014     0.236   0.878          0.684 / 0.993
apb_pclk  slow     0.820     0.841     0.021   0.791          0.705 / 0.800
apb_pclk  typical  0.513     0.524     0.011   0.495          0.442 / 0.500
apb_pclk  fast     0.341     0.352     0.011   0.332          0.296 / 0.338
========  =======  ========  ========  ======  =============  ===============

The earliest ``core_clk`` sink at every corner is the frame-start register,
which the clock trim stage clocks early (section 3). The specification
limits the ``core_clk`` insertion to 2.7 ns and its skew to 0.6 ns at the
slow corner, so the tree has 301 ps and 76 ps of margin. Run release-1.2
left 183 ps and 37 ps.

4.2 Balancing the row
---------------------

The four ``core_clk`` pins lie on the south edge of the row at
x = 1,117.44 + 2,234.40 k um for position k. One tree serves them from a root
at the centre of the row (x = 4,468.80 um, where positions 1 and 2 meet), with
two equal branches to the lines where positions 0 and 1 and positions 2 and 3
meet, and two equal branches of 1,117.44 um from each of those to the pins.
The macros are identical, so equal arrival at the pins gives equal arrival at
their registers. ``vma_pair`` builds the same tree for two macros, with its
root on the line where the macros meet and a ``sg13g2_buf_16`` halfway along
each branch. A further ``sg13g2_buf_16`` sits just outside every macro clock
pin that its branch reaches from more than 10 um away, which keeps the edge at
the pins fast (section 4.3).

Against the chip's own registers, each ``core_clk`` pin is a sink with the
macro's insertion as its pin delay (the Liberty clock-tree path, or the mean
register arrival of section 4.1). The chip's registers that exchange data
with the macro are then clocked close to the macro's own, which is what the
port budgets of section 5 assume.

No path runs between registers of two instances on ``apb_pclk``, because the
pass-through has no register and each owner answers from its own registers.
The four ``apb_pclk`` pins therefore need no balance among themselves, and
``vma_pair`` leaves its far branch unbalanced (run pair-clock-roots). Each pin
is timed against the APB master through the models.

4.3 Clock-pin edge
------------------

The models count from an ideal edge at the clock pins. The macro was signed
off with each clock port driven by a ``sg13g2_buf_4``, which gives the edges
below at the pin (20% to 80%, pin capacitance from the views of run
rebuild-1.2). Each clock pin drives a buffer placed beside it, so the pin
capacitance is small. The transitions were computed for the pin capacitance
of run release-1.1, which differs from these by at most 0.3 fF, and were
not computed again.

========  =======  ===========  ==================
Clock     Corner   Pin, fF      Rise transition
========  =======  ===========  ==================
core_clk  slow     20.0         0.06 ns
core_clk  typical  20.7         0.04 ns
core_clk  fast     21.6         0.03 ns
apb_pclk  slow     11.0         0.04 ns
apb_pclk  typical  11.2         0.03 ns
apb_pclk  fast     11.6         0.02 ns
========  =======  ===========  ==================

The chip must deliver an edge no slower than these. A slower edge adds to the
insertion and to every clock-to-output arc beyond what the models state. The
slew at the macro's register clock pins is 92.7 ps against sign-off's limit
of 150 ps at the typical corner (run signoff-rebuild-1.2). No pin inside the
tree is over that limit either (``make check-clock-tree``, run rebuild-1.2).
The worst of the 8,401 clock pins is the register clock pin of
``u_binner.sensor_data_q[8]``, with 92.7 ps at the typical corner, 145.7 ps
at the slow corner and 59.2 ps at the fast corner. In run release-1.2 five
pins on the net of the tree buffer ``delaybuf_8_core_clk`` read up to
158.5 ps at the typical corner, the worst at the branch gate
``u_regs.u_branch_gate.u_icg_3``. The clock trim stage now makes that buffer
an ``sg13g2_buf_8`` in place of an ``sg13g2_buf_4`` (run clock-slew-trim).

4.4 Resets
----------

``core_rst_n`` (south edge) and ``apb_presetn`` (north edge, west end) are
active low, assert asynchronously and are synchronized inside each instance.
Their minimum lengths and the clocks that must run meanwhile are given in
section 9.4 of the interface specification. After
``core_rst_n`` ends, each instance clears its frame memory in 512 cycles
(STATUS.INIT_BUSY) before a frame can start. Until the end of the core reset
has reached the APB side, an owned access ends with pslverr 1.

5. Port timing
==============

5.1 Budgets
-----------

The functional constraints (``vma_func.sdc``) give the external delays below.
Each counts from the mean clock arrival at the macro's registers (section
4.1), not from the clock pin, so the macro's insertion does not reduce the
budget. The internal budget is the period less the setup uncertainty and the
external delay.

==============================================  ========  ===========  ===========
Ports                                           Clock     External,    Internal at
                                                          ns (max)     slow, ns
==============================================  ========  ===========  ===========
``sensor_data``, ``sensor_valid``               core_clk  3.3          4.78
``dac_data``, ``dac_update``                    core_clk  3.8          4.28
``axis_tready``                                 core_clk  3.3          4.78
``axis_tdata``, ``tvalid``, ``tlast``,          core_clk  3.3          4.78
``tuser``
``w_frame_start``, ``e_frame_start``            core_clk  4.2          3.88
``core_rst_n``, ``scan_en``, ``scan_mode``,     core_clk  4.167        3.92
``id_strap``, ``scan_in[6:0]``,
``scan_out[6:0]``
every ``w_apb_`` and ``e_apb_`` port            apb_pclk  8.0          11.4
``apb_presetn``, ``scan_in[7]``,                apb_pclk  10.0         9.4
``scan_out[7]``
==============================================  ========  ===========  ===========

Every minimum external delay is 0. The setup uncertainty is 0.25 ns on
``core_clk`` and 0.6 ns on ``apb_pclk``, and the hold uncertainty 0.05 ns.
The sensor, DAC and stream registers sit at their pins, and sign-off holds
every port register within 0.5 ns (``core_clk``) or 0.6 ns (``apb_pclk``) of
the mean arrival. The worst is the frame-start register of section 3,
clocked 0.286 ns ahead of the mean at the slow corner (run
signoff-rebuild-1.2). The same register is the worst in shift mode, where
the limit is 1.2 ns. Run signoff-release-1.2 gave 0.214 ns in functional
mode and 0.322 ns in shift mode, both on other registers. The two
4.2 ns delays of the frame-start chain split one cycle between abutted
neighbours.

5.2 Hold at the inputs
----------------------

The minimum external delay of 0 also counts from the mean register arrival.
The capture clock of an input register therefore reaches it about the
macro's insertion after the edge at the clock pin, and data launched at the
pin's edge must stay stable that long. The Liberty hold arcs give the time,
after the edge at the macro's clock pin, for which each input must stay
stable. They are listed below for the worst bit and edge (views of run
rebuild-1.2). A negative figure allows the input to change before the
edge.

================================  ========  =======  =======  =======
Inputs                            Clock     Slow     Typical  Fast
================================  ========  =======  =======  =======
``sensor_data``                   core_clk  1.383    0.880    0.615
``sensor_valid``                  core_clk  1.051    0.665    0.466
``axis_tready``                   core_clk  0.845    0.569    0.414
``w_frame_start``                 core_clk  0.068    0.097    0.090
``core_rst_n``                    core_clk  1.403    0.901    0.621
``scan_in[6:0]``                  core_clk  1.384    0.886    0.613
``w_apb_`` request                apb_pclk  0.403    0.255    0.181
``apb_presetn``                   apb_pclk  -0.077   -0.042   -0.031
================================  ========  =======  =======  =======

Clocked as in section 4.2, the chip's port registers launch about the
insertion after the pin's edge and meet these arcs with ordinary paths. A top
without registers of its own, as ``vma_pair``, counts its port delays from its
clock ports and must delay the macro inputs instead. On the views of run
eco-routed its hold cells added 0.711 ns at the fast corner, and 1.785 ns at
the slow corner on ``sensor1_valid`` (run pair-views-second). On the views
of run rebuild-1.2 the row puts two ``sg13g2_dlygate4sd3_1``, 1.19 ns at the
slow corner, in front of ``w_apb_paddr[7]`` of the first macro (run
pair-rebuild-1.2). In all, the row's netlist holds 249 delay cells on 85
of its inputs, up to four in series on a sensor input of the second macro
and six on ``core_rst_n``.

5.3 Input edge and loads
------------------------

The Liberty models are written at an ideal input edge, with tables over the
output load only, and without an input driver, since the model writer would
count the driver into every arc. The macro's own sign-off drove every input
with ``sg13g2_buf_4`` and loaded every output with 20 fF. Every switching
input drives a buffer placed within 15 um of its pin, so each pin is a single
cell input with a short wire. The largest at the slow corner (views of run
rebuild-1.2) are the response inputs from the east (``e_apb_prdata`` up to
22.9 fF, ``e_apb_pready`` 20.8 fF, ``e_apb_pslverr`` 20.5 fF), ``core_clk``
with 20.0 fF and ``w_apb_pwdata`` with up to 11.3 fF. Every other input takes
3.3 fF to 11.0 fF, ``scan_mode`` 6.7 fF among them. A driver weaker than
``sg13g2_buf_4`` makes an input slower than the models state.

6. Power
========

6.1 Supply pins
---------------

The macro has one supply. The SRAM array supply is joined to ``VDD`` inside.
The ``VDD`` and ``VSS`` pins are upright TopMetal1 straps from y = 6.18 um to
1,502.04 um, placed by the power grid stage as listed below (left edges, LEF
of run rebuild-1.2, the same as in release 1.1).

=====  ===============================================  =====================
Net    Straps, 2.2 um wide, pitch 75.6 um               Ring sides, 5 um wide
=====  ===============================================  =====================
VDD    29, x = 70.46 um to 2,187.26 um                  x = 3.66, 2,225.74 um
VSS    29, x = 32.66 um to 2,149.46 um                  x = 10.66, 2,218.74 um
=====  ===============================================  =====================

The supplies of neighbouring macros are not joined across the abutment. The
chip's TopMetal2 grid joins them.

6.2 Chip grid
-------------

TopMetal2 is left free over the whole macro for the chip. The chip's grid
runs horizontal TopMetal2 straps across the macro and joins each TopMetal1
strap through TopVia2 at every crossing. ``vma_pair`` uses 10 um straps at a
60 um pitch with 20 um between a ``VDD`` and a ``VSS`` strap, and a 10 um
ring with 6 um spacing. Where TopMetal2 lines wider than 5 um run side by
side for more than 50 um, they must be at least 5 um apart (the kit's rule
TM2.bR), in straps and rings too. ``make pair-tm2`` finds no violation among
the 56 TopMetal2 shapes of ``vma_pair`` (run pair-rebuild-1.2). They covered
34.3% of the die in run pair-release-1.1.

6.3 IR drop
-----------

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the figures of the last sign-off runs are
listed below (1.2 V nominal).

==========================  =====  ======  ====================  ====================
Level                       Share  Limit   Worst drop            Run
==========================  =====  ======  ====================  ====================
``vma``, inside the macro   2.0%   24 mV   0.041% (0.49 mV)      signoff-rebuild-1.2
chip grid to the TopMetal1  1.0%   12 mV   0.021% (0.25 mV) in   pair-rebuild-1.2
pins                                       ``vma_pair``
==========================  =====  ======  ====================  ====================

The chip grid figure is of the row built on the views of run rebuild-1.2, in
which each macro drew the workload power of that layout (13.66 mW). The
chip's grid must hold the 1.0% share with four macros.

6.4 Consumption
---------------

The power of one instance at the typical corner is listed below. Full load
is the sustained run of the testbench. Idle keeps the clocks running with
the raster stopped.

======================================  ==========  ===============================
Figure                                  Power       Source
======================================  ==========  ===============================
whole macro, sustained run              13.66 mW    sign-off power, run
(SRAMs 0.12 mW of it)                               signoff-rebuild-1.2
standard cells, busy window             14.484 mW   ``make check-power-idle``, run
                                                    rebuild-1.2
standard cells, idle                    2.162 mW    same, 14.9% of the busy window
======================================  ==========  ===============================

Most instances sit idle while one scans. For a row of four with one instance
busy and three idle, the standard cells then draw 14.484 + 3 x 2.162 =
20.97 mW.

7. Scan
=======

Each instance has full scan with eight chains of its own, stitched by
placement within one clock domain, by the method of run scan-chains. No chain
ends on the first stage of a synchronizer. The 82 spare flip-flops of
section 8.1 are stitched into the ``core_clk`` chains with the flops around
them. The chains are listed below (run rebuild-1.2).

==========  =================  ========  ====================================
Chain       Pins               Flops     Clock and order
==========  =================  ========  ====================================
0, 2, 4     scan_in[0,2,4],    631 each  ``core_clk``, three of seven
            scan_out[0,2,4]              vertical strips of nearly equal
                                         count, each north through its west
                                         half and back south through its
                                         east half
1, 3, 5, 6  scan_in[1,3,5,6],  632 each  ``core_clk``, the other four strips
            scan_out[1,3,5,6]
7           scan_in[7],        60        ``apb_pclk``, the APB registers in
            scan_out[7]                  the north-west corner, both ports
                                         on the north edge beside
                                         ``apb_pclk``
==========  =================  ========  ====================================

On the layout of run rebuild-1.2, chains 0 to 6 end within 76 um of their
``scan_out`` pins, measured in x plus y from the centre of the last flop to
the centre of the pin, and chain 7 ends 193 um from ``scan_out[7]``. The
ports of chain 7 moved from the south edge to the north edge in release 1.2,
because the chain serves only the APB registers in the north-west corner and
ended 2,439 um from its output before (review row S4). The flow writes the
order of every flop to ``reports/5_1_scan_chains.txt`` in its build folder.
``make check-scan`` shifts a pattern through every chain of the final
netlist of run rebuild-1.2, and each pattern comes out after exactly the
chain's length.

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
25 MHz. ``scan_en`` opens every clock gate, and ``scan_mode`` replaces the
synchronized resets by the port resets. The shift constraints
(``vma_shift.sdc``) put 10 ns of external delay on every port, counted from
the mean register arrival. The shift-mode Liberty views are written from
them with the same parasitics as the functional views. In functional mode
the chip ties ``scan_en`` and ``scan_mode`` to 0. The SRAMs are not in the
chains, and their BIST ports are tied off inside the macro.

8. Metal-only fixes
===================

8.1 Spare cells
---------------

The macro carries 41 groups of spare cells for fixes that change only
metal and via layers. The groups are planned in the floorplan stage and
placed and fixed there, before global placement, so no later stage moves
them. They stand on a regular grid over the standard-cell area, with 18
groups in the northern band (MAC lanes, raster, register file and the APB
corner), 15 between the SRAM stacks and 8 in the SRAM pin channels, so that
every standard-cell row lies within 151.8 um of a group. Together they take
11,977 um2, 2.45% of the standard-cell area. The spare-cell map
``vma_spare_map.txt`` lists every spare cell with its group, cell, instance
name and position, and is written from the final database by
``make spare-map``.

Each group holds the 19 cells below in two rows.

=========================  =====  ========================================
Cell                       Count  Use
=========================  =====  ========================================
``sg13g2_sdfrbpq_1``       2      register bit, on a scan chain
``sg13g2_nand2_1``         1      logic
``sg13g2_nor2_1``          1      logic
``sg13g2_a21oi_1``         1      logic
``sg13g2_o21ai_1``         1      logic
``sg13g2_mux2_1``          1      logic
``sg13g2_xor2_1``          1      logic
``sg13g2_inv_1``           2      logic
``sg13g2_buf_4``           1      repeater for a fix's long wire
``sg13g2_dlygate4sd3_1``   2      hold repair of a fix's new paths
``sg13g2_antennanp``       1      antenna repair of a fix's new wire
``sg13g2_tiehi``           2      one free for the fix, one tying inputs
``sg13g2_tielo``           3      one free for the fix, two tying inputs
=========================  =====  ========================================

Spare inputs are tied, at most eight to a tie cell, and spare outputs are
open. The free ``sg13g2_tiehi`` and ``sg13g2_tielo`` of each group drive
nothing, so a fix has a constant with its full fanout of eight. Each spare
flip-flop holds ``D`` low and ``RESET_B`` high, takes ``scan_en`` on
``SCE``, and is clocked by the clock gate of the register group nearest to
it. Those gates are closed in the idle run and open in shift mode, so the
spare flip-flops are timed in both modes, draw no idle power, and shift
with the scan chain of their clock domain. A fix that uses one keeps full
scan and is covered by ``make check-scan``.

8.2 Layers
----------

A metal-only fix must leave the base layers of the GDS exactly as released,
with every cell, spare cells and filler cells included, in the same place.
It may change only the routing layers below.

==========================  ==========================  ============================
Layer (GDS number)          Base or fix                 Note
==========================  ==========================  ============================
Activ (1), GatPoly (5),     base                        the cells' devices
Cont (6), pSD (14),
NWell (31) and every other
front-end layer
Metal1 (8) to Metal5 (67),  fix                         signal wires and vias, with
Via1 (19) to Via4 (66)                                  the cells' own Metal1 unchanged
TopVia1 (125),              base                        power grid and its pins
TopMetal1 (126)
TopMetal2                   not used                    kept free for the chip
==========================  ==========================  ============================

8.3 Commands
------------

A fix runs on the released ``6_final.odb`` and may only connect and
disconnect pins of existing cells, spare cells included, and route the
changed nets. It must not run placement, legalization or any command that
inserts, removes or resizes a cell, so ``repair_design`` and
``repair_timing`` are excluded. Hold misses on the new paths are repaired
with the spare delay cells and buffers of a nearby group, and antenna
violations on the new wires with layer jumpers (a short hop to a higher
metal near the gate) or with the group's spare ``sg13g2_antennanp``.
Sign-off of a fix compares it with the released base (frozen placement and
base layers), so the base must be rebuilt from the release commit first.

8.4 Metal revision 1
--------------------

Release 1.2.1 is metal revision 1 of the macro, made in metal and via
layers on the release-1.2 layout. It adds the sticky saturation flag
STATUS[10] DAC_SAT and the field INFO[15:12] METAL_REV, which reads 1 (it
read 0 in release 1.2), so software reads INFO.METAL_REV to tell the two
revisions apart. The register change is specified in sections 4.1 and 6.2
of the interface specification. No port, pin, cell or place changes, so the
LEF, the pin map and the chip's floorplan of release 1.2 still apply, and
the Liberty views change only in their timing figures.

The fix is the scripted stage ``flow/vma_rev1/fix.tcl`` on the released
``6_final.odb``, with its own build folder ``build/vma_rev1`` (manila-vma
release note of release 1.2.1, section 5).
It takes 38 spare cells from 13 groups, each named by its instance in the
release-1.2 spare-cell map, and leaves the other 28 groups untouched.

================  =====================================================  ==========================================
Group             Cells used                                             Function
================  =====================================================  ==========================================
``north_9``,      ``nand2``, ``mux2`` in each                            clamp of lanes 0 to 7 in the result-load
``north_11`` to                                                          cycle, from the two partial decodes that
``north_17``                                                             synthesis left at each lane's result bits
``north_10``,     ``nor2`` in each of the four, ``nand2`` in             OR of the eight lane clamps
``north_12``,     ``north_10``, ``oai21`` in ``north_15`` and
``north_14``,     ``aoi21`` in ``north_13``
``north_16``
``north_13``      ``nor2``, ``flop_0``, ``oai21``                        clamp register on lane 3's clock, taken
                                                                         with ``result_load``; set term with the
                                                                         output load
``north_4``       ``buffer``                                             set term to the register file, 715 um
``north_2``       ``nand2``, ``inverter_0``                              set term at the register-file branch
                                                                         enable, beside its NAND3B
``centre_9``      ``oai21``, ``nand2``, ``aoi21``, ``inverter_0``,       sticky-status gate enable, flag register
                  ``inverter_1``, ``flop_0``                             and its next state (set wins over clear)
``centre_12``     ``inverter_0``, ``aoi21``, ``mux2``                    read terms of STATUS[10] and INFO[12]
================  =====================================================  ==========================================

The groups left whole are ``centre_0`` to ``centre_8``, ``centre_10``,
``centre_11``, ``centre_13``, ``centre_14``, ``channel_0`` to ``channel_7``,
``north_0``, ``north_1``, ``north_3`` and ``north_5`` to ``north_8``. The
used groups keep their delay cells, ``xor2`` cells, diodes, free tie cells
and any gate not named above.

The patch taps the nets of the base netlist listed below, besides each
lane's ``rounded[21]`` and the inputs of its two partial decodes, and the
36 nets it adds are named ``sat_*`` and ``rev1_*``. The two used flops'
outputs are renamed ``u_mac.clamp_seen`` and ``u_regs.dac_saturated_q``,
after the RTL's registers.

==========================  ====================================  =====================================
Net                         Function in the base                  Use in the fix
==========================  ====================================  =====================================
``net13910``                ``result_load``, inverted copy        clamp taken in the result-load cycle
``net14269``                output load of the DAC registers      ANDed with the clamp for the set term
``net15540``, ``net15155``  core reset, buffered                  resets of the two used flops
``_30436_``                 NOR of the old sticky terms           sticky-status gate enable, with the set
``_30128_``                 access, inverted, at ``_70276_.B``    branch enable's access input, with the
                                                                  set
``_30432_``, ``net14981``   STATUS write with byte strobe 1,      clear of the flag
                            ``reg_wdata[10]``
``_26738_``, ``_26732_``    STATUS read decode, bit 10 of the     STATUS[10] read term
                            other group-0 sources
``_26718_``, ``_26706_``    INFO read decode, bit 12 of the       INFO[12] read term
                            other group-0 sources
==========================  ====================================  =====================================

The flag's flop, ``spare_centre_9_flop_0``, is the spare flop nearest the
sticky-status gate. Its clock pin moved without a buffer from the binner's
dwell branch to the sticky-status branch's leaf net
``clknet_1_0__leaf_u_regs.sticky_clk``, 113 um of wire. It is the one
clock-tree change, and sign-off's frozen table names it. The pin arrives at
2.366 ns at slow (the latest sink stays at 2.399 ns, skew 0.524 ns), its
slew is 39.4 ps, and the hold slack at its data input is 0.927, 0.540 and
0.321 ns at slow, typical and fast in both modes (``make
check-clock-tree``, run fix-rev1). Both used flops keep their scan
connections and shift with their chains.

A set passes two registers before it reaches a clock-gate enable: the clamp
register and the DAC output-load register. The set term is ANDed from them
beside the multiplier and crosses to the register file on the spare
buffer. It joins the sticky-status gate's enable by a NAND with the old
sticky terms, whose inverter (``_70186_``) is left without a load, and the
register-file branch enable at its access input, because the sticky input of
that NAND3B lies on the address-decode path that binds all 31 copies of the
branch gate. The first trial joined it there and missed setup by 0.675 ns
at slow. No delay cell, diode or other ``buf_4`` was needed. Every new wire
met the antenna rule through the router's own layer changes. The data
input of the flag flop has at least 0.321 ns of hold slack, and its scan
input, whose launch is now on another branch, +0.105 ns at slow, the worst
hold of that corner (run signoff-rev1). The worst setup of the macro,
+0.543 ns at slow, ends at a branch gate enable through the sticky input of
the branch enable, and the path through the set term's NAND and inverter
has +1.522 ns (run fix-patch-timing).

A fix must leave the base layers exactly as released, and the GDS of
release 1.2.1 differs from release 1.2 only on the layers below (``make
check-fix-layers``, run fix-rev1).

The table gives the flattened shape counts of each changed layer and the
shapes of the exclusive-or of the two layouts. Every other layer of the GDS,
the 25 front-end, pin, text, TopVia1 and TopMetal1 layers among them, has
the same shapes as in release 1.2.

==================  =========  ===========  ===========  =============  ==========
Layer               GDS        Shapes, 1.2  Shapes, fix  XOR polygons   XOR um2
==================  =========  ===========  ===========  =============  ==========
Metal1              8/0          5,233,197    5,233,234            540       5.2
Via1                19/0         2,354,441    2,354,478            898      29.2
Metal2              10/0         3,362,598    3,363,046          1,306   1,094.8
Via2                29/0         1,222,968    1,223,157          1,255      45.2
Metal3              30/0         1,175,967    1,176,472            688   2,184.0
Via3                49/0           618,196      618,281            237       8.6
Metal4              50/0           110,133      110,311            140     720.2
Via4                66/0           271,001      271,022             61       2.2
Metal5              67/0            40,300       40,346             29     811.3
==================  =========  ===========  ===========  =============  ==========

The fix reconnects 112 nets and routes them again, 36 of them new. The router also moved
the wires of neighbouring nets, so 411 nets in all differ from the base
(sign-off frozen, run signoff-rev1).

9. Limits and open items
========================

9.1 Not included or not checked
-------------------------------

The items below were not checked, or are left to the chip.

* The DRC deck of sign-off ran without the density rules at both levels, and
  the kit's SRAM is a black box, unchecked inside, in DRC and LVS.
* The row was built and checked with two instances (``vma_pair``), not four.
  The longest APB access of section 2.2 is derived from the RTL. The
  testbench measures the access length in RTL simulation only, and the IR
  share of the chip grid is checked for two macros only.
* The Liberty models leave out every path inside the macro, which the
  macro's own sign-off covers. Flat timing of ``vma_pair`` passes at every
  corner (setup +0.028 ns at slow, hold +0.022 ns at fast, ``make check-flat-timing`` in run fix-rev1, on the
  row built on the views of release 1.2.1).
* The views carry one set of extraction rules, the kit's only one, with the
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.
  The kit's fast SRAM model is characterized at -55 C, the standard cells at
  -40 C.
* Idle power is measured on the standard cells only.
* Metal revision 1 is the first metal-only fix on the release layout
  (section 8.4). It needed no spare delay cell and no diode, so those rules
  of section 8.3 have not been tried on a real change. The spare-cell reach
  of section 8.1 is measured every 10 um along the middle of every
  standard-cell row.
* In the idle run each net of the fix switches at most once in the 50 us
  window, as the last update's words settle and the test's final STATUS
  access is taken. The idle figure rose from 2.162 to 2.163 mW, which the
  ratio's one decimal does not show. Where the 1 uW comes from (the fix's
  cells or the 411 nets routed again) was not broken down.

9.2 Open items
--------------

The figures in these notes come from the layout of release 1.2.1 (run
fix-rev1) and from its sign-off, runs signoff-rev1 and pair-rev1, unless a
figure names another run. Both levels ended SIGNOFF PASS on that layout, and
the views under ``views/`` are of it. The layout is that of release 1.2 (run
rebuild-1.2) with the metal fix of section 8.4. The base is rebuilt from the
release-1.2 sources in every build, and ``make check-build`` holds its 25
stage outputs to the checksums of release 1.2 (run rebuild-1.2, in which two
clean checkouts built all 56 outputs of release 1.2 to the same bytes).
A clean checkout of the release commit's stage inputs built the base and the
fix in one ``make signoff`` with no failed step, signed both levels off with
the release bars, and found all 63 files equal to the manifest (run
clones-one-pass-1.2.1). The items below are open.

Idle power
   The standard cells draw 14.9% of their busy power in the idle run
   (``make check-power-idle``, run fix-rev1, 2.163 of 14.525 mW), against
   the limit of 15%, as in runs release-1.2 and rebuild-1.2. Release 1.1 drew 14.4%, and the ECO layout of run
   spare-cells 13.0%. The share was not broken down by cell group in this
   run.

Setup at the row
   The row's thinnest setup margin is +0.030 ns at slow, on the APB
   pass-through from ``w_apb_paddr[7]`` to ``e_apb_paddr[7]`` (runs
   pair-rebuild-1.2 and pair-rev1, the same in both). The row puts two
   ``sg13g2_dlygate4sd3_1`` (1.19 ns together) in front of the first
   macro's ``w_apb_paddr[7]``, because the models' hold arcs at the
   ``w_apb_`` request inputs rose to 0.403 ns at slow and 0.181 ns at fast
   (0.096 ns and 0.055 ns in release 1.1). The next are ``e_apb_paddr[2]``
   at +0.078 ns on the same kind of path and ``core_rst_n`` at +0.105 ns.
   The row's ``e_frame_start`` output has +0.208 ns, where run
   pair-release-1.2 gave +0.071 ns, because the frame-start register is now
   clocked earlier (section 3).

DAC outputs
   Setup at the row's DAC outputs rose from +0.011 ns at ``dac1_data[60]``
   in release 1.1 to +0.182 ns at ``dac1_data[38]`` (runs pair-rebuild-1.2
   and pair-rev1). The ECO resized to ``sg13g2_buf_1`` 44 hold delay cells
   that the clock-tree stage had put between a DAC output register and its
   output buffer. The cell of ``dac_data[38]`` also drives the scan input
   of the next flop in its chain, so the ECO left it, and ``dac_data[38]``
   keeps the slowest DAC arc of the models, 3.308 ns at slow and 1 fF
   (3.499 ns for ``dac_data[60]`` in release 1.1). The next DAC output of
   the row is ``dac1_update`` at +0.334 ns.

10. Release 1.3
===============

10.1 What changed
-----------------

Release 1.3 is layout revision 1.3 of ``vma``: the function of release
1.2.1 laid out anew in every layer, to bring the idle power of the standard
cells from 14.9% to 6.5% of their busy power. Sections 1 to 9 describe
release 1.2.1 and keep its figures; this section gives what differs in
release 1.3 and the figures of its layout (run layout-1.3-d, the record
build, and the sign-off of both levels on it). Release 1.3's views are in
``views_1_3/``, and release 1.2.1's stay in ``views/``.

What did not change:

* **Function.** Release 1.3 is synthesised from the RTL of release 1.2.1,
  and sign-off's equivalence check proves its netlist against that RTL.
  INFO reads as in release 1.2.1, METAL_REV = 1 included, so software
  cannot tell the two releases apart and needs not to. The layout revision
  is named in the views and the GDS instead (interface specification,
  section 4.1): the library name of the GDS is ``vma_layout_1_3`` (the top
  cell stays ``vma``), and the LEF, each Liberty model, the constraints, the
  netlist and the spare-cell map carry a comment naming layout revision
  1.3.
* **Pins and outline.** The die (2,234.40 um x 1,508.22 um), every pin's
  name, edge, layer, shape and position, the pin order and the LEF pin
  shapes are those of release 1.2.1. ``vma_pins.txt`` is the same file byte
  for byte, and ``make check-pins-1.3`` compares the LEF's outline and pin
  blocks and the pin map with release 1.2.1's views (386 pins, no
  difference). The macro drops into the row of section 1 unchanged, and
  the supply straps of section 6.1 stand where they stood.
* **Constraints and scan ports.** The functional and shift constraints,
  the port budgets of section 5.1 and the eight scan chains of section 7
  (631 to 632 flops in chains 0 to 6, 60 in chain 7, 4,483 in all) are
  kept. The order of the flops in the chains is new; it is written to
  ``build/vma_1_3/reports/5_1_scan_chains.txt``.

What changed:

* **Every mask.** All layers are new, so a chip built on release 1.2.1
  takes release 1.3 with a full mask set, not as a metal fix.
* **The ``core_clk`` tree.** Each gated branch leaves the tree at its root
  gate, near the clock pin, with copies of the buffers that several
  branches used to share, so that the free-running part of the tree is
  short. One of the two repeaters on the trunk from the clock pin went, and
  the padding chains at the pin were shortened to match the faster trunk
  (specification, section 5.5).
* **Timing models.** The Liberty views carry the new layout's arcs. The
  clock-tree path that the chip balances to (section 4.2) lies within
  0.071 ns of release 1.2.1 at every corner (section 10.2).
* **Spare cells.** The layout has its own 41 spare-cell groups, 779 cells
  in all (2.45% of the standard-cell area at the floorplan, every row point
  within 151.8 um of a group), with the spare flops on the scan chains.
  None is used. ``views_1_3/vma_spare_map.txt`` lists them, and a metal fix
  on this layout takes its cells from that map, not from release 1.2.1's.

10.2 Clocks
-----------

The ``core_clk`` arrivals of release 1.3 are listed below, measured as in
section 4.1: the sink columns from ``make check-clock-tree`` on the record
build (latest arrival at every sink, 5% late derate), the last column from
the clock-tree path of the release 1.3 Liberty models, with the shift
against release 1.2.1 from ``make check-clock-tree-path-1.3``. The
register mean arrival was not read for this layout.

========  =======  ========  ========  ======  ============================
Clock     Corner   Earliest  Latest    Skew    Liberty min / max, ns (rise),
                   sink, ns  sink, ns  ns      shift against release 1.2.1
========  =======  ========  ========  ======  ============================
core_clk  slow     1.954     2.424     0.470   1.713 / 2.363, +0.071 / +0.024
core_clk  typical  1.229     1.521     0.292   1.080 / 1.485, +0.051 / +0.014
core_clk  fast     0.821     1.030     0.209   0.723 / 1.008, +0.039 / +0.016
apb_pclk  slow     0.831     0.838     0.007   --
apb_pclk  typical  0.516     0.525     0.009   --
apb_pclk  fast     0.344     0.354     0.010   --
========  =======  ========  ========  ======  ============================

The limits are 2.7 ns of insertion and 0.6 ns of skew at slow, so the tree
keeps 276 ps and 130 ps of margin (301 ps and 76 ps in release 1.2.1). A
chip tree balanced to release 1.2.1's clock-tree path is off by at most
0.071 ns with release 1.3, at the earliest sink at slow; the chip's own
registers that exchange data with the macro see that shift as skew. The
``apb_pclk`` Liberty figures were not compared with release 1.2.1's; its
sinks arrive within 0.02 ns of the figures of section 4.1. The worst clock
slew at a register clock pin is 99.1 ps at typical, at
``u_mac.issue_index[0]`` (92.7 ps in run rebuild-1.2), against sign-off's
limit of 150 ps.

10.3 Port timing and the row
----------------------------

The row ``vma_pair`` was built again on the release 1.3 views and signed
off as ``vma_pair-1_3``. Its figures against release 1.2.1 (run pair-rev1)
are listed below.

====================================  ==================  ==================
Figure (sign-off of the row)          Release 1.2.1       Release 1.3
====================================  ==================  ==================
setup, slow                           +0.030 ns           +0.042 ns, APB
                                                          pass-through
                                                          ``w_apb_paddr[5]``
                                                          to ``e_apb_paddr[5]``
hold, fast                            +0.101 ns           +0.088 ns, at a
                                                          macro input
DAC outputs, slow                     +0.182 ns           +0.503 ns,
                                                          ``dac1_update``
====================================  ==================  ==================

The macro's own APB budgets (``make check-apb-budgets`` on the record
build) are 1.094 ns request and 1.280 ns response through the
pass-through, 1.895 ns from an APB port to the first register and 1.833 ns
from an owner register to the ``w_apb_`` outputs, all within their 1.5 ns
and 2.4 ns budgets. Flat timing of the row with both netlists and
sign-off's extraction gives +0.039 ns of setup at slow and +0.013 ns of hold
at fast, and the Liberty models agree with it (no figure out). The hold
margins at the inputs of section 5.2 were not read again for release 1.3;
the row's sign-off judged them through the release 1.3 models.

10.4 Power
----------

==========================================  ==================  ==================
Figure, typical corner                      Release 1.2.1       Release 1.3
==========================================  ==================  ==================
standard cells, busy window                 14.525 mW           13.574 mW
standard cells, idle                        2.163 mW (14.9%)    0.882 mW (6.5%)
whole macro, sustained run (sign-off)       13.70 mW            12.72 mW
IR drop inside the macro (sign-off)         0.041% (0.49 mV)    0.032% (0.39 mV)
row of four, one busy and three idle        21.01 mW            16.22 mW
(standard cells)
==========================================  ==================  ==================

The busy and idle figures are those of ``make check-power-idle`` (runs
fix-rev1 and layout-1.3-d), the sign-off figures those of runs
signoff-rev1 and layout-1.3-d. The idle power fell because the
free-running part of the ``core_clk`` tree is shorter: in release 1.2.1 it
drew 1,715 of 2,163 uW at idle, 1,076 uW of it on buffers that several
branches shared (run idle-breakdown-1.2.1). The chip grid's share of the IR
drop in the row is 0.021% (0.25 mV), as in release 1.2.1.

10.5 Open items of release 1.3
------------------------------

* Hold in the macro is +0.013 ns at fast (+0.022 ns in release 1.2.1), on
  the ECO stage's own 0.03 ns margin, and setup +0.313 ns at slow
  (+0.543 ns), at the read paths into the sum register of bank 6.
* The earliest ``core_clk`` sink at slow sets the 0.071 ns shift of the
  clock-tree path, within the 0.1 ns that a chip balanced to release 1.2.1
  allows.
* The row was built with two instances, and density, the SRAM's inside and
  the ``apb_pclk`` tree were not checked again, as in section 9.1.

11. Release 1.3.1
=================

11.1 What changed
-----------------

Release 1.3.1 is layout revision 1.3.1 of ``vma``: the release 1.3 layout
with a fix in metal and via layers alone, which brings the register bridge
to the rule of section 9.2 of the interface specification. Section 10 and
its figures hold for release 1.3.1 but where this section says otherwise
(run fix-1.3.1 and the sign-off of both levels on it). Release 1.3.1's
views are in ``views_1_3_1/``; release 1.3's stay in ``views_1_3/``.

* **Function.** The 27 flip-flops of the bridge's held request (address,
  write flag, write data and strobes) no longer take the APB reset. They
  are loaded only when an access is launched, and none is launched while
  the APB domain is in reset, so a request that the core domain has
  received is performed as it was issued or dropped, whenever
  ``apb_presetn`` asserts. In releases 1.2.1 and 1.3, an APB reset in the
  core cycle before the core captured an owned request could make it
  perform an access that was never issued, into any register. No register
  and no other behaviour changes.
* **Masks.** Only Metal1 to Metal5 and Via1 to Via4 change (``make
  check-fix-layers`` against the release 1.3 GDS), so a chip built on
  release 1.3 takes release 1.3.1 with those masks alone. No cell is moved,
  resized or removed. Each flop's reset pin joins the nearest tie-high net
  with a load left under the fanout limit of eight: 23 join the nets of
  five tie cells nearby, and four the free tie-high
  cell of spare group ``north_9``, which ``views_1_3_1/vma_spare_map.txt``
  lists with its four loads. The other 778 spare cells stay as in release
  1.3.
* **INFO.** INFO.METAL_REV reads 1 as in releases 1.2.1 and 1.3 (interface
  specification, section 4.1), so software cannot tell whether the macro
  carries the fix. The GDS's library name is ``vma_layout_1_3_1`` (the top
  cell stays ``vma``), and the LEF, each Liberty model, the constraints,
  the netlist and the spare-cell map carry a comment naming layout
  revision 1.3.1.
* **Pins, outline, constraints, scan.** Unchanged: ``make
  check-pins-1.3.1`` finds the 386 pins and the pin map equal to release
  1.2.1's, and the scan chains keep their order and lengths.

11.2 Resets on earlier releases
-------------------------------

On a chip built with release 1.2.1 or 1.3, ``apb_presetn`` should assert
only while no APB access to the macros is in flight; an APB reset between
accesses cannot reach a held request that the core is capturing. Release
1.3.1 needs no such rule.

11.3 Figures
------------

================================  ==================  ==================
Figure                            Release 1.3         Release 1.3.1
================================  ==================  ==================
macro setup, slow                 +0.313 ns           +0.312 ns
macro hold, fast                  +0.013 ns           +0.013 ns
``core_clk`` insertion / skew,    2.424 / 0.470 ns    2.423 / 0.470 ns
slow
Liberty clock-tree path, largest  +0.071 ns           +0.070 ns
shift against release 1.2.1
APB port to first register        1.895 ns            1.894 ns
owner register to ``w_apb_``      1.833 ns            1.835 ns
row setup, slow                   +0.042 ns           +0.042 ns
row hold, fast                    +0.088 ns           +0.088 ns
row DAC outputs, slow             +0.503 ns           +0.503 ns
idle / busy standard-cell power   0.882 / 13.574 mW   0.882 / 13.574 mW
IR drop inside the macro          0.032%              0.032%
================================  ==================  ==================

The macro figures come from sign-off of ``vma-1_3_1`` and ``make
checks-1.3.1``, the row's from sign-off of ``vma_pair-1_3_1`` (run
fix-1.3.1). The new reset nets are static, and no figure of the table
moved by more than 2 ps. The largest change in the Liberty views is
0.026 ns at slow, on the setup arc of ``w_apb_pwdata[14]`` (0.543 ns
against 0.517 ns), whose input wire the router moved.

11.4 Open items of release 1.3.1
--------------------------------

* Those of release 1.3 (section 10.5).
* The bridge's reset test drives the bridge alone at zero delay; the reset
  reaching each held bit at its own time is not simulated. No held bit
  changes under either reset in that test, and sign-off's equivalence
  proves the layout's held flops without an active reset.
