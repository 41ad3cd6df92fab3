# =============================================================================
# reset_crossing.mk : build and run of the reset crossing check
# =============================================================================

CROSSING_DIR    ?= $(ROOT)/build/reset_crossing
CROSSING_SEED   ?= 1
CROSSING_TRIALS ?= 300

CROSSING_TOP    := efc_reset_crossing_tb
CROSSING_FILES  := $(ROOT)/tb/efc_reset_crossing_tb.sv
CROSSING_FLAGS  := $(filter-out --top-module $(BENCH_TOP),$(BENCH_FLAGS)) --top-module $(CROSSING_TOP)
CROSSING_SIM    := $(CROSSING_DIR)/obj/V$(CROSSING_TOP)

.PHONY: reset-crossing

# Same kit, defines and flags as the top-level bench
$(CROSSING_SIM): $(CROSSING_FILES) $(addprefix $(ROOT)/,$(BENCH_RTL))
	@mkdir -p $(CROSSING_DIR)
	cd $(ROOT) && verilator $(CROSSING_FLAGS) $(BENCH_DEFINES) --Mdir $(CROSSING_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_KIT) $(CROSSING_FILES) > $(CROSSING_DIR)/build.log 2>&1 \
	  || { tail -40 $(CROSSING_DIR)/build.log; exit 1; }

# The SRAM models print every access, so the log keeps only the bench's
# own lines. The run passes only when its last line is the PASS line.
reset-crossing: $(CROSSING_SIM)
	@$(CROSSING_SIM) +seed=$(CROSSING_SEED) +trials=$(CROSSING_TRIALS) 2>&1 \
	  | grep -v -e ' Reading ' -e ' Writing ' -e '^- ' > $(CROSSING_DIR)/run.log; \
	grep -m 20 '^MISMATCH' $(CROSSING_DIR)/run.log; \
	sed -n '/^reset  /,$$p' $(CROSSING_DIR)/run.log; \
	[ "$$(tail -1 $(CROSSING_DIR)/run.log)" = "RESET CROSSING PASS" ]
