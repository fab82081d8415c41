# manila-vma

manila-vma is the video-mode raster generator and charge-stability-map
accumulator of a spin-qubit control chip, hardened as an IHP SG13G2 macro
(`vma`) at 120 MHz. One instance steps eight gate DACs through a two-axis
raster through an 8x8 virtual-gate matrix, bins one charge sensor into up to
2,048 pixel sums held in eight 512x32 two-port SRAMs, and streams each finished
frame over AXI4-Stream. Configuration arrives over APB4 on its own 50 MHz
clock. The chip places four instances in one abutted row; `vma_pair` is the
two-instance test top that proves the abutment and the timing models.

![vma routed](runs/vma_final.png)

The picture is the routed layout of run rebuild-1.2, drawn by `make
final-image`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Release 1.2

Release 1.2 is the layout of run rebuild-1.2 (`runs/rebuild_1_2.rst`), a base
for metal-only fixes that rebuilds bit for bit from a clean checkout. It
carries 41 spare-cell groups, placed and fixed at the floorplan, whose 82
flip-flops are scan flops on the `core_clk` chains (integration notes,
section 8). The ECO resizes the DAC output delay cells that the clock-tree
stage's hold repair had put in, and the ports of scan chain 7 sit on the
north edge beside `apb_pclk`. The flow is that of commit `97c9c52`, and the
views under `views/`, the build manifest and the sign-off figures were
committed from that build at the release commit `2a614c6`. Both levels are
signed off on it:

- `signoff run` on `vma` ended **SIGNOFF PASS**, 30 checks (run
  signoff-rebuild-1.2).
- `signoff run` on `vma_pair`, built on the views, ended **SIGNOFF PASS**,
  29 checks (run pair-rebuild-1.2).
- `signoff run --release` ended **SIGNOFF PASS** on `vma`, 31 checks, and
  on `vma_pair`, 30 checks, in `SIGNOFF_FLAGS=--release make signoff` of
  clone A at the release commit (run clones-rebuild-1.2).

The flow ran from synthesis in two clean clones of commit `6be4b60`, at 8
threads, in empty build folders at different paths. The row then missed
setup at `e_frame_start`, and both clones took commit `97c9c52`, which
changes the clock trim stage alone, and were rebuilt from that stage on
(section 3 of the run record). All 56 stage databases, DEF, GDS, SPEF files
and views of the two builds are equal by SHA-256, the global-route database
included.
`runs/build_manifest.txt` holds their checksums with the tool versions and
thread counts, and `make check-build` compares a rebuild with it.
At the release commit both clones ran `make signoff` on their builds, and
make found every stage up to date by its content stamps. Clone A ran it with
`SIGNOFF_FLAGS=--release` and clone B without. Each ended with no failed
step, `rebuilt` passing on `vma` (the row lists no rebuilt view) and
`make check-build` finding all 56
files equal to the manifest (run clones-rebuild-1.2).

Then two further clean clones, of commit `5b436d2`, whose stage inputs are
those of the release commit, each ran `make signoff` once from an empty
build folder at 8 threads, clone A with `SIGNOFF_FLAGS=--release` (run
clones-one-pass-1.2, `runs/clones_one_pass_1_2.rst`). Both ended with no
failed step: `vma` SIGNOFF PASS with 31 checks and `vma_pair` with 30 in
each, `rebuilt` passing on `vma`, all 47 own-check lines passing with the same
figures, and `make check-build` finding all 56 files equal to the manifest.
From the empty folder to the end took 1 h 50 min in A and 2 h 2 min in B,
side by side.

Closed in this release: every stage repeats from the same input (runs
cts-repeat, stage-repeat, grt-access-points, rebuild-1.2 and
clones-one-pass-1.2), a clean checkout rebuilds the manifest's bytes and
signs off in one `make signoff`, the spare cells meet their targets, setup
at the row's DAC outputs rose from +0.011 ns to +0.182 ns, and every own
check passes, the clock-tree slew at the typical corner among them (92.7 ps
against 150 ps in run rebuild-1.2, by the trim of run clock-slew-trim).
`signoff/pending` is empty. Open: no item of release 1.2. The margins below
are thin.

