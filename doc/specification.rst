.. ============================================================================
.. specification.rst : manila-vma design specification and plan
.. ============================================================================

========================
manila-vma specification
========================

1. Design
=========

manila-vma is the video-mode raster generator and charge-stability-map
accumulator of a spin-qubit control chip. One instance steps eight gate DACs
through a two-axis raster and bins one charge sensor into a map of up to 2,048
pixel sums. The chip places four instances in one abutted row, so the block is
hardened once as an IHP SG13G2 macro (``vma``) and used four times. The test
top ``vma_pair`` places two macros abutted and proves the pin match, the row
chains and the timing models.

The main figures of the macro are listed below.

==========================  ==================================================
Parameter                   Value
==========================  ==================================================
Core clock                  120 MHz (8.333 ns)
APB clock                   50 MHz (20 ns), asynchronous to the core clock
MAC lanes (``LANES``)       8 delivered, 4 supported
DAC update interval         64/LANES cycles (8 cycles, 15 MS/s)
DAC latency                 7 + 64/LANES cycles (15), limit 24
Pixels per frame            1 to 2,048
Samples per pixel (N)       1 to 65,536
Pixel sum                   32-bit signed
Frame memory                eight RM_IHPSG13_2P_512x32_c2_bm_bist, two frames
Standard cells              33,109 at 8 lanes (section 4.1)
Scan                        full scan, 8 chains, shift at 25 MHz
==========================  ==================================================

Samples enter at the south edge, are binned and summed into frame memory, and
leave at the south edge as a 32-bit AXI4-Stream. DAC words are computed from
the raster coordinates and leave at the north edge toward the DAC column.
Configuration arrives over APB4 on its own clock, on a bus that passes through
every instance from west to east.

The ports, the register map, and everything else seen at the boundary are
given in the manila-vma interface specification. This document refers to it by
section and does not repeat its rules.

The units are listed below in data-flow order.

=================  ========  ===================================================
Unit               Clock     Function
=================  ========  ===================================================
vma_apb_port       apb_pclk  pass-through, ID decode, response chain, APB slave
                             side of the register bridge; two-input OR cells of
                             the response outputs (vma_response_gate)
vma_reg_bridge     both      request and acknowledge toggles, held request and
                             read data
vma_regs           core_clk  control, raster, binner and delay settings, status,
                             matrix, offsets, static coordinates
vma_frame_start    core_clk  strobe input register, east output, start delay
vma_raster         core_clk  swept axes, settling, dwell, frame sequencing
vma_mac            core_clk  coordinate vector, MAC lanes, offset, rounding,
                             saturation, DAC output registers
vma_binner         core_clk  sensor input register, settle discard, pixel tags
vma_accum          core_clk  read-modify-write of pixel sums with forwarding
vma_frame_mem      core_clk  SRAM wrappers, frame and bank select, read
                             registers, initial clear
vma_readout        core_clk  drain of the idle frame, clear-on-read, skid buffer
=================  ========  ===================================================

2. Operation
============

2.1 Raster and dwell
--------------------

The raster steps the fast axis X and the slow axis Y over the grid of the
interface specification (section 5.1). Each axis has a start, a step, a count
and a sawtooth or triangle mode. The coordinates are computed exactly and
saturated to 16 bits, and the six static coordinates complete the vector.
Pixel addresses follow the grid, so the return sweep of a triangle axis bins
into reversed address order without a special case.

The raster steps to a pixel in its step cycle s (interface specification,
section 5.3). What follows depends on CTRL.BIN as shown below, where S is
SETTLE_LINE for the first pixel of a line and SETTLE_PIXEL for the others.

============  ========  =======================================  =====================
Frame         CTRL.BIN  Samples after the step                   Next step cycle
============  ========  =======================================  =====================
binning       1         discarded in s to s + 23 + S, then the   e + 1, with e the
                        next N valid samples are summed          cycle of the N-th
                                                                 summed sample
DAC-only      0         none summed, frame memory untouched      s + max(S, 64/LANES)
============  ========  =======================================  =====================

In a binning frame the settling count starts 24 cycles after the step. The DAC
latency is 15 cycles at 8 lanes and 23 at 4 (section 2.3), so no sample is
summed before its own pixel's DAC words have left, at any lane count and with
any settling time, 0 included. The shortest binning dwell is therefore 25
cycles (S = 0, N = 1, a valid sample in every cycle). The update interval of
64/LANES cycles is reached only in DAC-only frames, and the sustained run
measures it there.

2.2 Frame start and enable
--------------------------

A frame starts on the frame-start strobe after START_DELAY cycles or, with
CTRL.FREE_RUN set, by itself. In free-running mode the raster requests a start
in every cycle in which it is idle (interface specification, section 5.4), so
the first frame needs no strobe and each later one follows the previous
frame's swap (binning frame) or last dwell (DAC-only frame). CTRL.ENABLE gates
both kinds of start. While it is 0, strobes and free-running starts are
ignored without a flag. The strobe runs along the whole row, so this is what
keeps a strobe meant for one instance from starting the others. The acceptance rules, START_MISSED and CFG_ERR are given
in section 5.4 of the interface specification.

When a frame is accepted, it latches every raster and binner setting (X\_ and
Y\_ registers, SETTLE_PIXEL, SETTLE_LINE, SAMPLES, CTRL.BIN, X_TRI and Y_TRI)
in the cycles that section 5.4 of the interface specification gives. The size
check and the pixel count come from a register that follows X_COUNT and
Y_COUNT, which keeps the multiplier off the acceptance path. The running frame
uses only these copies. Its pixel count P travels with it and is passed to the
readout at the swap, so a size written during a frame or a drain changes
neither of them.

Matrix and offset writes are accepted only while the block is disabled and
idle, as section 4.2 of the interface specification defines it. A write
sequence to one instance therefore cannot be cut short by a strobe meant for
another, and every DAC update uses one consistent set without shadow
registers. Static coordinates may be written at any time and are taken at the
next vector latch.

2.3 Multiplier and DAC latency
------------------------------

The DAC word of gate g is computed as given in section 6 of the interface
specification. The sum is kept exact in 36 bits, so rounding is half up. Lane
l computes gate l, and at 4 lanes also gate l + 4, one product per cycle, which
is 64/LANES products per update. The coordinate element of each product is sent
to all lanes through one broadcast register, and each lane registers its
coefficient from the matrix rows placed beside it in the same cycle. The 16 x 16
multiply takes two stages (two partial products, then their sum).

The table below numbers every register from the raster index to ``dac_data``
for one step in cycle s. A range runs from the first product to the last.

