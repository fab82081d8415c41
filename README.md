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

## Status

The macro was rebuilt from synthesis with a two-stage register-file read
multiplexer, a clock-tree stage that keeps every sink of a branch behind a
gate of its branch, and an ECO stage that buffers shared SRAM inputs at each
SRAM (run closure-second). A scripted clock ECO on the routed layout then
moved the frame-start register's clock tap and put a repeater on one long
clock net (run closure-third). The whole `signoff run` of `vma` on that
layout ended **SIGNOFF PASS** (run signoff-third). The row `vma_pair`, rebuilt on the
views of that layout with a buffer at every far-driven macro input and clock
pin (run pair-pin-edges), also ended **SIGNOFF PASS** (run pair-third). Both
levels are signed off on the rebuilt layouts.

Release 1.0 has not been made: the rebuild of both levels from a clean clone
with `make signoff` and `signoff run --release` are still to be run.

Open, and in `signoff/pending`:

- one clock-tree pin inside the tree, `clkbuf_repeater_16/A`, at 164.9 ps at
  typical against the 150 ps goal (`make check-clock-tree`). Sign-off's
  clock-pin slew passes. The repeater meant for the middle of that 480 um
  net was placed beside its driver, so the wire remains;
- 14 of 12,912 figures of the Liberty models outside 3% or 50 ps, all the
  minimum launch of `w_apb_pready` and `w_apb_pslverr`. The model states a
  minimum launch close to the maximum one, up to 169 ps later than flat
  timing. Padding the response branch in the ECO did not change the count,
  and the cause in the model writer is not yet found.

Insertion and skew of `core_clk` at slow are 2.662 ns and 0.597 ns against
2.7 ns and 0.6 ns, so the tree has little margin left. Idle power is 13.1%
of full load, within the 15% target for the first time, because the copies of
the branch gates took 98 gate latches off the free-running tree.

**RTL freeze** was declared at commit `36e34c8`. The RTL changed after it at
commits `5165eac` and `6cf3724` for the reasons in rows L4 to L6 of the
review table. The outline is fixed: die 2,234.40 x 1,508.22 um
(3,369,967 um2), core 2,194.08 x 1,462.86 um, 52.8% utilization at the
floorplan.

The figures below come from the layout built by commit `e6d11ac` and the
runs on it (runs closure-second, closure-third, signoff-third and
pair-third), unless the row names another run.

The targets are listed below against the measured results and the run or
check that gave each.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload`, `make bench LANES=4` |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make bench LANES=4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| APB access, owned | as the interface specification states | 10 to 11 `apb_pclk` cycles at 50/120 MHz | bench access-length check |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | passes | sign-off mutants, run signoff-third |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 96.7% / 95.0% | sign-off mutants, run pair-third |
| RTL coverage, `vma` | 90% lines and branches | passes | sign-off coverage, run signoff-third |
| Standard cells | about 32,000 | 33,178 at the floorplan; 40,724 instances routed with tree, repair and tie cells | floorplan log, `make check-utilization` |
| Outline | 3,369,000 to 3,371,000 um2 | 3,369,967 um2 | sign-off goals |
| Utilization | 53% at the floorplan | 52.8%; 57.8% routed | `make check-utilization` |
| Setup, slow corner | 0 ns | +0.088 ns | sign-off slack, run signoff-third |
| Hold, every corner | 0 ns | +0.032 ns at fast (+0.164 slow, +0.085 typical) | sign-off slack, run signoff-third |
| Equivalence with RTL and synthesized netlist | every point | every point | sign-off equiv and rtl, run signoff-third |
| Branch sinks behind their branch gate | every sink | 251 of 251 | `make check-branch-gates` |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.662 ns / 0.597 ns (typical 1.656 / 0.338, fast 1.136 / 0.249) | `make check-clock-tree` |
| Clock-tree slew, every pin | 150 ps at typical | **164.9 ps** at one pin (slow 221.7 against the Liberty 595, fast 126.9) | `make check-clock-tree` |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.049 ns request, 1.228 ns response | `make check-apb-budgets` |
| APB port to first register | 2.4 ns | 1.394 ns | `make check-apb-budgets` |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.978 ns | `make check-apb-budgets` |
| Read register to sum register (R7) | 0 ns slack | +0.996 ns worst (bank 2) | `make check-r7-paths` |
| Gated flops | at least 90% | 98.5% | `make check-gated-flops` |
| Idle power against full load | at most 15% | 13.1% (1.854 of 14.144 mW) | `make check-power-idle` |
| Port buffers | one buffer within 15 um of each switching port | 384 ports within 13.7 um | clock-tree stage log |
| SRAM pin slew | 0.595 ns at slow | passes | sign-off electrical, run signoff-third |
| Static IR drop, `vma` | 2.0% | 0.056% (0.67 mV) | sign-off ir, run signoff-third |
| DRC and LVS, `vma` | no marker | pass (SRAM a black box in LVS) | sign-off drc, lvs, run signoff-third |
| Sign-off timing of `vma_pair` on the views | 0 ns | setup +0.006 ns at slow, hold +0.184 ns at fast | sign-off slack, run pair-third |
| DRC and LVS, `vma_pair` | no marker | pass | sign-off drc, lvs, run pair-third |
| Router violations, antennas | none | none | sign-off routing, antenna |
| Flat timing of `vma_pair` | 0 ns | setup +0.015 / +1.198 / +1.877 ns, hold +0.164 / +0.085 / +0.033 ns (slow, typ, fast); shift mode passes | `make check-flat-timing` |
| Liberty against flat timing | 3% or 50 ps | **14 of 12,912 figures out** (func 3 / 2 / 2, shift 3 / 2 / 2 at slow / typ / fast), all `w_apb_pready` and `w_apb_pslverr` minimum launch | `make check-liberty-agreement` |
| Scan shift through every chain | exact length | chains 0 to 6 of 619 and 620 flops, chain 7 of 60, each out after exactly its length | `make check-scan` |
| No unknown control output after reset | none | none (RTL and netlist) | `make check-reset-x` |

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
| `doc/` | specification, interface, review, integration notes and release-note draft |
| `views/` | released views of `vma`, generated |
