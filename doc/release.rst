.. ============================================================================
.. release.rst : release note of the vma macro
.. ============================================================================

==========================
manila-vma release 1.0
==========================

1. Release
==========

Release 1.0 hands the ``vma`` macro to chip integration. ``vma`` is the raster
generator and stability-map accumulator of the spin-qubit control chip, an
IHP SG13G2 macro of 2,234.40 um x 1,508.22 um at 120 MHz, which the chip
places four times in one abutted row. The release consists of the views
listed in section 2, all written from one routed layout, and of the release
record of section 6, which names the commit they were built from.

The placement of the macros in the row, the clocks, the port timing, the
power grid and scan are described in the manila-vma integration notes. The
ports and registers are specified in the manila-vma interface specification.

2. Views
========

``make gds views`` builds every view from the committed files into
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
netlist           vma.v                       gate-level Verilog with the scan
                                              chains, without filler cells
GDS               vma.gds                     layout, built by make
SPEF              vma_slow.spef,              extracted parasitics, one corner
                  vma_typ.spef,               each, built by make
                  vma_fast.spef
================  ==========================  ====================================

The GDS and SPEF files are not committed and are rebuilt by make. Their
size and SHA-256 checksum, with those of every other view, stand in the
release record, so that a rebuild can be compared with the release. The order
of every flop in the scan chains is the flow's chain report,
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
Python                    3.11.7                       own checks
jq                        1.7.1                        bench script
GNU coreutils             9.7                          ``sha256sum`` and ``stat`` of the
                                                       release record
IHP SG13G2 PDK            ``$PDK_ROOT/ihp-sg13g2``,    standard cells, SRAM, extraction
                          changelog of 2024-10-14      rules, DRC and LVS decks
========================  ===========================  ================================

4. Known limits
===============

The limits below hold for the release. Their figures and runs are in the
integration notes, sections 8.1 and 8.2.

* The Liberty models do not agree with the flat netlist of ``vma_pair``
  within 3% or 50 ps at the earliest launch of ``w_apb_pready`` and
  ``w_apb_pslverr``. A model keeps one clock-to-output table for each output
  edge, and the register paths to these outputs differ by more than that.
* The ``core_clk`` skew and insertion, and setup at the row, pass with narrow
  margins.
* Density was not checked, and the kit's SRAM is a black box in DRC and LVS.
* The row was built and checked with two instances, not four. The APB access
  time for the row is derived from the RTL.

5. Building the release
=======================

The release is built from a clean checkout of the release commit with the
tools of section 3. ``make signoff`` rebuilds both levels to GDS and runs the
sign-off command and the project's own checks. ``make gds views`` alone
rebuilds the macro and its views.

6. Release record
=================

The release run fills in this section from its own build: the commit, the
verdict of ``signoff run`` for ``vma`` and ``vma_pair``, and the table of
views printed by ``scripts/release_manifest.sh build/vma/views``, which gives
the name, size in bytes and SHA-256 checksum of every file in the views
folder apart from the tool logs.
