# =============================================================================
# lane.mk : builds and runs of the lane channel unit testbench
# =============================================================================

lane_saved_goal := $(.DEFAULT_GOAL)

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

PDK_ROOT     ?= /opt/pdk
LANE_DIR     ?= $(ROOT)/build/lane
LANE_THREADS ?= 2
LANE_SEED    ?= 1

LANE_TOP     := efc_lane_tb
LANE_BENCH   := tb/lane/efc_bank_model.sv tb/lane/efc_lane_tb.sv
LANE_MODEL   := tb/efc_ref_model.sv
LANE_RTL     := rtl/efc_clock_gate.sv rtl/efc_lane.sv rtl/efc_lane_ctrl.sv
LANE_KIT     := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
LANE_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL -DUNIT_DELAY= --top-module $(LANE_TOP) -j $(LANE_THREADS)

# =============================================================================
# Build and run
# =============================================================================

# $(1) build name, $(2) tree holding rtl/ and tb/, $(3) extra defines. The
# bench itself always comes from this checkout.
define lane_build
	@mkdir -p $(LANE_DIR)/$(1)
	cd $(2) && verilator $(LANE_FLAGS) $(3) --Mdir $(LANE_DIR)/$(1)/obj \
	  $(LANE_MODEL) $(LANE_RTL) $(LANE_KIT) $(addprefix $(ROOT)/,$(LANE_BENCH)) \
	  > $(LANE_DIR)/$(1)/build.log 2>&1 || { tail -30 $(LANE_DIR)/$(1)/build.log; exit 1; }
endef

# The run passes only when its last line is LANE BENCH PASS
define lane_run
	@$(LANE_DIR)/$(1)/obj/V$(LANE_TOP) +seed=$(LANE_SEED) $(LANE_ARGS) > $(LANE_DIR)/$(1)/run.log 2>&1; \
	grep -e '^ERROR' $(LANE_DIR)/$(1)/run.log | head -3; \
	grep -v '^- ' $(LANE_DIR)/$(1)/run.log | tail -4; \
	[ "$$(grep -v '^- ' $(LANE_DIR)/$(1)/run.log | tail -1)" = "LANE BENCH PASS" ]
endef

.PHONY: lane-bench lane-bench-rev2 lane-bench-fault

$(LANE_DIR)/base/obj/V$(LANE_TOP): $(addprefix $(ROOT)/,$(LANE_BENCH) $(LANE_MODEL) $(LANE_RTL))
	$(call lane_build,base,$(ROOT),)

lane-bench: $(LANE_DIR)/base/obj/V$(LANE_TOP)
	$(call lane_run,base)

# The patched tree is rebuilt first, so the revision 2 bench is always
# built again.
lane-bench-rev2:
	@$(MAKE) --no-print-directory -C $(ROOT) eco-src
	$(call lane_build,rev2,$(ROOT)/build/eco/src,-DEFC_REV2)
	$(call lane_run,rev2)

# =============================================================================
# Planted fault
# =============================================================================

# A copy of the lane control gives W2 priority over W1. The target passes
# only when the bench fails on that copy, and stops if the edit no longer
# finds its lines.
LANE_FAULT_FILE := $(LANE_DIR)/fault/tree/rtl/efc_lane_ctrl.sv

lane-bench-fault:
	@rm -rf $(LANE_DIR)/fault && mkdir -p $(LANE_DIR)/fault/tree
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(LANE_DIR)/fault/tree/
	@sed -i \
	  -e 's/= ~next_select\[4\*lane\] & match_w & w_valid\[lane\];/= ~next_select[4*lane] \& ~(match_w1 \& w1_valid[lane]) \& match_w \& w_valid[lane];/' \
	  -e 's/= ~next_select\[4\*lane\] & ~next_select\[4\*lane+1\] & match_w1 & w1_valid\[lane\];/= ~next_select[4*lane] \& match_w1 \& w1_valid[lane];/' \
	  $(LANE_FAULT_FILE)
	@[ "$$(diff $(ROOT)/rtl/efc_lane_ctrl.sv $(LANE_FAULT_FILE) | grep -c '^>')" -eq 2 ] \
	  || { echo "lane-bench-fault: the select lines were not found"; exit 1; }
	@diff $(ROOT)/rtl/efc_lane_ctrl.sv $(LANE_FAULT_FILE) | grep '^>'
	$(call lane_build,fault,$(LANE_DIR)/fault/tree,)
	@$(LANE_DIR)/fault/obj/V$(LANE_TOP) +seed=$(LANE_SEED) > $(LANE_DIR)/fault/run.log 2>&1; \
	grep -e '^ERROR' $(LANE_DIR)/fault/run.log | head -3; \
	grep -v '^- ' $(LANE_DIR)/fault/run.log | tail -1; \
	if grep -q '^LANE BENCH FAIL' $(LANE_DIR)/fault/run.log; then \
	  echo "lane-bench-fault: the planted fault is caught"; \
	else \
	  echo "lane-bench-fault: FAILED, the bench passes a broken forwarding select"; exit 1; \
	fi

.DEFAULT_GOAL := $(lane_saved_goal)
