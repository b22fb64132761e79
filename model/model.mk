# ============================================================================
# model.mk  Murphi protocol and pipeline model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_NAMES   := l1d_messages l1d_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A run that stops at the time limit fails, as does any error or progress
# failure that the verifier reports.
.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "$$name: pass, $$(grep 'states,' $$log | tr -s ' \t' ' ')"; \
	  else \
	    echo "$$name: FAIL (exit $$code), see $$log"; \
	    grep -A2 "error trace for the error" $$log | tail -1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
