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

The release was built by ``make signoff`` in a clean clone with an empty
build folder, at 8 flow threads (run release-1.0). The clone started at
commit ``c1bc993``. The clock ECO of commit ``8ceb45e`` was pulled in before
the stage that reads it, the views of the run were committed as ``09a39a7``,
and the second invocation of ``make signoff`` ran at ``1edd4de``. The macro
took 91.6 minutes from an empty folder to its views. The verdicts are listed
below.

==========================================  ============================
Run                                         Verdict
==========================================  ============================
``signoff run`` of ``vma``                  SIGNOFF PASS, 30 checks
``signoff run --release`` of ``vma``        SIGNOFF PASS, 31 checks
``signoff run`` of ``vma_pair``             SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma_pair``   SIGNOFF PASS, 30 checks
own checks                                  every check passes but the
                                            Liberty agreement (14 out)
==========================================  ============================

The views of the release, as ``scripts/release_manifest.sh build/vma/views``
printed them in the release run, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             49192010  1670db04a66baf7907e6eb7c54432290ba9f2f0aa6cb67ac45e7aa4a18899b5c
vma.lef                65092  d18dcec825514d7be17bdb2d429575db623039fdd7f176df8356d9fbbb04d5a6
vma.v                4966090  12139b2aa9f08a098ae964b03c20ec94755d2112f3aaf350ab6b130ffb723f86
vma_fast.lib          337294  5cb18fca398a722bf0fa13bd7e5108711eb6bad63b0dbdf71b4d3657b89408d3
vma_fast.spef       40144942  90919e058844de1062d714ba4fa24e9c7ebecf1f5349e215e70491e4a4fb561c
vma_func.sdc            7871  e88bae6b307628e37b1f5c1cfcbe86b92ddf268490917d426a147da20772bcea
vma_pins.txt           28161  343cdac70157426d15c1854778b8c2a92385555a5a3b2cdd025b836d719f0d25
vma_shift.sdc           7006  41830d95860a88a63a728acba0fe0486990d67e0bed03f0272fcb390a62832f8
vma_shift_fast.lib    338263  36b10e4862794502670d5a5399b57ec664acc98c25d463789c766073ff49f0f9
vma_shift_slow.lib    338264  04359cae4bb3cf94cc7ac35f85c1fbc403df3b6b9c3681e1a498479538ee6316
vma_shift_typ.lib     338262  1e26c8fe00939f053a3cdf8b0b04944ffe599a18b37290aade26c95c9770e5fe
vma_slow.lib          337295  308d5163aa553bc2eb2479292a3cff998294e378d2cd04b0185d5c7829459509
vma_slow.spef       40121327  905538837d00e4c18438c72bc7913deac76df02e86ba1c5fd8ac3d0c06661f96
vma_typ.lib           337293  a7f49f54d2e500c10192fd4abb03f621b594af153b95832e6898a16342da125a
vma_typ.spef        40131067  545ecb8e2aa36fef2fad52f3c1a997d9e4c8bdb00dd79a3e660acd65c4f4deb3
==================  ========  ================================================================

A rebuild does not reproduce these files bit for bit, because the clock-tree
stage gives a different database from the same input (run release-1.0,
section 4).