Margins: setup +0.573 ns and hold +0.022 ns in the macro's sign-off,
`core_clk` insertion 2.399 of 2.7 ns and skew 0.524 of 0.6 ns at slow, and
idle power 14.9% of 15% (2.162 of 14.484 mW). The Liberty models agree
with the flat netlist of `vma_pair`, 0 of 12,912 figures out (run
clones-rebuild-1.2). The row's setup margin is +0.030 ns at slow, on the
APB pass-through `w_apb_paddr[7]` to `e_apb_paddr[7]`, whose path carries
two hold delay cells of the row in front of the first macro (integration
notes, section 9.2).

**RTL freeze** was declared at commit `36e34c8`. The RTL changed after it at
commits `5165eac`, `6cf3724` and `f1328f6` for the reasons in rows L4 to L7
of the review table, and did not change in release 1.2. The outline is
fixed: die 2,234.40 x 1,508.22 um (3,369,967 um2), core 2,194.08 x
1,462.86 um, 53.1% utilization at the floorplan with the spare cells (52.8%
without them).

The targets are listed below against the measured results and the run or
check that gave each. Figures at 4 lanes come from run release-1.1, since
neither the RTL nor the benches changed.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | sign-off bench `+test=workload`, run signoff-rebuild-1.2 |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | sign-off bench `+test=workload`, run signoff-rebuild-1.2; `make bench LANES=4`, run release-1.1 |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | sign-off bench `+test=workload`, run signoff-rebuild-1.2; `make bench LANES=4`, run release-1.1 |
| Samples binned | 100% | 100% | sign-off bench `+test=workload`, run signoff-rebuild-1.2 |
| APB access, owned | as the interface specification states | 10 to 11 `apb_pclk` cycles at 50/120 MHz | bench access-length check, run signoff-rebuild-1.2 |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | 100% (30 of 30) / 100% (20 of 20) | sign-off mutants, run signoff-rebuild-1.2 |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 96.7% / 95.0% | sign-off mutants, run pair-rebuild-1.2 |
| RTL coverage, `vma` | 90% lines and branches | 100% / 100% | sign-off coverage, run signoff-rebuild-1.2 |
| Standard cells | about 32,000 | 34,143 instances at the floorplan, 779 spare cells among them; 41,716 routed with tree, repair and tie cells | `make check-utilization`, run rebuild-1.2 |
| Outline | 3,369,000 to 3,371,000 um2 | 3,369,967 um2 | sign-off goals, run signoff-rebuild-1.2 |
| Utilization | 53% at the floorplan | 53.1% with the spare cells (52.8% without); 58.2% routed | `make check-utilization`, run rebuild-1.2 |
| Spare cells | 2.0% to 2.5% of the cell area, every cell within about 150 um of a group | 779 cells in 41 groups, 11,977 um2 or 2.45%; every row within 151.8 um | `make check-floorplan`, run rebuild-1.2 |
| Setup, slow corner | 0 ns | +0.573 ns | sign-off slack, run signoff-rebuild-1.2 |
| Hold, every corner | 0 ns | +0.022 ns at fast (+0.125 slow, +0.062 typical) | sign-off slack, run signoff-rebuild-1.2 |
| Equivalence with RTL and synthesized netlist | every point | every point | sign-off equiv and rtl, run signoff-rebuild-1.2 |
| Branch sinks behind their branch gate | every sink | 251 of 251 | `make check-branch-gates`, run rebuild-1.2 |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.399 ns / 0.524 ns (typical 1.506 / 0.334, fast 1.014 / 0.236) | `make check-clock-tree`, run rebuild-1.2 |
| Clock-tree slew, every pin | 150 ps at typical | 92.7 ps at `u_binner.sensor_data_q[8]`, 0 of 8,401 pins over (slow 145.7 against the Liberty 595, fast 59.2) | `make check-clock-tree`, run rebuild-1.2 |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.082 ns request, 1.228 ns response | `make check-apb-budgets`, run rebuild-1.2 |
| APB port to first register | 2.4 ns | 1.925 ns | `make check-apb-budgets`, run rebuild-1.2 |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 2.127 ns | `make check-apb-budgets`, run rebuild-1.2 |
| Read register to sum register (R7) | 0 ns slack | +0.606 ns worst (bank 6) | `make check-r7-paths`, run rebuild-1.2 |
| Gated flops | at least 90% | 98.6%, the 82 spare flops gated | `make check-gated-flops`, run rebuild-1.2 |
| Idle power against full load | at most 15% | 14.9% (2.162 of 14.484 mW) | `make check-power-idle`, run rebuild-1.2 |
| Port buffers | one buffer within 15 um of each switching port | 384 ports within 13.4 um | clock trim stage log, run rebuild-1.2 |
| SRAM pin slew | 0.595 ns at slow | 0.330 ns worst (`B_DIN[15]` of bank 1) | sign-off electrical, run signoff-rebuild-1.2 |
| Static IR drop, `vma` | 2.0% | 0.041% (0.49 mV) | sign-off ir, run signoff-rebuild-1.2 |
| DRC and LVS, `vma` | no marker | pass (SRAM a black box in LVS) | sign-off drc, lvs, run signoff-rebuild-1.2 |
| Sign-off timing of `vma_pair` on the views | 0 ns | setup +0.030 ns at slow (`w_apb_paddr[7]` to `e_apb_paddr[7]`), hold +0.101 ns at fast | sign-off slack, run pair-rebuild-1.2 |
| Setup at the row's DAC outputs | at least 0.1 ns above release 1.1 (+0.011 ns) | +0.182 ns at `dac1_data[38]` | sign-off slack, run pair-rebuild-1.2 |
| DRC and LVS, `vma_pair` | no marker | pass (`vma` a black box, signed off on its own) | sign-off drc, lvs, run pair-rebuild-1.2 |
| Router violations, antennas | none | none | sign-off routing, antenna, runs signoff-rebuild-1.2 and pair-rebuild-1.2 |
| Flat timing of `vma_pair` | 0 ns | setup +0.029 / +1.228 / +1.901 ns, hold +0.125 / +0.062 / +0.021 ns (slow, typ, fast); shift mode passes | `make check-flat-timing`, run clones-rebuild-1.2 |
| Liberty against flat timing | 3% or 50 ps | 0 of 12,912 figures out at every corner and mode | `make check-liberty-agreement`, run clones-rebuild-1.2 |
| Scan shift through every chain | exact length | chains 0 to 6 of 631 and 632 flops, chain 7 of 60, each out after exactly its length | `make check-scan`, run rebuild-1.2 |
| No unknown control output after reset | none | none (RTL and netlist) | `make check-reset-x`, run rebuild-1.2 |
| Build repeat | two clean clones equal to each other and to the manifest | 56 of 56 stage databases, DEF, GDS, SPEF files and views equal between the clones and to the manifest | `make compare-build` and `make check-build`, runs rebuild-1.2 and clones-one-pass-1.2 |
| `make signoff` from a clean checkout | no failed step | 0 failed steps in each of two clones, in one pass from an empty build folder | `make signoff`, run clones-one-pass-1.2 |

