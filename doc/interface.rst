.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

==================================
manila-vma interface specification
==================================

1. Conventions
==============

All times are counted in core clock cycles unless the text names ``apb_pclk``.
Cycle *n* is the interval between rising edge *n* and rising edge *n+1* of
``core_clk``. A register written at edge *n* is visible in cycle *n*. An input
"in cycle *n*" is the value sampled at edge *n+1*. Signed values are two's
complement. ``LANES`` is the number of MAC lanes (8 in the delivered macro, 4
is also supported), and ``L = 7 + 64/LANES`` is the DAC latency (15 at 8 lanes,
23 at 4 lanes).

2. Ports
========

The ports of ``vma`` are listed below. The clock column gives the clock to which
a port is synchronous. The clocks, resets, scan ports and ID strap have none.

=====================  =====  ======  ==========  ===============================================
Port                   Width  Dir     Clock       Function
=====================  =====  ======  ==========  ===============================================
core_clk               1      in      --          core clock, 120 MHz
core_rst_n             1      in      --          core reset, active low, asynchronous assertion
apb_pclk               1      in      --          APB clock, 50 MHz, asynchronous to core_clk
apb_presetn            1      in      --          APB reset, active low, asynchronous assertion
w_apb_paddr            12     in      apb_pclk    address; bits 11:10 select the instance
w_apb_psel             1      in      apb_pclk    select
w_apb_penable          1      in      apb_pclk    access phase
w_apb_pwrite           1      in      apb_pclk    write
w_apb_pwdata           32     in      apb_pclk    write data
w_apb_pstrb            4      in      apb_pclk    write byte strobes
w_apb_pprot            3      in      apb_pclk    protection type, passed on and otherwise ignored
w_apb_prdata           32     out     apb_pclk    read data toward the master
w_apb_pready           1      out     apb_pclk    ready toward the master
w_apb_pslverr          1      out     apb_pclk    error toward the master
e_apb_paddr ..         --     out     apb_pclk    buffered copy of every w_apb\_ request input
e_apb_prdata           32     in      apb_pclk    read data from the east neighbour
e_apb_pready           1      in      apb_pclk    ready from the east neighbour
e_apb_pslverr          1      in      apb_pclk    error from the east neighbour
w_frame_start          1      in      core_clk    frame-start strobe from the west
e_frame_start          1      out     core_clk    registered strobe toward the east
dac_data               128    out     core_clk    word g in bits 16g+15 to 16g, signed
dac_update             1      out     core_clk    one-cycle strobe, all eight words new
sensor_data            16     in      core_clk    signed sample
sensor_valid           1      in      core_clk    sample valid; never stalled
axis_tdata             32     out     core_clk    pixel sum, signed
axis_tvalid            1      out     core_clk    AXI4-Stream valid
axis_tlast             1      out     core_clk    last pixel of a frame
axis_tuser             1      out     core_clk    first pixel of a frame
axis_tready            1      in      core_clk    AXI4-Stream ready
id_strap               2      in      static      instance ID
scan_en                1      in      --          scan shift enable; 0 in functional mode
scan_mode              1      in      --          scan test mode; 0 in functional mode
scan_in                8      in      --          scan chain inputs
scan_out               8      out     --          scan chain outputs
=====================  =====  ======  ==========  ===============================================

The chip ties the east APB inputs of the last instance in the row to
``prdata = 0``, ``pready = 1`` and ``pslverr = 1``.

3. APB access
=============

3.1 Ownership and pass-through
------------------------------

Every ``w_apb_`` request input is passed to the matching ``e_apb_`` output
through buffers only. The instance owns an access when ``w_apb_psel`` is 1 and
``w_apb_paddr[11:10]`` equals ``id_strap`` in the setup phase (``penable`` 0).
The decision is registered at the end of the setup phase and held until the
access completes.

The response outputs are formed as follows.

==============  ====================================================================
Output          Value
==============  ====================================================================
w_apb_prdata    ``e_apb_prdata`` ORed with the owner's registered read data, which is
                0 in every cycle except the one in which the owner asserts pready
                for a read
w_apb_pready    the owner's registered pready while it owns the access, else
                ``e_apb_pready``
