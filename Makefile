# =============================================================================
# Makefile : synthesis and layout of gianyar_efc
# =============================================================================

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= python3
NUM_CORES  ?= 8
export FLOW_HOME PDK_ROOT PYTHON_EXE

.DEFAULT_GOAL := help

-include $(ROOT)/tb/bench.mk
-include $(ROOT)/tb/reset_crossing.mk
-include $(ROOT)/tb/lane/lane.mk
-include $(ROOT)/model/model.mk
-include $(ROOT)/scripts/ci.mk
-include $(ROOT)/scripts/checks.mk
-include $(ROOT)/scripts/clock.mk
-include $(ROOT)/scripts/signoff.mk
-include $(ROOT)/eco/eco.mk
-include $(ROOT)/eco/eco_flow.mk
-include $(ROOT)/formal/formal.mk

# =============================================================================
# Run settings
# =============================================================================

LANES   ?= 8
VARIANT ?= $(if $(filter 8,$(LANES)),base,lanes$(LANES))

# Clock gates cloned at their register clusters (flow/clock_gates.tcl and
# flow/cts.tcl). 0 rebuilds the tree of runs r07 to r17, whose gated
# branches miss the insertion delay and skew limits.
EFC_GATE_CLONES ?= 1
export EFC_GATE_CLONES

# Registers per gate copy, with cloned gates only
EFC_GATE_FANOUT ?= 20
export EFC_GATE_FANOUT

# Cluster size and diameter (um) of the tree builder's macro tree, with
# cloned gates only
EFC_MACRO_CLUSTER ?=
export EFC_MACRO_CLUSTER

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FUNC_SDC  ?= $(ROOT)/constraints/gianyar_efc_func.sdc

WORK_HOME := $(ROOT)/build/flow/$(VARIANT)
RESULTS   := $(WORK_HOME)/results/sky130hd/gianyar_efc/$(VARIANT)
REPORTS   := $(WORK_HOME)/reports/sky130hd/gianyar_efc/$(VARIANT)
LOGS      := $(WORK_HOME)/logs/sky130hd/gianyar_efc/$(VARIANT)
STAMPS    := $(WORK_HOME)/stamps
OUTLINE   := $(WORK_HOME)/outline
VIEWS     := $(ROOT)/build/views

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	LANES=$(LANES) EFC_VIEWS=$(VIEWS) EFC_OUTLINE=$(OUTLINE) \
	VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC)

# One OpenROAD session with the run's settings, logged to LOG_DIR/<stem>.log
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and the stamp of the stage
# before it. It is rewritten only when that text changes, so a stage is
# rebuilt on a change of content and never on a change of date alone.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; cat $(3) /dev/null; cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

FLOW_CONFIG = $(ROOT)/flow/config.mk $(ROOT)/flow/session.tcl
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
VIEW_FILES  = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib $(VIEWS)/$(macro).lef)

SYNTH_INPUTS     = $(FLOW_CONFIG) $(RTL_FILES) $(FUNC_SDC) $(VIEW_FILES)
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,pins.tcl floorplan.tcl macros.tcl \
	blockages.tcl tapcell.tcl pdn.tcl pdn_post.tcl) $(wildcard $(ROOT)/flow/scan_replace.tcl) \
	$(OUTLINE)/outline.mk $(OUTLINE)/sizes.tcl
GPLACE_INPUTS    = $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/,place.tcl) \
	$(wildcard $(ROOT)/flow/scan_stitch.tcl)
PLACE_INPUTS     = $(FLOW_CONFIG) $(ROOT)/flow/padding.tcl
CTS_INPUTS       = $(FLOW_CONFIG) $(ROOT)/flow/config_cts.mk $(ROOT)/flow/padding.tcl $(ROOT)/flow/clock_trunk.tcl \
	$(ROOT)/flow/clock_gates.tcl $(ROOT)/flow/clock_domains.tcl $(ROOT)/flow/cts.tcl
ROUTE_INPUTS     = $(FLOW_CONFIG) $(ROOT)/flow/config_route.mk $(ROOT)/flow/global_route.tcl \
	$(ROOT)/flow/grt.tcl $(ROOT)/flow/grt_overflow.tcl $(ROOT)/flow/padding.tcl
