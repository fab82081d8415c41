# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of manila-vma
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8

.PHONY: all bench lanes4 formal function mutants check-reset-x check-reset-x-bad check-scan synth-pair early-vma early-pair signoff signoff-pass-bad signoff-pass-good ci clean

all: place

# ---------------------------------------------------------------- function
bench:
	scripts/run_bench.sh $(strip $(if $(LANES),LANES=$(LANES)) $(if $(PAIR),PAIR=$(PAIR)))

lanes4:
	scripts/run_bench.sh LANES=4 workload settle dac_sat,saturate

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
	$(CHECKS_DIRS) scripts/check_reset_x.sh

check-reset-x-bad:
	scripts/check_reset_x.sh bad

check-scan:
	$(CHECKS_DIRS) scripts/check_scan_shift.sh

# ---------------------------------------------------------------- content stamps
# Stages are redone when the content of what they read changes, not on file
# dates, because a new checkout or a restored build folder gives every file a
# new date. Each stage writes a stamp beside its first output
# (<output>.stamp) with the sha256 of every input and setting, followed by
# that of every output. An input made by an earlier stage is represented by
# that stage's stamp. Stages must be declared in flow order.
STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
STAGE_READ :=

STAMP_OF     = $(firstword $(1)).stamp
STAMP_NAMES  = $(patsubst $(STAMP_ROOT)/%,%,$(1))
STAMP_INPUTS = cd $(STAMP_ROOT) && sha256sum $(call STAMP_NAMES,$(STAGE_INPUTS.$(1))) \
	$(if $(STAGE_SETTINGS.$(1)),&& printf '%s\n' $(STAGE_SETTINGS.$(1)))

# Output or stamp missing, earlier stage outdated, or an input changed
STAMP_OUTDATED = $(or \
	$(filter-out $(wildcard $(1) $(STAGE_OUTPUTS.$(1))),$(1) $(STAGE_OUTPUTS.$(1))), \
	$(strip $(foreach input,$(STAGE_INPUTS.$(1)),$(STAGE_OUTDATED.$(input)))), \
	$(shell { $(call STAMP_INPUTS,$(1)); } 2>/dev/null | \
	  cmp -s - <(head -n $(words $(STAGE_INPUTS.$(1)) $(STAGE_SETTINGS.$(1))) $(1)) || echo changed))

# Head of a stage's rule: $(1) outputs, $(2) input files, $(3) settings
# (NAME=value) that change the result
STAGE = $(if $(filter $(1),$(abspath $(STAGE_KEEP))),$(call STAGE_KEPT,$(1)),$(call STAGE_STAMPED,$(1),$(2),$(3)))

STAGE_STAMPED = $(strip \
	$(if $(filter $(1),$(STAGE_READ)),$(error $(firstword $(1)) is read by a stage declared before it)) \
	$(eval STAGE_READ += $(2)) \
	$(foreach output,$(1),$(eval STAGE_STAMP.$(output) := $(call STAMP_OF,$(1)))) \
	$(eval STAGE_OUTPUTS.$(call STAMP_OF,$(1))  := $(1)) \
	$(eval STAGE_INPUTS.$(call STAMP_OF,$(1))   := $(sort $(foreach input,$(2),$(or $(STAGE_STAMP.$(input)),$(input))))) \
	$(eval STAGE_SETTINGS.$(call STAMP_OF,$(1)) := $(3)) \
	$(eval STAGE_OUTDATED.$(call STAMP_OF,$(1)) := $(call STAMP_OUTDATED,$(call STAMP_OF,$(1)))) \
	$(1) $(if $(word 2,$(1)),&):$(if $(STAGE_OUTDATED.$(call STAMP_OF,$(1))), stage-outdated) | $(2))

# First and last lines of each stage's recipe. The inputs are hashed before
# the tool starts, so that an edit made during the run leaves the stage
# outdated.
STAGE_BEGIN = rm -f $(STAGE_STAMP.$@) && { $(call STAMP_INPUTS,$(STAGE_STAMP.$@)); } > $(STAGE_STAMP.$@).new
STAGE_END   = cd $(STAMP_ROOT) && sha256sum $(call STAMP_NAMES,$(STAGE_OUTPUTS.$(STAGE_STAMP.$@))) \
	>> $(STAGE_STAMP.$@).new && mv $(STAGE_STAMP.$@).new $(STAGE_STAMP.$@)

# A trial folder starts from a copied output, which STAGE_KEEP names. That
# stage is taken as it stands, and the next stage hashes the file itself. A
# database built before the stamps existed can be taken the same way.
STAGE_KEEP ?=
STAGE_KEPT  = $(if $(filter-out $(wildcard $(1)),$(1)),$(error STAGE_KEEP names $(1), which is missing))$(1) $(if $(word 2,$(1)),&):

.PHONY: stage-outdated
stage-outdated:

# ---------------------------------------------------------------- implementation
include Makefile.flow
include Makefile.vma_1_3
include Makefile.vma_1_3_1
-include Makefile.pair
include Makefile.checks
include Makefile.vmac
include Makefile.vmac_checks

early-vma: place
	signoff run signoff/vma.toml --early build/vma/5_place.odb --out build/signoff/vma-early

synth-pair: $(PAIR_BUILD)/1_synth.v

early-pair: synth-pair
	signoff run signoff/vma_pair.toml --early build/vma_pair/1_synth.v --out build/signoff/vma_pair-early

# ---------------------------------------------------------------- sign-off
# Rebuilds both levels of release 1.3.1 from the sources, the release 1.3
# layout under the fix included, then runs the sign-off command, the
# project's own scripts and the comparison with the build manifest. It takes
# hours and runs outside CI. make signoff-1.3 does the same for release 1.3.
signoff:
	scripts/signoff_1_3_1.sh

# The same for release 1.2.1, which stays buildable as recorded
signoff-1.2.1:
	scripts/signoff_all.sh

# A run whose verdict is SIGNOFF OPEN, from a stand-in for the command, must
# count as a failed step.
signoff-pass-bad:
	if PATH=$(CURDIR)/tests/cases/open_verdict:$$PATH scripts/signoff_pass.sh signoff/vma.toml; then \
	  echo "signoff_pass passed a SIGNOFF OPEN verdict"; exit 1; \
	fi
	echo "signoff_pass failed on SIGNOFF OPEN, as it must"

# A run whose verdict line reads SIGNOFF PASS with the run's name and counts
# after it, as the command prints it, must pass.
signoff-pass-good:
	PATH=$(CURDIR)/tests/cases/pass_verdict:$$PATH scripts/signoff_pass.sh signoff/vma.toml

# ---------------------------------------------------------------- continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/vma build/vma_rev1 build/vma_1_3 build/vma_pair build/vma_pair_1_3 build/flow_pair_1_3 \
	  build/vma_1_3_1 build/vma_pair_1_3_1 build/flow_pair_1_3_1 build/vmac build/vmac_pair \
	  build/flow_pair_vmac build/signoff build/flow
