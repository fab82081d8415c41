.. ============================================================================
.. release_1_3.rst : release note of the vma macro, release 1.3
.. ============================================================================

==========================
manila-vma release 1.3
==========================

1. Release
==========

Release 1.3 is layout revision 1.3 of the ``vma`` macro, the raster
generator and stability-map accumulator of the spin-qubit control chip, an
IHP SG13G2 macro of 2,234.40 um x 1,508.22 um at 120 MHz, which the chip
places four times in one abutted row. It lays the function of release 1.2.1
out anew in every layer, with the same pins, pin order, outline and
function, so that the standard cells idle at 6.5% of their busy power
instead of 14.9%. The release consists of the views listed in section 2,
all written from the release 1.3 layout, and of the release record of
section 6, which names the commit they were built from and the checksums
with which a rebuild is compared. Release 1.2.1 stays buildable and signed
off; its release note is the manila-vma release note of release 1.2.1.

The changes against release 1.2.1 are listed below. The manila-vma
integration notes, section 10, give them in full.

* Every layer is new, so a chip built on release 1.2.1 takes release 1.3
  with a full mask set.
* The ``core_clk`` tree leaves each gated branch at its root gate, near the
  clock pin, one repeater on the trunk went, and the padding chains at the
  pin were shortened to match.
* The Liberty views carry the new layout's arcs. Their clock-tree path,
  which the chip balances to, lies within 0.071 ns of release 1.2.1 at
  every corner.
* The spare-cell map lists the new layout's 41 groups (779 cells, none
  used).
* The function, the ports, the pins, the outline, the pin map and the LEF's
  pin shapes are those of release 1.2.1; the pin map is the same file byte
  for byte. INFO.METAL_REV reads 1 as in release 1.2.1, and the layout
  revision is named in the views and the GDS (manila-vma interface
  specification, section 4.1).

The figures of the release against release 1.2.1 are listed below.

==========================================  ==========================  ==========================
Figure                                      Release 1.2.1 (run)         Release 1.3 (run)
==========================================  ==========================  ==========================
idle / busy standard-cell power, typical    14.9%, 2.163 / 14.525 mW    **6.5%**, 0.882 / 13.574
(``make check-power-idle``, limit 12%)      (fix-rev1)                  mW (layout-1.3-d)
``core_clk`` insertion / skew, slow         2.399 / 0.524 ns            2.424 / 0.470 ns
(limits 2.7 / 0.6 ns)                       (fix-rev1)                  (layout-1.3-d)
Liberty clock-tree path, slow, min / max    1.642 / 2.339 ns            1.713 / 2.363 ns, largest
(rise)                                                                  shift +0.071 ns (bound
                                                                        0.1 ns) (layout-1.3-d)
gated flops (limit 90%)                     98.6%                       98.6% (layout-1.3-d)
setup, slow / hold, fast (macro)            +0.543 / +0.022 ns          +0.313 / +0.013 ns
                                            (signoff-rev1)              (release-1.3)
setup at the row, slow                      +0.030 ns (pair-rev1)       +0.042 ns (release-1.3)
row DAC outputs, slow (own target +0.111)   +0.182 ns (pair-rev1)       +0.503 ns (release-1.3)
whole-macro power, sustained run            13.70 mW (signoff-rev1)     12.72 mW (release-1.3)
==========================================  ==========================  ==========================

Setup in the macro fell by 0.230 ns, on a read from bank 6 into the sum
register (``u_accum.wr_data[30]``): 0.092 ns with the new tree and
0.200 ns with the ECO stage of the record build, which took a trunk
repeater and delay-chain stages out of late clock paths (run layout-1.3-d).
Hold at fast fell by 0.009 ns, on an SRAM address input; the ECO stage
repairs hold to a margin of 0.03 ns on its own estimate. Which clock edge
moved on either path was not traced. Both keep their sign at every corner,
and the README lists every other figure against release 1.2.1 with the
cause of each that got worse.

2. Views
========

``make views-1.3 spare-map-1.3`` builds every view of release 1.3 from the
committed files into ``build/vma_1_3/views/``, after the release 1.3 layout,
and ``make release-views-1.3`` copies the committed ones into
``views_1_3/``. The files, corners and writing rules are those of release
1.2.1 (its release note, section 2): one LEF, six Liberty views (functional
and shift mode, slow, typical and fast), two SDC files, the pin map, the
spare-cell map, and the netlist, GDS and three SPEF files, which are rebuilt
by make and not committed. Each Liberty view is written in a session of its
own corner and mode.

Each view names the layout revision: a comment line at the top of the LEF,
the netlist and the SDC files, the ``comment`` attribute of each Liberty
library, and a comment line in the spare-cell map's header. The GDS's
library name is ``vma_layout_1_3``, and its top cell stays ``vma``. The pin
map carries no such line, since it equals release 1.2.1's.
``flow/vma_1_3/layout_revision.py`` writes these names; it stops with an
error where it does not find its place exactly once.

3. Tools
========

The tools and versions are those of the release note of release 1.2.1,
section 3, and ``runs/build_manifest.txt`` records them with the release
1.3 rows.

4. Known limits
===============

* Hold in the macro is +0.013 ns at the fast corner, on the ECO stage's
  0.03 ns margin of its own estimate. Setup in the macro is +0.313 ns at
  slow.
* Setup at the row is +0.042 ns at slow, on the APB pass-through from
  ``w_apb_paddr[5]`` to ``e_apb_paddr[5]``.
* The clock-tree path's closest margin is its earliest sink at slow,
  +0.071 ns against the 0.1 ns bound.
