# =============================================================================
# views.mk : hand-off views of a finished layout
# =============================================================================

ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= python3
VARIANT    ?= base
RESULTS    ?= $(ROOT)/build/flow/$(VARIANT)/results/sky130hd/gianyar_efc/$(VARIANT)
VIEWS      ?= $(ROOT)/build/views

# =============================================================================
# Settings
# =============================================================================

# The target names hold RESULTS and VARIANT, which the top Makefile sets
# after its other fragments, so it includes this one last.
HANDOFF_DESIGN     ?= gianyar_efc
HANDOFF_RESULTS    ?= $(RESULTS)
HANDOFF_OUT        ?= $(ROOT)/build/handoff/$(VARIANT)
HANDOFF_PINS       ?= $(HANDOFF_RESULTS)/$(HANDOFF_DESIGN)_pins.txt
HANDOFF_MODES      ?= func shift
HANDOFF_SDC_func   ?= $(ROOT)/constraints/gianyar_efc_func.sdc
HANDOFF_SDC_shift  ?= $(ROOT)/constraints/gianyar_efc_shift.sdc
HANDOFF_MODEL_MODE ?= func
HANDOFF_MACROS     ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
HANDOFF_MACRO_LIBS ?= $(foreach macro,$(HANDOFF_MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
# The kit's extraction rules, one file per process corner: maximum at
# ss_100C_1v60, nominal at tt_025C_1v80, minimum at ff_n40C_1v95
HANDOFF_RCX_DIR    ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_RCX        = $(foreach rule,max nom min,$(HANDOFF_RCX_DIR)/rules.openrcx.sky130A.$(rule).calibre)
HANDOFF_THREADS    ?= 2

# Ports whose model timing is compared with the block, a few of each
# interface
HANDOFF_PORTS ?= rpt_tdata[0] rpt_tdata[63] rpt_tvalid[4] rpt_tlast[7] rpt_tready[0] rpt_tready[7] \
	s_axil_awaddr[2] s_axil_wdata[0] s_axil_wvalid s_axil_rready \
	s_axil_awready s_axil_bvalid s_axil_rdata[0] s_axil_rdata[18] \
	probe_strobe irq_round_done

# Largest difference of a model figure from the block's, in ns. Setup and
# hold agree to the model's five digits. Clock to output differs by the
# delay of the wire's resistance to the port, which the model leaves out.
HANDOFF_CHECK_LIMIT  ?= 0.002
HANDOFF_OUTPUT_LIMIT ?= 0.010

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# =============================================================================
# Files
# =============================================================================

HANDOFF_STEM  = $(HANDOFF_OUT)/$(HANDOFF_DESIGN)
HANDOFF_WORK  = $(HANDOFF_OUT)/work
HANDOFF_STAMP = $(HANDOFF_WORK)/inputs.sum
HANDOFF_PORT_LIST = $(HANDOFF_WORK)/ports.txt
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).spef)
HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM)_$(mode).sdc)
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(HANDOFF_MODEL_MODE)_model.sdc

HANDOFF_INPUTS = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_PINS) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode))) $(HANDOFF_MACRO_LIBS) $(HANDOFF_RCX) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)

HANDOFF_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).readback) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(corner).txt) \
	$(HANDOFF_WORK)/layout.txt $(HANDOFF_OUT)/compare.txt

HANDOFF_VIEWS = $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_pins.txt \
	$(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# =============================================================================
# Sessions
# =============================================================================

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_OUT=$(HANDOFF_OUT) \
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" \
	HANDOFF_RCX="$(HANDOFF_RCX)" HANDOFF_MODEL_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC)

OPENROAD_BATCH = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

# One OpenROAD script with extra settings, logged to work/<log>.log. The
# files named last are removed when it fails, so that no part of a view
# stays behind looking new.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@echo "views-handoff: $(2)"
	@$(HANDOFF_ENV) $(3) $(OPENROAD_BATCH) $(ROOT)/scripts/$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { rm -f $(4); tail -n 15 $(HANDOFF_WORK)/$(2).log; \
	       echo "views-handoff: $(2) FAILED, see $(HANDOFF_WORK)/$(2).log"; exit 1; }
endef

.PHONY: views-handoff views-handoff-check FORCE
FORCE:

views-handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "views-handoff: $(HANDOFF_OUT)"
	@cd $(HANDOFF_OUT) && ls -l $(notdir $(HANDOFF_VIEWS)) compare.txt

views-handoff-check: $(HANDOFF_CHECKS)

# =============================================================================
# Inputs
# =============================================================================

# Rewritten only when an input's content changes, so that a new date alone
# rebuilds nothing
$(HANDOFF_STAMP): FORCE
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views-handoff: missing input:$$missing"; exit 1; fi
	@mkdir -p $(HANDOFF_WORK)
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "views-handoff: inputs changed"; fi

$(HANDOFF_PORT_LIST): FORCE
	@mkdir -p $(HANDOFF_WORK)
	@echo '$(HANDOFF_PORTS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# =============================================================================
# Layout views
# =============================================================================

$(HANDOFF_STEM).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_STEM)_pins.txt: $(HANDOFF_STAMP)
	cp $(HANDOFF_PINS) $@

