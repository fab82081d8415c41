.. ============================================================================
.. release_1_2_1.rst : release note of the vma macro, release 1.2.1
.. ============================================================================

============================
manila-vma release 1.2.1
============================

1. Release
==========

Release 1.2.1 is metal revision 1 of the ``vma`` macro, the raster
generator and stability-map accumulator of the spin-qubit control chip, an
IHP SG13G2 macro of 2,234.40 um x 1,508.22 um at 120 MHz, which the chip
places four times in one abutted row. It is the layout of release 1.2 with a
functional fix made in metal and via layers alone, so a chip built on
release 1.2 can take it with new masks for Metal1 to Metal5 and Via1 to
Via4 only. The release consists of the views listed in section 2, all
written from the fix's routed layout, and of the release record of section
6, which names the commits they were built from and the checksums with
which a rebuild is compared.

The changes against release 1.2 are listed below.

* STATUS[10] DAC_SAT is a new sticky bit, set by a DAC update that delivers
  a word clamped by the virtual-gate transform, cleared by writing 1, and
  INFO[15:12] METAL_REV reads 1 (it read 0). Their rules are given in
  sections 4.1 and 6.2 of the manila-vma interface specification.
* The fix takes 38 spare cells from 13 of the 41 spare-cell groups and
  moves the clock pin of one spare flop to the sticky-status branch. No
  cell is added, removed, resized or moved, and the GDS differs from
  release 1.2 only on Metal1 to Metal5 and Via1 to Via4. The patch, the
  nets it changes and the groups still free are given in the manila-vma
  integration notes, section 8.4.
* The ports, pins, outline, LEF, pin map and SDC views are those of release
  1.2. The six Liberty views carry new timing figures, and the spare-cell
  map marks the cells now used.

The placement of the macros in the row, the clocks, the port timing, the
power grid, scan and the rules for metal-only fixes are described in the
integration notes. The ports and registers are specified in the interface
specification.

2. Views
========

``make fix-views fix-spare-map`` builds every view of release 1.2.1 from the
committed files into ``build/vma_rev1/views/``, after the release-1.2 base
and the fix. The views are listed below.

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
order of every flop in the scan chains is the flow's chain report of the
base, ``build/vma/reports/5_1_scan_chains.txt``, which the fix leaves as it
is.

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

* Setup at the row is the thinnest margin, +0.030 ns at slow on the
  APB pass-through.
* Idle power is 14.9% of the busy power, against a limit of 15%.
* Hold in the macro is +0.022 ns at the fast corner, on an SRAM address
  input. Setup in the macro is +0.543 ns, at the register-file branch
  gate enable through its sticky input; the fix's set term has +1.522 ns
  there (run fix-patch-timing).
* The 28 spare-cell groups that the fix left untouched, and the unused
  cells of the other 13, are what a further metal fix can take.
* Density was not checked, and the kit's SRAM is a black box in DRC and LVS.
* The row was built and checked with two instances, not four. The APB access
  time for the row is derived from the RTL.

5. Building and checking a rebuild
==================================

The release is built from a clean checkout of the release commit with the
tools of section 3, at the thread counts of the build manifest (8 for the
macro, the fix and the row). The base, release 1.2, is built from its own
sources in ``rtl/``, which are those of release 1.2, into ``build/vma``. The
RTL of release 1.2.1 is kept in ``rtl_rev1/``, which holds only the four
changed files, and no wildcard of the base build reads that folder. The fix
builds into ``build/vma_rev1``: a synthesis of the new RTL for the
equivalence check, the fix stage on the base's ``6_final.odb`` and its
spare-cell map, then the GDS, the views and the fix's spare-cell map. The
base's databases are never written by the fix, so they stay the frozen
start of sign-off's comparison.

``make signoff`` builds the base and then the fix, and runs the sign-off
command on both levels, the project's own checks and ``make check-build``.
``make gds views spare-map`` alone still builds release 1.2 and its views.

``make check-build`` compares every stage database, DEF, GDS, SPEF and view
of ``build/`` by SHA-256 with ``runs/build_manifest.txt``, checks the tool
versions and thread counts, and names the first file that differs. The
manifest's base rows, from ``1_synth.v`` to the GDS and spare-cell map of
``build/vma``, keep the checksums of release 1.2, and its fix rows are those
of the release-1.2.1 build. ``make compare-build COMPARE_WITH=folder``
compares two build folders in the same way.

