# manila-vma

manila-vma is the video-mode raster generator and charge-stability-map
accumulator of a spin-qubit control chip, hardened as an IHP SG13G2 macro
(`vma`) at 120 MHz. One instance steps eight gate DACs through a two-axis
raster through an 8x8 virtual-gate matrix, bins one charge sensor into up to
2,048 pixel sums held in eight 512x32 two-port SRAMs, and streams each finished
frame over AXI4-Stream. Configuration arrives over APB4 on its own 50 MHz
clock. The chip places four instances in one abutted row; `vma_pair` is the
two-instance test top that proves the abutment and the timing models.

![vma routed](runs/vma_1_3_1_final.png)

The picture is the routed layout of release 1.3.1 (run fix-1.3.1), drawn
by `make image-1.3.1`; at this scale it equals release 1.3's.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, the
notes for chip integration in `doc/integration.rst` and the release note in
`doc/release.rst` (release 1.3.1; release 1.3's is `doc/release_1_3.rst`,
release 1.2.1's `doc/release_1_2_1.rst`).

## Release 1.3.1

Release 1.3.1 is the current release. It is layout revision 1.3.1 of the
macro: the release 1.3 layout with a fix in metal and via layers alone
that brings the register bridge to the interface specification, section
9.2. In releases 1.2.1 and 1.3 the APB reset cleared the bridge's held
request, so an APB reset in the core cycle before the core side captured
an owned request made the core perform an access that was never issued (a
read of CTRL at zero delay; with the reset reaching the held bits at
different times, any register could be written). In release 1.3.1 the 27
flip-flops of the held request (address, write flag, write data, strobes)
have no reset: their reset pins are tied high, they are loaded only on a
launch, and a request that the core has received is performed as it was
issued or dropped (review row L9). The new RTL is `rtl_1_3_1/vma_reg_bridge.sv`,
read in place of its `rtl/` twin. INFO.METAL_REV reads 1 as in release 1.3,
since no register and no rule of the interface specification changes (its
section 4.1); the views and the GDS (library `vma_layout_1_3_1`) name the
layout revision. The fix is the scripted stage `flow/vma_1_3_1/fix.tcl` on
the release 1.3 database, built in `build/vma_1_3_1` and signed off as
`vma-1_3_1` and `vma_pair-1_3_1`; its views are committed in
`views_1_3_1/`. `make signoff` and CI build and sign off release 1.3.1.

The figures of this section come from run fix-1.3.1 (`runs/fix_1_3_1.rst`):
the build made with `make` at 8 threads from the stage inputs of commit
`4e1714d` (which committed its views and sign-off figures; its manifest
rows followed at `f5a9444`), the sign-off runs on it with `--record`, and
the own checks. CI on a clean clone of `2ded2d2` with an empty HOME passed
(32 passed, 0 failed, 4 skipped: the checks of `views_vmac/`, which is not
committed).

- `signoff run --record` on `vma-1_3_1` ended **SIGNOFF PASS**, 31 checks,
  with `[frozen]` against the release 1.3 database and the committed views
  of `views_1_3_1/` compared, and on `vma_pair-1_3_1`, built on those
  views, **SIGNOFF PASS**, 29 checks.
- `equiv` proves the fix's netlist against a synthesis of the mended RTL,
  each register's reset included, and `rtl` against the mended RTL.
- `make check-bridge-reset`: an APB reset placed at 401 times around the
  core's capture of an owned write (0.2 ns steps over 80 ns) and a core
  reset at 161: no access that was not issued, no held request or reply
  changing but at its own launch, and a read in the first cycle after each
  reset answered as issued. On the release 1.3 bridge the same test fails
  (`make check-bridge-reset-bad`: 42 points with an unissued access, 369
  with the held request changed).
- Every own check passed on the fix's layout, and each damaged case failed
  as it must (`make checks-bad-1.3.1`, the scan case included).
- `make check-build-1.3.1`: 39 of 39 release 1.3.1 files equal to the
  manifest on that build, whose release 1.3 macro matched its 41 rows.

| Target | Limit | Release 1.3.1 | Release 1.3 | Run or check |
|---|---|---|---|---|
| Unissued core access on an APB reset | none | none at 401 reset times; 42 in release 1.3 | -- | `make check-bridge-reset`, fix-1.3.1 |
| Metal-only fix | base layers, placement, pins and clock tree of release 1.3 | 0 cells moved, resized or removed; 1 added (the free tie-high cell of spare group `north_9`, unconnected in release 1.3); 599 nets routed again; GDS changes on Metal1 to Metal5 and Via1 to Via4 alone | -- | sign-off frozen; `make check-fix-layers`, fix-1.3.1 |
| Equivalence with RTL and synthesized netlist | every point | every point, against the mended RTL | every point | sign-off equiv and rtl, fix-1.3.1 |
| Setup, slow | 0 ns | +0.312 ns, bank 6 read data to `u_accum.wr_data[30]` | +0.313 ns | sign-off slack, fix-1.3.1 |
| Hold, every corner | 0 ns | +0.013 ns fast (+0.197 slow, +0.086 typical) | the same | sign-off slack, fix-1.3.1 |
| Timed endpoints | -- | 28,316 | 28,370 | sign-off slack; the 54 fewer were not listed pin by pin, and the 27 reset pins now tied are the change that removes timed checks |
| RTL coverage, `vma` | 90% lines and branches | 100% / 100% (599 lines, 201 branches) | 100% / 100% (605, 203) | sign-off coverage, fix-1.3.1 |
| Mutants caught, `vma` / `vma_pair` | 85% / 70% | 100% and 100% / 96.7% and 95.0% | 100% and 100% / 96.7% and 95.0% | sign-off mutants, fix-1.3.1 |
| Idle power against full load | at most 12% | 6.5% (0.882 of 13.574 mW) | the same | `make check-power-idle`, fix-1.3.1 |
| Core insertion / skew, slow | 2.7 / 0.6 ns | 2.423 / 0.470 ns | 2.424 / 0.470 ns | `make check-clock-tree`, fix-1.3.1 |
| Clock-tree slew, every pin | 150 ps at typical | 99.1 ps | 99.1 ps | `make check-clock-tree`, fix-1.3.1 |
| Liberty clock-tree path, slow min | within 0.1 ns of release 1.2.1 | +0.070 ns | +0.071 ns | `make check-clock-tree-path-1.3.1`, fix-1.3.1 |
| APB pass-through / port to register / register to `w_apb_` | 1.5 / 2.4 / 2.4 ns | 1.094 and 1.280 / 1.894 / 1.835 ns | 1.094 and 1.280 / 1.895 / 1.833 ns | `make check-apb-budgets`, fix-1.3.1 |
| Static IR drop, `vma` | 2.0% | 0.032% (0.39 mV) | the same | sign-off ir, fix-1.3.1 |
| DRC, LVS, router and antennas, both levels | no marker | pass | pass | sign-off, fix-1.3.1 |
| Sign-off timing of the row | 0 ns | setup +0.042 ns (`w_apb_paddr[5]` to `e_apb_paddr[5]`), hold +0.088 ns, DAC outputs +0.503 ns | setup +0.042 ns, hold +0.088 ns, DAC outputs +0.503 ns | sign-off slack, fix-1.3.1 |
| Flat timing of `vma_pair` | 0 ns | setup +0.039 ns slow, hold +0.013 ns fast | the same | `make check-flat-timing`, fix-1.3.1 |
| Liberty against flat timing | 3% or 50 ps | 0 figures out | 0 | `make check-liberty-agreement`, fix-1.3.1 |
| Scan shift, reset to known outputs, pins | exact length; none; those of release 1.2.1 | chains of 631, 632 and 60 flops; none; 386 pins equal | the same | `make check-scan-1.3.1`, `check-reset-x-1.3.1`, `check-pins-1.3.1`, fix-1.3.1 |

Every other figure of release 1.3's table below stands for release 1.3.1
(utilization 53.2%, gated flops 98.6%, R7 +0.312 ns at bank 6, SRAM pin
slew 0.367 ns, whole-macro power 12.72 mW).

Closed in this release: the register bridge keeps a request that the core
is capturing through an APB reset, made in metal on the release 1.3
layout, with both levels signed off and every target of release 1.3 kept.
`signoff/pending` is empty. Open: the bench drives the bridge at zero
delay, so the reset reaching each held bit at its own time is not
simulated (no held bit changes under either reset, and equivalence proves
the layout's held flops without an active reset); software cannot tell
release 1.3.1 from 1.3 by INFO; and no clean clone has yet rebuilt release
1.3.1 in one `make signoff`.

## Release 1.4: the compact derivative `vmac` (deferred, not done)

Release 1.4 is to add `vmac`, a derivative of release 1.3 with its
function, pins and targets on at most 2,696,000 um2 (80% of the `vma`
die), signed off as `vmac` and `vmac_pair`. Its work is deferred, and it
is not released: no layout of it is routed or signed off. Its synthesis
and sign-off configuration take the function of release 1.3.1, the bridge
mended. Release 1.3.1 is the released `vma`, and `make signoff` and CI
build and sign it off.

The figures of this section come from the runs of `runs/vmac_outline.rst`.
Runs vmac-layout-a, vmac-outline-d (with lower global-route adjustments)
and vmac-outline-e (with the ratio 1.5) used the floorplan and global-route
scripts of commit `8ec9001`, and runs vmac-outline-f and -g trial copies
of them; the earlier runs used the states of those scripts that the record
describes. All started from the release 1.3 netlist. CI on a clean clone
of `1a21b01` passed (27 passed, 0 failed, 4 skipped).

What stands:

- The plan of the outline in the specification (section 4.7): 1,943.04 x
  1,387.26 um (2,695,502 um2, ratio 1.401), 66.4% utilization at the
  floorplan, the band held to 60% and the excess in the centre column.
- The derivative's flow in `flow/vmac` and `Makefile.vmac` (`build/vmac`).
  `flow/vmac/stage.tcl` takes each script from `flow/vmac`, then
  `flow/vma_1_3`, then `flow/vma`, and every stage log names the scripts it
  sourced. The derivative's own scripts are the floorplan, the placement
  with the sum register held in the centre, the global-route stage, the
  ECO extraction with sign-off's fast-corner scale and the joined-net
  models at every corner (review rows W1, X4).
- Its own checks and damaged cases in `Makefile.vmac_checks`, the sign-off
  configurations `signoff/vmac.toml` and `signoff/vmac_pair.toml` (the
  locked limits copied beside them), and `make signoff-vmac`. The damaged
  cases were run on release 1.3's data; the checks on the derivative wait
  for its layout.
- The outline trials at placement and global route (runs vmac-outline-a to
  -g and vmac-layout-a, `runs/vmac_outline.rst`, with the placed pictures
  `runs/vmac_outline_a_place.png` and `runs/vmac_outline_c_place.png`).

What is open, while the work is deferred:

- Detailed routing. The 1.4 outline first closed the global-route stage
  near timing in run vmac-outline-g (setup -0.273 ns, hold +0.049 ns, no
  overflow, APB budgets met), with the sum register held in the centre
  column, the channels at 35% and global-route adjustments of 0.2 / 0.1 /
  0.05 / 0.0. The committed flow takes those changes but has not yet been
  run in `build/vmac`. The earlier runs missed the R7 paths
  by 1 to 1.5 ns, because the sum register followed the SRAMs' write-data
  pins into the east lower channel (`runs/vmac_outline.rst`).
- The ECO stages, views, the row, sign-off of both levels, the manifest
  rows, the integration notes and the clean-clone run.
- W1 (fast hold of the ECO stage within 10 ps of sign-off's) and the later
  stages of W2 need the routed derivative.

## Release 1.3 (previous release)

Release 1.3 is layout revision 1.3 of the
macro: the function of release 1.2.1 laid out anew in every layer, with the
same pins, pin order, outline and function, whose standard cells idle at
**6.5%** of their busy power (14.9% in release 1.2.1, target at most 12%).
INFO.METAL_REV reads 1 as in release 1.2.1; the views and the GDS name the
layout revision (the GDS's library name is `vma_layout_1_3`). It builds in
`build/vma_1_3` through `flow/vma_1_3/stage.tcl`, which runs the release
1.2 flow scripts with the revision's own scripts in place of their
namesakes, and is signed off as `vma-1_3` and `vma_pair-1_3`. Its views are
committed in `views_1_3/`; release 1.2.1's stay in `views/`.

The figures of this section come from the record build of run layout-1.3-d
(built with `make` from commit `dbd1175` at 8 threads), with the GDS and
views naming the layout revision, the sign-off runs on it and the build
manifest of run release-1.3 (`runs/release_1_3.rst`), committed at
`2986e7b`, and from one clean clone of `2986e7b` (run clones-one-pass-1.3,
`runs/clones_one_pass_1_3.rst`).

- `signoff run --record` on `vma-1_3` ended **SIGNOFF PASS**, 30 checks,
  the committed views among them, and on `vma_pair-1_3`, built on the
  release 1.3 views, **SIGNOFF PASS**, 29 checks; their figures equal the
  rows of `runs/signoff.csv` (run release-1.3).
- A clean clone of `2986e7b` with an empty build folder ran `make signoff`
  once with the release bars: no failed step, `signoff run --release` ended
  **SIGNOFF PASS** on `vma-1_3` (30 checks) and on `vma_pair-1_3` (29), the
  own checks gave the figures of the record build, and `make check-build`
  found all 57 release 1.3 files equal to the manifest, in 2 h 30 min (run
  clones-one-pass-1.3, `runs/clones_one_pass_1_3.rst`). The lock comparison
  is not applicable in a clone, and passed in the runs on the record build.
- Every own check passed on the record build (run layout-1.3-d) and in the
  clean clone, and each damaged case failed as it must on the release 1.3
  layout, the scan check's new one among them (`make checks-bad-1.3`, run
  release-1.3).
- `make check-pins-1.3`: 386 LEF pins and 386 pin-map rows equal to release
  1.2.1, and `vma_pins.txt` is the same file byte for byte.
- `make check-clock-tree-path-1.3`: the Liberty clock-tree path lies within
  +0.071 ns of release 1.2.1 at every corner (bound 0.1 ns).

Closed in this release: idle power at most 12% of full load on a
pin-compatible layout (6.5%), with every target of the requirements and
every bar of both limit files met at both levels, the row's DAC margin
kept, the clock-tree path within 0.1 ns, and a clean-checkout rebuild in one
`make signoff`. `signoff/pending` is empty. The margins that got thinner are listed in
the table below with their cause. Release 1.3 carries the register
bridge's fault that release 1.3.1 mends (review row L9).

`make signoff-1.3` builds and signs off release 1.3 as recorded. On the
build of run fix-1.3.1, which builds the release 1.3 macro but not its row,
`make check-build COMPARE_LEVELS=vma_1_3` finds the macro's 41 rows equal
to the manifest. `make
signoff-1.2.1` builds and signs off release 1.2.1 as recorded: its stage
inputs are unchanged, and a clean clone of commit `0365867` rebuilt it
against its manifest in one `make signoff` (run clones-one-pass-1.2.1).

### Release 1.3 against release 1.2.1

Every figure of the release 1.2.1 table below, on release 1.3. A figure
that got worse gives its cause. Runs: layout-1.3-d is the record build and
its own checks, release-1.3 the sign-off runs on it after the views were
named.

| Target | Limit | Release 1.3 | Release 1.2.1 | Change, and cause where worse | Run or check |
|---|---|---|---|---|---|
| Idle power against full load | at most 12% | **6.5%** (0.882 of 13.574 mW) | 14.9% (2.163 of 14.525 mW) | better: each gated branch leaves the tree at its root gate, so the free-running part is short | `make check-power-idle`, layout-1.3-d |
| Full-load power, busy window | not above 14.525 mW | 13.574 mW | 14.525 mW | better | `make check-power-idle`, layout-1.3-d |
| MAC lanes, DAC interval, DAC latency, samples binned | 8; 64/lanes; 24 cycles; 100% | 8; 8 cycles; 15 cycles; 100% | the same | same function | sign-off bench, release-1.3 |
| APB access, owned | as the interface specification states | 10 to 11 `apb_pclk` cycles | the same | same | sign-off bench, release-1.3 |
| Mutants caught, `vma` / `vma_pair` | 85% / 70% (all / control) | 100% and 100% / 96.7% and 95.0% | the same | same | sign-off mutants, release-1.3 |
| RTL coverage, `vma` | 90% lines and branches | 100% / 100% (605 lines, 203 branches) | the same | same | sign-off coverage, release-1.3 |
| Standard cells | about 32,000 | 34,142 at the floorplan; 41,654 routed | 34,143; 41,716 | 1 and 62 fewer | `make check-utilization`, layout-1.3-d |
| Utilization | 53% at the floorplan | 53.2% (58.1% routed) | 53.1% (58.2%) | +0.1 point at the floorplan: the release 1.2.1 RTL is synthesised whole here, while release 1.2.1 made its change from spare cells on the release 1.2 floorplan; not measured further | `make check-utilization`, layout-1.3-d |
| Spare cells | 2.0% to 2.5%, within about 150 um | 779 in 41 groups, 2.45%; 151.8 um; none used | 779, 2.45%, 151.8 um; 38 used by the fix | same plan | floorplan stage log, layout-1.3-d |
| Setup, slow | 0 ns | +0.313 ns, bank 6 read data to `u_accum.wr_data[30]` | +0.543 ns | worse by 0.230 ns: 0.092 ns with the new tree (attempt 2 read +0.513 ns on the R7 paths) and 0.200 ns with attempt 4's ECO stage, which took a trunk repeater and delay-chain stages out of late clock paths (run layout-1.3-d); which clock edge moved was not traced | sign-off slack, release-1.3 |
| Hold, every corner | 0 ns | +0.013 ns fast (+0.197 slow, +0.086 typical), `u_readout.rd_addr[4]` to a bank 0 SRAM address | +0.022 ns fast | worse by 0.009 ns: the ECO stage repairs hold to a 0.03 ns margin on its own estimate, which at fast reads the joined clock nets without their wire (run layout-1.3-d); the path was not traced further | sign-off slack, release-1.3 |
| Equivalence with RTL and synthesized netlist | every point | every point | the same | same | sign-off equiv and rtl, release-1.3 |
| Branch sinks behind their branch gate | every sink | 251 of 251 | 251 of 251 | same | `make check-branch-gates`, layout-1.3-d |
| Core insertion / skew, slow | 2.7 / 0.6 ns | 2.424 / 0.470 ns (typical 1.521 / 0.292, fast 1.030 / 0.209) | 2.399 / 0.524 ns | insertion 0.025 ns later, spent for the idle power; skew 0.054 ns better | `make check-clock-tree`, layout-1.3-d |
| Liberty clock-tree path, slow min / max | within 0.1 ns of release 1.2.1 | 1.713 / 2.363 ns, largest shift +0.071 ns | 1.642 / 2.339 ns | the earliest sink follows the ECO stage's balance, set at the latest sink less 0.45 ns | `make check-clock-tree-path-1.3`, layout-1.3-d |
| Clock-tree slew, every pin | 150 ps at typical | 99.1 ps at `u_mac.issue_index[0]`, 0 of 8,421 pins over (slow 157.5 against the Liberty 595, fast 62.1) | 92.7 ps | worse by 6.4 ps on a new worst pin; not traced further | `make check-clock-tree`, layout-1.3-d |
| APB pass-through, each direction | 1.5 ns | 1.094 ns request, 1.280 ns response | 1.082 / 1.228 ns | worse by 0.012 / 0.052 ns in the new layout; not traced further | `make check-apb-budgets`, layout-1.3-d |
| APB port to first register | 2.4 ns | 1.895 ns | 1.927 ns | better | `make check-apb-budgets`, layout-1.3-d |
| Owner register to `w_apb_` outputs | 2.4 ns | 1.833 ns | 2.127 ns | better | `make check-apb-budgets`, layout-1.3-d |
| Read register to sum register (R7) | 0 ns | +0.313 ns (bank 6) | +0.605 ns | worse: the setup row above | `make check-r7-paths`, layout-1.3-d |
| Gated flops | at least 90% | 98.6% | 98.6% | same | `make check-gated-flops`, layout-1.3-d |
| Port buffers | within 15 um of each switching port | 384 within 14.9 um | 384 within 13.4 um | worse by 1.5 um, a new placement; within the target | clock-tree stage log, layout-1.3-d |
| SRAM pin slew | 0.595 ns at slow | 0.367 ns (`A_REN` of bank 1) | 0.330 ns | worse by 0.037 ns on a new worst pin in the new layout; not traced further | sign-off electrical, release-1.3 |
| Static IR drop, `vma` | 2.0% | 0.032% (0.39 mV) | 0.041% | better | sign-off ir, release-1.3 |
| DRC, LVS, router and antennas, both levels | no marker | pass (SRAM a black box in LVS, `vma` one in the row's) | pass | same | sign-off, release-1.3 |
| Sign-off timing of the row | 0 ns | setup +0.042 ns (`w_apb_paddr[5]` to `e_apb_paddr[5]`), hold +0.088 ns at fast | +0.030 / +0.101 ns | hold worse by 0.013 ns, at the macro's request input `w_apb_paddr[6]`, whose hold arc comes from the new models; not traced further | sign-off slack, release-1.3 |
| Setup at the row's DAC outputs | at least +0.111 ns | +0.503 ns (`dac1_update`) | +0.182 ns | better | sign-off slack, release-1.3 |
| Flat timing of `vma_pair` | 0 ns | setup +0.039 / +1.215 / +1.880 ns, hold +0.197 / +0.086 / +0.013 ns (slow, typ, fast) | +0.028 / +1.228 / +1.901, +0.105 / +0.063 / +0.022 ns | fast hold as in the macro (above) | `make check-flat-timing`, layout-1.3-d |
| Liberty against flat timing | 3% or 50 ps | 0 of 12,912 figures out | 0 of 12,912 | same | `make check-liberty-agreement`, layout-1.3-d |
| Scan shift through every chain | exact length | chains 0 to 6 of 631 and 632 flops, chain 7 of 60 | the same lengths | same | `make check-scan`, layout-1.3-d |
| No unknown control output after reset | none | none (RTL and netlist) | none | same | `make check-reset-x`, layout-1.3-d |
| Pins, pin order, outline | those of release 1.2.1 | 386 LEF pins and map rows equal | -- | -- | `make check-pins-1.3`, release-1.3 |
| Build repeat | every stage equal to the manifest | 57 of 57 files equal to the manifest in a clean clone | 63 of 63 | -- | `make check-build`, clones-one-pass-1.3 |
| `make signoff` from a clean checkout | no failed step | 0 failed steps in one pass from an empty build folder, with the release bars | 0 failed steps | -- | `make signoff`, clones-one-pass-1.3 |

Setup at the row's typical and fast corners and the shift-mode figures
moved by at most 0.03 ns and are in `runs/signoff.csv`.

### How release 1.3 was reached

- The idle power of release 1.2.1 was broken down by clock group: the
  free-running `core_clk` tree draws 1,715 of 2,163 uW, 1,076 uW of it on
  buffers that several branches share (run idle-breakdown-1.2.1).
- Clock-tree variants were judged at that stage against the release 1.2.1
  stage on the same placement (run cts-idle-trials, specification section
  5.5).
- Attempt 1, branch gates at every single-branch point within 2.7 ns:
  idle 13.2% (run layout-1.3-a). Missed.
- Attempt 2, each branch split off the tree at the root with copies of the
  shared buffers: idle 7.0%, both levels SIGNOFF PASS, but its Liberty
  clock-tree path moved by up to +0.256 ns against the 0.1 ns bound (run
  layout-1.3-b).
- Attempt 3 took the copied padding chain behind the MAC and register-file
  gates out in the ECO stage; the latest sink did not move and the run was
  stopped (run layout-1.3-c).
- The arrivals of attempt 2 and release 1.2.1 were read by root gate (run
  clock-tree-path-groups): attempt 2's whole tree arrived about 0.2 ns late
  with the same spread.
- Attempt 4 keeps attempt 2's layout up to the routed database. Its ECO
  stage takes one of the two trunk repeaters out (the placement estimate
  takes 2.49 ohm per um of clock wire, the routed trunk read 0.86 to 0.90),
  models each joined net with the routed wire, takes 18 stages of delay
  chains out on late paths, reads both clock edges and aims the latest sink
  at 2.35 ns. Its Liberty clock-tree path lies within 0.071 ns of release
  1.2.1 at every corner (run layout-1.3-d). It is the record build.
- The GDS and views were then made to name the layout revision, without a
  change to any shape or timing figure, and the record build was signed off
  again, its manifest written and its views committed (run release-1.3).
- `scripts/signoff_pass.sh`, which makes `make signoff` count anything but
  SIGNOFF PASS as a failed step, first compared the whole verdict line with
  "SIGNOFF PASS", so every pass counted as failed (seen on run
  layout-1.3-d); it reads the line's first two words since, and `make
  signoff-pass-good` joins the damaged case in CI.

## Release 1.2.1

Release 1.2.1 is metal revision 1 of the macro: the release-1.2 layout with
a functional fix made in metal and via layers alone. It adds the sticky
saturation flag STATUS[10] DAC_SAT, set by a DAC update that delivers a
clamped word, and INFO[15:12] METAL_REV, which reads 1 (0 in release 1.2).
The fix is the scripted stage `flow/vma_rev1/fix.tcl` on the release-1.2
database. It reconnects 38 spare cells from 13 of the 41 groups, moves the
clock pin of one spare flop, and routes the changed nets. No cell is added,
removed, resized or moved (integration notes, section 8.4; run fix-rev1,
`runs/fix_rev1.rst`).

The base is built from the release-1.2 sources, which stay unchanged in
`rtl/`, and the new RTL is in `rtl_rev1/`, which holds the four changed
files whole, read in place of their `rtl/` twins (not a patch applied to a
copy). `signoff/vma.toml` now signs off the fix, with a `[frozen]` table
against the base. The base builds in `build/vma` and the fix in
`build/vma_rev1`, with its own synthesis of the new RTL, final database,
GDS, views and spare-cell map. Sign-off, the own checks and the row read the
fix's folder, and the build manifest marks which rows are the base's. The
figures below come from the record build of run fix-rev1 and from the
sign-off runs on it. Its views, sign-off figures and manifest were committed
at `38ff61b`, `d766222` and `0365867`, which have the same stage inputs, and
the clean-checkout run below was made from `0365867`.

- `signoff run` on `vma` ended **SIGNOFF PASS**, 31 checks, with the frozen
  table against the release-1.2 database: 0 cells added, removed, resized or
  moved, 411 nets routed again (run signoff-rev1).
- `signoff run` on `vma_pair`, built on the fix's views, ended **SIGNOFF
  PASS**, 29 checks (run pair-rev1).
- `equiv` proves the fix's netlist against a synthesis of the new RTL, and
  `rtl` against the new RTL, every point.
- Every own check passes on the fix's layout, and `make check-fix-layers`
  finds changes on Metal1 to Metal5 and Via1 to Via4 alone.
- A clean clone of `0365867` with an empty build folder ran `make signoff`
  once with the release bars: no failed step, `vma` SIGNOFF PASS with 32
  checks and `vma_pair` with 30, the same 54 own-check lines, and `make
  check-build` found all 63 files equal to the manifest, the 25 base rows of
  release 1.2 among them, in 1 h 46 min (run clones-one-pass-1.2.1,
  `runs/clones_one_pass_1_2_1.rst`).

Closed in this release: STATUS.DAC_SAT and INFO.METAL_REV, specified,
modelled and tested at 8 and 4 lanes (nine new tests, each seen to fail on
the release-1.2 RTL, run dac-sat-bench), and made in metal on the release
layout. `signoff/pending` is empty. Release 1.2.1 carries the register
bridge's fault that release 1.3.1 mends (review row L9). The
margins below are thin, and the spare delay cells and diodes were not needed
by this fix, so their repair rules are still untried.

Margins: setup +0.543 ns and hold +0.022 ns in the macro's sign-off,
`core_clk` insertion 2.399 of 2.7 ns and skew 0.524 of 0.6 ns at slow, and
idle power 14.9% of 15% (2.163 of 14.525 mW). The worst setup path of the
macro ends at a register-file branch gate enable through the patch's sticky
input to the branch enable (+0.543 ns, against +0.573 ns in release 1.2), and
the path through the fix's set term has +1.522 ns (run fix-patch-timing). The row's
setup margin is +0.030 ns at slow, on the APB pass-through `w_apb_paddr[7]`
to `e_apb_paddr[7]`, as in release 1.2 (integration notes, section 9.2).

### Base: release 1.2

Release 1.2 is the layout of run rebuild-1.2 (`runs/rebuild_1_2.rst`), a
base for metal-only fixes that rebuilds bit for bit from a clean checkout,
with 41 spare-cell groups whose 82 flip-flops are scan flops on the
`core_clk` chains. Its flow is that of commit `97c9c52`, and its views,
manifest and sign-off figures were committed at `2a614c6`. Both levels were
signed off on it (runs signoff-rebuild-1.2 and pair-rebuild-1.2), two clean
clones rebuilt all 56 stage outputs to the same bytes, and each built and
signed off both levels in one `make signoff` (run clones-one-pass-1.2). The
25 base rows of `runs/build_manifest.txt`, from `1_synth.v` to the GDS and
the spare-cell map, keep those checksums, and `make gds views spare-map`
still builds release 1.2 from its own sources.

**RTL freeze** was declared at commit `36e34c8`. The RTL changed after it at
commits `5165eac`, `6cf3724` and `f1328f6` for the reasons in rows L4 to L7
of the review table, did not change in release 1.2, and changed at commit
`a4e23df` for release 1.2.1, in `rtl_rev1/` beside the release-1.2 source,
for the reason in row L8 (the new tests fail on the release-1.2 RTL, run
dac-sat-bench). The outline is fixed: die 2,234.40 x 1,508.22 um
(3,369,967 um2), core 2,194.08 x 1,462.86 um, 53.1% utilization at the
floorplan with the spare cells (52.8% without them).

The targets are listed below against the measured results and the run or
check that gave each. Figures at 4 lanes of the DAC update and latency come
from run release-1.1, since the multiplier's timing did not change; the
bench at 4 lanes passes every run of `make lanes4` on the new RTL (run
dac-sat-bench).

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | sign-off bench `+test=workload`, run signoff-rev1 |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | sign-off bench `+test=workload`, run signoff-rev1; `make bench LANES=4`, run release-1.1 |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | sign-off bench `+test=workload`, run signoff-rev1; `make bench LANES=4`, run release-1.1 |
| Samples binned | 100% | 100% | sign-off bench `+test=workload`, run signoff-rev1 |
| APB access, owned | as the interface specification states | 10 to 11 `apb_pclk` cycles at 50/120 MHz | bench access-length check, run signoff-rev1 |
| DAC_SAT and METAL_REV | as the interface specification states, at 8 and 4 lanes | nine directed tests and the sustained saturation run pass at both lane counts and fail on the release-1.2 RTL | `+test=dac_sat,saturate`, run dac-sat-bench |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | 100% (30 of 30) / 100% (20 of 20) | sign-off mutants, run signoff-rev1 |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 96.7% (29 of 30) / 95.0% (19 of 20) | sign-off mutants, run pair-rev1 |
| RTL coverage, `vma` | 90% lines and branches | 100% / 100% (605 lines, 203 branches) | sign-off coverage, run signoff-rev1 |
| Standard cells | about 32,000 | 34,143 instances at the floorplan, 779 spare cells among them; 41,716 routed with tree, repair and tie cells, unchanged by the fix | `make check-utilization`, run rebuild-1.2; sign-off frozen, run signoff-rev1 |
| Outline | 3,369,000 to 3,371,000 um2 | 3,369,967 um2 | sign-off goals, run signoff-rev1 |
| Utilization | 53% at the floorplan | 53.1% with the spare cells (52.8% without); 58.2% routed | `make check-utilization`, run fix-rev1 |
| Spare cells | 2.0% to 2.5% of the cell area, every cell within about 150 um of a group | 779 cells in 41 groups, 11,977 um2 or 2.45%; every row within 151.8 um; 38 cells of 13 groups used by metal revision 1 | `make check-floorplan`, run rebuild-1.2; spare-cell map, run fix-rev1 |
| Metal-only fix | no cell added, removed, resized or moved; base layers unchanged | 0 / 0 / 0 / 0 cells, 411 nets routed again; only Metal1 to Metal5 and Via1 to Via4 changed in the GDS | sign-off frozen, run signoff-rev1; `make check-fix-layers`, run fix-rev1 |
| Setup, slow corner | 0 ns | +0.543 ns | sign-off slack, run signoff-rev1 |
| Hold, every corner | 0 ns | +0.022 ns at fast (+0.105 slow, +0.063 typical) | sign-off slack, run signoff-rev1 |
| Equivalence with RTL and synthesized netlist | every point | every point, against the new RTL and its synthesis | sign-off equiv and rtl, run signoff-rev1 |
| Branch sinks behind their branch gate | every sink | 251 of 251 | `make check-branch-gates`, run fix-rev1 |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.399 ns / 0.524 ns (typical 1.507 / 0.334, fast 1.014 / 0.236) | `make check-clock-tree`, run fix-rev1 |
| Moved flag flop, clock pin | within the skew limit, no buffer | arrival 2.366 ns at slow, slew 39.4 ps, hold +0.321 ns at fast in both modes | `make check-clock-tree`, run fix-rev1 |
| Clock-tree slew, every pin | 150 ps at typical | 92.7 ps at `u_binner.sensor_data_q[8]`, 0 of 8,401 pins over (slow 145.7 against the Liberty 595, fast 59.2) | `make check-clock-tree`, run fix-rev1 |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.082 ns request, 1.228 ns response | `make check-apb-budgets`, run fix-rev1 |
| APB port to first register | 2.4 ns | 1.927 ns | `make check-apb-budgets`, run fix-rev1 |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 2.127 ns | `make check-apb-budgets`, run fix-rev1 |
| Read register to sum register (R7) | 0 ns slack | +0.605 ns worst (bank 6) | `make check-r7-paths`, run fix-rev1 |
| Gated flops | at least 90% | 98.6%, the 82 spare flops gated | `make check-gated-flops`, run fix-rev1 |
| Idle power against full load | at most 15% | 14.9% (2.163 of 14.525 mW) | `make check-power-idle`, run fix-rev1 |
| Port buffers | one buffer within 15 um of each switching port | 384 ports within 13.4 um | clock trim stage log, run rebuild-1.2 |
| SRAM pin slew | 0.595 ns at slow | 0.330 ns worst (`B_DIN[15]` of bank 1) | sign-off electrical, run signoff-rev1 |
| Static IR drop, `vma` | 2.0% | 0.041% (0.49 mV) | sign-off ir, run signoff-rev1 |
| DRC and LVS, `vma` | no marker | pass (SRAM a black box in LVS) | sign-off drc, lvs, run signoff-rev1 |
| Sign-off timing of `vma_pair` on the views | 0 ns | setup +0.030 ns at slow (`w_apb_paddr[7]` to `e_apb_paddr[7]`), hold +0.101 ns at fast | sign-off slack, run pair-rev1 |
| Setup at the row's DAC outputs | at least 0.1 ns above release 1.1 (+0.011 ns) | +0.182 ns at `dac1_data[38]` | sign-off slack, run pair-rev1 |
| DRC and LVS, `vma_pair` | no marker | pass (`vma` a black box, signed off on its own) | sign-off drc, lvs, run pair-rev1 |
| Router violations, antennas | none | none | sign-off routing, antenna, runs signoff-rev1 and pair-rev1 |
| Flat timing of `vma_pair` | 0 ns | setup +0.028 / +1.228 / +1.901 ns, hold +0.105 / +0.063 / +0.022 ns (slow, typ, fast); shift mode passes | `make check-flat-timing`, run fix-rev1 |
| Liberty against flat timing | 3% or 50 ps | 0 of 12,912 figures out at every corner and mode | `make check-liberty-agreement`, run fix-rev1 |
| Scan shift through every chain | exact length | chains 0 to 6 of 631 and 632 flops, chain 7 of 60, each out after exactly its length; the two used spare flops shift in place | `make check-scan`, run fix-rev1 |
| No unknown control output after reset | none | none (RTL and netlist) | `make check-reset-x`, run fix-rev1 |
| Build repeat | base rows equal to release 1.2, fix rows to the record build | 63 of 63 files equal to the manifest in a clean clone: the 25 base rows of release 1.2 and the 38 fix rows | `make check-build`, run clones-one-pass-1.2.1 |
| `make signoff` from a clean checkout | no failed step | 0 failed steps in one pass from an empty build folder, with the release bars | `make signoff`, run clones-one-pass-1.2.1 |

## Tools

The project needs the `signoff` command of the machine (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`). Nothing else is installed.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on `vma-1_3_1`,
the same without coverage on `vma_pair-1_3_1`, the mutants of `vma-1_3_1`,
`lock,design,bench` on `vma-1_3` (whose design files are those of release
1.2.1), the bridge's reset test on the release 1.3.1 bridge and its
failing case on the release 1.3 bridge, the bench at `LANES` = 4 with
the saturation tests, the formal proofs (accumulator, mutant miters), the
flow of the base through placement, the floorplan and scan check, the
synthesis of the release-1.2.1 RTL, the four-state reset simulation on the
RTL and that netlist, the release 1.3 flow through placement and its early
sign-off, the pins, outline and Liberty clock-tree path of the committed
release 1.3 and 1.3.1 views against release 1.2.1's, the check that every
pending row names a release 1.3, 1.3.1 or derivative level, the
damaged cases of that check and of `make signoff`'s verdict rule, the
passing case of that rule (`make signoff-pass-good`), and
`signoff run --early` on both levels. For the derivative it runs
`lock,design,bench,coverage` on `vmac` and `lock,design,bench` on
`vmac_pair`, the two cases of `make signoff-vmac`'s rule for SIGNOFF OPEN
on the area goal, and the derivative's pin check on damaged release 1.3
views. The checks of the derivative's committed views are listed as
skipped while `views_vmac/` is not committed. A sign-off step fails on
SIGNOFF OPEN. It ends with a line `ci: N passed, N failed, N skipped`.

Other targets are listed below.

| Target | Result |
|---|---|
| `make bench` | every bench run through the project's own Verilator script |
| `make place` | `vma` from synthesis to placement in `build/vma/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the accumulator forwarding proof and the mutant miter proofs |
| `make gds views` | release 1.2, the base: `vma` to GDS from `rtl/`, through the ECO stage on the routed layout, and its views in `build/vma/views/` |
| `make fix-synth` | synthesis of the release-1.2.1 RTL (`rtl_rev1/` over `rtl/`) in `build/vma_rev1/`, the netlist that sign-off's `equiv` compares |
| `make fix` | the metal fix of release 1.2.1 on the base's `6_final.odb`, with its patch report `build/vma_rev1/reports/fix_patch.rpt` |
| `make fix-gds fix-views fix-spare-map` | the fix's GDS, hand-off views and spare-cell map in `build/vma_rev1/` |
| `make fix-image` | the picture of the fix's routed layout |
| `make check-fix-layers` | compares the fix's GDS with the base's layer by layer and fails on any change outside Metal1 to Metal5 and Via1 to Via4 |
| `make release-views` | copies the release 1.2.1 views that a chip team reads into `views/` |
| `make pair-gds` | `vma_pair` to GDS on those views |
| `make checks` | the own checks of Makefile.checks; `make checks-bad` shows each failing on a damaged input |
| `make spare-map` | the base's spare-cell map `vma_spare_map.txt` in `build/vma/views/`, from its final database |
| `make check-build` | compares every stage output of release 1.3 in `build/` by SHA-256 with its rows of `runs/build_manifest.txt` and names the first that differs; `make check-build-1.2.1` does so for release 1.2.1 |
| `make compare-build COMPARE_WITH=folder` | the same comparison between `build/` and another build folder |
| `make build-manifest RELEASE_RUN=name` | writes the release 1.2.1 fix rows of `runs/build_manifest.txt` from a release build, with its thread counts and tool versions; `make build-manifest-1.3` writes the release 1.3 rows |
| `make check-build-bad` | shows the comparison passing on a clock-tree database written again unchanged, and failing on one flop moved by three sites and on GDS dates alone |
| `make signoff` | release 1.3.1 and its row rebuilt to GDS, the release 1.3 layout under the fix first, then the sign-off command, the bridge's reset test, the own scripts, `make check-build COMPARE_LEVELS=vma_1_3` and `make check-build-1.3.1` (`scripts/signoff_1_3_1.sh`) |
| `make signoff-1.2.1` | the same for release 1.2.1: the base and the fix, then the row, and `make check-build-1.2.1` (`scripts/signoff_all.sh`) |
| `make signoff-pass-bad` | shows `make signoff` counting a SIGNOFF OPEN verdict as a failed step |
| `make fix-patch-timing` | setup slack through every cell and net of metal revision 1 on the fix's extracted database, gate enables included |
| `make power-breakdown` | idle and busy power of the checked layout by clock group, from the activity of the last `make check-power-idle` |
| `make final-1.3` | release 1.3 from the release 1.2.1 RTL to the final database in `build/vma_1_3/` (`VMA_13_BUILD` names another folder) |
| `make gds-1.3 views-1.3 spare-map-1.3 image-1.3` | release 1.3's GDS, views, spare-cell map and picture |
| `make signoff-1.3` | release 1.3 and its row to GDS, sign-off, the own scripts and `make check-build` (`scripts/signoff_1_3.sh`); `VMA_13_BUILD` may name a trial folder, which is then not compared with the manifest |
| `make checks-1.3`, `make checks-bad-1.3` | the own checks on release 1.3, and each failing on a damaged input |
| `make release-views-1.3` | copies the release 1.3 views that a chip team reads into `views_1_3/` |
| `make check-pins-1.3`, `make check-clock-tree-path-1.3` | release 1.3's pins, pin order and outline, and its Liberty clock-tree path, against the committed release 1.2.1 views |
| `make synth-1.3.1` | synthesis of the release 1.3.1 RTL (`rtl_1_3_1/` over `rtl_rev1/` and `rtl/`) in `build/vma_1_3_1/`, the netlist that sign-off's `equiv` compares |
| `make fix-1.3.1` | the metal fix of release 1.3.1 on release 1.3's `6_final.odb`, with its patch report `build/vma_1_3_1/reports/fix_patch.rpt` |
| `make gds-1.3.1 views-1.3.1 spare-map-1.3.1 image-1.3.1` | release 1.3.1's GDS, views, spare-cell map and picture |
| `make pair-1.3.1` | the row on the release 1.3.1 views in `build/vma_pair_1_3_1/` |
| `make checks-1.3.1`, `make checks-bad-1.3.1` | the own checks on release 1.3.1, the layer comparison with release 1.3 among them, and each failing on a damaged input |
| `make check-scan-1.3.1`, `check-reset-x-1.3.1`, `check-pins-1.3.1`, `check-clock-tree-path-1.3.1` | scan shift, reset to known outputs, pins and Liberty clock-tree path of release 1.3.1 |
| `make check-bridge-reset`, `make check-bridge-reset-bad` | the register bridge alone under each reset, swept around the core's capture of an owned write, on the release 1.3.1 bridge and (failing, as it must) on release 1.3's |
| `make release-views-1.3.1` | copies the release 1.3.1 views that a chip team reads into `views_1_3_1/` |
| `make check-build-1.3.1`, `make build-manifest-1.3.1 RELEASE_RUN=name` | compares the release 1.3.1 stage outputs with their manifest rows, and writes those rows |
| `make final-vmac` | the derivative `vmac` from the release 1.3 RTL to the final database in `build/vmac/` (`VMAC_BUILD` names another folder, `VMAC_TRIAL_DIR` a folder of trial scripts taken first) |
| `make gds-vmac views-vmac spare-map-vmac image-vmac place-image-vmac` | the derivative's GDS, views, spare-cell map and pictures |
| `make signoff-vmac` | the derivative and its row to GDS, sign-off of `vmac` and `vmac_pair`, the own checks with their damaged cases and `make check-build-vmac` (`scripts/signoff_vmac.sh`) |
| `make checks-vmac`, `make checks-bad-vmac` | the own checks on the derivative with its own bounds, and each failing on a damaged input |
| `make report-r7-vmac` | the worst R7 path of the derivative by launch clock, capture clock and data delay at the clock-tree stage, after the ECO stages and at sign-off |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. Each stage stamps the sha256 of its inputs, so make redoes a
stage exactly when the content of what it reads changes (run
make-content-stamps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as in release 1.2 (the base) |
| `rtl_rev1/` | the four files changed for release 1.2.1 (metal revision 1), read in place of their `rtl/` twins; release 1.3 is synthesised from both folders in the same way |
| `rtl_1_3_1/` | the register bridge of release 1.3.1, read in place of its `rtl/` twin |
| `model/`, `tb/` | reference model and benches |
| `formal/` | accumulator proof and mutant miter proofs |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the own OpenROAD stages (`flow/vma_1_3/` and `flow/vmac/` hold the scripts that release 1.3 and the derivative take in place of release 1.2's, `flow/vma_1_3_1/` the fix of release 1.3.1) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | own checks and CI |
| `tests/cases/` | benches of the own checks (the bridge reset test among them) and the scripts that make their damaged inputs |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, review, integration notes and release note |
| `views_1_3_1/` | released views of `vma`, release 1.3.1, generated |
| `views_1_3/` | released views of `vma`, release 1.3, generated |
| `views/` | released views of `vma`, release 1.2.1, generated |
