# =============================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# =============================================================================

PDK_ROOT       ?= /opt/pdk
BENCH_THREADS  ?= 4
BENCH_DIR      ?= build/bench

BENCH_TOP      := gianyar_efc_tb
BENCH_FILES    := tb/efc_tb_if.sv \
                  tb/efc_ref_model.sv \
                  tb/efc_bench.sv \
                  tb/efc_port_checker.sv \
                  tb/gianyar_efc_tb.sv

# Packages first, then the units and the top
BENCH_RTL_ALL  := $(sort $(wildcard rtl/*.sv))
BENCH_RTL      ?= $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))

BENCH_KIT      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=
BENCH_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --top-module $(BENCH_TOP) -j $(BENCH_THREADS)

BENCH_PERIOD   := 13.333
BENCH_RUNS     := test=workload test=order test=drops test=deadline test=saturate \
                  test=registers test=reset_dsp test=reset_core test=reset_axi \
                  test=random,seed=1 test=random,seed=2

BENCH_SIM      := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Added below the list so that the second revision's bench patch still
# applies without offset
BENCH_RUNS     += test=reset_axi_cut+forwarding

# Build at LANES = 4 for the register port runs. The workload and deadline
# runs are left out, because their rate and cycle counts assume eight lanes.
BENCH_LANES_DEFINE :=
BENCH_LANES4_RUNS  := test=registers test=reset_axi test=reset_axi_cut

.PHONY: bench bench-build bench-lanes4

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_FILES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_DEFINES) $(BENCH_LANES_DEFINE) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_KIT) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Each run logs to its own file; the summary line counts runs whose last
# line is BENCH PASS with no failure printed before it.
bench: $(BENCH_SIM)
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  ./$(BENCH_SIM) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); \
	  fi; \
	  printf '%-22s %6.2f s  %s\n' "$$run" "$$(awk "BEGIN { print $$end - $$start }")" "$$last"; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

bench-lanes4:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench \
	  BENCH_DIR=build/bench_lanes4 BENCH_LANES_DEFINE=-DEFC_BENCH_LANES=4 \
	  BENCH_RUNS="$(BENCH_LANES4_RUNS)"
