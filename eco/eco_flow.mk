# =============================================================================
# eco_flow.mk : functional ECO on the routed base database
# =============================================================================

# The layout variant may differ from the synthesis one for a trial on
# another base database.
ECO_SYNTH_VARIANT ?= rev2
ECO_VARIANT       ?= $(ECO_SYNTH_VARIANT)
ECO_WORK           = $(ROOT)/build/flow/$(ECO_VARIANT)
ECO_RESULTS        = $(ECO_WORK)/results/sky130hd/gianyar_efc/$(ECO_VARIANT)
ECO_REPORTS        = $(ECO_WORK)/reports/sky130hd/gianyar_efc/$(ECO_VARIANT)
ECO_LOGS           = $(ECO_WORK)/logs/sky130hd/gianyar_efc/$(ECO_VARIANT)
ECO_NETLIST        = $(ROOT)/build/flow/$(ECO_SYNTH_VARIANT)/results/sky130hd/gianyar_efc/$(ECO_SYNTH_VARIANT)/1_2_yosys.v
ECO_PATCH_DIR      = $(ECO_RESULTS)/eco

ECO_BASE_RESULTS ?= $(ROOT)/build/flow/base/results/sky130hd/gianyar_efc/base
ECO_BASE_ODB     ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_BASE_SDC     ?= $(ECO_BASE_RESULTS)/6_final.sdc
ECO_BASE_CHAINS  ?= $(ECO_BASE_RESULTS)/scan_chains.txt
ECO_BASE_OUTLINE ?= $(ROOT)/build/flow/base/outline

ECO_SCOPE      ?= u_lane*
ECO_CLOCKS      = clk_core clk_axi clk_dsp
ECO_MOVE_LIMIT ?= 400
ECO_THREADS    ?= 2

ECO_PATCH_ARGS = --netlist $(ECO_NETLIST) \
	--liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach macro,$(SRAM_MACROS),--macro-liberty $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	LANES=8 EFC_VIEWS=$(VIEWS) EFC_OUTLINE=$(ECO_BASE_OUTLINE) \
	VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" SDC_FILE=$(FUNC_SDC)

# Runs a command and adds its wall time to the step file of the report
define eco_timed
	@mkdir -p $(ECO_REPORTS)
	@start=$$(date +%s); $(2) || exit 1; \
	printf '%s\t%s\n' '$(1)' $$(( $$(date +%s) - start )) >> $(ECO_REPORTS)/eco_make_steps.txt
endef

.PHONY: eco-synth eco-patch eco-route eco-finish eco-check eco-report eco-design eco-layout eco-patch-test

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The base's own synthesis stage with the patched sources, in a variant of
# its own. The file list is read when the recipe runs, after eco-src.
eco-synth: eco-src
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_SYNTH_VARIANT) NUM_CORES=$(ECO_THREADS) \
		RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"

# =============================================================================
# Patch
# =============================================================================

# Compares the new netlist with the base database at every register, macro
# pin and output, carries the changed logic over, and writes the edits as
# Tcl for the route stage. Changes outside ECO_SCOPE stop it.
eco-patch:
	@test -f $(ECO_BASE_ODB) || { echo "eco-patch: $(ECO_BASE_ODB) is missing"; exit 1; }
	@test -f $(ECO_NETLIST) || { echo "eco-patch: $(ECO_NETLIST) is missing, run make eco-synth"; exit 1; }
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_LOGS)
	openroad -python -no_splash -exit $(ROOT)/eco/eco_patch.py $(ECO_PATCH_ARGS) \
		--odb $(ECO_BASE_ODB) --chains $(ECO_BASE_CHAINS) --scope '$(ECO_SCOPE)' \
		--work $(ECO_PATCH_DIR) --out $(ECO_PATCH_DIR)/patched.odb > $(ECO_LOGS)/eco_patch.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_patch.log; echo "eco-patch: FAILED, see $(ECO_LOGS)/eco_patch.log"; exit 1; }
	@grep -E '^eco_patch: [0-9]+ cells|equals' $(ECO_LOGS)/eco_patch.log

# =============================================================================
# Place, route and finish
# =============================================================================

