# manila-vma

manila-vma is the video-mode raster generator and charge-stability-map
accumulator of a spin-qubit control chip, hardened as an IHP SG13G2 macro
(`vma`) at 120 MHz. One instance steps eight gate DACs through a two-axis
raster through an 8x8 virtual-gate matrix, bins one charge sensor into up to
2,048 pixel sums held in eight 512x32 two-port SRAMs, and streams each finished
frame over AXI4-Stream. Configuration arrives over APB4 on its own 50 MHz
clock. The chip places four instances in one abutted row; `vma_pair` is the
two-instance test top that proves the abutment and the timing models.

![vma after placement](runs/vma_place.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

The macro is **not signed off**. RTL, reference model, benches, constraints
and the flow of `vma` through placement are complete; the clock trees, routing,
GDS, hand-off views and the full sign-off run of both levels are in progress.
Every check that is not met yet stands in `signoff/pending` with its figure.
The figures below come from the commit that last changed this table.

The targets are listed below against the measured results and the run that
gave each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| MAC lanes | 4 to 8 | 8 | bench `+test=workload` |
| DAC update interval | 64/lanes cycles | 8 cycles at 8 lanes, 16 at 4 | bench `+test=workload` (both lane counts) |
| DAC latency | at most 24 cycles | 15 at 8 lanes, 23 at 4 | bench `+test=workload`, `make lanes4` |
| Samples binned | 100% | 100% | bench `+test=workload` |
| Mutants caught | 85% / 70% | 100% / 100% | `signoff run --only mutants` |
| RTL coverage | 90% lines and branches | 100% lines, 99.5% branches | `signoff run --only coverage` |
| Standard cells | about 32,000 | 33,109 (LANES=8), 23,537 (LANES=4), without ABC buffers | `make cell-count` |
| Utilization at the floorplan | 53% | 53.0% | `make floorplan` |
| Setup at placement, slow corner | within 5% of the period (WNS -0.42 ns) | WNS +0.141 ns, TNS 0 | runs/place_apb_port_buffers.rst |
| APB pass-through, each direction | 1.5 ns (the row's share of 3 ns) | 1.399 ns request, 1.471 ns response (placement) | runs/place_apb_port_buffers.rst |
| APB port to first register | 2.4 ns | 1.843 ns (placement, ideal clock) | runs/place_apb_port_buffers.rst |
| Owner register to `w_apb_` outputs | 2.4 ns with insertion | 1.576 ns (placement, ideal clock) | runs/place_apb_port_buffers.rst |
| Core insertion / skew | 2.7 ns / 0.6 ns | not yet measured | — |
| Gated flops | at least 90% | 98.6% (4,221 of 4,283, from the RTL) | synthesis |
| Idle power against full load | at most 15% | not yet measured | — |
| Static IR drop | 2.0% in `vma`, 1.0% in `vma_pair` | not yet measured | — |
| Liberty against flat timing | 3% or 50 ps | not yet measured | — |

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
