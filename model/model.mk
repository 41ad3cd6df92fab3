# ===========================================================================
# model.mk : build and run the Murphi protocol models
# ===========================================================================

# Paths are relative to the repository root. The fragment leaves the default
# goal of the including Makefile as it found it.
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_NAMES   := efc_round efc_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

RUMUR    ?= rumur
MODEL_CC ?= cc

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

MODEL_C_FILES  := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

$(MODEL_C_FILES): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -pthread -o $@ $<

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The checker exits non-zero on a failed property, and timeout gives 124
# when a run passes the limit. Either fails the target.
.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	awk '/^Status:/ { result = 1; next } \
	     result && NF { print; result = 0 } \
	     /error trace for the error/ { reason = 1; next } \
	     reason && NF { print; reason = 0 } \
	     /violated|rules fired in/ { print }' $(MODEL_BUILD)/$*.log \
	  | sed "s/^[[:space:]]*/$*: /"; \
	echo "$*: exit $$status after $$seconds s, log in $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"

.DEFAULT_GOAL := $(model_saved_goal)
