.. ============================================================================
.. release.rst : release note of the vma macro, release 1.3.1
.. ============================================================================

==========================
manila-vma release 1.3.1
==========================

1. Release
==========

Release 1.3.1 is layout revision 1.3.1 of the ``vma`` macro, the raster
generator and stability-map accumulator of the spin-qubit control chip, an
IHP SG13G2 macro of 2,234.40 um x 1,508.22 um at 120 MHz, which the chip
places four times in one abutted row. It is the release 1.3 layout with a
fix in metal and via layers alone, which brings the register bridge to the
interface specification, section 9.2: an APB reset no longer changes the
request that the core domain is capturing, so the core performs an access
that it has received as it was issued, or drops it, and performs no other.
The release consists of the views listed in section 2, all written from
the release 1.3.1 layout, and of the release record of section 6, which
names the commit they were built from and the checksums with which a
rebuild is compared. Release 1.3 stays buildable and signed off; its
release note is the manila-vma release note of release 1.3.

The changes against release 1.3 are listed below. The manila-vma
integration notes, section 11, give them in full.

* The 27 flip-flops of the bridge's held request (address, write flag,
  write data and strobes) take their reset pins from tie-high nets instead
  of the APB reset. The held request is loaded only when an access is
  launched, and none is launched while the APB domain is in reset.
* Only Metal1 to Metal5 and Via1 to Via4 change, so a chip built on release
  1.3 takes release 1.3.1 with those masks alone. No cell is moved, resized
  or removed; one free spare tie-high cell (group ``north_9``) is now
  connected.
* The function, the registers, the ports, the pins, the outline, the pin
  map and the LEF's pin shapes are those of release 1.3. INFO.METAL_REV
  reads 1 as in release 1.3, since no register and no rule of the interface
  specification changes (its section 4.1), so software cannot tell the two
  releases apart; the views and the GDS name the layout revision.
* The Liberty views carry the release 1.3.1 layout's arcs. The largest
  change against release 1.3 is 0.026 ns at slow, on the setup arc of
  ``w_apb_pwdata[14]`` (0.543 ns against 0.517 ns), whose input wire the
  router moved; the clock-tree path moved by at most 0.001 ns.

The figures of the release against release 1.3 are listed below.

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (run)           Release 1.3.1 (run fix-1.3.1)
==========================================  ==========================  ==========================
unissued core access on an APB reset        42 of 401 reset times       none of 401
(``make check-bridge-reset``)               (release 1.3 bridge)
cells added / moved, resized or removed     --                          1 (a free spare tie-high)
(sign-off frozen against release 1.3)                                   / 0; 599 nets routed again
layers changed (``make check-fix-layers``)  --                          Metal1 to Metal5, Via1 to
                                                                        Via4
setup, slow / hold, fast (macro)            +0.313 / +0.013 ns          +0.312 / +0.013 ns
                                            (release-1.3)
setup / hold at the row                     +0.042 / +0.088 ns          +0.042 / +0.088 ns
                                            (release-1.3)
row DAC outputs, slow                       +0.503 ns (release-1.3)     +0.503 ns
``core_clk`` insertion / skew, slow         2.424 / 0.470 ns            2.423 / 0.470 ns
                                            (layout-1.3-d)
Liberty clock-tree path, largest shift      +0.071 ns (layout-1.3-d)    +0.070 ns
against release 1.2.1 (bound 0.1 ns)
idle / busy standard-cell power, typical    6.5%, 0.882 / 13.574 mW     6.5%, 0.882 / 13.574 mW
(limit 12%)                                 (layout-1.3-d)
whole-macro power, sustained run            12.72 mW (release-1.3)      12.72 mW
RTL coverage, lines / branches              605 / 203 of 605 / 203      599 / 201 of 599 / 201
                                            (release-1.3)
==========================================  ==========================  ==========================

The held request's reset branch left the RTL, so coverage counts six
lines and two branches fewer. Every other figure of release 1.3's note
stands.

2. Views
========

``make views-1.3.1 spare-map-1.3.1`` builds every view of release 1.3.1
from the committed files into ``build/vma_1_3_1/views/``, after the release
1.3 layout and the fix, and ``make release-views-1.3.1`` copies the
committed ones into ``views_1_3_1/``. The files, corners and writing rules
are those of release 1.3 (its release note, section 2): one LEF, six
Liberty views (functional and shift mode, slow, typical and fast), two SDC
files, the pin map, the spare-cell map, and the netlist, GDS and three SPEF
files, which are rebuilt by make and not committed. Each Liberty view is
written in a session of its own corner and mode.

Each view names the layout revision as in release 1.3, with the text "vma
layout revision 1.3.1 (release 1.3.1)". The GDS's library name is
``vma_layout_1_3_1``, and its top cell stays ``vma``. The pin map carries
no such line and is the same file as release 1.2.1's.
``flow/vma_1_3_1/layout_revision.py`` writes these names with the code of
release 1.3's script.

3. Tools
========

The tools and versions are those of the release note of release 1.2.1,
section 3, and ``runs/build_manifest.txt`` records them with the release
1.3.1 rows.

4. Known limits
===============

* INFO.METAL_REV reads 1 in releases 1.2.1, 1.3 and 1.3.1, so software
  cannot tell whether the macro carries the bridge fix. Releases 1.2.1 and
  1.3 keep the fault: an APB reset in the core cycle before the core
  captures an owned request can make the core perform an access that was
  never issued. On those releases, assert ``apb_presetn`` only while no
  APB access is in flight to the macro.
* The bridge's reset test drives the bridge alone at zero delay. It shows
  that no held value changes under either reset, and sign-off's
  equivalence proves the layout's held flops without an active reset; the
  reset reaching each held bit at its own time is not simulated.