==============================  ===================  ===================
Register                        LANES = 8            LANES = 4
==============================  ===================  ===================
raster index and coordinates    s                    s
vector (static, v1, v0)         s + 1                s + 1
broadcast v[j], coefficient     s + 2 to s + 9       s + 2 to s + 17
multiplier stage 1              s + 3 to s + 10      s + 3 to s + 18
multiplier stage 2 (product)    s + 4 to s + 11      s + 4 to s + 19
lane sum                        s + 5 to s + 12      s + 5 to s + 20
offset and rounding added       s + 13               s + 21
saturated gate word             s + 14               s + 22
``dac_data``, ``dac_update``    s + 15               s + 23
==============================  ===================  ===================

The latency is 1 (vector latch) + 64/LANES (one broadcast per product) + 2
(multiplier) + 1 (lane sum) + 2 (rounding and saturation) + 1 (output), which
is 15 cycles at 8 lanes and 23 at 4 against the limit of 24. No register can
be added at 4 lanes. At 4 lanes each lane computes two gates in turn, so it
holds the saturated word of its first gate until the second is done, and all
eight words enter the output register together.

A gate's word is clamped when its rounded value lies outside the 16-bit range
(interface specification, section 6.2). The MAC raises the set term
``dac_saturated`` toward the register file in the cycle that ends with the
output register taking an update with a clamped word, so that STATUS.DAC_SAT
is set at the same edge as the words appear on ``dac_data``. Only the rounded word of each gate
is judged, never a lane sum on its way. Steps come at most every
64/LANES cycles, so the broadcast register has taken the last element of one
vector before the next vector is latched.

2.4 Binner and accumulator
--------------------------

Each sample is registered once at the pin. The binner discards the samples of
the settling window and tags the next N valid samples with the pixel address
(interface specification, section 5.1). The accumulator takes one tagged
sample in every cycle and never stalls. Its pipeline is shown below for a
sample that enters S0 in cycle c.

=====  =======  ===========================================================
Stage  Cycle    Action
=====  =======  ===========================================================
S0     c        tagged sample registered
S1     c + 1    read address at port A of the active frame's bank, latched
                by the SRAM at the end of the cycle
S2     c + 2    SRAM read data captured in the read register at its pins,
                forward match resolved
S3     c + 3    forward select, 32-bit add, result into the sum register
S4     c + 4    sum at port B, written by the SRAM at the end of the cycle
=====  =======  ===========================================================

The read is latched at the end of S1 and the write at the end of S4. A later
sample B of the same pixel as sample A, d cycles behind it, therefore reads the
SRAM as listed below.

=====  ================================================  =====================
d      B's read of the pixel word                        B's operand
=====  ================================================  =====================
1      two cycles before A's write                       forwarded
2      one cycle before A's write                        forwarded
3      on the edge of A's write, undefined               forwarded
4+     after A's write                                   read register
=====  ================================================  =====================

Forwarding keeps three written sums, each with its pixel address and a valid
bit (the sum register and two history registers). With a sum in every cycle,
A's sum sits in the sum register at d = 1 and in the two history registers at
d = 2 and 3. The youngest entry whose address matches goes through a 4:1
select ahead of the adder. The match is resolved in S2 against the entries
that S3 will see, so S3 holds only the select and the add, which close in one
cycle. Addresses are compared rather than cycles counted, because gaps in
``sensor_valid`` put idle cycles between samples of one pixel. All three valid
bits are cleared at every swap, so a sum of the old frame is never added into
the new one, even with 1-pixel frames back to back. The valid bits also move
down the history with their sums in every cycle, so an entry lapses by itself
once it has left the second history register.

2.5 Frame memory, swap and drain
--------------------------------

Frame 0 is SRAMs 0 to 3 in the west stack and frame 1 is SRAMs 4 to 7 in the
east stack. The bank is ``pixel[1:0]`` and the word is ``pixel[10:2]``. Port A
only reads and port B only writes. The BIST inputs are tied off, ``A_DLY`` and
``B_DLY`` are tied to 1 and the bit masks are all ones. After ``core_rst_n``
ends, a sweep writes 0 to every word of all eight SRAMs in 512 cycles, and no
frame starts before it has ended.

A binning frame ends when its last sample has been handed to the accumulator.
The raster then waits until the accumulator pipeline is empty and the previous
drain has ended (STATUS.SWAP_WAIT), and swaps in one cycle. The swap clears the
forwarding valid bits, changes the accumulating frame and passes the frame's
pixel count P to the readout. The readout drains the idle frame in address
order over AXI4-Stream and writes 0 to each word once its read data is
registered, whatever ``axis_tready`` does (interface specification, section
7.3). A new start can be accepted from the cycle after the swap (interface
specification, section 10).

2.6 Configuration
-----------------

An instance owns an APB access when ``paddr[11:10]`` equals ``id_strap`` in the
setup phase (interface specification, section 3). Every register lives in the
core domain, and an access crosses by a request toggle and an acknowledge
toggle, with the request and the read data held stable while they cross. The
register map is given in section 4 of the interface specification and the error
responses in section 3.3.

The register file registers its read multiplexer, and the error decision, at
the end of the access cycle, and the bridge captures the reply and flips the
acknowledge toggle one core cycle later. The path from the captured address
through the multiplexer therefore ends at the read register beside the
multiplexer instead of at the bridge's reply register. The access takes one
core cycle longer, as given in section 3.2 of the interface specification.

``w_apb_pready`` and ``w_apb_pslverr`` are each the east input ANDed with the
forward flag, which is the inverted owner flag, and ORed with one response
register. The response registers take the owner flag's next value into
account, so they hold 0 in every cycle in which the instance does not own the
access, and the outputs are the same in every cycle as a selection by the owner
flag between the response registers and the east inputs. The OR is a two-input
cell behind the wrapper ``vma_response_gate``. Every register path to these
outputs then enters a gate at an input of its own, is unate, and passes only
arcs with one delay each, so a timing model's single clock-to-output table for
each output edge can describe all of them. The ECO moves the forwarding gate
beside the OR cell and matches the branches of each output with buffers at the
OR inputs (``flow/vma/pad_launch.tcl``).

3. Resets
=========

3.1 Reset of one domain
-----------------------

Each reset asserts asynchronously and ends synchronously in its own domain.
What a reset of one domain alone does is shown below, as specified in section
9 of the interface specification.

============  ==========================================  =========================
Reset         Cleared or abandoned                        Unaffected
============  ==========================================  =========================
core_rst_n    every core register, any frame, swap or     APB state apart from the
              drain in progress, the DAC words, the       request toggle, the
              readout stream, the start chain output.     pass-through
              The initial clear runs again afterwards.
apb_presetn   owner response registers, the APB side of   every core register, the
              the bridge, the response to an access in    raster, MAC, accumulator
              flight                                      and readout, the
                                                          pass-through
============  ==========================================  =========================

No port accepts a transfer while the logic behind it is in reset. The ports
behave as listed below.

=====================  ==================================  ==============================
Port                   Core domain in reset                APB domain in reset
=====================  ==================================  ==============================
APB, owned access      ends at once with pslverr 1         not owned, answered from the
                                                           east inputs, ends at the
                                                           row's tie-off with pslverr 1
