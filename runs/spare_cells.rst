.. ============================================================================
.. spare_cells.rst : spare-cell groups planned at the floorplan
.. ============================================================================

=====================
Run spare-cells
=====================

1. Design
=========

A fix on the routed layout must find cells near the logic that it mends, so
the floorplan stage now places 41 spare-cell groups before global placement
and fixes them (``flow/vma/spare_cells.tcl``, sourced by
``flow/vma/floorplan.tcl``). The groups stand on a regular grid in each region
of standard-cell rows, which the stage finds from the SRAM boxes, as listed
below.

=====================================  ===========  ======
Region                                 Grid         Groups
=====================================  ===========  ======
northern band (MAC lanes, raster,      9 x 2        18
register file, APB corner)
centre between the SRAM stacks         3 x 5        15
each of the four SRAM pin channels     2 x 1        8
=====================================  ===========  ======

The grid keeps every row within 151.8 um of a group's cells, measured every
10 um along the middle of every row. The farthest point is the west end of
the lowest pin channel. Each group takes two rows, one site between cells,
and holds the 19 cells below.

==========================  ==========================  =====
Role                        Cell                        Count
==========================  ==========================  =====
flip-flop                   ``sg13g2_sdfrbpq_1``        2
NAND2, NOR2                 ``sg13g2_nand2_1``,         2
                            ``sg13g2_nor2_1``
AOI21, OAI21                ``sg13g2_a21oi_1``,         2
                            ``sg13g2_o21ai_1``
MUX2, XOR2                  ``sg13g2_mux2_1``,          2
                            ``sg13g2_xor2_1``
inverter                    ``sg13g2_inv_1``            2
buffer                      ``sg13g2_buf_4``            1
hold delay                  ``sg13g2_dlygate4sd3_1``    2
free tie-high and tie-low   ``sg13g2_tiehi``,           2
                            ``sg13g2_tielo``
ties of the spare inputs    one ``sg13g2_tiehi``, two   3
                            ``sg13g2_tielo``
antenna diode               ``sg13g2_antennanp``        1
==========================  ==========================  =====

The 779 spare cells take 11,977 um2, 2.45% of the 488,133 um2 of standard
cells at the floorplan, and raise the floorplan utilization from 52.8% to
53.1%. Every spare input is tied. The Liberty fanout limit of 8 binds the
tie cells, so the 24 tied pins of a group share three tie cells of their own,
the tie-high cell taking both ``RESET_B`` pins and six gate inputs. The
group's ``tie_high`` and ``tie_low`` cells keep their outputs open for a fix.
All other outputs are open.

2. Spare flip-flops
===================

A spare flop holds D low and ``RESET_B`` high, and takes ``scan_en`` on
``SCE``. A tied clock would leave it unconstrained, and a free-running one
would cost idle power, of which release 1.1 had about 0.08 mW to spare
(14.4% of 13.51 mW against 15%). Each register-group clock gate is closed in the
idle state (run idle-breakdown) and opens with ``scan_en`` in shift mode. The
scan stitching stage therefore moves each group's flops from ``core_clk`` onto
the gated clock of the gate whose registers lie nearest the group. Gates that
clock other gates (the branch gates) or SRAMs are left out. The flops join the
domain of that gate, which was ``core_clk`` for every group, and are stitched
into its chains by location like any other flop. A gate of their own, held
closed, was not taken, because its latch alone draws about 1.75 uW in idle,
72 uW for 41 gates, and the trunk would have to reach it.

.. code-block:: text

   spare group channel_0  2 flops behind u_frame_mem.g_bank\[0\].u_read_gate.u_icg, its nearest register 34 um away
   spare group centre_7   2 flops behind u_binner.u_sample_gate.u_icg, its nearest register 20 um away
   spare group north_13   2 flops behind u_regs.g_word\[19\].g_byte\[1\].u_gate.u_icg, its nearest register 7 um away

The nearest gated register lies 7 to 238 um from its group, farthest in the
south of the centre, where the binner, accumulator and readout hold few
gated registers.

3. Antennas
===========

A fix's new nets are routed by the ECO router on the existing layers. Each
group carries one ``sg13g2_antennanp`` for the longest of them. A fix that
needs more diodes takes the router's layer jumps instead.

4. Clock-tree stage crash
=========================

The clock-tree stage stopped on signal 11 in ``repair_design`` with the spare
cells in place, twice at 8 threads from the same database.

.. code-block:: text

   core_clk slow+fast sinks  4437  earliest  1.819  mean  2.258  insertion  2.660  skew  0.841 ns
   Signal 11 received
    2# odb::dbITerm::getInst() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The database written just before ``repair_design`` passed it in a fresh
