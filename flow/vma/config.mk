# -----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for vma
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME        = vma
export DESIGN_NICKNAME    = vma
export PLATFORM           = ihp-sg13g2

export VERILOG_FILES      = $(VMA_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(VMA_LANES)
export SDC_FILE           = $(VMA_ROOT)/constraints/vma_func.sdc

# =============================================================================
# Frame memory macro
# =============================================================================

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# =============================================================================
# Synthesis
# =============================================================================

# ABC's buffers are removed again by the own floorplan stage, which reads
# REMOVE_ABC_BUFFERS in place of the stock one.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL     = 0
