.. ============================================================================
.. cts_repeat.rst : clock-tree stage built three times from one database
.. ============================================================================

===============
Run cts-repeat
===============

1. Scope
========

The clock-tree stage (``flow/vma/cts.tcl``) was run several times from one
``5_1_scan_chains.odb``, the one of run release-1.1 (SHA-256
``ad02867f...``), at 8 threads on cores 0 to 6. The runs used two checkouts at different
paths, each with its own build folder. The stage now also writes ``5_2_cts.def`` beside the database, so
that two builds can be compared object by object. Run release-1.0 had found
two different databases from one input and a rerun that stopped with
signal 11 (run record release-run, section 4).

2. Split buffers numbered by address
====================================

Three builds of the stage as released gave three different databases and
DEFs. Every cell had the same master and place in all three, and in the
release-1.1 database as well. Only the names of the buffers that split
overloaded and far-reaching clock nets (``clkbuf_split_<n>``) were swapped.
The first objects that differed between the two checkout paths were these.

.. code-block:: text

   clkbuf_split_31 | sg13g2_buf_8 + PLACED ( 1284960 1300320 ) N ; | sg13g2_buf_4 + PLACED ( 1352640 1009260 ) FS ;
   clkbuf_split_32 | sg13g2_buf_8 + PLACED ( 1274400 1432620 ) FS ; | sg13g2_buf_4 + PLACED ( 1433760 1001700 ) FS ;
   net clknet_0_u_mac.g_lane\[4\].u_lane.gclk drives clkbuf_split_31..34 in one run, clkbuf_split_36..39 in the other

The split step collected the clock nets as Tcl handles and took them in the
order of ``lsort -unique``. A handle holds the object's address with its
lowest byte first (``_a8a17c1090550000_p_odb__dbDatabase`` and
``_a8113af7a2550000_p_odb__dbDatabase`` for the same object in two
sessions). Above the lowest 12 bits the address changes with every start of
the program, so the nets came in another order in every run, and the
buffers were numbered in that order. The checkout path played no part. The
nets are now collected by name and taken in the order of their names.

The tree builder itself repeated at 8 threads: with the names set aside, the
three layouts were identical.

3. Signal 11 in repair_design
=============================

The crash of run release-1.0 left no log. Two earlier trials of the stage
stopped in the same place, and the stack below is theirs.

.. code-block:: text

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(sta::Vertex*, ...)
    6# rsz::RepairDesign::repairDesign(...)

The resizer keeps a list of every driver vertex, sorted by level, and makes
it again only after its own edits. ``clock_tree_synthesis
-repair_clock_nets`` ends in ``Resizer::repairClkNets``, which made the list.
That repair found no long wire here and inserted nothing, so the list stayed
marked valid. The stage then destroys cells through odb (dummy loads and
the delay buffers that the insertion trim takes out), and ``repair_design``
walked the old list, vertices of destroyed pins included. Whether such a
vertex still points at readable memory depends on what was allocated in its
place, so the stage crashed in some runs only. Under gdb the flag read as
follows (offset 0x2b8 of the resizer, tested and set in
``Resizer::resizePreamble``).

.. code-block:: text

   GDB repairClkNets entry
   GDB resizePreamble, driver list valid=0        (inside TritonCTS::runTritonCts)
   GDB resizePreamble, driver list valid=1        (repair_design: the old list is used)
   GDB repairDesign entry

The smallest case is a script of five steps on the stage's own database:
read ``5_2_cts.odb``, ``estimate_parasitics -placement``,
``repair_clock_nets``, bypass one buffer and destroy it with its output net
(``odb::dbNet_destroy``, ``odb::dbInst_destroy``), then ``repair_design``.
It stopped with signal 11 in ``RepairDesign::repairDriver`` with 1, 20 and
2,000 buffers destroyed. Without ``repair_clock_nets`` it ran to the end with
2,000 destroyed. This is a fault of the resizer, which does not follow cells
destroyed through odb.

The tree is now built without ``-repair_clock_nets``, so the first
list is made by ``repair_design`` after the last edit. The layout is the same,
since the repair had changed nothing. ``repair_design`` now walks 40,362
drivers in place of 40,142, and still inserts 31 buffers on 8 nets.

4. Result
=========

The figures below are from the stage's own reports
(``5_2_cts_clock_estimate.rpt``, ``5_2_cts_summary.rpt``) on placement
estimates. The wall times were taken with three or four of these runs and
other jobs sharing the machine, so they compare only roughly.

======================================  ==========================  ==========================
Figure                                  Before (script of 1.1)      After
======================================  ==========================  ==========================
runs, checkout paths                    3, two paths                3, two paths
SHA-256 of ``5_2_cts.odb``              ``3aa0d3d1``,               ``628b1b09`` in all three
                                        ``b20778f5``, ``2de5b3fa``
SHA-256 of ``5_2_cts.def``              three values                ``8d2c658b`` in all three
cells with another master or place      0                           0
wall time, 8 threads                    659, 659, 662 s             729, 724, 711 s
core_clk insertion / skew, slow+fast    2.759 / 0.927 ns            2.759 / 0.927 ns
worst clock slew                        0.129 ns                    0.129 ns
drivers walked by ``repair_design``     40,142 (stale list)         40,362
hold buffers                            548                         548
setup WNS slow / hold WNS fast          +0.118 / +0.100 ns          +0.118 / +0.100 ns
======================================  ==========================  ==========================

The logs and every report of the stage were identical in the three runs
after the fix, apart from the line that names the saved file. Two more runs
of the fixed stage, one from a third checkout path and one at 4 threads,
gave the same ``628b1b09`` database and ``8d2c658b`` DEF (585 and 632 s), as
did ``make cts`` in the checkout's own build folder (506 s), so
the stage does not depend on the thread count, and the 8 threads that the
flow passes need no pin in the script.

5. Not checked
==============

Thread counts other than 4 and 8 were not tried. The crash of the
stage itself was not seen again in four runs of the old script, so the fix
rests on the reduced case and on the flag read under gdb. The stages after
the clock tree were not rebuilt here. Their databases will differ from
those of release 1.1 by the names of the split buffers alone, since the
release-1.1 tree has the same masters and places. The stage rule does not
yet list ``5_2_cts.def`` among its outputs, so its stamp does not cover the
DEF.