w_apb_pslverr   the owner's registered pslverr while it owns the access, else
                ``e_apb_pslverr``
==============  ====================================================================

A non-owner therefore never adds read data, and an access to an ID with no
instance ends at the east tie-off with pslverr 1.

3.2 Transfer timing
-------------------

An owned access has at least one wait state. The owner asserts pready for
exactly one ``apb_pclk`` cycle in the access phase. Every register lives in the
core clock domain, so the number of wait states depends on the two clock
periods and their phase, and a master must not assume a fixed number.
``pstrb`` applies to writes: a byte lane whose strobe is 0 keeps its old
value. ``pprot`` is ignored. No register defines bits 31 to 16, so
``pstrb[3:2]`` has no effect and reads return 0 there and in every other bit
that a register does not define.

The access time L is the number of ``apb_pclk`` cycles from the setup phase to
the cycle in which pready is 1, both included, so an access with W wait states
has L = W + 2. The request toggle flips at the end of the first access-phase
cycle, crosses to ``core_clk`` through a two-stage synchronizer and two delay
stages, and is then captured. The register file performs the access in the
cycle after the capture. Its read multiplexer has two register stages, so the
read data is ready two core cycles after the access, and the reply and the
acknowledge toggle follow one core cycle later. From the first ``core_clk``
edge that samples the request toggle to the edge that flips the acknowledge
toggle there are 7 core cycles. The register file performs the access in the
fifth of these cycles, counted with the one that the sampling edge starts as
the first, which is called the access cycle. A write takes effect at the edge
that ends the access cycle, and a read returns the registers as they stand in
it. The acknowledge crosses back through a two-stage synchronizer and two
delay stages to the owner's pready register.

For an owned access that meets no reset, L is given below for the periods
T_core and T_apb, where floor() rounds down. In the RTL each synchronizer
takes exactly two edges of its clock. In silicon each synchronizer may take one
edge more, and each crossing path may take up to one core period, as the
constraints allow. The silicon row includes both.

==============  ===========================  ============================  ========================
Case            Minimum L                    Maximum L                     At 50 MHz / 120 MHz
==============  ===========================  ============================  ========================
RTL simulation  floor(7 T_core / T_apb) + 8  floor(8 T_core / T_apb) + 8   10 to 11 (200 to 220 ns)
silicon         floor(7 T_core / T_apb) + 8  floor(11 T_core / T_apb) + 9  10 to 13 (200 to 260 ns)
==============  ===========================  ============================  ========================

An access while the core domain is in reset takes L = 3 (section 3.3). The
first access after an APB reset can take up to two cycles more (section 9.4).

3.3 Error responses
-------------------

An owned access ends with pslverr 1 in the cases below, and then changes no
register.

* The core domain is in reset, or its reset has not yet been seen to end. The
  access then ends after one wait state, without waiting for the core clock.
* A write to a MATRIX or OFFSET register that the rule of section 4.2
  refuses.

Accesses to an address that no register uses read 0, ignore the write, and end
with pslverr 0.

4. Registers
============

4.1 Register map
----------------

The registers of one instance occupy byte addresses 0x000 to 0x3FF within its
window (``paddr[9:0]``). ``paddr[1:0]`` is ignored. The map is listed below.

=========  ==============  ======  ==========  =============================================
Address    Name            Access  Reset       Fields
=========  ==============  ======  ==========  =============================================
0x000      CTRL            RW      0           [0] ENABLE, [1] FREE_RUN, [2] BIN,
                                               [3] X_TRI, [4] Y_TRI
0x004      STATUS          RO/W1C  0           [0] FRAME_BUSY, [1] MAC_BUSY, [2] SWAP_WAIT,
                                               [3] DRAIN_BUSY, [4] INIT_BUSY,
                                               [8] START_MISSED (W1C), [9] CFG_ERR (W1C),
                                               [10] DAC_SAT (W1C)
