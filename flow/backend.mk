# ============================================================================
# backend.mk  Scan, clock tree, routing and hand-off views
# ============================================================================

L1D_BUILD   ?= $(or $(BUILD),build)/l1d
L1D_SDC     ?= constraints/l1d_func.sdc
PLACE_ODB   ?= $(L1D_BUILD)/place/l1d.odb
OPENROAD    ?= openroad

FINAL_DIR    = $(L1D_BUILD)/final
ECO_DIR      = $(L1D_BUILD)/eco
ECO_THREADS ?= 6
VIEW_CORNERS = slow fast

# A session with both corners loaded reads the SDC in the slow role, whose
# late derates also cover the fast hold check. One-corner sessions take the
# role of their corner.
back_run = L1D_BUILD=$(L1D_BUILD) L1D_SDC=$(L1D_SDC) L1D_CONSTRAINTS=constraints \
           SIGNOFF_MODE=func SIGNOFF_ROLE=$(1) SIGNOFF_CORNER=$(if $(filter fast,$(1)),FF,SS) \
           L1D_CORNERS="$(2)" $(OPENROAD) -no_init -no_splash -exit -threads 8

# Each stage starts from the database of the one before and removes its own
# first, so a failed run leaves nothing for the next stage to start from.
# The placed database is a target of pnr.mk, so a copy of one in another
# L1D_BUILD without its floorplan and grid stages would be placed again from
# the netlist. Run such a copy as make -o <L1D_BUILD>/place/l1d.odb scan ...
define back_stage
	@mkdir -p $(@D)
	@rm -f $@
	$(call back_run,slow,slow fast) -log $(@D)/$(1).log flow/$(1).tcl
	@test -f $@
endef

.PHONY: scan cts route eco finish views clock-report scan-shift scan-shift-selftest power-sources picture-final

scan:   $(L1D_BUILD)/scan/l1d.odb
cts:    $(L1D_BUILD)/cts/l1d.odb
route:  $(L1D_BUILD)/route/l1d.odb
eco:    $(ECO_DIR)/l1d.odb
finish: $(FINAL_DIR)/l1d.gds views

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(L1D_BUILD)/scan/l1d.odb: $(PLACE_ODB) flow/scan.tcl
	$(call back_stage,scan)

$(L1D_BUILD)/cts/l1d.odb: $(L1D_BUILD)/scan/l1d.odb flow/cts.tcl
	$(call back_stage,cts)

$(L1D_BUILD)/route/l1d.odb: $(L1D_BUILD)/cts/l1d.odb flow/route.tcl
	$(call back_stage,route)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Three sessions, since an SDC cannot be dropped once read: shift hold
# repair, func repair with the one router pass, and a shift check that writes
# the stage database. Every session runs at the same pinned thread count, so
# that repair and router results repeat.
eco_run = L1D_BUILD=$(L1D_BUILD) L1D_SDC=constraints/l1d_$(2).sdc L1D_CONSTRAINTS=constraints \
          SIGNOFF_MODE=$(2) SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS L1D_CORNERS="slow fast" \
          L1D_ECO_MODE=$(1) L1D_ECO_THREADS=$(ECO_THREADS) \
          $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_DIR)/$(1).log flow/eco.tcl

$(ECO_DIR)/l1d.odb: $(L1D_BUILD)/route/l1d.odb flow/eco.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(ECO_DIR)/shift.odb $(ECO_DIR)/func.odb
	$(call eco_run,shift,shift)
	$(call eco_run,func,func)
	$(call eco_run,check,shift)
	@test -f $@

# ----------------------------------------------------------------------------
# Fill and hand-off views
# ----------------------------------------------------------------------------
$(FINAL_DIR)/l1d.gds: $(ECO_DIR)/l1d.odb flow/finish.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(FINAL_DIR)/l1d.odb
	$(call back_run,slow,slow fast) -log $(@D)/finish.log flow/finish.tcl
	@test -f $@

# ----------------------------------------------------------------------------
# Liberty views, one corner a session
# ----------------------------------------------------------------------------
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/l1d_$(corner).lib)

$(FINAL_DIR)/l1d_%.lib: $(FINAL_DIR)/l1d.gds
	@rm -f $@
	L1D_VIEW=$* $(call back_run,$*,$*) -log $(FINAL_DIR)/view_$*.log flow/finish.tcl
	@test -f $@

# ----------------------------------------------------------------------------
# Own checks on the stitched and routed design
# ----------------------------------------------------------------------------
scan-shift: $(L1D_BUILD)/scan/l1d.odb
	scripts/scan_shift $(L1D_BUILD)/scan/l1d.v $(L1D_BUILD)/scan/chains.txt $(L1D_BUILD)/scan_shift

# The simulation must fail on a netlist whose chain 5 skips one flop.
scan-shift-selftest: $(L1D_BUILD)/scan/l1d.odb
	$(call back_run,slow,slow fast) tests/cases/scan_broken_chain.tcl
	@if scripts/scan_shift $(L1D_BUILD)/scan_broken/l1d.v $(L1D_BUILD)/scan/chains.txt \
	    $(L1D_BUILD)/scan_broken > $(L1D_BUILD)/scan_broken/scan_shift.out 2>&1; then \
	  echo "scan-shift-selftest: the broken chain passed"; exit 1; fi
	@grep -q "^chain  5 .* mismatches *[1-9]" $(L1D_BUILD)/scan_broken/scan_shift.out
	@echo "scan-shift-selftest: PASS, chain 5 reported broken"

# Both corners are reported even when one misses a target, and a miss fails
# the run.
clock-report: $(FINAL_DIR)/l1d.gds
	status=0; $(foreach corner,$(VIEW_CORNERS),$(call back_run,$(corner),$(corner)) \
	    -log $(FINAL_DIR)/clock_report_$(corner).log scripts/clock_report.tcl || status=1;) exit $$status

# Bump feed points for the IR analysis, written into signoff/ from the grid
power-sources: $(L1D_BUILD)/pdn/l1d.odb
	L1D_ODB=$< L1D_SOURCES=signoff/l1d.power.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# Picture of the routed block with its M6 and M7 wires
picture-final: $(FINAL_DIR)/l1d.gds
	$(PYTHON_EXE) scripts/layout_png.py $(FINAL_DIR)/l1d.def $(FINAL_DIR)/l1d.png --routing