## Tools

The project needs the `signoff` command of the machine (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`). Nothing else is installed.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on `vma`, the same
without coverage on `vma_pair`, the mutants, the bench at `LANES` = 4, the
formal proofs (accumulator, mutant miters), the four-state reset simulation, the flow of `vma` through
placement, the floorplan and scan check, and `signoff run --early` on both
levels. It ends with a line `ci: N passed, N failed`.

Other targets are listed below.

| Target | Result |
|---|---|
| `make bench` | every bench run through the project's own Verilator script |
| `make place` | `vma` from synthesis to placement in `build/vma/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the accumulator forwarding proof and the mutant miter proofs |
| `make gds views` | `vma` to GDS, through the ECO stage on the routed layout, and its hand-off views in `build/vma/views/` |
| `make release-views` | copies the views that a chip team reads into `views/` |
| `make pair-gds` | `vma_pair` to GDS on those views |
| `make checks` | the own checks of Makefile.checks; `make checks-bad` shows each failing on a damaged input |
| `make spare-map` | the spare-cell map `vma_spare_map.txt` in `build/vma/views/`, from the final database |
| `make check-build` | compares every stage output of `build/` by SHA-256 with `runs/build_manifest.txt` and names the first that differs |
| `make compare-build COMPARE_WITH=folder` | the same comparison between `build/` and another build folder |
| `make build-manifest RELEASE_RUN=name` | writes `runs/build_manifest.txt` from a release build, with its thread counts and tool versions |
| `make check-build-bad` | shows the comparison passing on a clock-tree database written again unchanged, and failing on one flop moved by three sites and on GDS dates alone |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command, the own scripts and `make check-build` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. Each stage stamps the sha256 of its inputs, so make redoes a
stage exactly when the content of what it reads changes (run
make-content-stamps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and benches |
| `formal/` | accumulator proof and mutant miter proofs |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the own OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | own checks and CI |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, review, integration notes and release note |
| `views/` | released views of `vma`, generated |