APB pass-through       works                               works
sensor_data, valid     ignored                             accepted
w_frame_start          ignored, e_frame_start 0            accepted
axis\_                 tvalid 0                            stream continues
dac\_                  data 0, update 0                    updates continue
=====================  ==================================  ==============================

3.2 Bridge reset
----------------

After an odd number of accesses both toggles stand at 1. A reset of one
domain alone clears that domain's toggle, and without a guard the other
domain's synchronizer output and previous-toggle flop follow at different
times and show a false toggle. A false request writes a core register. The
bridge prevents this as follows.

* Each reset is synchronized into the other domain, where both its start and
  its end block the bridge.
* The incoming toggle passes two register stages more than the blocking reset,
  so the block arrives before the toggle's change and lifts after it has
  passed.
* Each side clears its outgoing toggle while it sees the other domain in reset.
* The held request and the held reply, which cross beside the toggles, have
  no reset and are loaded only when an access is launched or answered. A
  reset of one domain therefore cannot change a value that the other domain
  is capturing, and a request that the core domain has captured is
  performed as it was issued or dropped (interface specification, section
  9.2).

3.3 Minimum reset lengths
-------------------------

The minimum assertion of each reset, and the clocks that must run meanwhile,
are given in section 9.4 of the interface specification. The need behind each
minimum is derived below at the rated clocks. It is counted in edges of the
other domain's clock, so the minimum of section 9.4 also covers it at any
lower frequency.

============  ============================================  =============  =======
Reset         Other domain must                             Needs          Minimum
============  ============================================  =============  =======
core_rst_n    see it through two stages (up to 3 apb_pclk   5 apb_pclk     100 ns
              edges), clear its request toggle (1 edge),    (100 ns)
              with 1 edge of margin before the release
apb_presetn   see it through two stages (up to 3 core_clk   4 core_clk     100 ns
              edges) and clear its acknowledge toggle       (33 ns)
              (1 edge)
============  ============================================  =============  =======

The first access after ``apb_presetn`` may start in the first ``apb_pclk``
cycle after its end has been seen. After ``core_rst_n``, an access ends with
pslverr 1 until the end of the core reset has reached the APB side.

4. Floorplan
============

4.1 Outline
-----------

The outline is a rectangle near 3:2, wider than tall, at 53% utilization,
counted as standard cells plus macros over the core area. It is derived below
from the planned cell area and is fixed at RTL freeze.

==================================  ===========================================
Item                                Value
==================================  ===========================================
SRAM (685.49 um x 219.77 um)        150,650 um2 each, 1.205 mm2 for eight
standard cells                      about 0.50 mm2 (estimate)
core area at 53%                    (1.205 + 0.50) / 0.53 = 3.22 mm2
core at 3:2                         about 2,200 um x 1,465 um
standard-cell density outside the   about 25%
SRAMs
==================================  ===========================================

The first synthesis and floorplan replaced these estimates with the figures
below, and the outline was fixed from them. Cell counts leave out the buffers
that ABC inserts, except where stated.

===================================  ================================  ====================
Figure                               Value                             Source
===================================  ================================  ====================
standard cells, 8 lanes              33,109                            ``make cell-count``
standard cells, 8 lanes, with the    41,799                            ``make cell-count``
ABC buffers
standard cells, 4 lanes              23,537                            ``make cell-count``
standard-cell area, 8 lanes          481,843 um2                       ``make cell-count``
flip-flops                           4,282                             ``make cell-count``
clock gates                          212, and 8 SRAM clock gates       ``make cell-count``
                                     added since (section 5.2)
core width x height                  2,194.08 um x 1,462.86 um         ``make floorplan``
die width x height                   2,234.40 um x 1,508.22 um         ``make floorplan``
                                     (3,369,967 um2)
utilization at the floorplan         53.0% (496,772 um2 of cells and   ``make floorplan``
                                     1,205,201 um2 of SRAM over the
                                     core)
row of four, width                   8,937.6 um                        ``make floorplan``
===================================  ================================  ====================

4.2 Placement
-------------

The floorplan follows the data flow. The SRAMs form two stacks of four in the
southern 1,050 um, frame 0 against the west edge and frame 1 against the east
edge. The SRAM pins all lie on one long edge, so the macros are paired pin
edge to pin edge around a channel, with the orientations below. Both frames
then have bit 0 at the inner end of each channel, and the far bits are the
most significant, which feed the least adder logic.

==========  ===========  ===========
Stack       Lower SRAM   Upper SRAM
==========  ===========  ===========
west        R180         MY
east        MX           R0
==========  ===========  ===========

Four SRAMs and two channels take 4 x 219.77 um + 2 x 70 um, about 1,020 um,
which with the halos fills the southern 1,050 um and leaves the northern band
about 415 um deep. The centre between the stacks is 2,200 - 2 x 685.49, about
830 um wide. It holds the binner, the accumulator and the readout, with the sum
register at mid-height between the two channels, and the core clock root. The northern band holds the eight MAC
lanes under the DAC pins, each with its matrix rows, then the raster and the
register file, and the APB logic in the north-west corner beside its clock
pin. The west and east pins sit at matched heights in the northern band, so the
pass-through never crosses an SRAM, whose obstructions cover Metal1 to Metal4.

4.3 Channels
------------

Each channel between two SRAMs holds the read registers beside the ``A_DOUT``
pins, the write-data and address drivers, and the bus to the centre. A channel
carries about 140 wires toward the centre (two 32-bit read buses, the 32-bit
write data, two pairs of 9-bit addresses and the enables). The horizontal
layers Metal3 and Metal5 have a pitch of 0.42 um, so a 60 um channel offers
about 285 tracks. The wires use about half of them, which leaves room for the
Metal5 power straps, and the cell rows hold the 64 read registers and the
drivers. The channels are 60 to 80 um wide for these reasons.

4.4 Pins
--------

Every west pin has its east twin at the same height, layer and width, so that
abutted neighbours connect pin to pin. The signal pins per edge are listed
below.

=====  =====  ==========================================================
Edge   Pins   Contents
=====  =====  ==========================================================
west   89     w_apb\_ (54 in, 34 out), w_frame_start
east   89     e_apb\_ (54 out, 34 in), e_frame_start
north  133    dac_data, dac_update, and at the west end apb_pclk,
              apb_presetn, scan_in[7] and scan_out[7]
south  73     sensor\_ (17), axis\_ (36), id_strap (2), scan (16),
              core_clk and core_rst_n at the centre
=====  =====  ==========================================================

4.5 Power grid and IR drop
--------------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
and TopMetal1 straps, with the ``VDD`` and ``VSS`` pins on TopMetal1. The
Metal5 straps cross the Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes of
each SRAM and connect them. TopMetal2 stays empty in ``vma`` for the chip.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The split is shown below.

