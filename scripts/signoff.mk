# =============================================================================
# signoff.mk : whole build to GDS, sign-off run and own checks
# =============================================================================

SIGNOFF_OUT  := $(ROOT)/build/signoff/gianyar_efc
SIGNOFF_SUM  := $(ROOT)/build/signoff/summary.txt
SIGNOFF_TIME := $(ROOT)/build/signoff/time.txt
FINAL_ODB     = $(RESULTS)/6_final.odb

# Each step logs to build/signoff and is counted, and a failed step stops
# none of the others. SIGNOFF_FLAGS passes options such as --record or
# --release to the sign-off runs here and in make signoff-eco.
SIGNOFF_FLAGS ?=
define signoff_step
	@if ( $(2) ) > $(ROOT)/build/signoff/$(1).log 2>&1; then \
	  echo "PASS $(1)" | tee -a $(SIGNOFF_SUM); \
	else \
	  echo "FAIL $(1), see build/signoff/$(1).log" | tee -a $(SIGNOFF_SUM); \
	fi
endef

.PHONY: signoff signoff-checks

# From a clean checkout: every stage to GDS, then the checks
signoff:
	@mkdir -p $(ROOT)/build/signoff
	@date +%s > $(SIGNOFF_TIME)
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory signoff-checks
	@echo "make signoff took $$(( ($$(date +%s) - $$(cat $(SIGNOFF_TIME))) / 60 )) min"

signoff-checks:
	@mkdir -p $(ROOT)/build/signoff
	@rm -f $(SIGNOFF_SUM)
	$(call signoff_step,signoff,signoff run $(ROOT)/signoff/gianyar_efc.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS))
	@tail -3 $(ROOT)/build/signoff/signoff.log
	$(call signoff_step,scan_flush,$(MAKE) --no-print-directory scan-flush ODB=$(FINAL_ODB))
	$(call signoff_step,reset_x,$(MAKE) --no-print-directory reset-x)
	$(call signoff_step,clock_report,$(MAKE) --no-print-directory clock-report ODB=$(FINAL_ODB))
	$(call signoff_step,floorplan,openroad -python -no_splash $(ROOT)/scripts/check_floorplan.py --odb $(FINAL_ODB))
	$(call signoff_step,eco_provision,$(MAKE) --no-print-directory eco-provision ODB=$(FINAL_ODB))
	@pass=$$(grep -c '^PASS' $(SIGNOFF_SUM)); fail=$$(grep -c '^FAIL' $(SIGNOFF_SUM)); \
	  echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# =============================================================================
# ECO provision
# =============================================================================

ECO_MIN_FREE_UM2 ?= 500

.PHONY: eco-provision eco-provision-test

eco-provision:
	ECO_ODB=$(ODB) ECO_CHAINS=$(RESULTS)/scan_chains.txt ECO_MIN_FREE_UM2=$(ECO_MIN_FREE_UM2) \
		openroad -no_splash -exit $(ROOT)/scripts/eco_provision.tcl

eco-provision-test:
	ODB=$(ODB) CHAINS=$(RESULTS)/scan_chains.txt bash $(ROOT)/tests/test_eco_provision.sh
