.. ============================================================================
.. release.rst : release note of the vma macro
.. ============================================================================

==========================
manila-vma release 1.2
==========================

1. Release
==========

Release 1.2 hands the ``vma`` macro to chip integration as a base for
metal-only fixes. ``vma`` is the raster generator and stability-map
accumulator of the spin-qubit control chip, an IHP SG13G2 macro of
2,234.40 um x 1,508.22 um at 120 MHz, which the chip places four times in one
abutted row. The release consists of the views listed in section 2, all
written from one routed layout, and of the release record of section 6,
which names the commits they were built from and the checksums with which a
rebuild is compared.

The RTL and the ports are those of release 1.1. The changes against it are
listed below.

* The macro carries 41 spare-cell groups of 19 cells each, 779 cells in all,
  placed and fixed at the floorplan over the whole standard-cell area. Each
  group holds two scan flip-flops, logic gates, a buffer, two delay cells and
  tie cells with free fanout. The 82 spare flip-flops are clocked behind the
  nearest register-group clock gate and stitched into the ``core_clk`` scan
  chains, so chains 0 to 6 now hold 631 or 632 flops each. The spare-cell map
  ``vma_spare_map.txt`` is a new view.
* Every stage of the flow gives the same bytes from the same input, wherever
  the checkout lies (section 5). The clock-tree stage numbers its split
  buffers in the order of the net names and builds the tree without the
  clock-net repair whose stale driver list could crash the following repair.
  The global-route stage drops the pin access points before it writes its
  database, since their pin lists held a varying number of repeats. The GDS
  carries no date records, the SPEF files an empty date, and the Liberty
  views their timing groups in a fixed order.