0x008      FRAME_COUNT     RO      0           [15:0] frames completed, modulo 2^16
0x00C      START_DELAY     RW      0           [2:0] frame-start delay in core cycles
0x010      X_START         RW      0           [15:0] signed first X coordinate
0x014      X_STEP          RW      0           [15:0] signed X increment per index
0x018      X_COUNT         RW      0           [10:0] X points minus 1
0x020      Y_START         RW      0           [15:0] signed first Y coordinate
0x024      Y_STEP          RW      0           [15:0] signed Y increment per index
0x028      Y_COUNT         RW      0           [10:0] Y points minus 1
0x030      SETTLE_PIXEL    RW      0           [15:0] settling cycles after a pixel step
0x034      SETTLE_LINE     RW      0           [15:0] settling cycles after a line step
0x038      SAMPLES         RW      0           [15:0] samples per pixel minus 1 (N - 1)
0x03C      INFO            RO      --          [1:0] id_strap, [11:8] LANES,
                                               [15:12] METAL_REV
0x040-054  STATIC0-5       RW      0           [15:0] signed static coordinates v2 to v7
0x060-07C  OFFSET0-7       RW      0           [15:0] signed offset of gate g, in DAC LSBs
0x100-1FC  MATRIX          RW      0           [15:0] signed Q2.14 coefficient M[g][j] at
                                               0x100 + 32g + 4j
=========  ==============  ======  ==========  =============================================

STATUS bits 0 to 4 show the state in the cycle of the read. FRAME_BUSY is 1
from the cycle after a frame's acceptance to the cycle before its end,
SWAP_WAIT from a binning frame's end to its swap cycle, DRAIN_BUSY from the
cycle after the swap to the cycle in which the last beat is accepted, MAC_BUSY
from s + 1 to s + L of every step, and INIT_BUSY in the first 512 cycles in
which the core domain works after its reset. Each range includes both of the
cycles that bound it. Bits 8 to 10 are sticky. A STATUS write with
``pstrb[1]`` = 1 clears each of them whose ``pwdata`` bit is 1, and writing 0
has no effect. A sticky bit is 0 after a core reset, an APB reset leaves it,
and CTRL.ENABLE does not clear it. The events that set START_MISSED and
CFG_ERR are given in section 5.4, and those that set DAC_SAT in section 6.2.

INFO.METAL_REV is the functional revision of the macro, which software
reads to know which registers exist. It read 0 in release 1.2 and reads 1
from release 1.2.1 on, where STATUS.DAC_SAT exists. Release 1.3 is a new
layout of the release 1.2.1 function and reads 1 too. A later fix in metal
on a layout raises the field when it changes the function, whichever layout
it is made on, so a value never stands for two functions. Release 1.3.1, a
fix in metal on release 1.3, reads 1: it brings the register bridge to the
rule of section 9.2, which release 1.3 broke, and changes no register and no
rule of this specification. The layout revision is named in the views and
the GDS, not in a register.

4.2 Write rules
---------------

The rules below decide when a written value takes effect.

====================  =================================================================
Registers             Rule
====================  =================================================================
CTRL                  at once; clearing ENABLE or FREE_RUN stops further starts, and a
                      running frame still completes
START_DELAY           at once, for strobes sampled at or after the edge at which the
                      write takes effect
X_START to Y_COUNT,   at any time; each frame latches all of them, and CTRL.BIN, X_TRI
SETTLE_PIXEL,         and Y_TRI, when it is accepted (section 5.4), so a write changes
SETTLE_LINE, SAMPLES  only later frames
STATIC0-5             at any time; used from the next vector latch on
OFFSET, MATRIX        only while CTRL.ENABLE and STATUS.FRAME_BUSY, SWAP_WAIT and
                      MAC_BUSY are all 0 in the access cycle, and otherwise refused
                      with pslverr
====================  =================================================================

5. Raster
=========

5.1 Coordinates
---------------

The raster visits the grid positions ``x_index`` in 0 to ``X_COUNT`` and
``y_index`` in 0 to ``Y_COUNT``. The coordinate vector of a pixel is given
below, where ``sat16`` saturates to the range -32,768 to +32,767 and the
products are exact.

=======  =====================================================
Element  Value
=======  =====================================================
v0       sat16(X_START + x_index * X_STEP)
v1       sat16(Y_START + y_index * Y_STEP)
v2-v7    STATIC0 to STATIC5
=======  =====================================================

A frame holds ``P = (X_COUNT + 1) * (Y_COUNT + 1)`` pixels, at most 2,048.
The pixel address is ``y_index * (X_COUNT + 1) + x_index``.