==========  =========  ======================
Level       Share      At 1.2 V nominal
==========  =========  ======================
vma         2.0%       24 mV
vma_pair    1.0%       12 mV
==========  =========  ======================

4.6 Spare cells
---------------

Spare-cell groups let a fix on the routed layout take cells near the logic
that it mends. The floorplan places 41 groups on a regular grid in each
region of standard-cell rows and fixes them before global placement: 9 x 2
in the northern band, 3 x 5 in the centre and two in each SRAM pin channel.
Every row then lies within about 150 um of a group. A group holds the cells
below and takes about 292 um2, so the 41 groups take about 2.4% of the
standard-cell area.

=====================================  =====
Cells of one group                     Count
=====================================  =====
scan flip-flop (``sg13g2_sdfrbpq_1``)  2
NAND2, NOR2, AOI21, OAI21, MUX2, XOR2  1 each
inverter                               2
``sg13g2_buf_4``                       1
hold delay (``sg13g2_dlygate4sd3_1``)  2
tie-high and tie-low with free fanout  1 each
tie cells of the spare inputs          3
antenna diode (``sg13g2_antennanp``)   1
=====================================  =====

Every spare input is tied and every output is open. A spare flop holds D
low and its reset inactive. It is clocked from the register-group clock gate
nearest its group, so that it stops in idle with that gate and shifts with
its domain's chain.

4.7 Compact derivative vmac
---------------------------

``vmac`` lays out the function and pins of release 1.3 on at most
2,696,000 um2, 80% of the ``vma`` die, at a width-to-height ratio of 1.4 to
1.6. The two stacks of four SRAMs and their channels keep their size, so the
cut falls on the northern band and the centre column. The plan therefore
budgets the area by region, from release 1.3's final cell area in each
region (run release-1.3) and with each region's rows counted separately.

==================================  ===========  ===========  ===========
Outline at the area goal            1.4          1.5          1.6
==================================  ===========  ===========  ===========
die, um                             1,943.04 x   2,014.56 x   2,073.12 x
                                    1,387.26     1,338.12     1,300.32
northern band depth                 307.4 um     258.3 um     220.5 um
band rows                           0.575 mm2    0.500 mm2    0.438 mm2
centre column width                 531.3 um     603.3 um     661.8 um
centre rows                         0.539 mm2    0.614 mm2    0.674 mm2
west and east pin pitch             2.52 um      2.10 um      1.68 um
cells to move from the band         55,000 um2   100,000 um2  137,000 um2
centre density, planned             52%          53%          54%
==================================  ===========  ===========  ===========

In release 1.3 the band holds 400,200 um2 of standard cells at the final
stage, the centre 227,100 um2 and the channels 31,300 um2. The band of the
derivative is held to 60% of its rows, and the excess moves into the centre
column below it. The 1.4 outline moves the least, keeps the pin pitch of
release 1.3, and leaves the narrowest centre column. It was chosen after the
first trials (run vmac-outline-a), in which the 1.5 and 1.6 outlines lost a
port buffer beyond its 15 um reach, on the south edge and at the 1.68 um
twin pitch. With the keep-outs below, the 1.5 outline passed the
global-route stage and the 1.4 outline did not, and neither met the R7
paths there (runs vmac-layout-a and vmac-outline-e), so the choice between
them is still open.

The units that leave the band are the last six of the eight matrix rows of
the register file (9,300 um2 each) and about two of the eight MAC lanes
(37,000 um2 each). The timing-driven placer chooses them: the matrix words
are static during a frame and reach their lane through the lane's
coefficient multiplexer, and the lanes whose coordinate and product paths
have the most slack drop into the top of the column. The coordinate is one
16-bit register of ``vma_mac`` that drives every lane, and it stays in the
band at the top of the column, from where it reaches the lanes in the band
and in the column alike. The DAC output registers stay with their lane, and
a lane in the column drives its 16 DAC pins from there.

Everything else keeps its release 1.3 place: the SRAM stacks against the
west and east edges with the orientations of section 4.2, 70 um channels,
the binner, accumulator, readout, raster and core clock root in the centre
column, the APB logic in the north-west corner, and the pins in the order of
section 4.4. The derivative holds each channel at 35% density (60% in
release 1.3), and the centre at 30% over 40 um in front of each channel
mouth, where the channel's buses turn toward the accumulator. The 32 flops
of the sum register are held through global placement in the middle of the
centre column, at mid-height between the two channel levels, since it
drives the write data of all eight SRAMs and otherwise follows those pins
into a channel, away from the read registers. Global
placement also leaves the rows along the pin edges at 40%, so that every
port buffer stays within 15 um of its pin. The power grid, the spare-cell
grid of section 4.6 and the clock tree of section 5.5 are those of release
1.3 on the new outline.

Metal5 is horizontal and carries the grid's straps, so nothing crosses a
stack from north to south. Every wire between the band and the south half
(the south pins, the configuration of the binner, accumulator and readout,
the scan hops, the clock, and the logic moved into the column) crosses the
top of the centre column on Metal2 or Metal4. At the 1.4 outline the column
offers 1,107 tracks on each, or 1,938 on the two after the global-route
adjustments of 0.2 and 0.05 (1,629 at the 0.35 and 0.15 of the first
trials). In release 1.3 about 950 nets crossed the top of its column.
The bar is 70% of the adjusted tracks on the two layers together, at the top,
at mid-height and at both channel levels, with no overflow anywhere.

The plan's estimates are listed below with the placed figure that replaces
each. The routed figures follow once the layout is routed.

=====================================  =================  ==================  ====================
Figure                                 Estimate           Placed              Run
=====================================  =================  ==================  ====================
utilization at the floorplan           66.7%              66.4%               vmac-outline-a
standard-cell density, band            60%                49% to 51%          vmac-outline-a, -b
standard-cell density, centre          52%                50%                 vmac-outline-a, -b
nets crossing the column top           950                751 (46%)           vmac-outline-a
R7 wire, farthest read register        1,220 um           not measured        --
frame-start wire, pin to pin           1,943 um           not measured        --
scan-out wires to their pins           under 50 um        not measured        --
APB pass-through, request / response   0.95 / 1.11 ns     1.268 / 1.440 ns    vmac-outline-c
``core_clk`` insertion, slow           2.2 to 2.4 ns      2.971 ns            vmac-outline-c
                                                          (estimate before
                                                          the ECO stages)
=====================================  =================  ==================  ====================

Three placed figures miss their estimate by more than a fifth. The nets
crossing the column top are fewer because the placer took the matrix rows
into the column beside the lanes that moved, so their 128-bit rows cross no
cut. The APB pass-through estimate scaled release 1.3's routed figures by
the width, while the placed figure is the placement estimate, which read
1.370 / 1.674 ns for release 1.3 against 1.094 / 1.280 ns routed. The clock
insertion is the clock-tree stage's estimate with the platform's clock wire,
which read 2.847 ns for release 1.3 against 2.424 ns after the ECO stages.

