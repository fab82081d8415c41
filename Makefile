# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of manila-vma
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8

.PHONY: all bench lanes4 formal function mutants check-reset-x check-reset-x-bad check-scan synth-pair early-vma early-pair signoff ci clean

all: place

# ---------------------------------------------------------------- function
bench:
	scripts/run_bench.sh $(strip $(if $(LANES),LANES=$(LANES)) $(if $(PAIR),PAIR=$(PAIR)))

lanes4:
	scripts/run_bench.sh LANES=4 workload settle

formal:
	$(MAKE) -f formal/formal.mk

function:
	signoff run signoff/vma.toml --only lock,design,bench --out build/signoff/vma-function
	signoff run signoff/vma_pair.toml --only lock,design,bench --out build/signoff/vma_pair-function

mutants:
	signoff run signoff/vma.toml --only mutants -j $(THREADS) --out build/signoff/vma-mutants

# ---------------------------------------------------------------- own checks
# Each has a companion that must fail on a damaged input.
check-reset-x:
	scripts/check_reset_x.sh

check-reset-x-bad:
	scripts/check_reset_x.sh bad

check-scan:
	scripts/check_scan_shift.sh

# ---------------------------------------------------------------- implementation
include Makefile.flow
-include Makefile.pair
include Makefile.checks

early-vma: place
	signoff run signoff/vma.toml --early build/vma/5_place.odb --out build/signoff/vma-early

synth-pair:
	TMPDIR=/tmp yosys -q -c flow/vma_pair/synth.tcl

early-pair: synth-pair
	signoff run signoff/vma_pair.toml --early build/vma_pair/1_synth.v --out build/signoff/vma_pair-early

# ---------------------------------------------------------------- sign-off
# Rebuilds both levels from the sources, then runs the sign-off command and
# the project's own scripts. It takes hours and runs outside CI.
signoff:
	scripts/signoff_all.sh

# ---------------------------------------------------------------- continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/vma build/vma_pair build/signoff build/flow
