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

The macro was rebuilt from synthesis at commit `c106f73` with every closure
change: branch clock gates and a registered register-file read path in the
RTL (changes after freeze, review rows L4 to L6), the frozen outline, a
buffer at every port pin through every repair, a buffer at each clock port,
shared SRAM tie cells, and a clock tree with margin (run closure-rebuild).
The rebuilt layout is **not signed off** and must not be used. The whole
`signoff run` of `vma` (run signoff-closure) fails on three checks, which
stand in `signoff/pending`:

- equivalence: 10 registers and 4 SRAM clock pins differ from the
  synthesized netlist. The clock-tree stage leaves a branch gate's direct
  sinks on the free-running clock when no buffer lies between them and a
  mixed net. That is harmless for a fine gate, but the MAC sequencer's
  registers, which the RTL clocks from the branch gate itself, lose their
  gating. This is a fault of the flow, and only a rebuild from the clock
  tree mends it;
- setup at slow, -0.055 ns on one raster path. The ECO stage repairs on
  extracted parasitics and then routes every net again, which moves the
  figures back by up to 0.15 ns;
- slew at nine SRAM `B_DIN` pins, 0.61 to 0.71 ns against 0.595 ns, on nets
  that join three or four SRAMs of a stack from one buffer.

The row `vma_pair`, rebuilt on the new views, passed 26 checks of its whole
run (run pair-closure), which was stopped in DRC before it ended.

The earlier layout of commit `5e64073` signed off at both levels (runs
signoff-whole-fourth and pair-whole-fourth) but no longer matches the RTL.

Two targets that sign-off does not judge are still missed:

- idle standard-cell power, 15.6% of full load against 15% after four
  attempts. The branch gates cut the gate latches' share, but the tree
  built for slew and insertion margin draws more (run closure-rebuild);
- agreement of the Liberty models with flat timing of `vma_pair`, now
  counted for every figure in both modes: 321 of 12,912 figures out, none
  of them on the pass-through, against 1,484 on the earlier layout (runs
  liberty-every-figure and closure-rebuild).

The register-file read path gained nothing from the registered multiplexer,
since the whole multiplexer still sits in one cycle (-1.037 ns before the
ECO). A group select in its own cycle is the next RTL change.

Closed in this rebuild: clock margins (insertion 2.390 ns against 2.7,
tree slew 100.4 ps against 150), one buffer within 15 um of every port, 332
tie cells in place of 2,059, the agreement check over every figure, shift-mode
and stand-alone views committed under `views/` and checked by sign-off, make
deciding rebuilds by content (run make-content-stamps), and the mutant
survivors (a new bench run and two decided proofs).

**RTL freeze** was declared at commit `36e34c8`; the RTL changed after it at
commit `5165eac` for the reasons in rows L4 to L6 of the review table. The
outline is fixed: die 2,234.40 x 1,508.22 um (3,369,967 um2), core 2,194.08 x
1,462.86 um, 52.6% utilization at the floorplan.

The figures below come from the layout built by commit `c106f73` and the runs
on it (runs closure-rebuild, signoff-closure and pair-closure), unless the
row names another run.

The targets are listed below against the measured results and the run or
check that gave each.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload`, `make bench LANES=4` |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make bench LANES=4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| APB access, owned | as the interface specification states | 10 `apb_pclk` cycles in every run | bench access-length check |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | 30 / 20 | sign-off mutants |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 29 / 19, the two left proved equivalent by `make formal` | sign-off mutants |
| RTL coverage, `vma` / `vma_pair` | 90% lines and branches | 100% and 100% / 100% and 99.5% | sign-off coverage |
| Standard cells | about 32,000 | 33,196 at the floorplan; 40,359 placed with tree, repair and tie cells | floorplan log, run closure-rebuild |
| Outline | 3,369,000 to 3,371,000 um2 | 3,369,967 um2 | sign-off goals |
| Utilization | 53% at the floorplan | 52.6%; 57.4% routed | `make check-utilization` |
| Setup, slow corner | 0 ns | **-0.055 ns** (`vma`) | sign-off slack, run signoff-closure |
| Hold, every corner | 0 ns | +0.037 ns at fast (ECO's reading) | run closure-rebuild |
| Equivalence with the synthesized netlist | every point | **10 registers and 4 SRAM clock pins differ** | sign-off equiv, run signoff-closure |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.390 ns / 0.446 ns (typical 1.496 / 0.267, fast 1.004 / 0.186) | `make check-clock-tree` |
| Clock-tree slew, every pin | 150 ps at typical | 100.4 ps (slow 160.7 against the Liberty 595, fast 63.2) | `make check-clock-tree` |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.180 ns request, 1.242 ns response | `make check-apb-budgets` |
| APB port to first register | 2.4 ns | 1.473 ns | `make check-apb-budgets` |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.896 ns | `make check-apb-budgets` |
| Read register to sum register (R7) | 0 ns slack | +0.614 ns worst (bank 1) | `make check-r7-paths` |
| Gated flops | at least 90% | 98.3% | `make check-gated-flops` |
| Idle power against full load | at most 15% | **15.6%** (2.309 of 14.818 mW) | `make check-power-idle` |
| Port buffers | one buffer within 15 um of each switching port | 384 ports within 14.7 um | `make check-floorplan` |
| SRAM pin slew | 0.595 ns at slow | **0.61 to 0.71 ns at 9 `B_DIN` pins** | sign-off electrical, run signoff-closure |
| Static IR drop, `vma` | 2.0% | passes | sign-off ir, run signoff-closure |
| DRC and LVS | no marker | LVS passes (SRAM a black box); DRC as the run records | sign-off drc, lvs, run signoff-closure |
| Router violations, antennas | none | none | sign-off routing, antenna |
| Flat timing of `vma_pair` | 0 ns | setup **-0.055** / +1.229 / +1.909 ns, hold +0.118 / +0.078 / +0.022 ns (slow, typ, fast); shift mode passes | `make check-flat-timing` |
| Liberty against flat timing | 3% or 50 ps | **321 of 12,912 figures out** (func 79 / 65 / 7, shift 86 / 71 / 13 at slow / typ / fast); pass-through 0 | `make check-liberty-agreement` |
| Scan shift through every chain | exact length | 7 x 603/604 and 60 flops, on the earlier layout | `make check-scan`, run signoff-whole-fourth |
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
