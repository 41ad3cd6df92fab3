# =============================================================================
# formal.mk : equivalence proofs of the surviving mutants
# =============================================================================

formal_saved_goal := $(.DEFAULT_GOAL)

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

FORMAL_DIR  ?= $(ROOT)/build/formal
FORMAL_TIME ?= 1200

# check name : sby file, task, mutant, expected status
FORMAL_CHECKS := \
	lane_enable:lane_enable:proof:lane_w1_valid:PASS \
	lane_enable_fault:lane_enable:fault:lane_l2_use:FAIL \
	parser_split:parser_split:proof:parser_split_valid:PASS \
	parser_split_fault:parser_split:fault:parser_buffer_tail:FAIL \
	fifo_pointer:fifo_pointer:proof:fifo_write_bin:PASS \
	fifo_pointer_short:fifo_pointer:short:fifo_write_bin:FAIL \
	fifo_pointer_fault:fifo_pointer:fault:fifo_dsp_running:FAIL

# A proof passes only on sby's PASS. A planted fault passes only on a FAIL
# with a failed assertion, never on an error, a time-out or UNKNOWN.
.PHONY: proofs

proofs:
	@mkdir -p $(FORMAL_DIR)/mutant
	@start=$$(date +%s); passed=0; failed=0; \
	for check in $(FORMAL_CHECKS); do \
	  set -- $$(echo $$check | tr : ' '); name=$$1 sby=$$2 task=$$3 mutant=$$4 expect=$$5; \
	  work=$(FORMAL_DIR)/$$name; status=MISSING; \
	  if [ ! -f $(ROOT)/formal/$$sby.sby ]; then \
	    status="no file formal/$$sby.sby"; \
	  elif ! $(PYTHON_EXE) $(ROOT)/formal/mutate.py --rtl $(ROOT)/rtl --mutant $$mutant \
	      --out $(FORMAL_DIR)/mutant/$$mutant.sv; then \
	    status="mutant not written"; \
	  else \
	    ( cd $(ROOT)/formal && timeout $(FORMAL_TIME) sby -f -d $$work $$sby.sby $$task ) \
	      > $(FORMAL_DIR)/$$name.log 2>&1; \
	    status=$$(grep -ho 'DONE ([A-Z]*' $(FORMAL_DIR)/$$name.log | tail -1 | cut -c7-); \
	    [ -n "$$status" ] || status="no result"; \
	    if [ "$$status" = FAIL ] && ! grep -q 'failed assertion' $(FORMAL_DIR)/$$name.log; then \
	      status="FAIL without a failed assertion"; \
	    fi; \
	  fi; \
	  if [ "$$status" = "$$expect" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$status as expected)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$status, expected $$expect)"; \
	  fi; \
	  grep -h -e 'summary: engine_' -e 'failed assertion' -e 'successful proof' \
	    $(FORMAL_DIR)/$$name.log 2>/dev/null | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(formal_saved_goal)