ECO_INPUTS       = $(FLOW_CONFIG) $(ROOT)/flow/config_route.mk $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_spef.tcl $(ROOT)/flow/global_route.tcl \
	$(ROOT)/flow/eco_clock.tcl $(ROOT)/flow/eco_drt.tcl $(ROOT)/flow/eco_chains.tcl $(ROOT)/flow/eco_size.tcl \
	$(ROOT)/flow/eco_neighbours.tcl $(ROOT)/flow/clock_domains.tcl
SRAM_IN_INPUTS   = $(FLOW_CONFIG) $(ROOT)/flow/config_route.mk $(ROOT)/flow/sram_inputs.tcl $(ROOT)/flow/eco_spef.tcl \
	$(ROOT)/flow/global_route.tcl $(ROOT)/flow/eco_drt.tcl $(ROOT)/flow/eco_neighbours.tcl
FINISH_INPUTS    = $(FLOW_CONFIG) $(ROOT)/flow/config_finish.mk

$(STAMPS)/synth.sum: views FORCE
	$(call write_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum $(OUTLINE)/outline.mk FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),,$(STAMPS)/synth.sum)

$(STAMPS)/gplace.sum: $(STAMPS)/floorplan.sum FORCE
	$(call write_stamp,$(GPLACE_INPUTS),,$(STAMPS)/floorplan.sum)

$(STAMPS)/place.sum: $(STAMPS)/gplace.sum FORCE
	$(call write_stamp,$(PLACE_INPUTS),,$(STAMPS)/gplace.sum)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call write_stamp,$(CTS_INPUTS),EFC_GATE_CLONES=$(EFC_GATE_CLONES) EFC_GATE_FANOUT=$(EFC_GATE_FANOUT) EFC_MACRO_CLUSTER=$(EFC_MACRO_CLUSTER),$(STAMPS)/place.sum)

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call write_stamp,$(ROUTE_INPUTS),,$(STAMPS)/cts.sum)

$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	$(call write_stamp,$(ECO_INPUTS),ECO_ROUNDS=$(ECO_ROUNDS),$(STAMPS)/route.sum)

$(STAMPS)/sram_inputs.sum: $(STAMPS)/eco.sum FORCE
	$(call write_stamp,$(SRAM_IN_INPUTS),,$(STAMPS)/eco.sum)

$(STAMPS)/finish.sum: $(STAMPS)/sram_inputs.sum FORCE
	$(call write_stamp,$(FINISH_INPUTS),,$(STAMPS)/sram_inputs.sum)

# =============================================================================
# Kit views
# =============================================================================

.PHONY: views
views:
	@$(PYTHON_EXE) $(ROOT)/flow/sram_views.py --pdk-root $(PDK_ROOT) --out $(VIEWS) > /dev/null

# =============================================================================
# Stages
# =============================================================================