6. Release record
=================

The release layout is that of run fix-rev1, the fix stage and its views
built at 8 threads on the base of release 1.2. The views, the sign-off
figures and the fix rows of the build manifest were committed from that
build at commits ``38ff61b``, ``d766222`` and ``0365867``, whose stage
inputs are the same. The release commit is ``0365867``. The verdicts are
listed below.

==================================================================  ==============================================
Run                                                                 Verdict
==================================================================  ==============================================
``signoff run`` of ``vma`` on the fix                               SIGNOFF PASS, 31 checks, frozen against
                                                                    release 1.2 included
``signoff run`` of ``vma_pair`` on the fix's views                  SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma``                                SIGNOFF PASS, 32 checks
``signoff run --release`` of ``vma_pair``                           SIGNOFF PASS, 30 checks
own checks (``make -k checks``, scan, reset, floorplan, TopMetal2)  54 of 54 CHECK lines pass, the same in both
                                                                    builds
``make signoff`` of a clean clone, from an empty build folder       no failed step, ``make check-build``
                                                                    63 of 63 equal
==================================================================  ==============================================

The first two lines are runs signoff-rev1 and pair-rev1, the others run
clones-one-pass-1.2.1. Release 1.2, the base, is recorded in runs
rebuild-1.2, signoff-rebuild-1.2, pair-rebuild-1.2 and clones-one-pass-1.2.

The views of the release, as ``scripts/release_manifest.sh
build/vma_rev1/views`` printed them in run fix-rev1, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             50297766  e7dcdb1bb5e27684176bdea9e10f5c1f6073bc3b2b10d4426fbf0785d052f0fc
vma.lef                65108  1eb752a618cff3c4191340a05a7a2a058e1bfeeb44b2f220ac6497e4a0c64a0d
vma.v                5077068  21d2a2775ae28c13d7fb9dc67097e639c2316fa67839e6fe893ae09b8d080db8
vma_fast.lib          337293  76954d8b0614c7d649705ad3718bb6f3065cf42580c66727f4471b6624f0aca3
vma_fast.spef       40973218  6faee7b0399c8d7a286ce985d287f3b4ffec6e45bb6aa85e2bcc74ed60b53639
vma_func.sdc            7887  c8313aefcf658fd27cc3327a73da46717fe0b9e6ff043f368166e07b048b3057
vma_pins.txt           28161  88065618ea3cc81c5f0ed472575dc3bff4000683f792e1484b9a34156a9508d4
vma_shift.sdc           7022  d803a95a31a4e5ff2e2fd3ee5e85f9418342b414e427b0c31f75bfcfb6e0c0a0
vma_shift_fast.lib    338262  8f8871dac0822fe53f021ae11cb0e9951b6e987ebcbb66babba9eaf93f011eb9
vma_shift_slow.lib    338264  ddb68f396e4bfda6f570f75d8bd1be57df1d784d41ffaa4f3b49eba27468ead8
vma_shift_typ.lib     338260  80be0b3ab526b7182cec922e98bf049a824ad0874d7821c19a6880d71ed713f5
vma_slow.lib          337295  6724dde2a0ee67abd6112a17c7e936141e87e41d308c50cf0babe4010c41e915
vma_slow.spef       40948999  c34149520008d1c94a35b1452398ee003edec40d1529153589b58f17e274c74a
vma_spare_map.txt     104176  927d67cb158ad7be27552af36370ce9a1746ee4a574d124f50cfd6c8d252e612
vma_typ.lib           337291  bbfe0cb5f081137651c7b7ab454014d321f1d2420ca056b0f907512a9624eb3b
vma_typ.spef        40958909  726a42b121dc2d60a3d9c0b10587d6652553ca858a035551cf0fc6b34b155834
==================  ========  ================================================================

``runs/build_manifest.txt`` holds the SHA-256 checksum and size of every
stage output of the base and of the release build, with the tool versions
and thread counts it was built with. It is written by ``make
build-manifest`` and read by ``make check-build``.