5.2 Scan order
--------------

Lines are visited in order of ``y_index``, ascending. With Y_TRI set, the
direction of Y alternates from frame to frame. A frame that latched Y_TRI = 1
descends when an odd number of frames, of any kind, have been accepted since
CTRL.ENABLE last rose (or since reset), and ascends otherwise. A frame that
latched Y_TRI = 0 ascends. Within a line ``x_index``
ascends. With X_TRI set, the direction of X alternates from line to line in
visiting order: the first line of every frame ascends, the second descends, and
so on. Addresses follow the grid, so a return sweep bins its pixels in reversed
address order without any change to the address rule.

5.3 Dwell
---------

The raster steps to a pixel in its *step cycle* s, which is the cycle in which
the new ``x_index``, ``y_index`` and coordinates are first visible inside the
block. The settling time S of a pixel is SETTLE_LINE for the first pixel of each
line, the first pixel of a frame included, and SETTLE_PIXEL for the others.

In a **binning frame** (CTRL.BIN = 1), the sample in cycle c belongs to the
pixel as follows.

* Samples in cycles s to s + 23 + S are discarded. The fixed 24 cycles cover
  the DAC latency at any lane count, so no sample is binned before the pixel's
  own DAC words have left.
* From cycle s + 24 + S on, the next N = SAMPLES + 1 samples with
  ``sensor_valid`` 1 are added into the pixel.
* If the N-th such sample is in cycle e, the next pixel's step cycle is e + 1.

In a **DAC-only frame** (CTRL.BIN = 0), no sample is binned, the frame memory is
not touched, and the next pixel's step cycle is s + max(S, 64/LANES).

5.4 Frame start and end
-----------------------

A start request comes from the frame-start strobe or, with CTRL.FREE_RUN set,
from the raster itself, which then requests a start in every cycle in which it
is idle. The first free-running frame therefore starts at once, and each later
one follows the swap of a binning frame, or the last dwell of a DAC-only frame,
within 4 cycles. Such an internal request never sets START_MISSED. If ``w_frame_start`` is 1 in cycle t, then
``e_frame_start`` is 1 in cycle t + 1 and the delayed request is taken in
cycle t + 1 + d, where d is START_DELAY. If it is accepted, the first step cycle
is t + 3 + d. In free-running mode, the next frame's first step cycle follows
within 4 cycles of the swap (binning frame) or of the end of the last dwell
(DAC-only frame), and no frame-start strobe is needed.

A start request is accepted when all of the following hold: CTRL.ENABLE is 1,
no frame is running or waiting for its swap, the initial clear has ended, and
``(X_COUNT + 1) * (Y_COUNT + 1)`` is at most 2,048. They are judged in the
cycle in which the request is taken, except the size, which uses X_COUNT and
Y_COUNT as they stood one cycle earlier. An accepted frame latches the other
settings of section 4.2 in that cycle, and the size that was judged. A request
that fails only the last condition sets CFG_ERR. A strobe that arrives while a
frame is running or waiting for its swap, or during the initial clear, sets
START_MISSED. A strobe with CTRL.ENABLE at 0 is ignored without a flag.

A binning frame ends in the cycle after the last pixel's N-th sample. A DAC-only
frame ends when the last pixel's dwell has passed. FRAME_COUNT counts both.

6. Multiplier and DAC output
============================

6.1 DAC words
-------------

For gate g the DAC word is

    ``dac[g] = sat16((sum over j of M[g][j] * v[j] + OFFSET[g] * 2^14 + 2^13) >>> 14)``

where the sum is exact and ``>>>`` is an arithmetic shift, so rounding is half
up. Every step cycle s produces one update: ``dac_update`` is 1 in cycle s + L
alone, and all eight words of ``dac_data`` change in that cycle and hold until
the next update. ``dac_data`` is 0 after reset. The vector v uses the static
coordinates as they stand in the step cycle. The matrix and offsets cannot
change while a frame runs (section 4.2), so every update uses one consistent
set.

6.2 Saturation flag
-------------------

