.. ============================================================================
.. integration.rst : notes for placing vma in the chip
.. ============================================================================

============================
manila-vma integration notes
============================

1. Row of instances
===================

The chip places four ``vma`` macros in one row, abutted from west to east.
Every west pin has its east twin at the same height, layer and width, so the
APB bus and the frame-start chain connect pin to pin by abutment, with no
routing between the macros. The position of each macro in the row, counted
from the west end, must equal its instance ID, which is tied on the
``id_strap`` pins at the south edge.

Each instance answers the APB window selected by ``paddr[11:10]`` and is given
a start delay of R - 1 - ID, where R is the number of instances in the row.
The settings for a row of four are listed below.

========  ========  ===========  ============================
Position  id_strap  START_DELAY  APB window (byte addresses)
========  ========  ===========  ============================
west end  0         3            0x000 to 0x3FF
second    1         2            0x400 to 0x7FF
third     2         1            0x800 to 0xBFF
east end  3         0            0xC00 to 0xFFF
========  ========  ===========  ============================

The frame-start strobe enters ``w_frame_start`` of the west-end instance. Each
instance registers it once before passing it east, and the delays take out
these hops, so every enabled instance steps its first pixel in the same cycle,
R + 2 cycles after the strobe at the west end (interface specification,
section 8). An instance with CTRL.ENABLE at 0 ignores the strobe.

The APB master drives the west edge of the west-end instance. At the east end
the chip ties ``e_apb_prdata`` to 0, ``e_apb_pready`` to 1 and
``e_apb_pslverr`` to 1, so an access to an ID that has no instance ends with an
error and never hangs. The east request outputs and ``e_frame_start`` of the
last instance are left open. A master must not assume a fixed number of wait
states (interface specification, section 3.2).

2. Signals toward the chip
==========================

DAC words leave at the north edge toward the DAC column. Sensor samples, the
readout stream, the ID straps, the scan ports and the core clock and reset are
on the south edge. Signal pins are on Metal3 at the west and east edges and on
Metal4 at the north and south edges. The macro is timed against the external
delays below, counted from the mean clock arrival at its registers, and the
chip's paths to and from the pins must meet them at the slow corner.

==================  =======  ======  ==========================================
Ports               Dir      Delay   Note
==================  =======  ======  ==========================================
sensor\_            in       3.3 ns  never stalled, one sample per cycle at most
dac\_               out      3.8 ns  ``dac_update`` one cycle, all words new
axis\_              in, out  3.3 ns  AXI4-Stream
w_frame_start,      in, out  4.2 ns  met between abutted neighbours
e_frame_start
w_apb\_, e_apb\_    in, out  8 ns    at the west end of the row
==================  =======  ======  ==========================================

3. Clocks and resets
====================

``core_clk`` (120 MHz) enters at the centre of the south edge. Its insertion
delay inside the macro is at most 2.7 ns and its skew at most 0.6 ns at the
slow corner, and the Liberty models give this latency. The chip balances the
``core_clk`` pins of the row from one tree, which the frame-start hop between
neighbours relies on. ``apb_pclk`` (50 MHz, asynchronous to ``core_clk``)
enters at the west end of the north edge, beside the APB logic.

``core_rst_n`` and ``apb_presetn`` are active low, assert asynchronously and
are synchronized inside each instance. Each must be asserted for at least
100 ns, and both clocks must run while either reset is asserted (interface
specification, section 9.4). After ``core_rst_n`` ends, each instance clears
its frame memory in 512 cycles (STATUS.INIT_BUSY) before a frame can start,
and an APB access ends with pslverr 1 until the end of the core reset has
reached the APB side.

4. Scan
=======

The scan ports are on the south edge. The macro has full scan with 8 chains,
listed below. In shift mode both clocks run at 25 MHz.

=====================  ===================================================
Port                   Use
=====================  ===================================================
scan_in[6:0]           chains 0 to 6, on ``core_clk``, 603 or 604 flops
                       each
scan_in[7]             chain 7, on ``apb_pclk``, 60 flops
scan_out[7:0]          outputs of the same chains
scan_en                1 during shift, enables every clock gate
scan_mode              1 during test, the port resets then drive the flops
                       directly in place of the synchronized resets
=====================  ===================================================

In functional mode ``scan_en`` and ``scan_mode`` are tied to 0. The SRAMs are
not in the chains, and their BIST ports are tied off inside the macro. Each
chain ends at the flop nearest its ``scan_out`` pin.

5. Power
========

The ``VDD`` and ``VSS`` pins are TopMetal1 straps. The SRAM array supply is
connected to ``VDD`` inside the macro, so the macro has one supply. TopMetal2
is left free over the whole macro for the chip's grid, which connects to the
TopMetal1 pins. Where the chip's TopMetal2 lines are wider than 5 um and run
side by side for more than 50 um, they must be 5 um apart (the kit's rule
TM2.bR).

The static IR drop limit of 3% per rail is shared. The macro takes 2.0%, and
the chip's grid down to the TopMetal1 pins must stay within the remaining 1.0%,
which ``vma_pair`` checks for two abutted macros.

6. Hand-off views
=================

``make views`` builds the views from the routed database into
``build/vma/views/``. They are listed below.

=================  =====================  ===============================================
View               File                   Content
=================  =====================  ===============================================
GDS                vma.gds                layout of ``vma``
LEF                vma.lef                outline, pins and obstructions
Liberty, slow      vma_slow.lib           1.08 V, 125 C
Liberty, typical   vma_typ.lib            1.20 V, 25 C
Liberty, fast      vma_fast.lib           1.32 V, -40 C (SRAM model at -55 C)
netlist            vma.v                  gate-level Verilog with the scan chains,
                                          without filler cells
SPEF               vma_slow.spef,         extracted parasitics, one file per corner
                   vma_typ.spef,
                   vma_fast.spef
SDC                vma_func.sdc           constraints of the functional mode
pin map            vma_pins.txt           name, edge, layer and centre of each pin
=================  =====================  ===============================================

The kit ships one set of extraction rules. As in sign-off, their
capacitance is scaled by 1.12 in the slow SPEF and by 0.88 in the fast one,
and resistance is left as it is.

The Liberty models are written one corner per session, from the functional
constraints with ``scan_en`` held at 0 and without ``set_driving_cell`` on
the inputs. Shift-mode paths through the scan ports are therefore not in
them, and the chip must time scan shift on the netlist and SPEF. The models
count from the ``core_clk`` pin, so every output arc includes the macro's
clock insertion (manila-vma specification, section 6.3).

The models' delay arcs carry no derate, since the chip applies its own.
Their setup and hold arcs include the macro's on-chip variation, which the
chip does not apply to them.

Each arc is written at an ideal input edge, with tables over the output
load only. The APB pass-through inputs carry about 0.125 pF, most of it
wire to the first repeater inside the macro, so a weak driver at the chip
makes them slower than the model says (about 0.16 ns per instance behind an
``sg13g2_buf_2``). The chip should drive them with strong buffers.

The Liberty models must agree with the flat netlist's port timing in
``vma_pair`` within 3% or 50 ps, whichever is larger, which
``make check-liberty-agreement`` checks. They do not yet (run
pair-views-second).

At a top without registers of its own, as ``vma_pair``, port delays count
from the clock ports, because the mean clock arrival leaves hardened macros
out. Such a top must delay the macro inputs by about the macro's clock
insertion to meet hold (0.71 ns at the fast corner in ``vma_pair``).
