# =============================================================================
# eco.mk : patched sources and first cost of the functional ECO
# =============================================================================

ECO_DIR         := $(ROOT)/build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_RTL_PATCH   ?= $(ROOT)/eco/rtl.patch
ECO_BENCH_PATCH ?= $(ROOT)/eco/bench.patch
ECO_PATCHES      = $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH))
ECO_KIT         := $(PDK_ROOT)/sky130A/libs.ref
ECO_CELL_LIMIT  ?= 80

.PHONY: eco-src eco-lint eco-synth-check

# =============================================================================
# Patched sources
# =============================================================================

# The stamp holds the hashes of the frozen rtl/, tb/ and model/ and of the
# patches. It is rewritten only when that text changes, so the copy is
# rebuilt on a change of content and never on a change of date alone.
$(ECO_DIR)/src.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_RTL_PATCH) || { echo "eco-src: $(ECO_RTL_PATCH) is missing"; exit 1; }
	@{ cd $(ROOT) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco-src: sources or patches changed"; fi

# The RTL patch may touch only rtl/ and the bench patch only tb/ and model/.
# A patch must apply exactly: no fuzz, no offset, no file already patched.
# The old copy is removed first and the new one is built beside it, so a
# failed patch leaves no tree at all.
$(ECO_SRC)/.patched: $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -R $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SRC).new/
	@for patch_file in $(ECO_PATCHES); do \
	  case $$patch_file in \
	    $(ECO_RTL_PATCH)) allowed='rtl' ;; \
	    *)                allowed='tb|model' ;; \
	  esac; \
	  outside=$$(sed -n -E 's/^(\+\+\+|---) ([^[:space:]]+).*/\2/p' $$patch_file \
	    | grep -v -x -E "/dev/null|[ab]/($$allowed)/.+" || true); \
	  if [ -n "$$outside" ]; then \
	    echo "eco-src: $$patch_file touches files outside $$allowed/:"; echo "$$outside"; exit 1; \
	  fi; \
	  if ! log=$$(patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 \
	      --no-backup-if-mismatch -r - < $$patch_file 2>&1) \
	    || echo "$$log" | grep -q -E 'offset|fuzz|FAILED|Skipping'; then \
	    echo "$$log"; echo "eco-src: $$patch_file does not apply cleanly"; exit 1; \
	  fi; \
	  echo "eco-src: applied $$(basename $$patch_file)"; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

eco-src: $(ECO_SRC)/.patched

# =============================================================================
# Lint
# =============================================================================

