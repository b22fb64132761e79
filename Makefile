# ============================================================================
# Makefile  Kerkrade-L1D build, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
CONFIG       := signoff/l1d.toml
THREADS      ?= 8

export TMPDIR ?= /tmp

.PHONY: all ci bench mutants coverage early check-floorplan signoff picture clean

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a new
# checkout with fresh file dates reuses stage results kept under build/.
STAMPS       := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $(2)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage fragments
# ----------------------------------------------------------------------------
include model/model.mk
include flow/synth.mk
include flow/pnr.mk
include flow/backend.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out $(BUILD)/signoff/coverage

# ----------------------------------------------------------------------------
# Placed-design checks
# ----------------------------------------------------------------------------
early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACE_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(CHECK_FLOORPLAN)

picture: place
	$(LAYOUT_PNG)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
	$(MAKE) place
	$(MAKE) early check-floorplan

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
signoff: place
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/l1d $(BUILD)/signoff
