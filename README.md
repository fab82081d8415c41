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

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Release 1.1

Release 1.1 is the layout of run release-1.1 (`runs/release_1_1.rst`). The
APB response outputs `w_apb_pready` and `w_apb_pslverr` now leave through
unate two-input gates (review row L7), so the Liberty models can describe
their register launch, and the ECO sets the delay cells of their branches on
the extracted layout. The macro's views under `views/` and the figures below
come from that run, at the commit that adds the views and this text; the
flow is that of commit `5d6cdba`. Both levels are signed off on it:

- `signoff run` on `vma` ended **SIGNOFF PASS**, 30 checks (run
  signoff-release-1.1), and `signoff run --release` **SIGNOFF PASS**, 31 checks (run release-bars-1.1).
- `signoff run` on `vma_pair`, built on the views, ended **SIGNOFF PASS**,
  29 checks (run pair-release-1.1), and `signoff run --release` **SIGNOFF PASS**, 30 checks (run release-bars-1.1).

The stages from synthesis to detailed routing come from the build of run
apb-response-arc, reused by their content stamps, since their inputs did not
change; the ECO stage onward ran in run release-1.1 at 8 threads. The
clock-tree stage does not give the same database twice from one input, so a
clean rebuild will not reproduce `views/` bit for bit (run release-1.0,
section 4).

Closed in this release: the Liberty models agree with the flat netlist of
`vma_pair` at every corner and mode, 0 of 12,912 figures out (14 in release
1.0). Nothing is open in `signoff/pending`.

Margins: setup +0.348 ns at slow, `core_clk` insertion 2.623 of 2.7 ns and
skew 0.554 of 0.6 ns at slow, and idle power 14.4% of 15%. Setup at the row
is thin: +0.011 ns in the row's sign-off and +0.020 ns in flat timing at
slow, at `dac_data[60]` as in release 1.0.

**RTL freeze** was declared at commit `36e34c8`. The RTL changed after it at
commits `5165eac`, `6cf3724` and `f1328f6` for the reasons in rows L4 to L7
of the review table. The outline is fixed: die 2,234.40 x 1,508.22 um
(3,369,967 um2), core 2,194.08 x 1,462.86 um, 52.8% utilization at the
floorplan.

The targets are listed below against the measured results and the run or
check that gave each.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload`, `make bench LANES=4` |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make bench LANES=4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| APB access, owned | as the interface specification states | 10 to 11 `apb_pclk` cycles at 50/120 MHz | bench access-length check |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | passes | sign-off mutants, run signoff-release-1.1 |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 96.7% / 95.0% | sign-off mutants, run pair-release-1.1 |
| RTL coverage, `vma` | 90% lines and branches | 100% / 100% | sign-off coverage, run signoff-release-1.1 |
| Standard cells | about 32,000 | 33,364 instances at the floorplan; 41,129 routed with tree, repair and tie cells | `make check-utilization`, run release-1.1 |
| Outline | 3,369,000 to 3,371,000 um2 | 3,369,967 um2 | sign-off goals, run signoff-release-1.1 |
| Utilization | 53% at the floorplan | 52.8%; 57.9% routed | `make check-utilization`, run release-1.1 |
| Setup, slow corner | 0 ns | +0.348 ns | sign-off slack, run signoff-release-1.1 |
| Hold, every corner | 0 ns | +0.033 ns at fast (+0.159 slow, +0.083 typical) | sign-off slack, run signoff-release-1.1 |
| Equivalence with RTL and synthesized netlist | every point | every point | sign-off equiv and rtl, run signoff-release-1.1 |
| Branch sinks behind their branch gate | every sink | 251 of 251 | `make check-branch-gates`, run release-1.1 |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.623 ns / 0.554 ns (typical 1.640 / 0.336, fast 1.095 / 0.217) | `make check-clock-tree`, run release-1.1 |
| Clock-tree slew, every pin | 150 ps at typical | 108.7 ps (slow 168.8 against the Liberty 595, fast 87.2) | `make check-clock-tree`, run release-1.1 |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.042 ns request, 1.250 ns response | `make check-apb-budgets`, run release-1.1 |
| APB port to first register | 2.4 ns | 1.937 ns | `make check-apb-budgets`, run release-1.1 |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.853 ns | `make check-apb-budgets`, run release-1.1 |
| Read register to sum register (R7) | 0 ns slack | +0.393 ns worst (bank 5) | `make check-r7-paths`, run release-1.1 |
| Gated flops | at least 90% | 98.5% | `make check-gated-flops`, run release-1.1 |
| Idle power against full load | at most 15% | 14.4% (2.055 of 14.316 mW) | `make check-power-idle`, run release-1.1 |
| Port buffers | one buffer within 15 um of each switching port | 384 ports within 12.8 um | clock trim stage log, run release-1.1 |
| SRAM pin slew | 0.595 ns at slow | passes | sign-off electrical, run signoff-release-1.1 |
| Static IR drop, `vma` | 2.0% | 0.046% (0.55 mV) | sign-off ir, run signoff-release-1.1 |
| DRC and LVS, `vma` | no marker | pass (SRAM a black box in LVS) | sign-off drc, lvs, run signoff-release-1.1 |
| Sign-off timing of `vma_pair` on the views | 0 ns | setup +0.011 ns at slow, hold +0.121 ns at fast | sign-off slack, run pair-release-1.1 |
| DRC and LVS, `vma_pair` | no marker | pass | sign-off drc, lvs, run pair-release-1.1 |
| Router violations, antennas | none | none | sign-off routing, antenna, runs signoff-release-1.1 and pair-release-1.1 |
| Flat timing of `vma_pair` | 0 ns | setup +0.020 / +1.400 / +2.033 ns, hold +0.159 / +0.083 / +0.033 ns (slow, typ, fast); shift mode passes | `make check-flat-timing`, run release-1.1 |
| Liberty against flat timing | 3% or 50 ps | 0 of 12,912 figures out at every corner and mode | `make check-liberty-agreement`, run release-1.1 |
| Scan shift through every chain | exact length | chains 0 to 6 of 619 and 620 flops, chain 7 of 60, each out after exactly its length | `make check-scan`, run release-1.1 |
| No unknown control output after reset | none | none (RTL and netlist) | `make check-reset-x`, run release-1.1 |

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
| `make signoff` | both levels rebuilt to GDS, then the sign-off command and the own scripts |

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