# Both trees are linted with every warning on, at eight and four lanes.
# The patched tree fails on an error or on a warning that the base does not
# give, compared without line numbers.
ECO_LINT_KIT = $(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
               $(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
               $(ECO_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v

eco_lint_tree = cd $(1) && verilator --lint-only -Wall -Wno-fatal --top-module gianyar_efc -GLANES=$(3) \
	rtl/efc_pkg.sv $$(ls rtl/*.sv | grep -v _pkg.sv) $(ECO_LINT_KIT) > $(ECO_DIR)/lint/$(2)_$(3).log 2>&1 \
	|| { grep '%Error' $(ECO_DIR)/lint/$(2)_$(3).log; echo "eco-lint: $(2) tree at LANES=$(3) does not lint"; exit 1; }; \
	sed -n -E 's/^%Warning-([A-Z]+): (rtl\/[^:]+):[0-9]+:[0-9]+: /\1 \2 /p' $(ECO_DIR)/lint/$(2)_$(3).log \
	| LC_ALL=C sort -u > $(ECO_DIR)/lint/$(2)_$(3).txt

eco-lint: eco-src
	@rm -rf $(ECO_DIR)/lint
	@mkdir -p $(ECO_DIR)/lint
	@$(call eco_lint_tree,$(ROOT),base,8)
	@$(call eco_lint_tree,$(ECO_SRC),patched,8)
	@$(call eco_lint_tree,$(ROOT),base,4)
	@$(call eco_lint_tree,$(ECO_SRC),patched,4)
	@status=0; \
	for lanes in 8 4; do \
	  added=$$(LC_ALL=C comm -13 $(ECO_DIR)/lint/base_$$lanes.txt $(ECO_DIR)/lint/patched_$$lanes.txt); \
	  removed=$$(LC_ALL=C comm -23 $(ECO_DIR)/lint/base_$$lanes.txt $(ECO_DIR)/lint/patched_$$lanes.txt); \
	  if [ -n "$$removed" ]; then echo "LANES=$$lanes, warnings gone:"; echo "$$removed" | sed 's/^/  /'; fi; \
	  if [ -n "$$added" ]; then echo "LANES=$$lanes, new warnings:"; echo "$$added" | sed 's/^/  /'; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-lint: passed"; else echo "eco-lint: FAILED"; fi; \
	exit $$status

# =============================================================================
# Generic cell count
# =============================================================================

# Each lane module is synthesized alone to generic gates, from the frozen and
# the patched tree. ABC is left out, because it restructures the unchanged
# logic of each tree in its own way and hides the few gates that the patch
# adds. The clock gate cell is read as a black box from the kit. The totals
# scale by the copies at LANES = 8 and fail above the ECO's cell limit, which
# is the specification's.
eco_synth_script = read_verilog -lib $(ECO_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v; \
	read_slang --top $(3) $(addprefix $(1)/rtl/,$(4)); \
	synth -flatten -noabc -top $(3); \
	tee -q -o $(ECO_DIR)/synth/$(2)_$(3).stat stat

eco_synth_module = yosys -q -l $(ECO_DIR)/synth/$(2)_$(3).log -p '$(call eco_synth_script,$(1),$(2),$(3),$(4))' > /dev/null \
	|| { tail -20 $(ECO_DIR)/synth/$(2)_$(3).log; echo "eco-synth-check: $(2) $(3) failed"; exit 1; }

ECO_COUNT_CELLS = awk '$$2 == "cells" { print $$1; exit }'
ECO_COUNT_FLOPS = awk '$$2 ~ /^\$$_(S|A|AL)?DFF/ { flops += $$1 } END { print flops + 0 }'

eco-synth-check: eco-src
	@rm -rf $(ECO_DIR)/synth
	@mkdir -p $(ECO_DIR)/synth
	@$(call eco_synth_module,$(ROOT),base,efc_lane,efc_lane.sv efc_clock_gate.sv)
	@$(call eco_synth_module,$(ECO_SRC),patched,efc_lane,efc_lane.sv efc_clock_gate.sv)
	@$(call eco_synth_module,$(ROOT),base,efc_lane_ctrl,efc_lane_ctrl.sv)
	@$(call eco_synth_module,$(ECO_SRC),patched,efc_lane_ctrl,efc_lane_ctrl.sv)
	@{ printf '%-15s %6s %11s %11s %11s %11s\n' Module Copies 'Cells base' 'Cells ECO' 'Flops base' 'Flops ECO'; \
	  total_cells=0; total_flops=0; \
	  for entry in efc_lane:8 efc_lane_ctrl:4; do \
	    module=$${entry%%:*}; copies=$${entry##*:}; \
	    base_cells=$$($(ECO_COUNT_CELLS) $(ECO_DIR)/synth/base_$$module.stat); \
	    eco_cells=$$($(ECO_COUNT_CELLS) $(ECO_DIR)/synth/patched_$$module.stat); \
	    base_flops=$$($(ECO_COUNT_FLOPS) $(ECO_DIR)/synth/base_$$module.stat); \
	    eco_flops=$$($(ECO_COUNT_FLOPS) $(ECO_DIR)/synth/patched_$$module.stat); \
	    printf '%-15s %6s %11s %11s %11s %11s\n' $$module $$copies $$base_cells $$eco_cells $$base_flops $$eco_flops; \
	    total_cells=$$((total_cells + copies * (eco_cells - base_cells))); \
	    total_flops=$$((total_flops + copies * (eco_flops - base_flops))); \
	  done; \
	  echo "Added at LANES = 8: $$total_cells generic cells, $$total_flops of them flops (limit $(ECO_CELL_LIMIT) cells)"; \
	} | tee $(ECO_DIR)/synth_check.txt
	@added=$$(sed -n 's/^Added at LANES = 8: \(-\{0,1\}[0-9]*\) generic.*/\1/p' $(ECO_DIR)/synth_check.txt); \
	if [ -z "$$added" ] || [ $$added -gt $(ECO_CELL_LIMIT) ]; then echo "eco-synth-check: FAILED"; exit 1; fi; \
	echo "eco-synth-check: passed"

# =============================================================================
# Bench of the second revision
# =============================================================================

# The patched bench runs in the patched copy, and builds inside it.
.PHONY: eco-bench
eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=build/bench BENCH_THREADS=2
