# -----------------------------------------------------------------------------
# formal.mk : accumulator proof and mutant proofs
# -----------------------------------------------------------------------------

FORMAL_BUILD := $(abspath build/formal)
MUTANT_DIR   := $(FORMAL_BUILD)/mutants

# sby reads the generated mutant copies through this variable
export MUTANT_DIR

# proof name and the mutant of formal/mutant_copy.py that it covers
MUTANT_binner  := binner_count
MUTANT_readout := readout_entry

MUTANT_PROOFS := binner readout

.PHONY: formal formal-prove formal-cover formal-mutants $(MUTANT_PROOFS:%=formal-mutant-%)

formal: formal-prove formal-cover formal-mutants

# ---------------------------------------------------------------- accumulator
formal-prove:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/vma_accum_prove vma_accum.sby prove

formal-cover:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/vma_accum_cover vma_accum.sby cover

# ---------------------------------------------------------------- mutants
# Each proof shows that a mutant left by the mutant check changes no output
# that the specification defines, and its cover task shows that the mutated
# logic is reached. The copy is made again on every run from the RTL.
formal-mutants: $(MUTANT_PROOFS:%=formal-mutant-%)

$(MUTANT_PROOFS:%=formal-mutant-%): formal-mutant-%:
	mkdir -p $(MUTANT_DIR)
	python3 formal/mutant_copy.py $(MUTANT_$*) rtl $(MUTANT_DIR)/vma_$*_mutant.sv
	cd formal && sby -f --sequential --prefix $(FORMAL_BUILD)/vma_$*_mutant vma_$*_mutant.sby