session. With ``repair_design`` placed right after the removal of the
branches without sinks, the stage failed there, with ORD-2018 (``Pin is not
ITerm or BTerm``) when the dummy loads were kept and with signal 11 when they
were destroyed. ``sta::network_changed`` did not help. The same failure
takes 30 seconds on the scan-chain database: ``repair_design``, then 200
buffers bypassed and destroyed through odb, then ``repair_design`` again,
which stops on ORD-2018. Removing the same 200 buffers with
``remove_buffers``, or letting the resizer insert and remove one buffer after
the odb edits, made the second ``repair_design`` pass.

The resizer thus keeps the driver list of its last command, here the tree
builder's clock net repair, and cells that the stage destroys through odb
afterwards (the branches without sinks and the trimmed delay buffers) leave
freed pins in it. Run release-1.1 passed with the same code. The cells that
the stage creates after the removal can take the freed slots, which would
explain that, but it was not checked. In this trial the stage let the
resizer insert and remove one buffer on ``scan_en`` before the timing repair,
which made it build the list anew, and the stage then completed. The release
flow does not keep that workaround. It builds the tree without
``-repair_clock_nets``, so no driver list exists before ``repair_design``
(run cts-repeat), and the clock-tree stage of run release-1.2 completed with
the spare cells in place.

5. Clock ECO stop
=================

The clock ECO stage stopped in its load repair, twice from the same
database, on a net that no spare cell touches.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16297/X'
     and net 'net16266' at grid (198000, 1450800): found route to 1 pins, expected 7

``net16266`` is a branch of the ``scan_en`` buffer tree in MAC lane 0. In a
fresh session on ``5_5_eco.odb``, ``global_route -start_incremental`` and
``repair_design`` alone pass, while the stage's hold repair in front of them
(one ``sg13g2_dlygate4sd3_1`` at (1,278.7, 846.7) um on the scan input of
``u_binner.sensor_data_q[11]``) makes ``repair_design`` stop as above. In run
release-1.1 that hold repair found nothing to insert. The trial therefore
ended at the ECO stage.

The hold repair leaves the resizer estimating from the global routes, since
the same session passes when ``est::set_parasitics_src placement`` is given
again between the hold repair and ``repair_design`` (46 s on the trial's
``5_5_eco.odb``). The clock ECO now does so.

6. Results
==========

The trial (run spare-cells) was built from the release-1.1 synthesis at 8
threads on cores 7 to 14. It reached the ECO stage. The final stage and the
GDS were then made from ``5_5_eco.odb`` in a folder of their own
(``VMA_BUILD_DIR``), without the clock ECO and the clock trim, and the checks
below ran on that layout. The figures of release 1.1 are given beside them
where the stage is the same.

====================================  =================  =================
Figure                                Release 1.1        spare-cells
====================================  =================  =================
utilization at the floorplan          52.8%              53.1%
setup WNS after placement, slow       0.154 ns           0.394 ns
scan wire, flop to flop               109,351 um         110,119 um
core_clk tree estimate after CTS      2.759 / 0.927 ns   2.660 / 0.841 ns
(insertion / skew)
setup WNS after CTS, slow             0.118 ns           0.110 ns
setup WNS at global route, slow       -0.039 ns          -0.040 ns
DRC after detailed routing            0                  0
ECO stage setup WNS, slow             0.370 ns           0.363 ns
ECO stage hold WNS, fast / slow       0.036 / 0.162 ns   0.023 / 0.143 ns
core_clk insertion / skew, slow,      not measured       2.434 / 0.464 ns
extracted, ECO layout
====================================  =================  =================

The own checks and sign-off groups below ran on the trial. Every spare cell
stood where the floorplan put it, with its placement status FIRM, on the
placed, clock-tree and ECO databases.

=========================================  ======================================
Check                                      Result
=========================================  ======================================
``make check-floorplan``                   pass, spare groups as in section 1
``make check-floorplan-bad``               fails on each of its three inputs
``scripts/check_scan_shift.sh``            pass, chains 631 or 632 and 60 flops
``check_gated_flops.tcl``                  98.6%, 82 spare flops behind gates
``make check-gated-flops-bad``             fails on both inputs
sign-off ``structure,constrained``         PASS (``build/signoff/sp-a``)
sign-off ``equiv``                         PASS (``build/signoff/sp-equiv``)
sign-off ``lvs``                           PASS (``build/signoff/sp-lvs2``)
``scripts/check_power_idle.py``            13.0% (1.827 of 14.095 mW), pass
=========================================  ======================================

7. Not checked
==============

The clock ECO, the clock trim, the views and a whole sign-off run were not
reached. The insertion, skew and idle power above are those of the ECO
layout, before the clock ECO, and release 1.1 gave 14.4% idle power and
2.623 / 0.554 ns after it, so the two are not directly comparable. The
spare-cell map was made on the trial's final database in its own folder,
not by ``make spare-map``, whose input the flow did not build.
