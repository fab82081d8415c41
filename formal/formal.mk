# -----------------------------------------------------------------------------
# formal.mk : accumulator forwarding proof
# -----------------------------------------------------------------------------

FORMAL_BUILD := $(abspath build/formal)

.PHONY: formal formal-prove formal-cover

formal: formal-prove formal-cover

formal-prove:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/vma_accum_prove vma_accum.sby prove

formal-cover:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/vma_accum_cover vma_accum.sby cover