5. Clocks, gating and scan
==========================

5.1 Clock trees
---------------

The two clock trees are listed below.

========  ===================  ===============================================
Clock     Pin                  Tree
========  ===================  ===============================================
core_clk  south edge, centre   one buffer at the pin, a balanced trunk to
                               the gates and the ungated flops, copies of the
                               four branch gates where a trunk branch feeds one
                               branch alone, then the gates at the register
                               groups and at each SRAM,
                               the 16 SRAM clock pins as sinks behind their
                               8 gates, insertion at most 2.7 ns and skew at
                               most 0.6 ns at the slow corner
apb_pclk  north edge, west     short tree for the APB logic in the north-west
          end                  corner and the owner response registers at the
                               west pins
========  ===================  ===============================================

The farthest core sink, a corner of the northern band, is about 2.6 mm from
the pin in Manhattan distance. The insertion must stay below 2.7 ns, which the
chip needs in order to balance four instances from one tree. A sink behind a
branch gate passes two gate cells. At the slow corner, with a 0.174 ns input
slew and 39 fF of load, ``sg13g2_slgcp_1`` takes 0.355 ns from ``CLK`` to
``GCLK`` where an ``sg13g2_buf_8`` takes 0.184 ns, so each branch gate adds
about 0.17 ns to the trunk stage that it replaces.

5.2 Clock gating
----------------

Gating uses integrated clock gates (``sg13g2_slgcp_1`` behind
``vma_clock_gate``) at the register groups below. At least 90% of all flops sit
behind a gate.

==============================  ==============================================
Group                           Clock runs while
==============================  ==============================================
matrix words                    the word is written
offsets                         an offset is written
raster state                    a frame runs or starts
each MAC lane                   the MAC is busy
accumulator                     a sample is in S0 to S4
read registers, one per SRAM    that SRAM is read
clock pins, one per SRAM        that SRAM is read on port A or written on
                                port B
readout                         a drain runs
register file read register     an access is taken
sticky status bits              start_missed, config_error or
                                ``dac_saturated`` sets a bit, or STATUS is
                                written
APB slave                       an access is in progress
==============================  ==============================================

The ungated flops are the synchronizers, the reset synchronizers, the sensor
and frame-start input registers, the bridge toggles and the owner response
registers. They number about 70, fixed by the ports and the crossings, while
the matrix alone holds 1,024 flops, so the 90% share holds with a wide margin.

In the idle state (raster stopped, clocks running) only these flops, the clock
trunk up to the gates, the gates themselves and the leakage draw power. The
idle standard-cell power must stay below 15% of full load in the sustained
run.

The plan left the SRAM clock pins ungated. With the SRAM branches and every
clock buffer upstream of the gates running freely, ``make check-power-idle``
measured the idle power on the clock-tree database at 38% of full load. The
two clock pins of each SRAM were therefore put behind one gate of their own,
enabled by an access on either port, and the tree was rebuilt with smaller
buffers.

With one gate level, the trunk still ran from the pin to all 220 gates. It drew
1.448 mW of the 2.143 mW idle power, and the gate latches another 0.385 mW
(run idle-breakdown). No gate opened in the idle window. The large branches
therefore have a branch gate each, whose output clocks the gates of that
branch. Its enable is the exact OR of the enables of
the gates below it, so every register group still sees exactly the edges
that its own gate passes, and in idle all four branch gates are closed. The
branches are listed below.

=================  =======================  ============================================
Branch             Gates behind it          Branch enable
=================  =======================  ============================================
register file      174 byte lanes, CTRL,    ``reg_access``, start_missed,
(vma_regs)         START_DELAY, sticky      config_error or ``dac_saturated``, since
                   bits, read register      every write enable contains
                                            ``reg_access``
frame memory       8 SRAM, 8 read           ``init_busy``, the control gate's enable, or
(vma_frame_mem)    register, control and    any SRAM read or write enable
                   initial clear gates
MAC (vma_mac)      vector and 8 lane        ``step``, a product in the lanes or
                   gates; the sequencer     ``dac_update``
                   registers directly
raster             count, settings,         a count change or the control gate's
(vma_raster)       control, X, Y and        enable, which covers the other five
                   address gates
=================  =======================  ============================================

Each branch gate is ``u_branch_gate`` in its unit. The enables of the register
file and the raster rely on one enable covering others, and an assertion in
each unit checks that cover in every cycle of the bench. The binner,
accumulator, readout, bridge and frame-start gates stay on the trunk. The
ungated flops of the binner, the bridge and the frame-start unit keep the
trunk running to them anyway, and the accumulator and the readout have a
single gate each in the centre, near the clock root.

The layout does not keep one branch gate per branch. The tree is built with
the branch gates taken off the clock, so that the tree builder sees the same
sinks as with one gate level. Then, walking from the pin, each group of tree
loads that feeds one branch alone gets a gate of that branch: the original
cell first, then copies on the same enable and scan-enable nets. A group is
split one level further down when its latest sink plus the gate's 0.18 ns
would pass 2.50 ns at the slow corner, to keep the insertion within its
limit. Sink pins of a branch that hang on a mixed leaf net get a copy of
their own, clocked from the first net nearer the root that has a spare load
and is early by the gate's delay, so that no register, SRAM or gate of a
branch is left on the free-running trunk. The clock-tree stage stops if any
sink of a branch is clocked from another gate, and ``make
check-branch-gates`` repeats that check on the final layout. Every copy
passes exactly the edges of the original, and in shift mode the scan enable
holds all of them open.

A branch gate takes its clock 1 to 1.5 ns before the gates it drives, so its
enable has that much less time. The worst branch enable in synthesis is the
raster's, which runs from ``sensor_valid`` through the binner's pixel-done
decision, with 3.70 ns of slack at the slow corner with ideal clocks, against
3.50 ns for the worst register-group gate (run idle-breakdown).

5.3 Reset synchronizers
-----------------------

Each domain has one ``vma_reset_sync`` (asynchronous assertion, two-stage
synchronous release). Flops behind a clock gate use the same reset as their
domain. In ``scan_mode`` the synchronized resets are replaced by the port
resets, so that the reset stays controllable during test.

5.4 Scan
--------

The design has full scan with 8 chains. Every chain stays within one clock
domain, so no lockup latch is needed. No chain ends on the first stage of a
synchronizer, whose value could be metastable at ``scan_out``. In shift mode
both clocks run at 25 MHz (40 ns), ``scan_en`` enables every clock gate and
``scan_mode`` bypasses the reset synchronizers.

The RTL ties ``scan_out`` to 0. The flow swaps in the scan flip-flops before
the power grid and stitches the chains by location after detailed placement,
the 82 spare flops (section 4.6) with the rest, as listed below (run
spare-cells).