# The edits are made again on a copy of the base database, inside an
# incremental global route. A session that stops on a pin without an
# access point (DRT-1231) is run again, as in the base's ECO stage. ORFS
# then reports and streams the result from 6_1_fill.odb as in any other
# variant. The pins are the base's (the sign-off keeps them frozen), so
# the base's pin order file goes with the result.
eco-route:
	@test -f $(ECO_PATCH_DIR)/eco_edits.tcl || { echo "eco-route: no edits, run make eco-patch"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_0_base.sdc
	@rm -f $(ECO_RESULTS)/eco_no_access.txt $(ECO_LOGS)/eco_route_stopped_*.log
	@export EFC_ECO_BASE=6_0_base EFC_ECO_EDITS=$(ECO_PATCH_DIR)/eco_edits.tcl \
		EFC_NO_ACCESS=$(ECO_RESULTS)/eco_no_access.txt; \
	for session in 1 2 3 4; do \
	  if $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route; then break; fi; \
	  grep -q 'DRT-1231' $(ECO_LOGS)/eco_route.log && [ $$session -lt 4 ] || exit 1; \
	  cp $(ECO_LOGS)/eco_route.log $(ECO_LOGS)/eco_route_stopped_$$session.log; \
	done
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(ECO_BASE_RESULTS)/gianyar_efc_pins.txt $(ECO_RESULTS)/gianyar_efc_pins.txt

eco-finish:
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-finish: no 6_1_fill.odb, run make eco-route"; exit 1; }
	$(ECO_ORFS) do-6_report do-gds

# =============================================================================
# Checks and report
# =============================================================================

# The final database must still equal the new netlist after routing,
# antenna repair and fill.
eco-check:
	openroad -python -no_splash -exit $(ROOT)/eco/eco_patch.py $(ECO_PATCH_ARGS) --check \
		--odb $(ECO_RESULTS)/6_final.odb --work $(ECO_PATCH_DIR)/check > $(ECO_LOGS)/eco_check.log 2>&1 \
		|| { grep -E '^eco_patch' $(ECO_LOGS)/eco_check.log | tail -20; echo "eco-check: FAILED"; exit 1; }
	@tail -1 $(ECO_LOGS)/eco_check.log

# The compare's handling of the clock tree stage's clock gate copies, on
# the base's final database and on a copy with one copy's enable moved
# (tests/test_eco_patch_copies.sh)
eco-patch-test:
	ODB=$(ECO_BASE_ODB) NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v PDK_ROOT=$(PDK_ROOT) \
		bash $(ROOT)/tests/test_eco_patch_copies.sh

eco-report:
	openroad -python -no_splash -exit $(ROOT)/eco/eco_report.py \
		--base $(ECO_BASE_ODB) --eco $(ECO_RESULTS)/6_final.odb --patch $(ECO_PATCH_DIR)/eco_patch.json \
		$(foreach file,$(wildcard $(ECO_REPORTS)/eco_make_steps.txt $(ECO_REPORTS)/eco_steps.txt),--steps $(file)) \
		$(foreach clock,$(ECO_CLOCKS),--clock $(clock)) \
		--max-added $(ECO_CELL_LIMIT) --max-moved $(ECO_MOVE_LIMIT) --out $(ECO_REPORTS)/eco_report.txt

# Design description of the patched sources for sign-off
eco-design: eco-src
	cd $(ROOT) && $(PYTHON_EXE) eco/eco_design.py --out build/eco/design.json

# =============================================================================
# Whole stage
# =============================================================================

eco-layout:
	@mkdir -p $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/eco_make_steps.txt
	$(call eco_timed,synthesis,$(MAKE) --no-print-directory eco-synth)
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-route
	$(call eco_timed,report and GDS,$(MAKE) --no-print-directory eco-finish)
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-design
	$(MAKE) --no-print-directory eco-report

# =============================================================================
# Second revision from a clean checkout
# =============================================================================

# The base to GDS (nothing is redone where its stamps match), the ECO stage
# on its final database, then the sign-off run of the ECO's configuration
# and the own checks on the second revision's database. The ECO provision
# check is not run here: the ECO has used the room that it checks for.
ECO_SIGNOFF_SUM := $(ROOT)/build/signoff/eco_summary.txt
ECO_SIGNOFF_OUT := $(ROOT)/build/signoff/gianyar_efc_eco

.PHONY: signoff-eco signoff-eco-checks

signoff-eco:
	@mkdir -p $(ROOT)/build/signoff
	@date +%s > $(ROOT)/build/signoff/eco_time.txt
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-layout ECO_THREADS=$(NUM_CORES)
	$(MAKE) --no-print-directory signoff-eco-checks
	@echo "make signoff-eco took $$(( ($$(date +%s) - $$(cat $(ROOT)/build/signoff/eco_time.txt)) / 60 )) min"

signoff-eco-checks:
	@mkdir -p $(ROOT)/build/signoff
	@rm -f $(ECO_SIGNOFF_SUM)
	$(call eco_signoff_step,signoff_eco,signoff run $(ROOT)/signoff/gianyar_efc_eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS))
	@tail -3 $(ROOT)/build/signoff/signoff_eco.log
	$(call eco_signoff_step,scan_flush_eco,$(MAKE) --no-print-directory scan-flush ODB=$(ECO_RESULTS)/6_final.odb \
		CHAINS=$(ECO_RESULTS)/scan_chains.txt SCAN_OUT=$(ROOT)/build/checks/scan_flush_eco)
	$(call eco_signoff_step,reset_x_eco,$(MAKE) --no-print-directory reset-x RESET_RTL=$(ECO_SRC)/rtl \
		RESET_OUT=$(ROOT)/build/checks/reset_x_eco)
	$(call eco_signoff_step,clock_report_eco,$(MAKE) --no-print-directory clock-report ODB=$(ECO_RESULTS)/6_final.odb \
		CLOCK_OUT=$(ROOT)/build/clock_eco)
	$(call eco_signoff_step,floorplan_eco,openroad -python -no_splash $(ROOT)/scripts/check_floorplan.py \
		--odb $(ECO_RESULTS)/6_final.odb)
	@pass=$$(grep -c '^PASS' $(ECO_SIGNOFF_SUM)); fail=$$(grep -c '^FAIL' $(ECO_SIGNOFF_SUM)); \
	  echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# As signoff_step (scripts/signoff.mk), into the ECO's summary
define eco_signoff_step
	@if ( $(2) ) > $(ROOT)/build/signoff/$(1).log 2>&1; then \
	  echo "PASS $(1)" | tee -a $(ECO_SIGNOFF_SUM); \
	else \
	  echo "FAIL $(1), see build/signoff/$(1).log" | tee -a $(ECO_SIGNOFF_SUM); \
	fi
endef
