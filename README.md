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

Both levels are **signed off**: the last whole runs of `signoff run` ended
SIGNOFF PASS on `vma` (29 checks) and on `vma_pair` (29 checks), and their
figures are in `runs/signoff.csv` (runs/signoff_whole.rst). Two targets of
the specification that sign-off does not judge are still missed, and stand
in `signoff/pending` with their figures and causes:

- idle standard-cell power, 15.1% of full load against 15%, after three
  attempts (run eco-clock-power);
- agreement of the Liberty models with flat timing of `vma_pair`, 171
  figures at slow, 107 at typical and 53 at fast outside 3% or 50 ps
  (causes in run pair-views-second, a stopped fix in run
  passthrough-buffers-trial).

The own checks that time the routed macro read no wire parasitics until
run own-checks-parasitics, so their earlier figures (skew 0.421 ns, idle
18.6%) were too low. The corrected skew, 0.918 ns at slow, and idle power,
20.2%, were then brought to 0.468 ns and 15.1% by the ECO stage, which now
sizes the free-running clock tree and balances the gated subtrees on the
extracted layout (runs eco-clock-balance and eco-clock-power).

**RTL freeze** is declared at commit `36e34c8` (one clock gate for each SRAM).
The outline is fixed from then on: die 2,234.40 x 1,508.22 um (3,369,967 um2),
core 2,194.08 x 1,462.86 um, 53.0% utilization at the floorplan. A later RTL
change needs a reason from a report, a review or a failing test; none was
made since.

The figures below come from commit `5e64073` and the runs on its layouts:
the `vma` layout is the final pass of commit `59b2b52` with the ECO stage of
run eco-clock-power, and `vma_pair` is rebuilt on its views.

The targets are listed below against the measured results and the run or
check that gave each.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload`, `make bench LANES=4` |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make bench LANES=4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| Mutants caught, `vma` | 26 of 30 / 14 of 20 | 30 / 20 | sign-off mutants |
| Mutants caught, `vma_pair` | 26 of 30 / 14 of 20 | 28 / 19 | sign-off mutants |
| RTL coverage, `vma` / `vma_pair` | 90% lines and branches | 100% and 100% / 100% and 99.5% | sign-off coverage |
| Standard cells | about 32,000 | 33,109 at LANES=8 without ABC buffers in the first synthesis (23,537 at LANES=4); 34,732 in the final one; 42,000 placed with tree, repair and tie cells | `make cell-count`, sign-off placement |
| Utilization | 53% at the floorplan | 53.0%; 57.6% routed | `make check-utilization`, sign-off placement |
| Setup, slow corner | 0 ns | +0.065 ns (`vma`), +0.340 ns (`vma_pair`) | sign-off slack |
| Hold, every corner | 0 ns | +0.039 ns at fast (`vma`), +0.105 ns (`vma_pair`) | sign-off slack |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 2.578 ns / 0.468 ns (typical 1.568 / 0.280, fast 0.996 / 0.170) | `make check-clock-tree`, run eco-clock-power |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 1.020 ns request, 1.259 ns response | `make check-apb-budgets` |
| APB port to first register | 2.4 ns | 1.528 ns | `make check-apb-budgets` |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.789 ns | `make check-apb-budgets` |
| Read register to sum register (R7) | 0 ns slack | +0.322 ns worst (bank 2) | `make check-r7-paths` |
| Gated flops | at least 90% | 98.6% | `make check-gated-flops` |
| Idle power against full load | at most 15% | **15.1%** (2.143 of 14.234 mW) | `make check-power-idle`, run eco-clock-power |
| Static IR drop, `vma` | 2.0% | 0.084% | sign-off ir |
| DRC and LVS | no marker | none at either level (kit deck, SRAM a black box, density not checked) | sign-off drc, lvs |
| Router violations, antennas | none | none | sign-off routing, antenna |
| TopMetal2 spacing in `vma_pair` | 5 um beside wide lines | no violation | `make pair-tm2` |
| Flat timing of `vma_pair` | 0 ns | setup +0.065 / +1.462 / +2.083 ns, hold +0.139 / +0.075 / +0.039 ns (slow, typ, fast) | `make check-flat-timing` |
| Liberty against flat timing | 3% or 50 ps | 171 / 107 / 53 figures out (slow, typ, fast) | `make check-liberty-agreement`, run pair-views-second |
| Scan shift through every chain | exact length | 7 x 603/604 and 60 flops | `make check-scan` |
| No unknown control output after reset | none | none (RTL and final netlist) | `make check-reset-x` |

Sign-off's own figure for core skew and `make check-clock-tree`, which
takes the latest arrival at every sink, agree since the check reads the
wire parasitics (0.874 and 0.918 ns before the clock balance, 0.477 and
0.501 ns after it).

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
accumulator proof, the four-state reset simulation, the flow of `vma` through
placement, the floorplan and scan check, and `signoff run --early` on both
levels. It ends with a line `ci: N passed, N failed`.

Other targets are listed below.

| Target | Result |
|---|---|
| `make bench` | every bench run through the project's own Verilator script |
| `make place` | `vma` from synthesis to placement in `build/vma/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the accumulator forwarding proof |
| `make gds views` | `vma` to GDS, through the ECO stage on the routed layout, and its hand-off views in `build/vma/views/` |
| `make pair-gds` | `vma_pair` to GDS on those views |
| `make checks` | the own checks of Makefile.checks; `make checks-bad` shows each failing on a damaged input |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command and the own scripts |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and benches |
| `formal/` | accumulator proof |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the own OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | own checks and CI |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, review and integration notes |