=======  =========  ==========  ===================================================
Chains   Clock      Flops       Order
=======  =========  ==========  ===================================================
0 to 6   core_clk   631 or 632  one of seven vertical strips of equal count, north
                    each        through its west half and back south through its
                                east half
7        apb_pclk   60          the APB registers in the north-west corner, with
                                both scan ports on the north edge beside
                                ``apb_pclk``
=======  =========  ==========  ===================================================

Each chain ends at the flop nearest its ``scan_out`` pin (section 6.3).

5.5 Idle power of release 1.3
-----------------------------

Release 1.3 lays the release 1.2.1 function out anew with the same pins,
outline and function, and brings the idle power to at most 12% of full load.
In release 1.2.1 the idle power is 2.163 mW, 14.9% of 14.525 mW (run
fix-rev1). The free-running ``core_clk`` tree draws 79% of it, and 63% of
that lies on buffers shared by several branches. The gate latches on
free-running nets draw 118 uW, the ungated registers 159 uW and the
``apb_pclk`` tree 155 uW (run idle-breakdown-1.2.1).

The changes below follow from that breakdown. Each was judged on the
clock-tree database against the release 1.2.1 flow run on the same
placement, with ``make check-power-idle`` on placement parasitics (runs
cts-idle-trials). Figures at that stage come before the ECO stage sizes the
free-running tree, so only their changes count.

========================================  ======================  ===================  ===========
Change                                    Reason                  Estimate, clock      Clock-tree
                                                                  tree stage           idle
========================================  ======================  ===================  ===========
none (release 1.2.1 flow)                 --                      5.807 pF free        14.3%
branch gates at the top of every          415 uW of trunk feeds   4.737 pF free        13.7%
single-branch subtree within 2.7 ns       one branch alone        (-0.18 mW)
(was 2.5 ns)
ungated registers' delay chains of        132 uW in 58            57 to 29 cells       12.9% with
delay cells, gates moved above delay      ``sg13g2_buf_2``                             the above
chains that feed them alone
one gate per branch beside its sinks,     1,076 uW of trunk       2.823 pF free        6.9%, but
each branch a subtree of its own          shared by branches      (-0.52 mW)           3.4 ns
                                                                                       insertion
the release 1.2.1 tree with each branch   1,076 uW of trunk       3.317 pF free        7.3%
split off at the root, a gate beside      shared by branches      (-0.43 mW), 13
each root load and copies of the shared                           latches, 2.847 ns
buffers                                                           insertion
========================================  ======================  ===================  ===========

Attempt 1 takes the second and third rows to the full layout. Attempt 2
takes the last row, which keeps the tree that the builder makes for
release 1.2.1 and copies, for each branch, every buffer that the branch
shares with others, from the root down to the first buffer that feeds the
branch alone. Each branch then has one gate at each load of the root net
that reaches it (two for the MAC and the register file, whose directly
clocked registers hang on a chain at the pin), and its buffers stand on
the places of the built tree, so its arrivals follow the release 1.2.1
tree plus the gate's delay.

On the final layouts, attempt 1 reached 13.2% (run layout-1.3-a) and
attempt 2 7.0%, with full load down from 14.525 to 13.629 mW (run
layout-1.3-b). The gate at the root of attempt 2 delays every sink by about
0.2 ns, and its Liberty clock-tree path moved by up to 0.256 ns, past the
0.1 ns above. Its latest sinks are the MAC's and register file's directly
clocked registers behind the copy of the 1 ns delay chain that the tree
builder puts at the pin, so attempt 3 takes stages of that copy out in the
ECO stage while the tree window holds.

Attempt 3 showed that the chain at the pin does not set the latest sink on
the extracted layout. The routed trunk nets of attempt 2 read 0.86 to 0.90
ohm per um against the 2.49 ohm of the placement estimate, on which the
tree builder had put two repeaters on the trunk and matched the pin-side
chains to that slower tree. Attempt 4 (run layout-1.3-d) therefore changes
the ECO stage alone: it takes trunk repeaters out on trial and keeps the
set with the lowest mean sink arrival whose joined net stays within the
0.15 ns slew target (one of two went), models each joined net with the
routed wire, lets the late-branch step take stages of delay chains out on
late paths, reads both clock edges, and aims the latest sink at 2.35 ns
instead of 2.40 ns. On attempt 2's final database the wire model put the
gain of one trunk repeater out at 0.106 ns and of both at 0.21 ns for every
sink below the root gates. The extracted window at slow (derated) moved
from 2.162 to 2.603 ns to 1.959 to 2.426 ns, the Liberty clock-tree path
to 1.713 / 2.363 ns (+0.071 / +0.024 ns against release 1.2.1), and idle
to 6.5% of full load.

The ECO stage sizes the free-running tree as before, and its walk also
passes the branch gates, so that the branch subtrees, which were
free-running in release 1.2.1, keep their sizing in the busy window and
the full-load power does not rise. No RTL changes. The chip balances its
tree to the macro's insertion at the port registers (integration notes,
section 4.2), so the earliest and latest register arrivals, which the
Liberty clock-tree path reports, must stay within 0.1 ns of release 1.2.1
(1.642 and 2.339 ns at slow), and the row's setup at the DAC outputs at
least +0.111 ns.

6. Timing budgets
=================

6.1 SRAM read
-------------

The read register sits at the SRAM pins with no logic before it, because the
clock-to-output time of the SRAM takes most of the cycle. The budget below
uses the slow-corner Liberty model of RM_IHPSG13_2P_512x32_c2_bm_bist (1.08 V,
125 C) and the arc ``A_CLK`` to ``A_DOUT[31:0]`` (``rising_edge``). The
constraints derate every late cell and net delay by 5%
(``set_timing_derate -late 1.05``), and the table adds that derate to the
worst arc. The setup time of the read register is not derated. The DOUT wire
and the clock paths are derated as well, and the time left must cover them
with their derates.

=============================================  ========================
Item                                           ns
=============================================  ========================
clock period                                   8.333
setup uncertainty                              0.25
A_CLK to A_DOUT, cell_rise, 8 ps and 0.8 fF    6.555
A_CLK to A_DOUT, cell_rise, 595 ps and 64 fF   6.864
A_CLK to A_DOUT, cell_fall, same range         6.446 to 6.726
late derate, 5% of 6.864                       0.343
read register setup (sg13g2_sdfrbp_1)          0.32
left for the DOUT wire and clock skew          0.56 (worst table entry)
=============================================  ========================

The same arc is 3.84 to 4.10 ns at the typical corner and 2.35 to 2.51 ns at
the fast corner, so hold at the read register is not at risk. The SRAM inputs
are the opposite case. Their setup times are small or negative, but they
need up to 1.38 ns of hold at the slow corner (``A_ADDR``, ``B_ADDR``) and up
to 0.64 ns at the fast corner, which the flow's hold repair must meet at both
corners. Note that the kit's fast SRAM model is characterized at -55 C while
the standard cells' fast corner is -40 C.

