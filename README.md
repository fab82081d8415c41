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

The macro is **not signed off**. Both levels are routed to GDS, the hand-off
views are built, and every sign-off group has been run on the final `vma`
layout. Four misses remain on `vma` and two own targets are missed at the
row; each stands in `signoff/pending` with its figure and cause:

- setup at the slow corner, -0.505 ns on two paths of the register bridge's
  read (`u_bridge.reg_addr[3]` to `u_bridge.apb_rdata[9]`);
- one capacitance pin, 312.7 fF against 300 fF;
- idle standard-cell power at 18.6% of full load against 15%;
- flat timing of `vma_pair` at the slow corner (-1.348 ns) and its Liberty
  agreement (251 figures at slow outside 3% or 50 ps);
- `runs/signoff.csv` is not recorded yet, and `vma_pair` has no whole run.

**RTL freeze** is declared at commit `36e34c8` (one clock gate for each SRAM).
The outline is fixed from then on: die 2,234.40 x 1,508.22 um (3,369,967 um2),
core 2,194.08 x 1,462.86 um, 53.0% utilization at the floorplan. A later RTL
change needs a reason from a report, a review or a failing test.

The figures below come from commit `59b2b52`, the final pass of the flow
(`runs/final_pass.rst`), and from the sign-off runs on its database. Sign-off
of `vma` was run group by group on that database: timing and layout
(`vma-layout3`), decks, size, structure, crossings, equivalence, RTL match and
gate-level simulation, plus function checks on the sources in CI.

The targets are listed below against the measured results and the run or
check that gave each.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload`, `make lanes4` |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make lanes4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| Mutants caught | 85% / 70% | 100% / 100% | `signoff run --only mutants` |
| RTL coverage | 90% lines and branches | 100% / 100% | `signoff run --only coverage` |
| Standard cells | about 32,000 | 33,109 at LANES=8 without ABC buffers in the first synthesis (23,537 at LANES=4); 34,732 in the final one | `make cell-count`, `runs/final_pass.rst` |
| Utilization | 53% at the floorplan | 53.0%; 57.6% routed | `make check-utilization`, sign-off placement |
| Setup, slow corner | 0 ns | -0.505 ns (2 endpoints); +0.265 ns at placement | sign-off slack, `runs/final_pass.rst` |
| Hold, every corner | 0 ns | +0.015 ns (fast) | sign-off slack |
| Core insertion / skew, slow | 2.7 ns / 0.6 ns | 1.524 ns / 0.421 ns (0.265 typ, 0.182 fast) | `make check-clock-tree` |
| APB pass-through, each direction | 1.5 ns (share of 3 ns) | 0.577 ns request, 0.696 ns response | `make check-apb-budgets` |
| APB port to first register | 2.4 ns | 1.153 ns | `make check-apb-budgets` |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.411 ns | `make check-apb-budgets` |
| Gated flops | at least 90% | 98.6% | `make check-gated-flops` |
| Idle power against full load | at most 15% | 18.6% (2.349 of 12.638 mW) | `make check-power-idle` |
| Static IR drop, `vma` | 2.0% | 0.085% | sign-off ir |
| DRC and LVS, `vma` | no marker | none (kit deck, density not checked) | sign-off decks |
| Router violations, antennas | none | none | sign-off routing, antenna |
| `vma_pair` timing and layout | sign-off | all 15 checks pass, setup +0.552 ns, hold +0.120 ns | sign-off timing, layout |
| TopMetal2 spacing in `vma_pair` | 5 um beside wide lines | no violation | `make pair-tm2` |
| Flat timing of `vma_pair` | 0 ns | -1.348 ns at slow, +0.991 typ, +2.098 fast | `make check-flat-timing` |
| Liberty against flat timing | 3% or 50 ps | 251 figures out at slow, 126 at typical | `make check-liberty-agreement` |
| Scan shift through every chain | exact length | 7 x 603/604 and 60 flops | `make check-scan` |
| No unknown control output after reset | none | none (RTL and final netlist) | `make check-reset-x` |

Sign-off's own figure for core skew reads 0.878 ns, against 0.421 ns from
`make check-clock-tree`, which takes the latest arrival at every sink. The
two definitions are not reconciled yet, and the sign-off clocks check passes.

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
| `make gds views` | `vma` to GDS and its hand-off views in `build/vma/views/` |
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