* The clock trim stage upsizes a ``core_clk`` buffer whose loads read more
  than 0.22 ns at slow on extracted parasitics. On this layout it took
  ``delaybuf_8_core_clk`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and the
  worst clock-tree pin at the typical corner went from 158.5 ps to 92.7 ps.
  The frame-start delay cell now takes the latest size that does not clock
  the register after its target.
* The ECO resizes the 44 DAC output delay cells that the clock-tree stage's
  hold repair had inserted to ``sg13g2_buf_1``, which shortens the
  ``dac_data`` arcs of the models and raises setup at the row's DAC outputs.
  The delay cell of ``dac_data[38]`` also drives a scan input and stays.
* The scan ports of chain 7, which serves the APB registers in the
  north-west corner, moved from the south edge to the north edge beside
  ``apb_pclk``. The chain ends 193 um from ``scan_out[7]`` in place of
  2,439 um.

The placement of the macros in the row, the clocks, the port timing, the
power grid, scan and the rules for metal-only fixes are described in the
manila-vma integration notes. The ports and registers are specified in the
manila-vma interface specification.

2. Views
========

``make gds views spare-map`` builds every view from the committed files into
``build/vma/views/``. The views are listed below.

================  ==========================  ====================================
View              File                        Content
================  ==========================  ====================================
LEF               vma.lef                     outline, pins, and obstructions on
                                              Metal1 to TopMetal1
Liberty,          vma_slow.lib, vma_typ.lib,  functional mode, one corner each
functional        vma_fast.lib
Liberty, shift    vma_shift_slow.lib,         scan shift mode, one corner each
                  vma_shift_typ.lib,
                  vma_shift_fast.lib
SDC               vma_func.sdc,               constraints of each mode
                  vma_shift.sdc
pin map           vma_pins.txt                name, edge, layer and centre of
                                              every pin shape
spare-cell map    vma_spare_map.txt           group, role, cell, instance,
                                              origin, orientation and use of
                                              every spare cell
netlist           vma.v                       gate-level Verilog with the scan
                                              chains, without filler cells
GDS               vma.gds                     layout, built by make
SPEF              vma_slow.spef,              extracted parasitics, one corner
                  vma_typ.spef,               each, built by make
                  vma_fast.spef
================  ==========================  ====================================

The netlist, GDS and SPEF files are not committed and are rebuilt by make.
Their size and SHA-256 checksum, with those of every other view, stand in
the release record, so that a rebuild can be compared with the release. The
order of every flop in the scan chains is the flow's chain report,
``build/vma/reports/5_1_scan_chains.txt``.

The corners of the views are listed below.

=======  =======  ===========  ======================  ======================
Corner   Supply   Temperature  SRAM model              SPEF capacitance scale
=======  =======  ===========  ======================  ======================
slow     1.08 V   125 C        1.08 V, 125 C           1.12
typical  1.20 V   25 C         1.20 V, 25 C            1.00
fast     1.32 V   -40 C        1.32 V, -55 C           0.88
=======  =======  ===========  ======================  ======================

The SPEF views carry one RC rule set, the kit's extraction rules, which are
the only set the kit provides. As in sign-off, their capacitance is scaled by
corner and their resistance is left as it is. Each Liberty view is written in
a session of its own corner and mode, from that mode's constraints without an
input driver. The conditions under which the models hold are given in the
integration notes, section 5.3.

3. Tools
========

The views are built and signed off with the installed versions below.
``runs/build_manifest.txt`` records the same versions with a content
checksum of the flow scripts and of the kit.

========================  ===========================  ================================
Tool                      Version                      Use
========================  ===========================  ================================
signoff                   1.6d                         the project's sign-off
OpenROAD                  26Q2                         floorplan to views, own timing
                                                       and power checks
OpenROAD-flow-scripts     as installed at              synthesis script, platform files
                          ``$FLOW_HOME``
Yosys                     0.69+post, ``read_slang``    synthesis
                          built in
KLayout                   0.30.8                       GDS, TopMetal2 spacing check,
                                                       layout picture
Verilator                 5.046                        testbenches
Icarus Verilog            13.0                         four-state reset simulation
SBY and Z3                0.68 and 4.13.3              accumulator proof
Python                    3.11.7                       own checks, build comparison
jq                        1.7.1                        bench script
GNU coreutils             9.7                          ``sha256sum`` and ``stat`` of the
                                                       release record
IHP SG13G2 PDK            ``$PDK_ROOT/ihp-sg13g2``,    standard cells, SRAM, extraction
                          changelog of 2024-10-14      rules, DRC and LVS decks
========================  ===========================  ================================

4. Known limits
===============

The limits below hold for the release. Their figures and runs are in the
integration notes, section 9.

* Setup at the row is the thinnest margin, +0.030 ns at slow on the APB
  pass-through. The DAC outputs of the row have +0.182 ns.
* Idle power is 14.9% of the busy power, against a limit of 15%.
* Hold in the macro is +0.022 ns at the fast corner, on an SRAM address
  input.
* Density was not checked, and the kit's SRAM is a black box in DRC and LVS.
* The row was built and checked with two instances, not four. The APB access
  time for the row is derived from the RTL.

5. Building and checking a rebuild
==================================

The release is built from a clean checkout of the release commit with the
tools of section 3, at the thread counts of the build manifest (8 for the
macro and for the row). ``make signoff`` rebuilds both levels to GDS and runs
the sign-off command, the project's own checks and ``make check-build``. ``make gds views spare-map``
alone rebuilds the macro and its views.

``make check-build`` compares every stage database, DEF, GDS, SPEF and view
of ``build/`` by SHA-256 with ``runs/build_manifest.txt``, checks the tool
versions and thread counts, and names the first file that differs.
``make compare-build COMPARE_WITH=folder`` compares two build folders in the
same way. Two clean builds of the release flow in folders at different
paths agreed with each other in all 56 files (run rebuild-1.2).

6. Release record
=================

The release layout is that of run rebuild-1.2, built from synthesis in two
clean checkouts of commit ``6be4b60`` at 8 flow threads, in empty build
folders at different paths. After the row missed setup at ``e_frame_start``,
both checkouts took commit ``97c9c52``, which changes only the clock trim
stage, and make rebuilt both from that stage on. The stages before it were
kept by their content stamps. The two builds were compared file by file, and
the views, the build manifest and the sign-off figures of the first were
committed at the release commit. The verdicts are listed below.

==================================================================  ==============================================
Run                                                                 Verdict
==================================================================  ==============================================
``signoff run`` of ``vma``                                          SIGNOFF PASS, 30 checks
``signoff run`` of ``vma_pair``                                     SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma``                                SIGNOFF PASS, 31 checks
``signoff run --release`` of ``vma_pair``                           SIGNOFF PASS, 30 checks
own checks (``make -k checks``, scan, reset, floorplan, TopMetal2)  pass
second clean build against the first                                equal in 56 of 56 outputs
``make signoff`` of each clone at the release commit                no failed step, ``make check-build``
                                                                    56 of 56 equal
``make signoff`` of two clean clones, from empty build folders      no failed step in either, ``make check-build``
                                                                    56 of 56 equal, the clones 56 of 56 equal
==================================================================  ==============================================

The first two lines are runs signoff-rebuild-1.2 and pair-rebuild-1.2, the
last run clones-one-pass-1.2, and the others run clones-rebuild-1.2. In run
clones-rebuild-1.2 each clone signed off its own build at the release
commit, clone A with the release bars, and make found every stage up to
date. In run clones-one-pass-1.2 two further clean clones, of commit
``5b436d2``, whose stage inputs are those of the release commit, each ran
``make signoff`` once from an empty build folder at 8 threads, one with
the release bars. Each built both levels from synthesis, signed both off
(``vma`` 31 checks, ``vma_pair`` 30) and found all 56 files equal to the
manifest, in 6,602 s and 7,308 s side by side.

The views of the release, as ``scripts/release_manifest.sh build/vma/views``
printed them in run rebuild-1.2, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             50243918  5833c4e43f5fbb2968164d8a56384c838e924ab170910700266776c8c561e0b6
vma.lef                65108  1eb752a618cff3c4191340a05a7a2a058e1bfeeb44b2f220ac6497e4a0c64a0d
vma.v                5076224  4de00f72fe672e89385d4c65b0ba3e2ed67acb949e24ebb2b435a57a138beea3
vma_fast.lib          337293  c17f63e5cf5e1f1352afed63e3da53018cb7e4b3691899f8c1373632b197f035
vma_fast.spef       40899206  74c06cbb07bad5085a732171e03988ea0000ccadb5a903786ad463a4f1d98848
vma_func.sdc            7887  c8313aefcf658fd27cc3327a73da46717fe0b9e6ff043f368166e07b048b3057
vma_pins.txt           28161  88065618ea3cc81c5f0ed472575dc3bff4000683f792e1484b9a34156a9508d4
vma_shift.sdc           7022  d803a95a31a4e5ff2e2fd3ee5e85f9418342b414e427b0c31f75bfcfb6e0c0a0
vma_shift_fast.lib    338262  1c3d838d91e6e0ef4cd7472b839c0fc9ddf3f1added858e68aa77d96c467aa2b
vma_shift_slow.lib    338263  4f3296749ac2c92459ba9cbe6f65b63c71e6f5ed063252da9bdc48afd670f25d
vma_shift_typ.lib     338260  467e7b3c18ba19809df2e7f49556130c48af4e81a6b3a2f6526392d105c41b41
vma_slow.lib          337294  32d8ca000a1fce56600de281106b53a41f449f6b9987bbc4cca4f4d2f50a09f3
vma_slow.spef       40875144  38eef75634b93ff0346fe09eefc1f123b3046be8f00ab09413cec6fa8f1f259e
vma_spare_map.txt     104057  98ec31683fb13988e0a645710ec104f6c1c0967fd38705f3b45baeb969552759
vma_typ.lib           337291  cca4bcce20ba38435d694fcf9d6f84a9e949615af09370b6cab895b189c625b5
vma_typ.spef        40885148  0edf02fb1b00fb629dbadc02ce005f30bdd00ac3851e386bee6d02fee5bad3f2
==================  ========  ================================================================

``runs/build_manifest.txt`` holds the SHA-256 checksum and size of every
stage output of the release build, from ``1_synth.v`` to the views and the
row, with the tool versions and thread counts it was built with. It is
written by ``make build-manifest`` and read by ``make check-build``.