$(HANDOFF_STEM).lef $(HANDOFF_STEM).v &: $(HANDOFF_STAMP) $(ROOT)/scripts/views_abstract.tcl
	$(call handoff_run,views_abstract.tcl,abstract,,$(HANDOFF_STEM).lef $(HANDOFF_STEM).v)

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMP) $(ROOT)/scripts/views_extract.tcl
	$(call handoff_run,views_extract.tcl,extract,,$(HANDOFF_SPEFS))

# =============================================================================
# Constraints
# =============================================================================

define handoff_sdc
$(HANDOFF_STEM)_$(1).sdc $(if $(filter $(1),$(HANDOFF_MODEL_MODE)),$(HANDOFF_MODEL_SDC)) &: \
		$(HANDOFF_STAMP) $(HANDOFF_SPEFS) $(ROOT)/scripts/views_sdc.tcl
	$$(call handoff_run,views_sdc.tcl,sdc_$(1),HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_SDC_$(1)),$$@ \
	  $(if $(filter $(1),$(HANDOFF_MODEL_MODE)),$(HANDOFF_MODEL_SDC)))

$(HANDOFF_WORK)/sdc_$(1).readback: $(HANDOFF_STEM)_$(1).sdc $(ROOT)/scripts/views_sdc.tcl
	$$(call handoff_run,views_sdc.tcl,sdc_$(1)_readback,HANDOFF_MODE=$(1) HANDOFF_SDC=)
	@if grep -Eq '^[[:space:]]*source[[:space:]]' $$<; then \
	  echo "views-handoff: $$(notdir $$<) sources a file"; exit 1; fi
	@diff $(HANDOFF_WORK)/sdc_$(1).slack $(HANDOFF_WORK)/sdc_$(1)_readback.slack \
	  || { echo "views-handoff: $$(notdir $$<) times the block apart from $(HANDOFF_SDC_$(1))"; exit 1; }
	@cp $(HANDOFF_WORK)/sdc_$(1)_readback.slack $$@
	@echo "views-handoff: $$(notdir $$<) read back, same worst slacks"
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# =============================================================================
# Timing models
# =============================================================================

$(HANDOFF_STEM)_%.lib: $(HANDOFF_MODEL_SDC) $(HANDOFF_STEM)_%.spef $(ROOT)/scripts/views_model.tcl
	$(call handoff_run,views_model.tcl,model_$*,HANDOFF_CORNER=$*,$@)

$(HANDOFF_WORK)/measure_%.tsv: $(HANDOFF_MODEL_SDC) $(HANDOFF_STEM)_%.spef $(HANDOFF_PORT_LIST) \
		$(ROOT)/scripts/views_measure.tcl
	$(call handoff_run,views_measure.tcl,measure_$*,HANDOFF_CORNER=$* HANDOFF_PORTS="$(HANDOFF_PORTS)",$@)

# =============================================================================
# Read-back checks
# =============================================================================

$(HANDOFF_WORK)/readback_%.txt: $(HANDOFF_STEM)_%.lib $(HANDOFF_STEM).lef $(HANDOFF_STEM)_$(HANDOFF_MODEL_MODE).sdc \
		$(HANDOFF_PORT_LIST) $(ROOT)/scripts/views_readback.tcl
	$(call handoff_run,views_readback.tcl,readback_$*,HANDOFF_CORNER=$* HANDOFF_PORTS="$(HANDOFF_PORTS)" \
	  HANDOFF_CLOCK_SDC=$(HANDOFF_STEM)_$(HANDOFF_MODEL_MODE).sdc,$@)
	@cat $@

$(HANDOFF_WORK)/layout.txt: $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM)_pins.txt $(ROOT)/scripts/views_layout.py
	@echo "views-handoff: layout"
	@$(PYTHON_EXE) $(ROOT)/scripts/views_layout.py --design $(HANDOFF_DESIGN) --gds $(HANDOFF_STEM).gds \
	  --lef $(HANDOFF_STEM).lef --pins $(HANDOFF_STEM)_pins.txt > $@.new \
	  || { cat $@.new; mv $@.new $(HANDOFF_WORK)/layout_failed.txt; echo "views-handoff: layout FAILED"; exit 1; }
	@mv $@.new $@
	@cat $@

$(HANDOFF_OUT)/compare.txt: $(HANDOFF_LIBS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/measure_$(corner).tsv) \
		$(HANDOFF_STEM).lef $(HANDOFF_SPEFS) $(ROOT)/scripts/views_compare.py
	@echo "views-handoff: compare"
	@$(PYTHON_EXE) $(ROOT)/scripts/views_compare.py --design $(HANDOFF_DESIGN) --out $(HANDOFF_OUT) \
	  --corners "$(HANDOFF_CORNERS)" --ports "$(HANDOFF_PORTS)" --check-limit $(HANDOFF_CHECK_LIMIT) \
	  --output-limit $(HANDOFF_OUTPUT_LIMIT) > $@.new \
	  || { cat $@.new; mv $@.new $(HANDOFF_WORK)/compare_failed.txt; echo "views-handoff: compare FAILED"; exit 1; }
	@mv $@.new $@
	@cat $@