* The ECO stage models the joined clock nets with the routed wire at the
  slow corner only; at the fast corner its window read them with their pins'
  load alone. The extracted fast window was not compared with it.
* Density was not checked, and the kit's SRAM is a black box in DRC and LVS.
  The row was built and checked with two instances, not four.

5. Building and checking a rebuild
==================================

``make signoff-1.3`` builds release 1.3 from a clean checkout: synthesis of the
release 1.2.1 RTL (``rtl/`` with the files of ``rtl_rev1/`` in place of
their namesakes) into ``build/vma_1_3``, the layout through
``flow/vma_1_3/stage.tcl``, the GDS, views and spare-cell map, sign-off of
``vma-1_3``, the row on the release 1.3 views in ``build/vma_pair_1_3``,
sign-off of ``vma_pair-1_3``, the own checks and ``make check-build``. It
runs ``scripts/signoff_1_3.sh`` and counts any verdict but SIGNOFF PASS as a
failed step. ``make signoff-1.2.1`` does the same for release 1.2.1.

``make check-build`` compares every stage output of the release 1.3 levels
(``vma_1_3`` and ``vma_pair_1_3``) by SHA-256 with the release 1.3 rows of
``runs/build_manifest.txt``, with the tool versions and thread counts, and
names the first file that differs. ``make check-build-1.2.1`` does so for
release 1.2.1's 63 rows. ``make build-manifest-1.3 RELEASE_RUN=name``
writes the release 1.3 rows and keeps the others.

6. Release record
=================

The release layout is the record build of run layout-1.3-d, built with
``make`` from commit ``dbd1175`` at 8 threads, with the GDS and views
naming the layout revision (run release-1.3). Its views, sign-off figures
and release 1.3 manifest rows were committed at ``e5deb1d`` and
``2986e7b``, whose stage inputs are the same. The release commit is
``2986e7b``. The verdicts are listed below.

==================================================================  ==============================================
Run                                                                 Verdict
==================================================================  ==============================================
``signoff run --record`` of ``vma-1_3`` on the record build         SIGNOFF PASS, 30 checks
``signoff run --record`` of ``vma_pair-1_3`` on its views           SIGNOFF PASS, 29 checks
``signoff run --release`` of ``vma-1_3``                            SIGNOFF PASS, 30 checks
``signoff run --release`` of ``vma_pair-1_3``                       SIGNOFF PASS, 29 checks
own checks (``make -k checks-1.3``, scan, reset, floorplan, pins,   49 CHECK lines pass, with the figures of the
clock-tree path)                                                    record build
damaged cases (``make checks-bad-1.3``, ``check-pins-1.3-bad``)     each fails as it must
``make signoff`` of a clean clone, from an empty build folder       no failed step, ``make check-build``
                                                                    57 of 57 equal
==================================================================  ==============================================

The first two lines and the damaged cases are run release-1.3, the others
run clones-one-pass-1.3, whose ``--release`` runs found the lock comparison
not applicable in the clone. Release 1.2.1 is recorded in its release note.

The views of the release, as ``scripts/release_manifest.sh
build/vma_1_3/views`` printed them in run release-1.3, are listed below.

==================  ========  ================================================================
File                   Bytes  SHA-256
==================  ========  ================================================================
vma.gds             49770834  0cfab3591fcdd1abb2985a39925262b532ddf9266870f4de2a7cf560a4a9e9c1
vma.lef                65214  520294cefeea460a4d7187490cda540226429a8ecfb95ef32722f38142d44d51
vma.v                5092207  04b97500651ed4d859b96f5ccd89babbeb402e3015e46c05e990f1e619f538c9
vma_fast.lib          337393  c6006f225663e45d6149211c39335577e7a405c380f1a9698ec00763ef18dcc8
vma_fast.spef       40429029  342c7f1f837172179c2ce7d9b4aa2c4162c1cc743bedb6c5d5af4653c773999a
vma_func.sdc            7971  f0c66800c65364f3c20ce54fa33d5d61454c1d06589b03f686976734b624f4cf
vma_pins.txt           28161  88065618ea3cc81c5f0ed472575dc3bff4000683f792e1484b9a34156a9508d4
vma_shift.sdc           7106  68099dc3acce43f0ccc31fcd98b61784fbf2c7f7ad8ec918f4f5936c3c827e6b
vma_shift_fast.lib    338364  baa8ca3743208e91affa6882f82160f63a2e3220ee61bbd942b2f9738158ad92
vma_shift_slow.lib    338355  095f0e2e5b36844f4624ecd27a5dc6d9997a88778930943f5017864f156e5ba4
vma_shift_typ.lib     338357  a8b52e3ccaf1bac19336e4fed878e197845bb6adef658bb37548a56b19026d03
vma_slow.lib          337384  48e336e33343e918840da3a0da36c4b4299bc5dcee8deda9956df23a33affb1c
vma_slow.spef       40406155  5358e6aad69d6c005c7fbd74d845ed85a9e6dde013e0a0aec216299034eda4b6
vma_spare_map.txt     104241  b83d24cd4af86cdc8e17e1fda659009bfef8688c295416667703ec3f00b11933
vma_typ.lib           337386  2901ec3cd07999ac597aaa3bc9a9d8daf00aa783ba4d0860ee87c71dbd0b288e
vma_typ.spef        40415657  d1e3973a843daf93eca9dc95e444cb55d124bdc195b166e82a85b93c6f4a3828
==================  ========  ================================================================

``runs/build_manifest.txt`` holds the SHA-256 checksum and size of every
stage output of release 1.3 and of release 1.2.1, with the tool versions
and thread counts they were built with.