6.2 Read register to sum register
---------------------------------

The loop of S3 runs from a read register through the wire to the centre, the
8:1 frame and bank select, the 4:1 forward select and the 32-bit adder into the
sum register. The worst source is a most significant bit at the outer end of a
channel, about 1.35 mm from the sum register in Manhattan distance and up to
1.9 mm as routed. The path is estimated at about 5 ns of the 8.08 ns left after
uncertainty, a margin of about 3 ns, and the placed slow-corner timing replaces
this estimate. The write path of S4, from the sum register back to ``B_DIN``,
crosses the same distance with no logic and a negative setup time at the pin.

6.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so the clock
insertion does not reduce them, but the registers on port paths must stay close
to that mean. The external delays of the specification leave the internal
budgets below at the slow corner, after 0.25 ns of uncertainty.

==================  =====  ===========  ===========
Port                Dir    External ns  Internal ns
==================  =====  ===========  ===========
sensor\_            in     3.3          4.78
dac\_               out    3.8          4.28
axis_tready         in     3.3          4.78
axis\_              out    3.3          4.78
w_frame_start       in     4.2          3.88
e_frame_start       out    4.2          3.88
==================  =====  ===========  ===========

The sensor, DAC and stream registers sit at their pins. Between two abutted
instances the two 4.2 ns delays of the frame-start chain split one cycle of
8.08 ns in two halves.

These budgets hold in the macro's own sign-off. At the two-instance top, which
has no registers of its own, the port budgets count from the clock port
instead, so each output arc of the macro includes its clock insertion, while
each input arc gains it. With the frame-start register near the centre, the
arc from ``core_clk`` to ``e_frame_start`` was 4.07 ns against 3.88 ns, and
``scan_out`` missed by up to 0.14 ns (run pair-routed-views). The frame-start
register is therefore placed next to the ``e_frame_start`` pin, and the long
wire lies on the input side from ``w_frame_start``. The scan chains end beside
their ``scan_out`` pins for the same reason.

6.4 APB
-------

The APB paths inside an instance must stay short because a four-instance row
puts three pass-through hops between the master and the fourth instance. At
the specification's limit of 3 ns per hop, the request and the response both
leave 2.4 ns inside that instance, as derived below.

==========================================  =======  ========
Segment                                     Request  Response
==========================================  =======  ========
master, external delay                      8.0      8.0
three pass-through hops at 3 ns             9.0      9.0
inside the fourth instance                  2.4      2.4
total, against 20 ns less 0.6 ns            19.4     19.4
==========================================  =======  ========

The 2.4 ns apply from a ``w_apb_`` input to the first register, and from an
owner response register to the ``w_apb_`` outputs including the ``apb_pclk``
insertion. This is why the response registers are ungated and placed at the
west pins on the short ``apb_pclk`` tree.

In ``vma_pair`` the pass-throughs of the two macros are in series between the
top's 8 ns input and output delays. Each macro's pass-through is therefore
budgeted at 1.5 ns per direction at the slow corner, tighter than the 3 ns
limit, as shown below. The pass-through is estimated at about 1.3 ns over the
2.2 mm of the northern band.

==========================================  =====
Segment                                     ns
==========================================  =====
top input delay                             8.0
pass-through of the first macro             1.5
port buffers of the top, in and out         0.4
pass-through of the second macro            1.5
top output delay                            8.0
total, against 20 ns less 0.6 ns            19.4
==========================================  =====

6.5 Targets and their checks
----------------------------

The targets of the macro and the test top are listed below with the check that
measures each. The checks named by a make target are the project's own
(section 7.5), and the others are made by the sign-off command. The measured
figures are kept with the runs, not in this document.

===============================================  =============  ===========================
Target                                           Value          Check
===============================================  =============  ===========================
core clock insertion delay, slow corner          2.7 ns max.    ``make check-clock-tree``
core clock skew, slow corner                     0.6 ns max.    ``make check-clock-tree``
APB pass-through, each direction, slow corner    1.5 ns max.    ``make check-apb-budgets``
APB input to first register, slow corner         2.4 ns max.    ``make check-apb-budgets``
owner register to w_apb\_ outputs, slow corner   2.4 ns max.    ``make check-apb-budgets``
read register to sum register, slow corner       slack >= 0     ``make check-r7-paths``
idle standard-cell power, share of full load     15% max.       ``make check-power-idle``
flops behind a clock gate                        90% min.       ``make check-gated-flops``
utilization at the floorplan                     53%            ``make check-utilization``
outline, SRAM stacks, channels and pins          section 4      ``make check-floorplan``
vma_pair timing, flat across the hierarchy       slack >= 0     ``make check-flat-timing``
Liberty port timing against the flat netlist     3% or 50 ps    ``make check-liberty-agreement``
scan shift through every chain                   every chain    ``make check-scan``
control outputs known after reset                no X           ``make check-reset-x``
TopMetal2 spacing in vma_pair (TM2.bR)           5 um           ``make pair-tm2``
static IR drop per rail                          section 4.5    sign-off, drop
===============================================  =============  ===========================

7. Verification
===============

7.1 Reference model and testbench
---------------------------------

A SystemVerilog reference model computes the DAC words and the pixel sums from
this specification and the interface specification. The self-checking
testbench compares the design with it bit for bit and is written by someone
other than the RTL's author. Every run asserts that each ``dac_update`` comes
at most 24 cycles after its step, and checks the AXI4-Stream rules.

The tests of STATUS.DAC_SAT place the access cycle of each owned access from
the APB timing (interface specification, section 3.2), and the model then
checks every clear and every read of the flag to the cycle. The bench may not
look inside the design, so this placement is how a clearing write is set
against an update's edge.

7.2 Bench runs
--------------

The bench runs and what each covers are listed below. Together they must stay
under 40 s of Verilator run time on the RTL. Their results are kept in the run
records, not in this document. A run may name several tests, separated by
commas, which then follow one another in one simulation. The sign-off command
allows twelve runs, so ``apb`` and ``reset_access`` share one, as do the
saturation tests.

=========================  ====================================================
Run                        Covers
=========================  ====================================================
+test=workload             DAC-only segment at minimum dwell (update interval),
                           binning frames at minimum dwell with a sample every
                           cycle while the readout drains, then an idle window.
                           Prints the figures and the power windows.
+test=forward              samples of one pixel 1 to 5 cycles apart, 1-, 2- and
                           3-pixel frames back to back
+test=frames               back-to-back free-running frames, the first one
                           without a strobe, and tready held low for longer
                           than a frame (the swap waits, START_MISSED sets, no
                           sum lost)
+test=extremes             N = 65,536 at both sample limits, coordinate
                           saturation, 1- and 2,048-pixel frames, CFG_ERR
