# ============================================================================
# Makefile  Kerkrade-L1D build, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
CONFIG       := signoff/l1d.toml
THREADS      ?= 8

export TMPDIR ?= /tmp
# The stage scripts read FLOW_HOME from the environment.
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci bench mutants coverage early check-floorplan check-floorplan-selftest signoff picture clean tools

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

# The floorplan check must reject a floorplan with known faults
check-floorplan-selftest:
	@if $(PYTHON_EXE) scripts/check_floorplan.py --floorplan tests/cases/floorplan_faults.def \
	    --placed tests/cases/floorplan_faults.def > $(BUILD)/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed its bad input"; exit 1; fi
	@echo "check-floorplan-selftest: PASS, the check fails on its bad input"

picture: place
	$(LAYOUT_PNG)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the flow run side by side, 6 and 8 threads. The
# flow runs through global placement, whose stage stops on unconstrained
# endpoints, SDC names that match nothing and supply pins off the grid; the
# floorplan check then judges macro legality, outline, pins and layers.
CI_CHECK_THREADS ?= 6

.PHONY: ci-function ci-flow

ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

ci-function:
	signoff run $(CONFIG) -j $(CI_CHECK_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-flow:
	$(MAKE) global
	signoff run $(CONFIG) -j $(THREADS) --early $(GLOBAL_ODB) --out $(BUILD)/signoff/early_global
	$(CHECK_GLOBAL)
	$(MAKE) check-floorplan-selftest xprop xprop-selftest grid-selftest prove-miss-queue prove-miss-queue-selftest \
	  apb-read-hold apb-read-hold-selftest def-stream-test def-stream-selftest scan-plain-selftest \
	  counter-reset-selftest

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# The own checks run even when the sign-off run fails, and either failing
# fails the target. SIGNOFF_ARGS passes options to the run, such as --record
# (writes runs/signoff.csv) or --release.
.PHONY: own-checks
SIGNOFF_ARGS ?=

signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The clock report comes first, since the transition record among the
# checks reads its trunk share.
own-checks: clock-report checks scan-shift check-floorplan

# Debian packages that the checks and models use
tools:
	apt-get update -qq
	apt-get install -y -qq jq tcllib rumur

clean:
	rm -rf $(BUILD)/l1d $(BUILD)/signoff
