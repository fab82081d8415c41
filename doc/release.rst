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
* Every stage of the flow but global routing gives the same bytes from the
  same input (section 4). The
  clock-tree stage numbers its split buffers in the order of the net names
  and builds the tree without the clock-net repair whose stale driver list
  could crash the following repair. The GDS carries no date records, the SPEF
  files an empty date, and the Liberty views their timing groups in a fixed
  order.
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

* The global-route database ``5_3_grt.odb`` does not repeat between builds.
  In 20 access points it may list one pin once more. Detailed routing
  computes the access points again, so every later file repeats.
* Setup at the row is the thinnest margin, +0.030 ns at slow on the APB
  pass-through. The DAC outputs of the row have +0.182 ns.
* Idle power is 14.9% of the busy power, against a limit of 15%.
* The clock slew at the typical corner is 158.5 ps against the own check's
  limit of 150 ps at five clock pins, the worst the branch gate
  ``u_regs.u_branch_gate.u_icg_3``. Sign-off's own slew limit, 150 ps at the
  register clock pins, holds with 92.7 ps.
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
same way. A rebuild of release 1.2 may differ from the manifest in
``vma/5_3_grt.odb`` (section 4), as the second clean build of the release
run did, and is expected to agree in every other file.

6. Release record
=================

The release layout is that of run release-1.2, built from synthesis in a
clean checkout at 8 flow threads. The checkout began at commit ``8942e82``.
The ECO stage stopped with GRT-0703, and the build went on from the ECO stage
at commit ``c52f104``, which resizes the DAC output delay cells in place of
removing them. The clock ECO and every later stage ran at commit ``fc86b9e``,
which takes the clock ECO's parasitics from placement again after its hold
repair. The stages before the ECO were kept by their content stamps, since
neither commit changed their inputs. The views were committed to
``views/`` at commit ``e527ff9``. A second clean checkout built the same
commits in another folder, and the two builds were compared file by file.
The verdicts are listed below.

==============================================  ==================================
Run                                             Verdict
==============================================  ==================================
``signoff run`` of ``vma``                      SIGNOFF PASS, 30 checks
``signoff run`` of ``vma_pair``                 SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma``            SIGNOFF PASS, 31 checks
``signoff run --release`` of ``vma_pair``       SIGNOFF PASS, 30 checks
scan, reset, floorplan and TopMetal2 checks     pass
``make check-clock-tree``                       fails, clock slew 158.5 ps at
                                                typical against 150 ps
other checks of ``make checks``                 pass, run after the clock-tree
                                                check had stopped ``make checks``
second clean build against the first            equal in 55 of 56 outputs,
                                                ``vma/5_3_grt.odb`` differs
==============================================  ==================================

The views of the release, as ``scripts/release_manifest.sh build/vma/views``
printed them in the release run, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             50244190  e722b3d488f58cd4788999f1bdc4301bbeb22afb8ceac37a453fa0a006a5c8f9
vma.lef                65108  1eb752a618cff3c4191340a05a7a2a058e1bfeeb44b2f220ac6497e4a0c64a0d
vma.v                5076224  0826938d17b3eb808d66adcc9c3e773db00f51451d4a31e3a148dee2ed8d3770
vma_fast.lib          337293  9a4cfca241fba126ec55031a73dd9561443479d39da7a77181b2364a4faaf02c
vma_fast.spef       40899010  dce1b3ce3fe8655c859930a6d3ebae9a36565d9cd7f293ce71b5c40c30d84e42
vma_func.sdc            7887  8d815a514160c24f02ce44be847b597d34833d0f6e2cbe88b86ccf6d239f04b9
vma_pins.txt           28161  88065618ea3cc81c5f0ed472575dc3bff4000683f792e1484b9a34156a9508d4
vma_shift.sdc           7022  2612c59a78cc46419c7977595feb832428dda5f4a71aca6075961a505b7c3b77
vma_shift_fast.lib    338262  de3623cac6329083ee1088489cf979bc6fe3ebc9ecee029093cb69ef609f431f
vma_shift_slow.lib    338262  cd81fc8a769788e1406391be2f561af727b1a8dee0b20ad63bce25d272f82ca5
vma_shift_typ.lib     338260  5dc85fc627732057d575129cb88f131342d60b66284289f32635c204d2fb4d39
vma_slow.lib          337293  ddda843a3639fa56b376552444047a71c56b0fe4fb9377c2a12718abb0666f3a
vma_slow.spef       40874941  a08b47d01e6fd5e4606ef7a677b770633660bb4fa4603b642d0639b4d42e97d4
vma_spare_map.txt     104057  98ec31683fb13988e0a645710ec104f6c1c0967fd38705f3b45baeb969552759
vma_typ.lib           337291  160dc793f4b274f5fa6fff02ca24cabc9e52db774adc88219a08b804ade93c9b
vma_typ.spef        40884974  2170d5975f503e9c6bbb3bcbd0dd5a34c9b40c4cec595678136322ba718a6358
==================  ========  ================================================================

``runs/build_manifest.txt`` holds the SHA-256 checksum and size of every
stage output of the release build, from ``1_synth.v`` to the views and the
row, with the tool versions and thread counts it was built with. It is
written by ``make build-manifest`` and read by ``make check-build``.