+test=matrix               matrix and offset writes during and after a scan and
                           while enabled, strobes ignored while not enabled
+test=sweeps               sawtooth and triangle on both axes, X_TRI and Y_TRI
+test=settle               no sample binned before its pixel's dac_update,
                           exact settling windows, DAC-only frames bin nothing
+test=resize               size and binner settings changed during a frame and
                           during a drain
+test=apb,reset_access     read-back, pstrb, unmapped addresses, pslverr,
                           another instance's ID and an unpopulated ID, then
                           a core reset falling every 4 ns across a read of
                           INFO and across a refused MATRIX write
+test=resets +seed=1       each reset alone in mid-traffic, an access in the
                           first cycle after it, both resets at minimum length
                           alone and together in every cycle of a transfer
+test=resets +seed=2       the same with another seed
+test=dac_sat,saturate     the directed tests of STATUS.DAC_SAT and
                           INFO.METAL_REV listed below, then the sustained
                           saturating run
=========================  ====================================================

The name ``dac_sat`` stands for the first eight tests below, in that order.
Each of them can also be run alone.

=============  ================================================================
Test           Covers
=============  ================================================================
sat_clamp      each gate alone one LSB past +32,767 and past -32,768 (rounded
               values 32,768 and -32,769), the clamped update last and first
               of four at the minimum dwell, every gate far past a limit
sat_exact      words of +32,767 and -32,768 from offsets, products and
               roundings that end exactly at a limit do not set the flag, and
               each limit crossed by one LSB does
sat_partial    products of about 2^16 LSB that cancel, so that partial sums
               lie out of range while the final words, some at a limit, do
               not, leave the flag clear
sat_clear      clear through ``pstrb[1]``, no effect from writing 0, from
               ``pstrb[1]`` = 0 or from the other W1C bits, START_MISSED
               and DAC_SAT cleared each alone
sat_collide    a clamped update from 4 cycles before to 4 cycles after the
               edge of a clearing write, and after the access cycle of a
               read, twice at each offset, then a write of 1 with
               ``pstrb[1]`` = 0 against a refused strobe that sets
               START_MISSED, from 6 cycles before to 2 after its access
               cycle
sat_enable     ENABLE and the other CTRL bits falling leave the flag, and a
               clamped update after ENABLE fell in a running frame sets it
sat_reset      an APB reset alone leaves the flag, a core reset and both
               resets clear it
info_rev       INFO with METAL_REV = 1, LANES and the ID, and a write to INFO
               ignored
saturate       DAC-only frames at the minimum dwell and binning frames with a
               sample in every cycle, with coefficients that clamp about half
               of the updates, while the flag is cleared and read back
               throughout
=============  ================================================================

The sustained run prints the figures below, which the specification's goals
read.

==========================  ====================================================
Figure                      Meaning
==========================  ====================================================
mac_lanes                   ``LANES`` of the design under test
dac_update_cycles           cycles between updates at the minimum dwell
dac_latency_cycles          largest count from a step to its ``dac_update``
binned_sample_pct           samples summed, as a percentage of the valid
                            samples offered inside binning windows
==========================  ====================================================

7.3 Formal property
-------------------

A formal property on ``vma_accum`` states that every pixel sum equals the sum
of its samples. It uses an SRAM model whose read and write of one word on the
same edge return an unknown value, and it covers samples of one pixel 1 to 4
cycles apart and the swap, with 1- to 3-pixel frames back to back. The proof
follows one freely chosen pixel of a 4-pixel address space, which is enough
because forwarding depends only on whether two addresses are equal. It runs in
SymbiYosys with smtbmc and z3. Note that the entries lapse by themselves
(section 2.4), so the property also passes with the clear at the swap removed
and would not catch a missing clear.

7.4 Mutants and the 4-lane build
--------------------------------

The sign-off command applies mutants to the RTL and runs the bench against
them, and surviving mutants lead to better tests. CI repeats the workload and
settle runs with the design built at ``LANES`` = 4, which holds its 23-cycle
latency and the settling window at that lane count.

7.5 Project scripts
-------------------

The checks that the sign-off command does not make are the project's own
scripts listed below. Every check but the scan shift has a companion target
that damages its input and passes only if the check fails on it. The scan
shift check is shown to fail on the placed netlist, whose chains are not yet
stitched.

=========================================  ===============================  =========================================
Script                                     Target                           Damaged input
=========================================  ===============================  =========================================
scan shift simulation through every chain  ``check-scan``                   placed netlist before stitching, by
                                                                            ``scripts/check_scan_shift.sh place``
four-state reset simulation (Icarus)       ``check-reset-x``,               RTL without the reset of the readout's
                                           ``check-reset-x-bad``            valid flop
core clock insertion delay and skew        ``check-clock-tree``,            three delay cells ahead of one
                                           ``check-clock-tree-bad``         accumulator flop's clock pin
hold at a named clock pin's register       ``check-clock-tree``,            three delay cells ahead of the
(the flop that metal revision 1 moved)     ``check-clock-tree-bad``         moved flag flop's clock pin
branch sinks behind their branch gate      ``check-branch-gates``,          the MAC's busy register moved onto
                                           ``check-branch-gates-bad``       the ``core_clk`` port net
gated-flop share                           ``check-gated-flops``,           register file's clock gates replaced
                                           ``check-gated-flops-bad``        by buffers
APB pass-through and 2.4 ns budgets        ``check-apb-budgets``,           one delay cell ahead of an
                                           ``check-apb-budgets-bad``        ``e_apb_pwdata`` output buffer
read register to sum register              ``check-r7-paths``,              three delay cells ahead of one bit of
                                           ``check-r7-paths-bad``           the sum register
utilization                                ``check-utilization``,           floorplan without two of its SRAMs
                                           ``check-utilization-bad``
floorplan, pin and scan targets            ``check-floorplan``,             one SRAM of the east stack turned to
                                           ``check-floorplan-bad``          R180
idle against full standard-cell power      ``check-power-idle``,            clock buffer's internal power scaled
                                           ``check-power-idle-bad``         by five
flat timing of vma_pair                    ``check-flat-timing``,           SRAM clock-to-output arc doubled at
                                           ``check-flat-timing-bad``        every corner
Liberty agreement with the flat netlist    ``check-liberty-agreement``,     one prdata arc of the macro's model
                                           ``check-liberty-agreement-bad``  scaled by 1.5
GDS layers changed by release 1.2.1        ``check-fix-layers``,            one GatPoly shape of one placement
                                           ``check-fix-layers-bad``         moved 0.5 um
TopMetal2 spacing of vma_pair              ``pair-tm2``,                    two 10 um straps 3 um apart over 200 um
                                           ``pair-tm2-bad``
=========================================  ===============================  =========================================

``make checks`` runs the ten checks from ``check-clock-tree`` down to
``check-fix-layers`` apart from ``check-floorplan``, and
``make checks-bad`` runs their companions.
