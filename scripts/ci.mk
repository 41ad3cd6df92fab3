# =============================================================================
# ci.mk : checks run on every landing
# =============================================================================

CI_OUT  := $(ROOT)/build/ci
CI_ODB   = $(RESULTS)/3_3_place_gp.odb
SIGNOFF := signoff run $(ROOT)/signoff/gianyar_efc.toml

CI_FUNCTION  = $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(ROOT)/build/signoff/ci_function
CI_PLACE     = $(MAKE) --no-print-directory ci-place
CI_EARLY     = test -f $(CI_ODB) && $(SIGNOFF) --early $(CI_ODB)
CI_FLOORPLAN = test -f $(CI_ODB) && openroad -python -no_splash $(ROOT)/scripts/check_floorplan.py --odb $(CI_ODB)
CI_FAULTS    = bash $(ROOT)/tests/test_check_floorplan.sh
CI_ENDPOINTS = bash $(ROOT)/tests/test_ci_unconstrained.sh
CI_SRAM_SLEW = bash $(ROOT)/tests/test_sram_views.sh
CI_RESUME    = bash $(ROOT)/tests/test_eco_resume.sh
CI_OVERFLOW  = bash $(ROOT)/tests/test_grt_overflow.sh
CI_DOMAINS   = test -f $(CI_ODB) && bash $(ROOT)/tests/test_clock_domains.sh $(CI_ODB)
CI_RESET_X   = $(MAKE) --no-print-directory test-reset-x
CI_CROSSING  = $(MAKE) --no-print-directory reset-crossing
CI_SCAN      = test -f $(CI_ODB) && $(MAKE) --no-print-directory test-scan-flush ODB=$(CI_ODB)
CI_LANE      = $(MAKE) --no-print-directory lane-bench lane-bench-rev2 lane-bench-fault
CI_LANES4    = $(MAKE) --no-print-directory bench-lanes4
CI_PROOFS    = $(MAKE) --no-print-directory proofs

# Each step logs to build/ci and is counted. The last line gives the
# totals, and any failed step fails the target.
define ci_step
	@mkdir -p $(CI_OUT)
	@if ( $($(2)) ) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "PASS $(1)" | tee -a $(CI_OUT)/summary; \
	else \
	  echo "FAIL $(1), see build/ci/$(1).log" | tee -a $(CI_OUT)/summary; \
	  tail -20 $(CI_OUT)/$(1).log; \
	fi
endef

.PHONY: ci
ci:
	@rm -rf $(CI_OUT)
	$(call ci_step,function,CI_FUNCTION)
	@grep -h '^\(PASS\|FAIL\|ERROR\|OPEN\|SIGNOFF\)' $(CI_OUT)/function.log || true
	$(call ci_step,place,CI_PLACE)
	$(call ci_step,early,CI_EARLY)
	@grep -h '^\(PASS\|FAIL\|ERROR\|OPEN\|SIGNOFF\)' $(CI_OUT)/early.log || true
	$(call ci_step,floorplan,CI_FLOORPLAN)
	@grep -h '^\(PASS\|FAIL\|OPEN\)' $(CI_OUT)/floorplan.log || true
	$(call ci_step,floorplan_faults,CI_FAULTS)
	$(call ci_step,endpoint_faults,CI_ENDPOINTS)
	$(call ci_step,sram_views,CI_SRAM_SLEW)
	$(call ci_step,eco_resume,CI_RESUME)
	$(call ci_step,grt_overflow,CI_OVERFLOW)
	$(call ci_step,clock_domains,CI_DOMAINS)
	@grep -h '^\(PASS\|FAIL\)' $(CI_OUT)/clock_domains.log || true
	$(call ci_step,reset_x,CI_RESET_X)
	@grep -h '^\(PASS\|FAIL\)' $(CI_OUT)/reset_x.log || true
	$(call ci_step,reset_crossing,CI_CROSSING)
	@grep -h '^RESET CROSSING' $(CI_OUT)/reset_crossing.log || true
	$(call ci_step,scan_flush,CI_SCAN)
	@grep -h '^\(PASS\|FAIL\)' $(CI_OUT)/scan_flush.log || true
	$(call ci_step,lane_bench,CI_LANE)
	$(call ci_step,bench_lanes4,CI_LANES4)
	@grep -h 'LANE BENCH' $(CI_OUT)/lane_bench.log || true
	$(call ci_step,proofs,CI_PROOFS)
	@grep -h '^\(PASS\|FAIL\)' $(CI_OUT)/proofs.log || true
	@pass=$$(grep -c '^PASS' $(CI_OUT)/summary); fail=$$(grep -c '^FAIL' $(CI_OUT)/summary); \
	  echo "$$pass passed, $$fail failed"; test $$fail -eq 0
