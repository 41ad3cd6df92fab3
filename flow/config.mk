# =============================================================================
# config.mk : ORFS design settings for gianyar_efc
# =============================================================================

EFC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EFC_VIEWS ?= $(EFC_ROOT)/build/views
LANES     ?= 8

export DESIGN_NAME     = gianyar_efc
export DESIGN_NICKNAME = gianyar_efc
export PLATFORM        = sky130hd

# =============================================================================
# Kit views
# =============================================================================

SC_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# Run-time copies from flow/sram_views.py: no 0.04 ns pin limit, antenna gate area
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(EFC_VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(EFC_VIEWS)/$(macro).lef)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The SRAMs have a typical view only, so it stands in at both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis maps at the slow corner. The platform sets LIB_FILES to the
# typical corner after this file is read, so the value is an override.
override export LIB_FILES = $(SLOW_LIB_FILES)

# =============================================================================
# Synthesis
# =============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(EFC_ROOT)/rtl/*.sv))
export SDC_FILE           ?= $(EFC_ROOT)/constraints/gianyar_efc_func.sdc
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LANES $(LANES)

# ABC_AREA picks ORFS's area script, which in fact maps for delay. With no
# adder map and no ABC pass inside synth, ABC maps the adders as well, since
# a full adder cell alone takes 1.2 ns at the slow corner.
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Units stay whole so that equal lane registers are never merged across
# lanes. Slang names every instance's module apart (efc_lane$<path>), so
# the units are kept by size, in NAND2 equivalents, and not by name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 50

# =============================================================================
# Floorplan
# =============================================================================

# DIE_AREA, CORE_AREA and the Tcl sizes come from flow/outline.py.
EFC_OUTLINE ?= $(WORK_HOME)/outline
-include $(EFC_OUTLINE)/outline.mk
export EFC_SIZES = $(EFC_OUTLINE)/sizes.tcl

export PLATFORM_TCL         = $(EFC_ROOT)/flow/session.tcl
export FOOTPRINT_TCL        = $(EFC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(EFC_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(EFC_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(EFC_ROOT)/flow/blockages.tcl
export TAPCELL_TCL          = $(EFC_ROOT)/flow/tapcell.tcl
export PDN_TCL              = $(EFC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL         = $(EFC_ROOT)/flow/pdn_post.tcl
export MACRO_PLACE_HALO     = 2 2

# Timing repair at the floorplan sees no wires and an unbuffered reset net
# (2,400 loads, -9.9 ns), and looped for 278 s without a fix. Its margin is
# set so that it stops at once. Placement and the clock tree step repair.
ifneq ($(filter do-2_1_floorplan,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = -1000
endif

# =============================================================================
# Placement
# =============================================================================

# The soft blockages leave the placer the band, which the cells fill to
# about half at the floorplan, and 61% at the 3.62 mm2 die. Routability mode
# inflated the cells by a third (158,000 um2) and packed the rest to fit,
# so congestion is judged by a trial global route.
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Left to itself, buffer_ports picks a delay cell (clkdlybuf4s15_1).
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

export POST_GLOBAL_PLACE_TCL  = $(EFC_ROOT)/flow/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(EFC_ROOT)/flow/padding.tcl

# =============================================================================
# Later stages
# =============================================================================

# Each stage after placement keeps its settings in a file of its own, so
# that a change there does not rebuild the stages before it.
include $(EFC_ROOT)/flow/config_cts.mk
include $(EFC_ROOT)/flow/config_route.mk
include $(EFC_ROOT)/flow/config_finish.mk