A word is clamped when its rounded value, the shifted sum of section 6.1
before ``sat16``, lies outside -32,768 to +32,767. STATUS.DAC_SAT is set by
every update that delivers at least one clamped word. A word that equals
+32,767 or -32,768 without a clamp does not set it. Partial sums inside an
update never set it either, because only the rounded word of each gate
counts. The rule is the same at 8 and at 4 lanes.

The flag is set at the rising ``core_clk`` edge at which the update's words
appear on ``dac_data`` and ``dac_update`` rises, so it reads 1 from cycle
s + L on. A STATUS access against that edge has the outcome listed below,
where a is the access's access cycle (section 3.2).

======================================  ========================================
Access                                  Outcome
======================================  ========================================
read, a < s + L                         returns the old value
read, a = s + L                         returns the old or the new value
read, a > s + L                         returns 1
clearing write, a + 1 < s + L           cleared, then set again by the update
clearing write, a + 1 = s + L           the set wins, and the flag stays 1
clearing write, a + 1 > s + L           cleared
======================================  ========================================

7. Accumulation and frame memory
================================

7.1 Pixel sums
--------------

Each binned sample is added to its pixel's 32-bit signed sum in the frame
buffer that accumulates. Every pixel starts a frame at 0. A pixel is visited
once a frame and N is at most 65,536, so the sum never overflows. Samples of one
pixel may follow each other in consecutive cycles or with any gap, and every
one of them is added.

7.2 Swap and drain
------------------

There are two frame buffers. After reset frame 0 accumulates and frame 1 is
clean. When a binning frame ends, the accumulation pipeline empties and the
buffers swap as soon as the previous drain has ended. Until the swap the frame
is said to wait for its swap (STATUS.SWAP_WAIT), and no new frame starts. The
swap cycle comes at most 8 cycles after the later of the frame's end and the
acceptance of the previous drain's last beat. The
swap passes the frame's pixel count P to the readout, which drains the frame
just finished while the next one accumulates into the other buffer.

7.3 Readout stream
------------------

The readout sends the P sums of a frame in address order, 0 to P - 1, one per
AXI4-Stream beat, with ``axis_tuser`` 1 on the first beat and ``axis_tlast`` 1
on the last. The first beat is offered in the fourth cycle after the swap
cycle, and ``axis_tvalid`` then stays 1 until the last beat is accepted. The
stream follows the AXI4-Stream rules: once ``axis_tvalid`` is 1, it and the
beat's ``tdata``, ``tuser`` and ``tlast`` hold until a cycle with
``axis_tready`` 1. Each word is cleared to 0 in the buffer after it has been
read, whether or not its beat has been accepted, so a drained buffer is clean.
STATUS.DRAIN_BUSY shows the drain (section 4.1).

7.4 Initial clear
-----------------

After ``core_rst_n`` ends, the block writes 0 to every word of both buffers.
This takes 512 cycles, during which STATUS.INIT_BUSY is 1 and no frame starts.

8. Frame-start chain
====================

``w_frame_start`` is registered once and drives ``e_frame_start``. The same
register feeds a delay of START_DELAY cycles before the start request (section
5.4). In a row of R instances, software sets START_DELAY to R - 1 - ID in each,
so that every instance takes its request, and steps its first pixel, in the
same cycle.

9. Resets
=========

9.1 Reset of the core domain
----------------------------

``core_rst_n`` asserts asynchronously and its end is synchronized to
``core_clk``. While the core domain is in reset, every core register returns to
its reset value, ``dac_data`` and ``dac_update`` are 0, ``axis_tvalid`` is 0,
samples and strobes are ignored, and ``e_frame_start`` is 0. Any frame, swap or
drain in progress is abandoned and its data is lost, and the initial clear runs
again after the reset. An APB access that is in progress, or that starts, while
the core domain is in reset, ends with pslverr 1 after one wait state. The APB
domain keeps its state, apart from the bridge's request toggle (section 9.3).