.PHONY: synth floorplan place cts route eco finish ci-place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_routed.odb
eco: $(RESULTS)/5_4_eco.odb
finish: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@grep -qs '^ *module  *gianyar_efc\b' $(RTL_FILES) || { echo "no top module gianyar_efc in $(RTL_FILES)"; exit 1; }
	@test -f $(FUNC_SDC) || { echo "$(FUNC_SDC) is missing"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(PYTHON_EXE) $(ROOT)/flow/outline.py --compare $(REPORTS)/synth_stat.txt

# OUTLINE_ARGS takes trial values of the plan's sizes, for example
# OUTLINE_ARGS="--set SPINE=100" with a VARIANT of its own.
$(OUTLINE)/outline.mk: $(RESULTS)/1_synth.odb $(ROOT)/flow/outline.py FORCE
	$(PYTHON_EXE) $(ROOT)/flow/outline.py --stat $(REPORTS)/synth_stat.txt \
		--views $(VIEWS) --out $(OUTLINE) $(OUTLINE_ARGS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.sum | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# The router's result is kept as 5_3_routed.odb, and the ECO stage repairs
# what timing is left on a copy of it. Fill and GDS start from the ECO's.
$(RESULTS)/5_3_routed.odb: $(STAMPS)/route.sum | $(RESULTS)/4_cts.odb
	$(call ORFS_RUN,grt)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_3_routed.sdc

# Each round extracts the routed wires, gives clock pins over the slew
# limit a buffer and early port registers a delay (flow/eco_clock.tcl),
# repairs slew, capacitance, setup and hold, and routes what changed
# (flow/eco_drt.tcl). Rounds repeat until one finds nothing to repair, at
# most ECO_ROUNDS times. In run r07 the rounds stopped in the detailed
# route on a reset pin left without an access point (DRT-1231); the route
# now clears the wires around such a pin and routes again (run r08).
# Run r09's first round left setup at -0.459 ns after its route of 13,455
# nets, so a second round sizes on the extraction of the new wires. Run
# r10's second round left one SRAM output pin over its capacitance limit,
# so a third round puts a buffer at such a pin; its route moved another
# pin of that SRAM over (run r13), so a fourth buffers every SRAM output
# within 10% of the limit. Run r27's fourth round left bank 4's din0[31]
# at the end of a chain of buffers placed off its way, so a fifth moves
# such chains onto it. In run r38d the fifth round moved two such chains
# into the probe table's din0, took 165 antenna diodes off their nets,
# and the antenna repair after its route crashed (segmentation fault), so
# the rounds stop after the fourth: the SRAM input stage below takes such
# long nets off the SRAM pins instead. ECO_ROUNDS=5 runs the fifth.
ECO_ROUNDS ?= 4

# A session whose detailed route stops on a pin without an access point
# (DRT-1231) lists the pin in EFC_NO_ACCESS and is run again, at most four
# times a round; each later session routes again the nets around the
# pins listed (flow/eco_drt.tcl).
#
# A round can take over two hours on this design, so a stage that was
# stopped keeps its finished rounds: 5_4_eco_rounds.sum holds the stage's
# input stamp, and while it equals eco.sum, a round whose database and
# log (eco_round_N.log, copied after the database is written) exist is
# not run again. Any change of the inputs starts at round 1.
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sum | $(RESULTS)/5_3_routed.odb
	@if ! cmp -s $(STAMPS)/eco.sum $(RESULTS)/5_4_eco_rounds.sum; then \
	  rm -f $(RESULTS)/5_4_eco_*.odb $(RESULTS)/5_4_eco_no_access.txt $(LOGS)/eco_round_*.log; \
	  cp $(STAMPS)/eco.sum $(RESULTS)/5_4_eco_rounds.sum; \
	fi
	@input=5_3_routed; \
	export EFC_NO_ACCESS=$(RESULTS)/5_4_eco_no_access.txt; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ -f $(RESULTS)/5_4_eco_$$round.odb ] && [ -f $(LOGS)/eco_round_$$round.log ]; then \
	    echo "ECO round $$round: kept from an earlier session (eco_round_$$round.log)"; \
	    input=5_4_eco_$$round; \
	    if grep -q '^ECO: clean' $(LOGS)/eco_round_$$round.log; then break; fi; \
	    continue; \
	  fi; \
	  export EFC_ECO_ROUND=$$round EFC_ECO_IN=$$input EFC_ECO_OUT=5_4_eco_$$round; \
	  $(call ORFS_RUN,eco_spef) || exit 1; \
	  for session in 1 2 3 4; do \
	    if $(call ORFS_RUN,eco); then break; fi; \
	    grep -q 'DRT-1231' $(LOGS)/eco.log && [ $$session -lt 4 ] || exit 1; \
	    cp $(LOGS)/eco.log $(LOGS)/eco_round_$${round}_stopped_$$session.log; \
	  done; \
	  cp $(LOGS)/eco.log $(LOGS)/eco_round_$$round.log; \
	  input=5_4_eco_$$round; \
	  if grep -q '^ECO: clean' $(LOGS)/eco.log; then break; fi; \
	done; \
	grep -h '^ECO round' $(LOGS)/eco_round_?.log; \
	cp $(RESULTS)/$$input.odb $@

# The ECO rounds leave SRAM inputs over their slew limit, since each
# route puts antenna diodes at their pins again (run r38d), so a last
# scripted ECO gives each such input a buffer at the pin and routes it
# (flow/sram_inputs.tcl), with the ECO rounds' sessions on DRT-1231.
$(RESULTS)/5_5_sram_inputs.odb: $(STAMPS)/sram_inputs.sum | $(RESULTS)/5_4_eco.odb
	@rm -f $(RESULTS)/5_5_sram_inputs_no_access.txt
	@export EFC_ECO_ROUND=sram EFC_ECO_IN=5_4_eco EFC_ECO_OUT=5_5_sram_inputs \
	  EFC_NO_ACCESS=$(RESULTS)/5_5_sram_inputs_no_access.txt; \
	$(call ORFS_RUN,eco_spef) || exit 1; \
	for session in 1 2 3 4; do \
	  if $(call ORFS_RUN,sram_inputs); then break; fi; \
	  grep -q 'DRT-1231' $(LOGS)/sram_inputs.log && [ $$session -lt 4 ] || exit 1; \
	  cp $(LOGS)/sram_inputs.log $(LOGS)/sram_inputs_stopped_$$session.log; \
	done

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum | $(RESULTS)/5_5_sram_inputs.odb
	cp $(RESULTS)/5_5_sram_inputs.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_3_routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds

# =============================================================================
# Checks and reports
# =============================================================================

# Fails on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal macro or an unconnected supply pin.
ci-place: $(RESULTS)/3_3_place_gp.odb
	$(call ORFS_RUN,ci_checks)
	@! grep -E '^(CHECK-FAIL|\[WARNING STA-[0-9]+\] .* not found)' $(LOGS)/ci_checks.log \
		|| { echo "ci-place: FAILED, see $(LOGS)/ci_checks.log"; exit 1; }
	@echo "ci-place: passed"

# Cell count and standard-cell area at eight and four lanes
.PHONY: synth-lanes
synth-lanes:
	$(MAKE) --no-print-directory synth LANES=8
	$(MAKE) --no-print-directory synth LANES=4
	$(PYTHON_EXE) $(ROOT)/flow/outline.py --compare \
		$(ROOT)/build/flow/base/reports/sky130hd/gianyar_efc/base/synth_stat.txt \
		$(ROOT)/build/flow/lanes4/reports/sky130hd/gianyar_efc/lanes4/synth_stat.txt \
		| tee $(ROOT)/build/flow/synth_lanes.txt

# Global route after global placement, with its congestion map, and a
# picture of the latest placement
.PHONY: congestion picture
congestion: $(RESULTS)/3_3_place_gp.odb
	$(call ORFS_RUN,congestion)
	$(PYTHON_EXE) $(ROOT)/flow/congestion_map.py $(REPORTS)/congestion_3_3_place_gp.rpt \
		$(OUTLINE)/sizes.tcl $(REPORTS)/congestion_map.png

picture: $(RESULTS)/3_3_place_gp.odb
	$(call ORFS_RUN,picture)

.PHONY: help
help:
	@echo "make synth | floorplan | place | cts | route | eco | finish   ORFS stages (LANES=8)"
	@echo "make ci-place                                          flow to global placement with checks"
	@echo "make synth-lanes                                       cells and area at LANES=8 and 4"
	@echo "make congestion | picture                              global route map, layout picture"

# The trial route and a picture of a variant's databases as they stand,
# without bringing its stages up to date, so that they can run beside the
# later stages of the same variant
.PHONY: congestion-as-is picture-as-is
congestion-as-is:
	$(call ORFS_RUN,congestion)
	$(PYTHON_EXE) $(ROOT)/flow/congestion_map.py $(REPORTS)/congestion_3_3_place_gp.rpt \
		$(OUTLINE)/sizes.tcl $(REPORTS)/congestion_map.png

picture-as-is:
	$(call ORFS_RUN,picture)

# Trial global route of the clock tree database with row 1 and the probe table
# moved by EFC_TRIAL_DY um (flow/trial_gcell.tcl); a routing estimate only
.PHONY: trial-gcell
trial-gcell:
	$(call ORFS_RUN,trial_gcell)
	$(PYTHON_EXE) $(ROOT)/flow/congestion_map.py $(REPORTS)/congestion_trial.rpt \
		$(OUTLINE)/sizes.tcl $(REPORTS)/congestion_trial.png

-include $(ROOT)/scripts/views.mk

# Routing demand and supply of the floorplan's spaces, as the table that
# the floorplan document includes
.PHONY: channels
channels: $(RESULTS)/2_floorplan.odb
	openroad -python -no_splash $(ROOT)/flow/channel_demand.py --odb $< \
		--sizes $(OUTLINE)/sizes.tcl --out $(WORK_HOME)/channels --table 5
	cp $(WORK_HOME)/channels/channel_table.rst $(ROOT)/doc/floorplan_channels.rst
