.. ============================================================================
.. vmac_outline.rst : outline trials of the compact derivative at placement
.. ============================================================================

===========================================
Runs vmac-outline-a to -g and vmac-layout-a
===========================================

1. Setting
==========

The trials judge the outline of ``vmac`` (specification, section 4.7) at
placement, on the clock-tree database and at global route, before any
detailed routing. Each starts from the release 1.3 netlist
(``build/vmac/1_synth.v``, equal to release 1.3's) with scan flops, clock
gates, OCV derates and uncertainty in, and runs the derivative's stages
(``make grt-vmac``). The 1.4 outline ran in ``build/vmac`` at 5 threads in
run a and at 8 threads after it; the 1.5 and 1.6 outlines ran in trial
folders at 5 threads, with ``VMAC_TRIAL_DIR`` naming a copy of the
floorplan script with the other ratio.

==================  ===============================  ==============================================
Run                 Outline                          Change against the run before
==================  ===============================  ==============================================
vmac-outline-a      1.4, 1.5 and 1.6 at the goal     release 1.3's keep-outs, channels at 60%,
                                                     global-route adjustments 0.65 / 0.5 / 0.15 /
                                                     0.15 on Metal2 to Metal5
vmac-outline-b      1.4                              channels at 45%, centre at 30% over 40 um in
                                                     front of each channel mouth, adjustments
                                                     0.35 / 0.3 / 0.15 / 0.15
vmac-outline-c      1.4                              rows along the pin edges at 40% in global
                                                     placement
==================  ===============================  ==============================================

2. Results
==========

The table gives the place stage's slow-corner report (``5_place.log``),
the clock-tree stage's estimate (``5_2_cts.log``) and the global route. The
cell areas by region count every standard cell of each unit with the
combinational cells given to the unit of the registers that they feed.

=====================================  ================  ================  ================
Figure                                 a (1.4)           b (1.4)           c (1.4)
=====================================  ================  ================  ================
utilization at the floorplan           66.4%             66.4%             66.4%
placed setup, slow                     -0.034 ns         +0.049 ns         -0.060 ns
APB pass-through, request / response   1.262 / 1.432 ns  1.267 / 1.441 ns  1.268 / 1.440 ns
port to first register                 2.134 ns          1.938 ns          1.969 ns
owner register to ``w_apb_``           1.039 ns          1.042 ns          1.032 ns
cells in the band / centre, placed     283,674 /         291,763 /         --
                                       269,070 um2       270,387 um2
clock tree, latest sink / skew (est.)  2.997 / 0.869 ns  stopped            2.971 / 1.099 ns
global route                           no convergence    --                no convergence
=====================================  ================  ================  ================

At the placed figures the band holds 48.5% to 50.7% of its rows and the
centre column 49.9% to 50.1%. In run b the placer moved MAC lanes 3 and 6
(25,855 and 22,054 of about 37,000 um2 each) and matrix rows 2 to 7 of the
register file into the column; the other six lanes stayed under their DAC
pins. The worst placed paths are the register file's words to the raster's
``oversize_q`` and the MAC coordinate register to the lanes' partial
products.

The 1.5 and 1.6 outlines of run a (die 2,014.56 x 1,338.12 um and 2,073.12
x 1,300.32 um) stopped on the flow's own port-buffer guard (FLW-0060), 1.5
in the clock-tree stage with ``sensor_data[9]`` 15.6 um from its pin and 1.6
at placement with ``e_apb_prdata[0]`` 16.7 um away at the 1.68 um twin
pitch. At placement 1.5 read +0.031 ns, 1.296 / 1.461 ns and 2.092 ns.

3. Causes and fixes
===================

Run a's global route did not remove its overflow in 45 extra iterations
(over 25 minutes) and was stopped. A side session on its clock-tree
database with adjustments of 0.35 / 0.3 / 0.15 / 0.15 and 15 iterations,
allowed to end congested, left 191 overflows (Metal3 64, Metal4 18, Metal5
109). Every one lay at a channel mouth, 600 to 700 um and 1,200 to 1,360 um
across, at the levels of the two channel pairs. The nets there were the
read registers' buses and MAC lane logic that the placer had put into the
channels, which were held at 60% only. Run b therefore holds the channels
at 45% and the centre in front of each mouth at 30%.

Run b's clock-tree stage stopped on FLW-0060: legalization after the tree
moved the buffer of ``scan_out[5]`` 15.8 um from its pin, since the centre's
south end was full. Run c keeps the rows along the pin edges at 40% in
global placement.

Run c's global route at 0.35 / 0.3 / 0.15 / 0.15 ran six rounds of 50
extra iterations in 45 minutes and was stopped. A side session with
0.3 / 0.15 / 0.1 / 0.0 left 9 overflows after ten iterations (Metal3 1,
Metal5 8), all at the inner ends of the two lower channels. The grid's
Metal5 straps are routing blockages already, so Metal5 needs no adjustment
of its own. With these values the stage's global route (run vmac-layout-a)
ended with no overflow after 21 extra iterations.

The centre column's crossings at its top were counted on the side
session's guides of run a (``scripts/centre_column_usage.py``): 513 nets
on Metal2 and 238 on Metal4, 751 in all against 1,629 tracks after the
adjustments (46%), where release 1.3's column carried 947 at the same cut.

4. Global-route stage
=====================

Three runs then took the clock-tree stage through the whole global-route
stage, whose repair is followed by incremental global routes.

=====================================  ==================  ==================  ==================
Figure                                 vmac-layout-a       vmac-outline-d      vmac-outline-e
=====================================  ==================  ==================  ==================
outline                                1.4                 1.4                 1.5
adjustments, Metal2 to Metal5          0.3 / 0.15 / 0.1 /  0.2 / 0.1 / 0.05 /  0.3 / 0.15 / 0.1 /
                                       0.0                 0.0                 0.0
initial route, extra iterations        21, no overflow     14, no overflow     12, no overflow
setup / hold at global route           -3.738 / -0.427 ns  -2.236 / -0.115 ns  -1.300 / -0.069 ns
end of the stage                       GRT-0232 in the     -1.539 ns setup,    -1.059 ns setup,
                                       incremental route   +0.056 ns hold      +0.027 ns hold
=====================================  ==================  ==================  ==================

Run layout-a is the derivative's own folder (``build/vmac``, 8 threads),
runs d and e are trial folders at 7 threads, d on a copy of layout-a's
clock-tree database and e from the floorplan with run c's keep-outs. The
worst path at global route in run layout-a was the synchronized core reset
through a chain of eight ``sg13g2_buf_1`` that placement's design repair
built, each 0.4 to 0.9 ns on the global routes. The stage's timing repair
then crowded the incremental route past its capacity.

The worst paths at the end of runs d and e are all R7: bank 7's read
registers to the sum register, -1.539 and -1.059 ns, where release 1.3 read
-0.111 ns at the same stage. The APB budgets held in both (run d: 1.234 /
1.388 ns pass-through, 2.212 ns port to register, 2.290 ns owner register
to pin; run e missed the request pass-through at 1.610 ns). ``make report-r7-vmac``'s script on run e's clock-tree database
gives a launch clock of 2.669 ns, a capture clock of 2.016 ns and a data
delay of 7.749 ns (release 1.3: 2.335, 2.105 and 6.915 ns). The sum
register (``u_accum.wr_data``) lies from 1,171 to 1,909 um across, most of
it in the east lower channel, where release 1.3 kept it within the centre
(922 to 1,095 um). It drives the write data of all eight SRAMs along the
channels, and with the centre full the placer followed those pins. Run c
showed the same at 1.4 (965 to 1,758 um, R7 -0.591 ns at the clock-tree
stage). No run was routed in detail, since none came near closure.

5. Sum register held in the centre
==================================

Run vmac-outline-f repeated run e (1.5) with the 32 flops of the sum
register held through global placement in the middle of the centre column
at mid-height between the two channel levels (540 um), 8 flops a row, and
the channels at 35%, both from a trial copy of the place and floorplan
scripts. Placed, the worst path was -0.057 ns (the register file to the
raster's ``y_span``), and no R7 path was among the worst. The clock-tree
stage stopped on FLW-0060: legalization moved the buffer of
``e_apb_prdata[2]`` 15.8 um from its pin at the 2.10 um twin pitch, so the
40% strips along the pin edges are not enough at that pitch.

Run vmac-outline-g took the same change to the 1.4 outline, with run d's
adjustments, at 14 threads. It is the first run that closes the
global-route stage near timing.

=====================================  ==================  ==================
Figure                                 Run d (1.4)         Run g (1.4, held)
=====================================  ==================  ==================
placed setup, slow                     -0.060 ns (run c)   +0.118 ns
clock tree, latest sink / skew (est.)  2.971 / 1.099 ns    2.780 / 0.794 ns
R7 at the clock-tree stage: launch /   2.308 / 1.889 /     2.336 / 1.956 /
capture / data, slack                  7.943 ns, -0.591    6.976 ns, +0.232
initial global route                   14 iterations       4 iterations
end of the stage: setup / hold         -1.539 / +0.056 ns  -0.273 / +0.049 ns
APB pass-through, request / response   1.234 / 1.388 ns    1.218 / 1.315 ns
port to first register / owner to pin  2.212 / 2.290 ns    2.245 / 2.267 ns
=====================================  ==================  ==================

The R7 figures of run d's column are from run c's clock-tree database,
which run d shares. In run g the worst paths at the end of the stage are
the MAC coordinate and coefficient registers to the lanes' partial
products (-0.273 ns), against -0.111 ns for release 1.3 at the same stage.
The committed flow takes run g's changes: the held sum register
(``flow/vmac/place.tcl``), the channels at 35% and the adjustments 0.2 /
0.1 / 0.05 / 0.0. The committed script orders the flops by name, where the
trial took them in database order, so its placement is not byte-equal to
run g's.

6. Not done here
================

- No run was routed in detail. Run g is the first to meet the condition
  for it.
- The clock-tree figures are the stage's own estimates. The ECO stages
  rebalance the tree on the extracted layout; the capture clock of the R7
  paths is 0.4 to 0.65 ns early at this stage.
- The 1.6 outline was not taken past its first placement.
