# ============================================================================
# pnr.mk  Floorplan, power grid and placement stages
# ============================================================================

L1D_BUILD    ?= $(or $(BUILD),build)/l1d
L1D_NETLIST  ?= $(or $(SYNTH_NETLIST),$(L1D_BUILD)/synth/1_synth.v)
L1D_SDC      ?= constraints/l1d_func.sdc
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

FLOORPLAN_ODB = $(L1D_BUILD)/floorplan/l1d.odb
PDN_ODB       = $(L1D_BUILD)/pdn/l1d.odb
GLOBAL_ODB    = $(L1D_BUILD)/global/l1d.odb
PLACE_ODB     = $(L1D_BUILD)/place/l1d.odb
PLACE_PNG     = $(L1D_BUILD)/place/l1d.png

PNR_INPUTS    = flow/common.tcl $(L1D_SDC) $(wildcard constraints/*.tcl)

# The flow loads both corners in one session, so the SDC takes the slow role.
PNR_RUN = L1D_BUILD=$(L1D_BUILD) L1D_NETLIST=$(L1D_NETLIST) L1D_SDC=$(L1D_SDC) \
          L1D_CONSTRAINTS=constraints SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
          $(OPENROAD) -no_init -no_splash -exit -threads 8

CHECK_FLOORPLAN = $(PYTHON_EXE) scripts/check_floorplan.py \
                  --floorplan $(L1D_BUILD)/floorplan/l1d.def --placed $(L1D_BUILD)/place/l1d.def
CHECK_GLOBAL    = $(PYTHON_EXE) scripts/check_floorplan.py \
                  --floorplan $(L1D_BUILD)/floorplan/l1d.def --placed $(L1D_BUILD)/global/l1d.def \
                  --global-placement
LAYOUT_PNG      = $(PYTHON_EXE) scripts/layout_png.py $(L1D_BUILD)/place/l1d.def $(PLACE_PNG)

# A stage removes its database first, so a failed run never leaves an old one
# behind for the next stage to start from.
define pnr_stage
	@mkdir -p $(@D)
	@rm -f $@
	$(PNR_RUN) -log $(@D)/$(1).log flow/$(1).tcl
	@test -f $@
endef

# The same for a stage run from a phony target: $(1) script, $(2) database
define pnr_stage_at
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	$(PNR_RUN) -log $(dir $(2))$(1).log flow/$(1).tcl
	@test -f $(2)
endef

.PHONY: floorplan pdn global place

floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
global:    $(GLOBAL_ODB)
place:     $(PLACE_ODB)

# A stage reruns when its own script or the shared inputs change in content.
$(eval $(call content_stamp,pnr_common,$(PNR_INPUTS)))
$(foreach stage,floorplan pdn place,$(eval $(call content_stamp,$(stage),flow/$(stage).tcl)))
$(eval $(call content_stamp,global_place,flow/global_place.tcl flow/scan_plain.tcl))

$(FLOORPLAN_ODB): $(L1D_NETLIST) $(STAMPS)/pnr_common.sha $(STAMPS)/floorplan.sha
	$(call pnr_stage,floorplan)

$(PDN_ODB): $(FLOORPLAN_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/pdn.sha
	$(call pnr_stage,pdn)

# With GLOBAL_CACHE set to a folder outside the checkout, the globally
# placed stage is kept there under the content hash of the netlist and the
# scripts up to this stage, and reused while they are unchanged. CI sets it.
GLOBAL_CACHE ?=
GLOBAL_KEY    = $$(cat $(STAMPS)/synth.sha $(STAMPS)/pnr_common.sha $(STAMPS)/floorplan.sha \
                  $(STAMPS)/pdn.sha $(STAMPS)/global_place.sha | sha256sum | cut -c1-24)

$(GLOBAL_ODB): $(PDN_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/global_place.sha
	@key=$(GLOBAL_KEY); \
	if [ -n "$(GLOBAL_CACHE)" ] && [ -f "$(GLOBAL_CACHE)/$$key/l1d.odb" ]; then \
	  rm -rf $(@D) && mkdir -p $(@D) && cp -a "$(GLOBAL_CACHE)/$$key/." $(@D)/ && touch $@ && \
	  echo "global: placed database $$key taken from $(GLOBAL_CACHE)"; \
	else \
	  $(MAKE) --no-print-directory global-run && \
	  if [ -n "$(GLOBAL_CACHE)" ]; then \
	    rm -rf "$(GLOBAL_CACHE)/$$key.new" && mkdir -p "$(GLOBAL_CACHE)/$$key.new" && \
	    cp -a $(@D)/. "$(GLOBAL_CACHE)/$$key.new/" && rm -rf "$(GLOBAL_CACHE)/$$key" && \
	    mv "$(GLOBAL_CACHE)/$$key.new" "$(GLOBAL_CACHE)/$$key"; \
	  fi; \
	fi

.PHONY: global-run
global-run:
	$(call pnr_stage_at,global_place,$(GLOBAL_ODB))

$(PLACE_ODB): $(GLOBAL_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/place.sha
	$(call pnr_stage,place)
