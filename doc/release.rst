.. ============================================================================
.. release.rst : release note of the vma macro
.. ============================================================================

==========================
manila-vma release 1.1
==========================

1. Release
==========

Release 1.1 hands the ``vma`` macro to chip integration. ``vma`` is the raster
generator and stability-map accumulator of the spin-qubit control chip, an
IHP SG13G2 macro of 2,234.40 um x 1,508.22 um at 120 MHz, which the chip
places four times in one abutted row. The release consists of the views
listed in section 2, all written from one routed layout, and of the release
record of section 6, which names the commit they were built from. Against
release 1.0, the APB response outputs ``w_apb_pready`` and ``w_apb_pslverr``
leave through unate two-input gates, with the same value in every cycle, and
the Liberty models agree with the flat netlist of the row at every corner.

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

* Setup at the row passes with a narrow margin (+0.020 ns at slow, at
  ``dac_data``).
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

The release layout is that of run release-1.1, built at 8 flow threads. Its
stages from synthesis to detailed routing are those of run apb-response-arc,
reused by their content stamps since none of their inputs changed, and the
ECO stage, the clock ECO, the clock trim, the final stage, the GDS and the
views ran in run release-1.1 on the flow of commit ``5d6cdba``. The verdicts
are listed below.

==========================================  ============================
Run                                         Verdict
==========================================  ============================
``signoff run`` of ``vma``                  SIGNOFF PASS, 30 checks
``signoff run --release`` of ``vma``        SIGNOFF PASS, 31 checks
``signoff run`` of ``vma_pair``             SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma_pair``   SIGNOFF PASS, 30 checks
own checks                                  every check passes
==========================================  ============================

The views of the release, as ``scripts/release_manifest.sh build/vma/views``
printed them in the release run, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             49627016  46f66a4e2c49ae894db5efc4b41afb823e5e9b1d9528a430c65654003406d233
vma.lef                65092  d18dcec825514d7be17bdb2d429575db623039fdd7f176df8356d9fbbb04d5a6
vma.v                4999016  ff157c078a1bb51835d1fc601f2d7af10e1c754dbe36acef8403d9bfdea49329
vma_fast.lib          337295  1ca24bbde001ba8057cc58ebc41d9187d98580fe1b269d702e556a2600d35545
vma_fast.spef       40371624  3ef2546c5cb613211e15b67ed5d284a8c2599311341df9f01f50e35d1cb66039
vma_func.sdc            7870  efbf37d7b00fa08cdb4f6bd3bafd26b0dec6a2072452e427c7e31ab0fc3545eb
vma_pins.txt           28161  343cdac70157426d15c1854778b8c2a92385555a5a3b2cdd025b836d719f0d25
vma_shift.sdc           7005  12b45ed55e499a991b5da9bf09ab9b94cfe250fc5aa716667eeeee7c6c1566f1
vma_shift_fast.lib    338266  b2a89f12df498b13bec49db6952677a8aefe63a9efbb37d3c83d443ebce59592
vma_shift_slow.lib    338267  5a0043c8865fc93945c82ebb3da5b288edabf5f7740facfef2ec5ce7a0556228
vma_shift_typ.lib     338265  fc0a8d6f1ca7f66938b1714568868e6e3cb9b13b6000549708add07ad256c4bb
vma_slow.lib          337296  cd89b468f057e63ee210f836fc1531423bd1c62eee27eae41b030f17d4a0011a
vma_slow.spef       40347898  b890d2dbd55919f633eac7005bce0e092e2888ee6ff0b52509e5ea4d580ed247
vma_typ.lib           337294  2287b90558675589b37166eef552a03d6f399ba6180199632315c38300e7ccf0
vma_typ.spef        40356756  debbc3e51d0f83c7f6937b5a73838628002e09da5a8f9419ded81596cda5848a
==================  ========  ================================================================

A rebuild does not reproduce these files bit for bit, because the clock-tree
stage gives a different database from the same input (run release-1.0,
section 4).
