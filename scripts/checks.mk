# =============================================================================
# checks.mk : scan shift and four-state reset simulations
# =============================================================================

ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= python3
RESULTS    ?= $(ROOT)/build/flow/base/results/sky130hd/gianyar_efc/base

CHECKS_DIR   := $(ROOT)/build/checks
CHECKS_FLAGS := --pdk-root $(PDK_ROOT)

# =============================================================================
# Scan shift
# =============================================================================

# NETLIST, when given, replaces the netlist written from ODB.
ODB          ?= $(RESULTS)/6_final.odb
CHAINS       ?= $(RESULTS)/scan_chains.txt
NETLIST      ?=
SCAN_OUT     ?= $(CHECKS_DIR)/scan_flush
SCAN_THREADS ?= 4

SCAN_SOURCE = $(if $(NETLIST),--netlist $(NETLIST),--odb $(ODB))
SCAN_FLUSH  = $(PYTHON_EXE) $(ROOT)/scripts/scan_flush.py $(CHECKS_FLAGS) \
	--chains $(CHAINS) --out $(SCAN_OUT) --threads $(SCAN_THREADS)

.PHONY: scan-flush scan-netlist

scan-flush:
	$(SCAN_FLUSH) $(SCAN_SOURCE)

scan-netlist:
	$(SCAN_FLUSH) --odb $(ODB) --netlist-only

# =============================================================================
# Four-state reset
# =============================================================================

RESET_RTL ?= $(ROOT)/rtl
RESET_OUT ?= $(CHECKS_DIR)/reset_x

.PHONY: reset-x

reset-x:
	$(PYTHON_EXE) $(ROOT)/tb/reset_x/reset_x.py $(CHECKS_FLAGS) --rtl $(RESET_RTL) --out $(RESET_OUT)

# =============================================================================
# Tests of the checks
# =============================================================================

.PHONY: test-scan-flush test-reset-x

# The scan test takes the latest database of RESULTS unless ODB is given.
GIVEN = $(if $(filter command line environment,$(origin $(1))),$(1)=$($(1)))

test-scan-flush:
	RESULTS=$(RESULTS) $(call GIVEN,ODB) $(call GIVEN,CHAINS) bash $(ROOT)/tests/test_scan_flush.sh

test-reset-x:
	bash $(ROOT)/tests/test_reset_x.sh