The core domain's reply to an access is held in registers that the core reset
does not clear, because the APB side may take it while the reset is crossing.
A core reset that starts within the last four ``apb_pclk`` cycles before the
rising ``apb_pclk`` edge at which pready would be sampled high can therefore
end the access either way: with pslverr 1 and read data 0, or normally, with
the read data and pslverr of the access as if no reset had come. Which of the
two happens depends on where the reset and the acknowledge fall in their
synchronizers. No other outcome is allowed. An access that meets the start
or the end of a core reset takes no fewer cycles than one that starts in reset
and no more than the longest access of section 3.2. A core reset that starts earlier in
the access always ends it with pslverr 1, and a write that the core domain
took before the reset is then cleared by the reset like every other register.

9.2 Reset of the APB domain
---------------------------

``apb_presetn`` asserts asynchronously and its end is synchronized to
``apb_pclk``. While it is in reset, the owner's pready, pslverr and read data
are 0, and the pass-through continues to work. An access in flight is
abandoned: the owner flag clears, so the response comes from the east inputs,
and at the end of the row the access ends with pslverr 1. An access that has
already crossed to the core domain may still be performed there, once and as
it was issued. No core register changes as a result of an APB reset, and the
core domain keeps running.

9.3 Bridge between the domains
------------------------------

Each access crosses from ``apb_pclk`` to ``core_clk`` by a request toggle and
returns by an acknowledge toggle, with the request and the read data held
stable while they cross. Each reset is synchronized into the other domain as
well, where both its start and its end block the bridge. The incoming toggle
passes two more register stages than the reset that blocks it, so the block
always arrives first and a toggle that a reset has cleared is never taken as a
new transfer. Each side clears its outgoing toggle while it sees the other
domain in reset.

9.4 Minimum reset lengths
-------------------------

Both clocks must run while either reset is asserted. ``apb_pclk`` may stop
between accesses while neither reset is asserted. A domain leaves reset at
the second rising edge of its own clock after its reset input rises, and its
logic works from the cycle that follows. The minimum assertion of
each reset is given below. It covers the synchronizers and delayed toggles of
both domains.

============  ===================================  ============================
Reset         Minimum assertion                    Reason
============  ===================================  ============================
core_rst_n    100 ns (12 core_clk, 5 apb_pclk)     the APB side must see it and
                                                   clear its request toggle
apb_presetn   100 ns (5 apb_pclk, 12 core_clk)     the core side must see it and
                                                   clear its acknowledge toggle
============  ===================================  ============================

The table gives the figures at the rated clocks. Either clock may run at up
to its rated frequency, and each reset must then be asserted for at least
100 ns, 5 ``apb_pclk`` periods and 12 ``core_clk`` periods.

An access may start in the first ``apb_pclk`` cycle after ``apb_presetn`` has
been seen to end. Until the state of the core domain's reset has crossed into
the restarted APB domain, such an access waits rather than failing, which adds
one or two wait states. After ``core_rst_n`` ends, the first access completes
normally once the core domain's end of reset has reached the APB side; one that
comes earlier ends with pslverr 1.

10. Same-resource ordering
==========================

The cases in which requests meet on one address or resource are listed below
with their outcome.

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
APB write to a raster or binner register    the running frame keeps the values that it latched;
while a frame runs                          the write applies from the next frame
APB write to MATRIX or OFFSET while         refused with pslverr, no change, DAC words
enabled or busy                             unchanged
APB write to STATIC during a frame          taken at the next step cycle's vector latch
Start request against a frame waiting for   refused, START_MISSED set; the waiting frame is
its swap                                    not affected
Start request in the cycle of the swap      refused, START_MISSED set; a request taken in
                                            any later cycle is accepted
Frame end against a running drain           the swap waits for the drain; no sum is lost
Read and write of one SRAM word in one      the read data is undefined and is never used; the
cycle (accumulation)                        forward path supplies the sum instead
Forwarding entries at a swap                all are cleared, so no sum of the old frame is
                                            added into the new one
Clear-on-read against back-pressure         the word is cleared once read, whatever
                                            axis_tready does; its sum stays in the readout's
                                            buffer until accepted
STATUS read against a sticky bit being set  the read returns the old or the new value; for
                                            DAC_SAT, a read whose access cycle is the cycle
                                            in which the update's ``dac_update`` is 1
                                            (section 6.2)
W1C write against a sticky bit being set    the set wins; for DAC_SAT, a set at the edge at
                                            which the write takes effect (section 6.2)
==========================================  ==================================================
