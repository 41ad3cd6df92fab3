# =============================================================================
# config_finish.mk : ORFS fill and GDS settings for gianyar_efc
# =============================================================================

# The kit's SRAM layouts are merged from where they lie.
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
