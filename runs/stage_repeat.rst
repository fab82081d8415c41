.. ============================================================================
.. stage_repeat.rst : repeatability of the stages after the clock tree
.. ============================================================================

=====================
Run stage-repeat
=====================

1. Scope
========

Every stage from global routing to the views, and every writer of the flow,
was run again from the inputs of the release-1.1 build and compared with that
build by SHA-256. The release-1.1 stages up to detailed routing were built in
one checkout and those from the ECO stage on in another. The runs of this
record used two other checkouts of one commit, at different paths and with
build folders of their own (called A and B below), and a third checkout for
the changed scripts (C). Each stage was started from a copy of the
release-1.1 database that it reads, in a folder of its own
(``VMA_BUILD_DIR``), on cores 7 to 14 at 8 threads. Other runs shared those
cores, so the times below are not those of a quiet machine.

The front stages (synthesis to scan chains) were built by make in checkout B
from an empty build folder.

2. Results
==========

The table below lists each output and whether it repeated. A "same" entry
means equal SHA-256 in every run named. "Time stamp" means equal once the
time fields are masked.

==========================  ====================  ==========================
Output                      Runs compared         Result
==========================  ====================  ==========================
``1_synth.v``               release, A, B         same
``2_floorplan.odb``         release, B            same
``3_scan.odb``              release, B            same
``4_pdn.odb``               release, B            same
``5_place.odb``             release, B            same
``5_1_scan_chains.odb``     release, B            same
``5_5_eco_before_*.spef``   release, A, B         time stamp (``*DATE``)
``5_7_eco_trim_*.spef``     release, A            time stamp (``*DATE``)
``6_final.odb``, ``.def``   release, A            same
``6_final.v``, ``.sdc``     release, A            same
``6_final.gds``             release, A, B         time stamp (BGNLIB, BGNSTR)
``vma.lef``, ``vma.v``      release, A            same
``vma_pins.txt``            release, A            same
``vma_func.sdc``            release, A            same
``vma_shift.sdc``           release, A            same
``vma_fast.lib``            release, A            same
``vma_shift_*.lib``         release, A            same
``vma_typ.lib``             release, A            order of timing groups
``vma_*.spef`` (views)      release, A            time stamp (``*DATE``)
==========================  ====================  ==========================

Global routing, detailed routing, the ECO stage (A and B), the clock ECO and
the clock trim (A, and C with the changed script) had not ended when this
record was written, after 100 minutes on the shared cores (global routing's
pin access took 9 min 56 s against 1 min 14 s in the release build, at 9 min
36 s of processor time). Their logs were compared with the release logs up
to the line that each had reached, leaving out lines of time and memory. No
line differed apart from global routing's runtime line (GRT-0303).

==========================  ====================  ==========  ===========
Stage log                   Runs compared         Lines       Differing
==========================  ====================  ==========  ===========
``5_3_grt.log``             release, A            172         0
``5_4_route.log``           release, A            505         0
``5_5_eco.log``             release, A, B         1270, 1159  0
``5_6_eco_clock.log``       release, A            257         0
``5_7_eco_trim.log``        release, A, C         177, 266    0
==========================  ====================  ==========  ===========

The ECO logs reached the later passes of the detailed router, past the clock
power pass, the clock balance (24 cells, sinks from 2.119 to 2.621 ns at
slow), the SRAM input buffers (344 on 164 nets), the extracted loads (18
buffers) and the legalization (507 cells). The clock trim with the changed
script took the same cells in the same order and the same sizes as the
release build, as the lines below show for both runs.

.. code-block:: text

   frame start: frame_start_delay18124 as sg13g2_dlygate4sd3_1 gives 2.299 ns
   frame start: frame_start_delay18125 as sg13g2_dlygate4sd3_1 gives 2.612 ns
   frame start: register at 2.299 ns, mean sink 2.394 ns

``vma_slow.lib`` of run A is missing from the table: the functional slow view
of that run read its script while the script was being edited and stopped
(STA-0341). Its SPEF had been written before and is listed.

3. Causes and fixes
===================

3.1 Time stamps of the writers
------------------------------