* The timing limits of release 1.3 stand: hold in the macro +0.013 ns at
  fast, setup +0.312 ns at slow, setup at the row +0.042 ns on the APB
  pass-through from ``w_apb_paddr[5]`` to ``e_apb_paddr[5]``, and the
  clock-tree path's earliest sink at slow +0.070 ns against the 0.1 ns
  bound.
* Density was not checked, and the kit's SRAM is a black box in DRC and LVS.
  The row was built and checked with two instances, not four.
* No clean clone has rebuilt release 1.3.1 in one ``make signoff``.

5. Building and checking a rebuild
==================================

``make signoff`` builds release 1.3.1 from a clean checkout: release 1.3
into ``build/vma_1_3`` (``make final-1.3 gds-1.3 views-1.3
spare-map-1.3``), the synthesis of the mended RTL (``rtl/`` and
``rtl_rev1/`` with ``rtl_1_3_1/vma_reg_bridge.sv`` in place of its
namesake) and the fix on the release 1.3 database into
``build/vma_1_3_1``, its GDS, views and spare-cell map, sign-off of
``vma-1_3_1``, the row on the release 1.3.1 views in
``build/vma_pair_1_3_1``, sign-off of ``vma_pair-1_3_1``, the bridge's
reset test, the own checks, ``make check-build`` (release 1.3) and ``make
check-build-1.3.1``. It runs ``scripts/signoff_1_3_1.sh`` and counts any
verdict but SIGNOFF PASS as a failed step. ``make signoff-1.3`` and ``make
signoff-1.2.1`` do the same for the earlier releases.

``make check-build-1.3.1`` compares every stage output of the release 1.3.1
levels (``vma_1_3_1`` and ``vma_pair_1_3_1``) by SHA-256 with the release
1.3.1 rows of ``runs/build_manifest.txt``. ``make build-manifest-1.3.1
RELEASE_RUN=name`` writes those rows, only from a build whose release 1.3
layout equals its own rows, and keeps the others.

6. Release record
=================

The release layout is the build of run fix-1.3.1: release 1.3 rebuilt
with ``make`` at 8 threads (its 41 macro rows equal to the manifest) and
the fix on it, at the stage inputs of commit ``4e1714d``, which committed
the views and the sign-off figures. The release 1.3.1 manifest rows were
committed at ``f5a9444``. The verdicts are listed below.

==================================================================  ==============================================
Run                                                                 Verdict
==================================================================  ==============================================
``signoff run --record`` of ``vma-1_3_1``                           SIGNOFF PASS, 31 checks
``signoff run --record`` of ``vma_pair-1_3_1`` on its views         SIGNOFF PASS, 29 checks
``make check-bridge-reset`` / ``make check-bridge-reset-bad``       pass / fails on the release 1.3 bridge, as it
                                                                    must
own checks (``make -k checks-1.3.1``, scan, reset, pins,            every CHECK line passes
clock-tree path)
damaged cases (``make checks-bad-1.3.1``, ``check-pins-1.3.1-bad``)  each fails as it must
``make check-build-1.3.1``                                          39 of 39 equal
==================================================================  ==============================================

The ``--release`` runs and a clean-clone rebuild were not made for release
1.3.1. Release 1.3 is recorded in its release note.

The views of the release, as ``scripts/release_manifest.sh
build/vma_1_3_1/views`` printed them in run fix-1.3.1, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             49775582  e4359c440383d26f3eebbd8969f5fb26f9dcd8eefc36cb3ef59a790402ddd311
vma.lef                65273  bdc6716e6627306fad3a1d2ff4fa9164229739c85a9c5741edba93f6c4d6169a
vma.v                5092444  31922aa5d091b2f7d3b2d09163146506b4718a2296669db454fbc74915ce5a14
vma_fast.lib          337452  ceda0c27756f7fff574e5bf2a111b82a278ab24cdb75f20dbfc3ab838aaa5c55
vma_fast.spef       40408616  bce96b728e6842d7f86d209877de54b86923a5380a4cb95d61b0f75720b0f221
vma_func.sdc            8031  1572289145cfd2c98b75c0961f12346b681a8e183fe1eed48721f44d4703a13f
vma_pins.txt           28161  88065618ea3cc81c5f0ed472575dc3bff4000683f792e1484b9a34156a9508d4
vma_shift.sdc           7166  6a3525cfa2745be0d3008066f3343e27aa8939c298b842f2bc392b0acecaf44a
vma_shift_fast.lib    338423  b236d2a6a39f3d6209a869329f05963d7830b6f6ac98e684fedde5d4b85ae344
vma_shift_slow.lib    338414  5f8d42ee636e40ee43dff3dee0f7ac8b51e7d421329ba0084e5c16b5c01228db
vma_shift_typ.lib     338416  c4847cafda4c74147643110e5bc307f4dcd71c23dc26770b68c426a9b163b700
vma_slow.lib          337443  89b02215245302c2c5e5a217a55145806461963d0c8296eef41d33026ed22aad
vma_slow.spef       40385617  7948bdb4473632625b3fac5d1a79992f232f0625beb6d1afb6f9de3f107ba690
vma_spare_map.txt     104303  e0abbb99d248604fdd15f3fdb82dcfe3e8d004d284de7e830f152680f619e169
vma_typ.lib           337445  5c100b6f865ad09fcebc394bfb801a61bb7475fee646e40968eb0d2a9374dac5
vma_typ.spef        40395306  76cb386dce9e5918807079e73472928fdeaee473f6ce8331bd7b2c609ccca6ac
==================  ========  ================================================================

``runs/build_manifest.txt`` holds the SHA-256 checksum and size of every
stage output of releases 1.3.1, 1.3 and 1.2.1, with the tool versions and
thread counts they were built with.
