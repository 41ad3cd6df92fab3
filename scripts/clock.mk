# =============================================================================
# clock.mk : clock tree report at three corners and its test
# =============================================================================

ODB           ?= $(RESULTS)/6_final.odb
CLOCK_OUT     ?= $(ROOT)/build/clock
CLOCK_THREADS ?= 4

# CLOCK_ARGS takes further options of scripts/clock_report.sh, for example
# CLOCK_ARGS=--estimate for a database that is placed but not routed.
CLOCK_ARGS ?=

.PHONY: clock-report clock-report-test

clock-report:
	bash $(ROOT)/scripts/clock_report.sh --odb $(ODB) --out $(CLOCK_OUT) \
		--threads $(CLOCK_THREADS) $(CLOCK_ARGS)

clock-report-test:
	ODB=$(ODB) bash $(ROOT)/tests/test_clock_report.sh --threads $(CLOCK_THREADS) $(CLOCK_ARGS)