The KLayout stream writer stamps the library and every cell with the time of
the run. The GDS rule now runs ``flow/vma/stream.py``, which calls the merge
of ORFS's ``def2stream.py`` from the installed flow with the writer's
``gds2_write_timestamps`` option off, so that the time fields are zero. The
GDS of the release-1.1 DEF, masked for time, was the same in all three runs,
and the new step wrote byte-identical files in checkouts A and B.

.. code-block:: text

   74cb3eea72bf11f487908510a52451dd7515ada92afde7fb0d342333b96cbc7d  A/6_final.gds
   74cb3eea72bf11f487908510a52451dd7515ada92afde7fb0d342333b96cbc7d  B/6_final.gds

The GDS holds no path. Its library name is ``LIB``, and ``klayout.lyt`` holds
the LEF paths relative to the build folder, which gives the same file for two
checkouts at the same depth.

``write_spef`` has no switch for its ``*DATE`` line. ``extract.tcl`` and
``view_corner.tcl`` now empty that line after writing, and stop with FLW 150
or FLW 151 if it is missing. The SPEF files hold no path. The final stage
already wrote its SDC with ``-no_timestamp``. DEF, LEF, Verilog and the
database hold no time or path, and the synthesized netlist carries its source
attributes relative to the checkout (``src = "rtl/vma.sv:9.8"``).

3.2 Lists sorted by handle
--------------------------

A database object in Tcl is a handle that spells the object's address with
the lowest byte first, as in ``_2881b01d08560000_p_odb__dbInst``. Two sessions
on one database gave ``_2881b01d08560000`` and ``_28e196e5dc550000`` for the
same instance. The lowest 12 bits stayed, the rest moved with address-space
randomization, so a list sorted by handle keeps objects whose addresses share
the lowest byte in an order that changes from run to run. Two such sorts
decided a result.

* ``clock_power.tcl`` listed the free-running buffers on the paths of late
  sinks with ``lsort -unique`` on handles, and the upsize of best gain per
  area was the first one found, so two equal gains went to either buffer.
  The list is now in name order.
* ``eco_trim.tcl`` sized the frame-start delay cells one after the other in
  ``lsort`` order of their handles, meant as chain order. They now come in the
  order of their numbered names, which is the order in which the clock ECO put
  them in. In the release-1.1 build that order was also the handle order
  (``frame_start_delay18124`` before ``frame_start_delay18125``).

3.3 Order of timing groups in the Liberty views
-----------------------------------------------

``write_timing_model`` wrote the setup and hold groups of ``id_strap[1]`` at
typ with core_clk before apb_pclk in run A and after it in the release-1.1
build. The values were the same. ``view_corner.tcl`` now puts the timing
groups of each pin in order of related pin and timing type before it writes
the file, and stops with FLW 152 if the file ends inside a group. Both files
were equal after that ordering. Every Liberty view changes in order (18 to
22 pins a file), so the committed views must be copied again from the next
views run.

.. code-block:: text

   5973c5973
   <         related_pin : "core_clk";
   ---
   >         related_pin : "apb_pclk";

3.4 Report folder of the clock ECO stages
-----------------------------------------

The clock ECO and the clock trim wrote their detailed-routing report into
``reports`` without making the folder, and in a folder that held only their
input they stopped at the end of routing (ODB-0269). Both now make it.

4. Open points
==============

The databases of global routing, detailed routing, the ECO stage, the clock
ECO and the clock trim were not compared, only their logs up to the point
reached. The views were not built with the changed ``view_corner.tcl`` to the
end, so ``vma_slow.lib`` and the ordered Liberty files of a full run were not
compared, and the committed views still hold the tool's order.

Each stage ran at 8 threads only. Whether a stage repeats at another thread
count was not tried, and the ECO stage keeps its own thread count
(``ECO_THREADS``) as before.

Two writers outside these stages still put the run's date in a SPEF:
``scripts/pair_interim_inputs.tcl`` and the pair's ``flow/vma_pair/common.tcl``.
The first is not called by any make target. The second writes to a scratch
folder.

``clock_power.tcl`` takes the first of two upsizes of equal gain. The ECO
runs above used the handle order, and the name order was not run through the
ECO stage, so whether it gives the release-1.1 tree on this layout is
unchecked. Its log would show any change in the ``clock power:`` lines.

The clock-tree stage sorts the clock nets that it splits by handle
(``lsort -unique $clock_nets`` in ``cts.tcl``), and the split buffers are
numbered in that order. That stage was not part of this run.
